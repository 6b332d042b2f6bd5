# Search: passes, screen, merge, interpolation, despreading

from dataclasses import dataclass, field

import numpy as np

from .capture import unpack_words
from .codes import id_code, pilot_code
from .dechirp import rate_value, signed16
from .despreader import despread
from .matched_filter import segment_sums
from .merge import MergeResult, interpolate, merge
from .reports import detection_words
from .screen import PARTITIONS, screen, search_grid

PASS_CHUNK = 64


@dataclass
class Detection:
    pass_index: int
    delay: int
    rate: int
    bin_signed: int
    lower_missing: bool
    upper_missing: bool
    delay_offset: int
    doppler_offset: int
    peak: int
    id_word: int

    def words(self):
        return detection_words(self.delay, self.rate, self.bin_signed, self.lower_missing, self.upper_missing,
                               self.delay_offset, self.doppler_offset, self.peak, self.id_word)

    @property
    def fine_delay(self):
        return self.delay + self.delay_offset / 256

    @property
    def fine_bin(self):
        return self.bin_signed + self.doppler_offset / 256


@dataclass
class PassResult:
    pass_index: int
    records: list
    merged: MergeResult
    detection: Detection = None


@dataclass
class SearchResult:
    settings: object
    window_words: list
    passes: list = field(default_factory=list)
    grid: object = None

    @property
    def detections(self):
        return [result.detection for result in self.passes if result.detection is not None]


def search_window(window_words):
    return unpack_words(window_words)


# Grid of every pass, computed in chunks to bound memory
def full_grid(y_i, y_q, pilot, settings):
    grids = []
    for first in range(0, settings.passes, PASS_CHUNK):
        count = min(PASS_CHUNK, settings.passes - first)
        sums_i, sums_q = segment_sums(y_i, y_q, pilot, count, first)
        grids.append(search_grid(sums_i, sums_q, settings.rate_base, settings.rate_step))
    return np.concatenate(grids, axis=0)


def run_search(window_words, settings):
    y_i, y_q = search_window(window_words)
    pilot = pilot_code(settings.pilot_seed)
    id_chips = id_code(settings.id_seed)
    grid = full_grid(y_i, y_q, pilot, settings)
    result = SearchResult(settings=settings, window_words=window_words, grid=grid)
    for pass_result in screen_and_merge(grid, settings.threshold):
        if pass_result.merged.detection:
            pass_result.detection = detect(pass_result.merged.record, pass_result.pass_index, y_i, y_q, pilot,
                                           id_chips, settings)
        result.passes.append(pass_result)
    return result


# Screen and merge each pass in order
def screen_and_merge(grid, threshold):
    results = []
    previous_lane7 = False
    for pass_index in range(grid.shape[0]):
        records = [screen(grid, pass_index, partition) for partition in range(PARTITIONS)]
        merged = merge(records, threshold, previous_lane7)
        results.append(PassResult(pass_index=pass_index, records=records, merged=merged))
        previous_lane7 = merged.detection and merged.record.lane == 7
    return results


# Interpolate and despread one detection
def detect(record, pass_index, y_i, y_q, pilot, id_chips, settings):
    delay = 8 * pass_index + record.lane
    bin_signed = record.bin if record.bin < 8 else record.bin - 16
    rate = rate_value(settings.rate_base, settings.rate_step, record.global_rate)
    id_word, _ = despread(y_i, y_q, delay, bin_signed, signed16(rate), pilot, id_chips)
    return Detection(
        pass_index=pass_index,
        delay=delay,
        rate=record.global_rate,
        bin_signed=bin_signed,
        lower_missing=record.lower_missing,
        upper_missing=record.upper_missing,
        delay_offset=interpolate(record.peak, record.lower, record.upper),
        doppler_offset=interpolate(record.peak, record.doppler_lower, record.doppler_upper),
        peak=record.peak,
        id_word=id_word,
    )
