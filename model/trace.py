# Search trace for unit comparison

from .fft16 import bin_doppler_hz


def search_lines(number, search):
    settings = search.settings
    lines = [f"search {number}: {search.state}, passes {settings.passes}, threshold {settings.threshold}, "
             f"pilot seed {settings.pilot_seed:#06x}, ID seed {settings.id_seed:#06x}, "
             f"rate base {settings.rate_base}, rate step {settings.rate_step}"]
    if search.stop == "waiting":
        lines.append("  stopped while waiting")
    elif search.stop_pass is not None:
        lines.append(f"  stopped, pass {search.stop_pass} is the last")
    if search.result is None:
        return lines
    for pass_result in search.result.passes:
        merged = pass_result.merged
        words = " | ".join(" ".join(f"{word:08X}" for word in record.words()) for record in pass_result.records)
        lines.append(f"  pass {pass_result.pass_index:4d} records {words}")
        best = merged.record
        lines.append(f"  pass {pass_result.pass_index:4d} merge partition {best.partition} lane {best.lane} "
                     f"rate {best.global_rate} bin {best.bin} peak {best.peak}: {merged.reason}")
        detection = pass_result.detection
        if detection is not None:
            lines.append(f"  pass {pass_result.pass_index:4d} detection delay {detection.fine_delay:.3f} rate "
                         f"{detection.rate} bin {detection.fine_bin:+.3f} "
                         f"({bin_doppler_hz(detection.bin_signed % 16) + detection.doppler_offset / 256 * 9.765625:+.2f} Hz) "
                         f"ID {detection.id_word:012X}")
    if search.done is not None:
        lines.append(f"  done {search.done:08X}, {len(search.admitted)} admitted, {len(search.dropped)} dropped, "
                     f"{search.samples_dropped} sample words dropped")
    return lines


def engine_lines(engine):
    lines = []
    for number, search in enumerate(engine.searches):
        lines.extend(search_lines(number, search))
    return lines
