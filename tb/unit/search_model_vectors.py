"""Search unit vectors from the reference model: windows with bursts, partition records, sums and detections."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.bursts import Burst, bin_hz, rate_units, sample_words  # noqa: E402
from model.capture import Capture  # noqa: E402
from model.codes import pilot_code  # noqa: E402
from model.matched_filter import broadcast_word, segment_sums  # noqa: E402
from model.registers import SearchSettings  # noqa: E402
from model.search import run_search, search_window  # noqa: E402

REQUANT_LEVEL = 2048


# Capture a stream of bursts and noise and return the window of the search
def capture_window(bursts, settings, noise, rng):
    words_needed = settings.words_needed
    count = 2 * 16 * words_needed
    stream = sample_words(bursts, count, noise, rng, settings.pilot_seed, settings.id_seed)
    capture = Capture()
    for word in stream:
        i_byte = (word >> 8) & 0xFF
        q_byte = word & 0xFF
        capture.push(i_byte - 256 * (i_byte >> 7), q_byte - 256 * (q_byte >> 7), REQUANT_LEVEL)
    return capture.ring.window(words_needed)


def write_case(folder, name, settings, bursts, noise, rng, write_address):
    window = capture_window(bursts, settings, noise, rng)
    result = run_search(window, settings)
    y_i, y_q = search_window(window)
    sums_i, sums_q = segment_sums(y_i, y_q, pilot_code(settings.pilot_seed), settings.passes)

    case = folder / name
    case.mkdir(parents=True, exist_ok=True)
    params = [settings.passes, settings.threshold, settings.pilot_seed, settings.id_seed, settings.rate_base,
              settings.rate_step, write_address, len(result.detections)]
    (case / "params.hex").write_text("".join(f"{value:08X}\n" for value in params))
    (case / "window.hex").write_text("".join(f"{word:016X}\n" for word in window))

    # Records in the order pass, word, partition
    lines = []
    for pass_result in result.passes:
        words = [record.words() for record in pass_result.records]
        for index in range(6):
            lines.extend(f"{words[partition][index] & 0xFFFFFFFF:08X}\n" for partition in range(4))
    (case / "records.hex").write_text("".join(lines))

    # Sums at their broadcast address, pass after pass
    lines = []
    for k in range(settings.passes):
        for block in range(2):
            for segment in range(16):
                for lane in range(8):
                    address, data = broadcast_word(k, lane, block, segment, int(sums_i[k, lane, block, segment]),
                                                   int(sums_q[k, lane, block, segment]))
                    lines.append(f"{address:03X} {data:08X}\n")
    (case / "sums.hex").write_text("".join(lines))

    lines = []
    for detection in result.detections:
        lines.extend(f"{word:08X}\n" for word in detection.words())
    (case / "detections.hex").write_text("".join(lines) if lines else "00000000\n")
    print(f"search_model_vectors: {name}: P {settings.passes}, {len(result.detections)} detections "
          f"at delays {[d.delay for d in result.detections]}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()
    rng = np.random.default_rng(20261220)
    step = int(round(rate_units(60.0)))

    # A burst in the last pass of a 128-delay search, between two bins and off the rate grid
    settings = SearchSettings(passes=16, threshold=400, pilot_seed=0x33DB, id_seed=0x02DE, rate_base=(-7 * step) & 0xFFFF,
                              rate_step=step)
    bursts = [Burst(delay=123.3, doppler_hz=2.6 * bin_hz(), rate_hz_per_s=130.0, phase_deg=200.0, amplitude=10.0,
                    id_word=0x9A3C_5E71_0B2D)]
    write_case(arguments.folder, "last_pass", settings, bursts, 30.0, rng, 1200)

    # Two bursts, one across the boundary of passes 3 and 4
    settings = SearchSettings(passes=9, threshold=400, pilot_seed=0x1234, id_seed=0x7ACE, rate_base=0, rate_step=step)
    bursts = [Burst(delay=31.6, doppler_hz=-4.2 * bin_hz(), rate_hz_per_s=60.0, phase_deg=90.0, amplitude=12.0,
                    id_word=0x0123_4567_89AB),
              Burst(delay=52.0, doppler_hz=7.0 * bin_hz(), phase_deg=300.0, amplitude=9.0, id_word=0xFEDC_BA98_7654)]
    write_case(arguments.folder, "two_bursts", settings, bursts, 30.0, rng, 7)

    # Noise alone with a zero threshold: a detection wherever the local-maximum rule holds
    settings = SearchSettings(passes=4, threshold=0, pilot_seed=0x5555, id_seed=0x2AAA, rate_base=0x8000,
                              rate_step=0x1357)
    write_case(arguments.folder, "noise", settings, [], 30.0, rng, 513)
    return 0


if __name__ == "__main__":
    sys.exit(main())
