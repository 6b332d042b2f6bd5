# Merge and interpolator

from dataclasses import dataclass

from .screen import Record

OFFSET_LIMIT = 128
THRESHOLD_SCALE = 2048


def merge_key(record):
    return (record.peak, record.lane, -record.global_rate, -record.bin)


@dataclass
class MergeResult:
    record: Record
    detection: bool
    reason: str
    suppressed: bool


# Strongest of the four records of a pass and the detection rule
def merge(records, threshold, previous_lane7_detection):
    best = max(records, key=merge_key)
    above = best.peak >= threshold * THRESHOLD_SCALE
    local_maximum = best.peak >= best.lower and best.peak > best.upper
    suppressed = best.lane == 0 and previous_lane7_detection

    # Name the first rule that fails
    if not above:
        reason = "below threshold"
    elif best.peak < best.lower:
        reason = "lower delay neighbour greater"
    elif best.peak <= best.upper:
        reason = "upper delay neighbour not smaller"
    elif suppressed:
        reason = "lane 0 after a lane-7 detection"
    else:
        reason = "detection"
    detection = above and local_maximum and not suppressed
    return MergeResult(record=best, detection=detection, reason=reason, suppressed=above and local_maximum and suppressed)


# Parabolic offset in 1/256 cell
def interpolate(peak, lower, upper):
    numerator = upper - lower
    denominator = 2 * (2 * peak - lower - upper)
    if denominator <= 0:
        return 0
    magnitude = min(OFFSET_LIMIT, (256 * abs(numerator)) // denominator)
    return magnitude if numerator >= 0 else -magnitude
