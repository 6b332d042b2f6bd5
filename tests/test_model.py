# Reference model checks

import math
import pathlib
import sys
import time

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import fft16 as fft_module  # noqa: E402
from model.bursts import Burst, bin_hz, rate_hz_per_s, sample_words, words_for_samples  # noqa: E402
from model.capture import (HALFBAND_TAPS, RING_WORDS, HalfbandDecimator, SnapshotRing, requantize,  # noqa: E402
                           unpack_words)
from model.codes import code_chips, lfsr_step, pilot_code, state_after  # noqa: E402
from model.dechirp import COSINE, SINE, dechirp, table_entry  # noqa: E402
from model.despreader import despread  # noqa: E402
from model.engine import (AIM, CHECKPOINT, END, HOLD_READY, IDLE, LAND, NATURAL_END, RELEASE_READY,  # noqa: E402
                          REPEAT, RESET_CORE, RESET_FRONT_END, SCENARIO, SEND, WAIT_DONE, WAITING, CaseError, Engine,
                          read_actions, read_expect)
from model.fft16 import fft16  # noqa: E402
from model.matched_filter import segment_sums  # noqa: E402
from model.merge import interpolate, merge  # noqa: E402
from model.dechirp import dechirp_phase  # noqa: E402
from model.registers import ADDRESS_OF, PacketParser, Registers, SearchSettings, packet_words  # noqa: E402
from model.reports import ReportFifo, detection_words, done_word  # noqa: E402
from model.screen import Record, screen, strongest_cell  # noqa: E402
from model.search import screen_and_merge  # noqa: E402

CASES = ROOT / "tests" / "cases"
CASE_NAMES = ["workload", "boundary", "phases", "early_start", "config_during_search", "backpressure", "reset_fe",
              "reset_core", "fe_reset_capture", "full_search", "stop"]


# Helpers that the checks use, each also run on a bad input below
def state_period(step, seed):
    state = step(seed)
    count = 1
    while state != seed:
        state = step(state)
        count += 1
        if count > 1 << 16:
            return None
    return count


def settled_gain(taps, level=100):
    decimator = HalfbandDecimator(taps)
    outputs = [decimator.push(level, -level) for _ in range(40)]
    last = [output for output in outputs if output is not None][-1]
    return last[0] / level, last[1] / -level


def fft_error_bound(u_i, u_q):
    a_i, a_q = fft_module.first_stage(np.asarray(u_i), np.asarray(u_q))
    bound = 0.0
    for s2 in range(4):
        worst = 0.0
        for f1 in range(4):
            magnitude = np.abs(a_i[s2][f1]) + np.abs(a_q[s2][f1])
            worst = max(worst, float(np.max(1 + magnitude * 0.5 / 1024)))
        bound += worst
    return bound


def fft_within_bound(transform, u_i, u_q):
    x_i, x_q = transform(u_i, u_q)
    reference = np.fft.fft(np.asarray(u_i) + 1j * np.asarray(u_q))
    error = max(np.max(np.abs(x_i - reference.real)), np.max(np.abs(x_q - reference.imag)))
    return error <= fft_error_bound(u_i, u_q), error


def one_search(words, registers=(), extra=()):
    actions = []
    for name, value in registers:
        actions += [(SEND, word) for word in packet_words(ADDRESS_OF[name], value)]
    actions += [(SEND, word) for word in words]
    actions += [(SEND, word) for word in packet_words(ADDRESS_OF["COMMAND"], 1)]
    actions += [(SEND, word) for word in extra]
    actions += [(WAIT_DONE, 0), (END, 0)]
    engine = Engine()
    reports = engine.run(actions)
    return engine, reports


def grid_of(passes):
    return np.zeros((passes, 8, 16, 16), dtype=np.int64)


# Code generators
def test_lfsr_period_is_maximal():
    assert state_period(lfsr_step, 1) == (1 << 15) - 1


def test_lfsr_period_check_fails_on_a_rotation():
    def rotate(state):
        return (state >> 1) | ((state & 1) << 14)

    assert state_period(rotate, 1) == 15


def test_code_chip_convention():
    chips = code_chips(2, 3)
    assert chips.tolist() == [1, -1, 1]
    assert code_chips(1, 1)[0] == -1
    assert code_chips(0, 50).tolist() == code_chips(1, 50).tolist()


def test_reset_seeds_are_one_chip_apart():
    assert state_after(1, 1) == 0x4000
    assert np.array_equal(pilot_code(1)[1:6145], code_chips(0x4000, 6144))


def test_reset_seeds_lie_far_apart():
    registers = Registers()
    assert registers["PILOT_SEED"] == state_after(1, 5000)
    assert registers["ID_SEED"] == state_after(1, 5000 + 16384)


# Start rule at the pass limits
@pytest.mark.parametrize("passes, words", [(1, 513), (16, 520), (2047, 1536), (2048, 1536)])
def test_words_needed(passes, words):
    settings = SearchSettings(passes=passes, threshold=0, pilot_seed=1, id_seed=1, rate_base=0, rate_step=0)
    assert settings.words_needed == words
    last_sample = 8 * (passes - 1) + 7 + 8191
    assert last_sample // 16 < words <= RING_WORDS


# Dechirp continues into block 1
def test_dechirp_phase_runs_over_both_blocks():
    rate = 0x0123
    assert dechirp_phase(rate, 1, 0) == (rate * 16 * 16) & 0xFFFF
    assert dechirp_phase(rate, 1, 15) == (rate * 31 * 31) & 0xFFFF
    assert dechirp_phase(rate, 1, 0) != dechirp_phase(rate, 0, 0)


# Decimator
def test_decimator_dc_gain_is_unity():
    assert settled_gain(HALFBAND_TAPS) == (128, 128)


def test_decimator_dc_gain_check_fails_on_wrong_taps():
    wrong = (2, 0, -8, 0, 36, 64, 38, 0, -8, 0, 2)
    assert settled_gain(wrong) != (128, 128)


def test_decimator_polyphase_timing():
    for position, expected in ((0, [0, 0, 64, 0, 0, 0]), (1, [2, -8, 38, 38, -8, 2])):
        decimator = HalfbandDecimator()
        outputs = []
        for n in range(12):
            output = decimator.push(1 if n == position else 0, 0)
            if n % 2 == 0:
                assert output is None
            else:
                outputs.append(output[0])
        assert outputs == expected


def test_decimator_nulls_half_rate():
    decimator = HalfbandDecimator()
    outputs = [decimator.push(100 * (-1) ** n, 0) for n in range(40)]
    settled = [output[0] for output in outputs[20:] if output is not None]
    assert settled == [0] * len(settled)


def test_decimator_full_scale():
    decimator = HalfbandDecimator()
    signs = [1 if tap > 0 else -1 for tap in HALFBAND_TAPS]
    outputs = [decimator.push(0, 0)] + [decimator.push(127 * signs[11 - n], 0) for n in range(1, 12)]
    assert outputs[-1][0] == 20320


def test_decimator_restart_clears_history():
    decimator = HalfbandDecimator()
    for _ in range(7):
        decimator.push(100, 100)
    decimator.restart()
    assert decimator.push(0, 0) is None
    assert decimator.push(0, 0) == (0, 0)


# Requantizer and ring
def test_requantizer_thresholds():
    assert requantize(0, 2048) == 0b00
    assert requantize(2047, 2048) == 0b00
    assert requantize(2048, 2048) == 0b01
    assert requantize(-1, 2048) == 0b10
    assert requantize(-2048, 2048) == 0b11
    assert requantize(-2047, 2048) == 0b10


def test_ring_word_layout_and_window():
    ring = SnapshotRing()
    codes = [(index % 4, (index + 1) % 4) for index in range(16)]
    completed = [ring.push(code_i, code_q) for code_i, code_q in codes]
    assert completed == [False] * 15 + [True]
    word = ring.window(1)[0]
    for index, (code_i, code_q) in enumerate(codes):
        assert (word >> (4 * index + 3)) & 1 == code_i >> 1
        assert (word >> (4 * index + 2)) & 1 == code_i & 1
        assert (word >> (4 * index + 1)) & 1 == code_q >> 1
        assert (word >> (4 * index)) & 1 == code_q & 1
    values_i, values_q = unpack_words([word])
    assert values_i.tolist() == [(1, 3, -1, -3)[code_i] for code_i, _ in codes]
    assert values_q.tolist() == [(1, 3, -1, -3)[code_q] for _, code_q in codes]


def test_ring_wraps_and_count_saturates():
    ring = SnapshotRing()
    for word in range(RING_WORDS + 10):
        ring.write(word)
    assert ring.held == RING_WORDS
    assert ring.write_address == 10
    assert ring.window(3) == [RING_WORDS + 7, RING_WORDS + 8, RING_WORDS + 9]
    assert ring.memories[0][9] == RING_WORDS + 9
    ring.restart()
    assert ring.held == 0 and ring.write_address == 10


# Packet parser and registers
def test_parser_takes_a_packet_with_samples_between():
    parser = PacketParser()
    words = packet_words(ADDRESS_OF["THRESHOLD"], 0x1ABCDE)
    assert parser.push(words[0]) is None
    assert parser.push(words[1]) is None
    assert parser.push(words[2]) is None
    assert parser.push(words[3]) == (ADDRESS_OF["THRESHOLD"], 0x1ABCDE)
    assert parser.cut_packets == 0


def test_parser_discards_stray_payload_and_counts_cuts():
    parser = PacketParser()
    words = packet_words(ADDRESS_OF["RATE_STEP"], 5)
    assert parser.push(words[2]) is None
    assert parser.push(words[3]) is None
    parser.push(words[0])
    parser.push(words[1])
    parser.push(words[0])
    assert parser.cut_packets == 1
    parser.push(words[1])
    parser.push(words[2])
    assert parser.push(words[3]) == (ADDRESS_OF["RATE_STEP"], 5)
    parser.push(words[0])
    parser.reset_front_end()
    assert parser.cut_packets == 2
    parser.reset_front_end()
    assert parser.cut_packets == 2
    parser.reset_core()
    assert parser.cut_packets == 0


def test_registers_widths_and_clamps():
    registers = Registers()
    registers.write(ADDRESS_OF["SEARCH_PASSES"], 0x1000)
    assert registers.search_settings().passes == 1
    registers.write(ADDRESS_OF["SEARCH_PASSES"], 0xFFF)
    assert registers.search_settings().passes == 2048
    registers.write(ADDRESS_OF["SEARCH_PASSES"], 16)
    assert registers.search_settings().words_needed == 520
    registers.write(ADDRESS_OF["RATE_BASE"], 0x1FF00)
    assert registers["RATE_BASE"] == 0xFF00
    registers.write(ADDRESS_OF["PILOT_SEED"], 0x8000)
    assert registers.search_settings().pilot_seed == 1
    registers.write(0x09, 5)
    registers.write(0x00, 5)
    assert registers.write(ADDRESS_OF["COMMAND"], 2) is False
    assert registers.write(ADDRESS_OF["COMMAND"], 3) is True
    assert registers.write(ADDRESS_OF["COMMAND"], 4) is False


# Matched filter
def test_segment_sums_against_direct_sums():
    rng = np.random.default_rng(11)
    y_i = rng.choice([-3, -1, 1, 3], size=16 * 514)
    y_q = rng.choice([-3, -1, 1, 3], size=16 * 514)
    pilot = pilot_code(0x1357)
    sums_i, sums_q = segment_sums(y_i, y_q, pilot, 4)
    for k, lane, block, segment in ((0, 0, 0, 0), (1, 7, 1, 15), (3, 3, 0, 9), (2, 5, 1, 4)):
        start = 8 * k + lane + 4096 * block + 256 * segment
        chips = pilot[4096 * block + 256 * segment:][:256]
        assert sums_i[k, lane, block, segment] == int(np.dot(y_i[start:start + 256], chips))
        assert sums_q[k, lane, block, segment] == int(np.dot(y_q[start:start + 256], chips))
    assert np.abs(sums_i).max() <= 768


# Dechirp
def test_dechirp_table():
    assert (COSINE[0], SINE[0], COSINE[64], SINE[64], COSINE[128], SINE[192]) == (511, 0, 0, 511, -511, -511)
    assert COSINE[32] == round(511 / math.sqrt(2))
    assert table_entry(127) == 0 and table_entry(128) == 1 and table_entry(65535) == 0


def test_dechirp_against_rotation():
    rng = np.random.default_rng(12)
    sums_i = rng.integers(-768, 769, size=(3, 2, 16))
    sums_q = rng.integers(-768, 769, size=(3, 2, 16))
    rate = 0x1234
    u_i, u_q = dechirp(sums_i, sums_q, rate)
    t = 16 * np.arange(2)[:, None] + np.arange(16)[None, :]
    entry = (((rate * t * t) % 65536 + 128) >> 8) % 256
    reference = (sums_i + 1j * sums_q) * np.exp(-2j * np.pi * entry / 256) * 511 / 512
    assert np.max(np.abs(u_i - reference.real)) <= 1 + 1536 * 0.5 / 512
    assert np.max(np.abs(u_q - reference.imag)) <= 1 + 1536 * 0.5 / 512
    assert np.abs(u_i).max() < 2048


# FFT
def test_fft_against_numpy_within_rounding_bound():
    rng = np.random.default_rng(13)
    for _ in range(200):
        angle = rng.uniform(0, 2 * np.pi, 16)
        radius = rng.uniform(0, 1086, 16)
        u_i = np.floor(radius * np.cos(angle)).astype(np.int64)
        u_q = np.floor(radius * np.sin(angle)).astype(np.int64)
        within, error = fft_within_bound(fft16, u_i, u_q)
        assert within, error


def test_fft_bound_check_fails_on_a_wrong_twiddle(monkeypatch):
    exact = fft_module.twiddle

    def wrong(m):
        cosine, sine = exact(m)
        return (cosine + 40, sine) if m == 3 else (cosine, sine)

    monkeypatch.setattr(fft_module, "twiddle", wrong)
    rng = np.random.default_rng(14)
    u_i = rng.integers(-700, 700, 16)
    u_q = rng.integers(-700, 700, 16)
    assert not fft_within_bound(fft16, u_i, u_q)[0]


def test_fft_exact_twiddles_and_range():
    assert fft_module.twiddle(0) == (1024, 0)
    assert fft_module.twiddle(4) == (0, 1024)
    tone = np.exp(2j * np.pi * 3 * np.arange(16) / 16) * 1086
    x_i, x_q = fft16(np.floor(tone.real).astype(np.int64), np.floor(tone.imag).astype(np.int64))
    assert np.argmax(x_i * x_i + x_q * x_q) == 3
    assert max(np.abs(x_i).max(), np.abs(x_q).max()) < 32768


# Screen, merge and interpolator on hand-made grids
def test_screen_tie_rule():
    grid = grid_of(1)
    grid[0, 2, 1, 5] = 1000
    grid[0, 5, 2, 9] = 1000
    grid[0, 5, 1, 11] = 1000
    assert strongest_cell(grid[0, :, 0:4, :]) == (5, 1, 11)
    grid[0, 5, 1, 3] = 1000
    assert strongest_cell(grid[0, :, 0:4, :]) == (5, 1, 3)
    grid[0, 6, 3, 15] = 999
    assert strongest_cell(grid[0, :, 0:4, :]) == (5, 1, 3)


def test_screen_neighbours_and_missing_flags():
    grid = grid_of(3)
    grid[0, 0, 1, 0] = 500
    grid[0, 1, 1, 0] = 40
    grid[0, 0, 1, 15] = 30
    grid[0, 0, 1, 1] = 20
    record = screen(grid, 0, 0)
    assert (record.lane, record.rate, record.bin, record.lower_missing, record.upper_missing) == (0, 1, 0, True, False)
    assert (record.peak, record.lower, record.upper, record.doppler_lower, record.doppler_upper) == (500, 0, 40, 30, 20)
    assert record.words()[0] == (0 | 1 << 4 | 0 << 6 | 1 << 9)

    grid[1, 0, 6, 7] = 900
    grid[0, 7, 6, 7] = 77
    record = screen(grid, 1, 1)
    assert (record.lane, record.global_rate, record.lower, record.lower_missing) == (0, 6, 77, False)

    grid[2, 7, 13, 2] = 800
    grid[2, 6, 13, 2] = 70
    record = screen(grid, 2, 3)
    assert (record.lane, record.lower, record.upper, record.upper_missing) == (7, 70, 0, True)

    grid[1, 7, 14, 4] = 950
    grid[2, 0, 14, 4] = 66
    record = screen(grid, 1, 3)
    assert (record.lane, record.upper, record.upper_missing) == (7, 66, False)


def make_record(partition, lane, rate, bin_index, peak, lower=0, upper=0):
    return Record(partition=partition, lane=lane, rate=rate, bin=bin_index, lower_missing=False,
                  upper_missing=False, peak=peak, lower=lower, upper=upper, doppler_lower=0, doppler_upper=0)


def test_merge_order_and_rules():
    records = [make_record(0, 3, 0, 0, 5000), make_record(1, 4, 2, 9, 5000), make_record(2, 4, 0, 7, 5000),
               make_record(3, 2, 0, 0, 4999)]
    assert merge(records, 1, False).record.partition == 1
    records[2] = make_record(2, 4, 0, 3, 5000)
    assert merge(records, 1, False).record.partition == 1
    records[1] = make_record(1, 4, 1, 9, 5000)
    records[0] = make_record(0, 4, 1, 12, 5000)
    assert merge(records, 1, False).record.partition == 0

    def single(peak, lower, upper, lane=3, previous=False, threshold=1):
        return merge([make_record(0, lane, 0, 0, peak, lower, upper)], threshold, previous)

    assert single(2048, 0, 0, threshold=1).detection
    assert not single(2047, 0, 0, threshold=1).detection
    assert single(100, 100, 99, threshold=0).detection
    assert not single(100, 101, 99, threshold=0).detection
    assert not single(100, 0, 100, threshold=0).detection
    result = single(100, 0, 0, lane=0, previous=True, threshold=0)
    assert not result.detection and result.suppressed
    assert single(100, 0, 0, lane=1, previous=True, threshold=0).detection


def test_suppression_after_lane7_on_a_grid():
    grid = grid_of(4)
    grid[0, 7, 2, 5] = 10000
    grid[1, 0, 2, 5] = 6000
    grid[1, 0, 2, 6] = 9000
    grid[0, 7, 2, 6] = 8000
    grid[2, 4, 9, 1] = 7000
    grid[3, 0, 9, 1] = 7000
    grid[2, 7, 9, 1] = 7000
    results = screen_and_merge(grid, 5)
    reasons = [result.merged.reason for result in results]
    assert reasons == ["below threshold"] * 4
    results = screen_and_merge(grid, 0)
    reasons = [result.merged.reason for result in results]
    assert reasons[0] == "detection" and results[0].merged.record.lane == 7
    assert reasons[1] == "lane 0 after a lane-7 detection"
    assert reasons[2] == "upper delay neighbour not smaller"
    assert reasons[3] == "detection"


def test_interpolator():
    assert interpolate(100, 50, 50) == 0
    assert interpolate(100, 0, 100) == 128
    assert interpolate(10, 0, 12) == 128
    assert interpolate(100, 100, 0) == -128
    assert interpolate(100, 100, 100) == 0
    assert interpolate(5, 10, 10) == 0
    assert interpolate(2, 1, 0) == -floor_div(256, 6)
    assert interpolate(100, 40, 60) == (256 * 20) // (2 * 100)


def floor_div(numerator, denominator):
    return numerator // denominator


# Reports and report FIFO
def test_report_word_fields():
    words = detection_words(delay=16383, rate=15, bin_signed=-8, lower_missing=True, upper_missing=False,
                            delay_offset=-128, doppler_offset=128, peak=0xFEDCBA98, id_word=0x123456789ABC)
    assert words[0] == (0x1 << 28) | (16383 << 14) | (15 << 10) | (0x18 << 5) | (1 << 4)
    assert words[1] == (0x2 << 28) | (0x380 << 18) | (0x080 << 8)
    assert words[2] == 0x3FEDCBA9
    assert words[3] == 0x40123456
    assert words[4] == 0x50789ABC
    assert done_word(300, 5000, 256) == 0xFFFFFFFF
    assert done_word(2, 30, 3) == 0xF0201E03
    assert done_word(2, 30, 3, stopped=True) == 0xE0201E03


def test_fifo_admission_rule():
    fifo = ReportFifo()
    fifo.hold()
    assert [fifo.admit_detection() for _ in range(4)] == [True, True, True, False]
    fifo.push_done()
    assert fifo.free() == 0
    fifo.release()
    assert all(fifo.admit_detection() for _ in range(10))


def test_fifo_keeps_an_entry_with_five_free():
    fifo = ReportFifo()
    fifo.hold()
    fifo.push_done()
    assert [fifo.admit_detection() for _ in range(3)] == [True, True, False]
    assert fifo.free() == 5
    fifo.push_done()
    assert fifo.free() == 4


# Despreader and detection of generated bursts
def capture_window(words, passes):
    engine = Engine()
    for word in words:
        engine.send(word)
    count = (passes + 1) // 2 + 512
    return unpack_words(engine.capture.ring.window(count))


@pytest.mark.parametrize("phase", [0, 90, 180, 270])
def test_despreader_phase_reference(phase):
    rng = np.random.default_rng(20 + phase)
    pilot_seed = state_after(1, 5000)
    id_seed = state_after(1, 5000 + 16384)
    id_word = 0xC3A5_0F96_5AE1
    burst = Burst(delay=4.0, doppler_hz=2 * bin_hz(), phase_deg=phase, amplitude=14, id_word=id_word)
    y_i, y_q = capture_window(sample_words([burst], 32 * 513, 10.0, rng, pilot_seed, id_seed), 1)
    word, decision = despread(y_i, y_q, 4, 2, 0, code_chips(pilot_seed, 8192), code_chips(id_seed, 6144))
    assert word == id_word
    assert np.all(np.abs(decision) > 0)


def test_despreader_without_phase_reference_fails_at_180_degrees():
    rng = np.random.default_rng(30)
    pilot_seed = state_after(1, 5000)
    id_seed = state_after(1, 5000 + 16384)
    burst = Burst(delay=4.0, phase_deg=180, amplitude=14, id_word=0)
    y_i, _ = capture_window(sample_words([burst], 32 * 513, 10.0, rng, pilot_seed, id_seed), 1)
    id_chips = code_chips(id_seed, 6144)
    naive = (y_i[4:4 + 6144] * id_chips).reshape(48, 128).sum(axis=1)
    assert np.count_nonzero(naive < 0) > 40


def test_clean_burst_detected_at_its_delay():
    rng = np.random.default_rng(40)
    burst = Burst(delay=21.0, amplitude=14, id_word=0x0123_4567_89AB)
    words = sample_words([burst], 32 * 520, 4.0, rng, 0x33DB, 0x02DE)
    engine, reports = one_search(words, [("THRESHOLD", 0x200), ("PILOT_SEED", 0x33DB), ("ID_SEED", 0x02DE)])
    detections = engine.searches[0].result.detections
    assert len(detections) == 1
    detection = detections[0]
    assert (detection.delay, detection.bin_signed, detection.id_word) == (21, 0, 0x0123_4567_89AB)
    assert reports == detection.words() + [0xF0000000]


def test_doppler_and_rate_found_with_the_id():
    rng = np.random.default_rng(41)
    rate_index = 11
    units = -1024 + 128 * rate_index
    burst = Burst(delay=42.0, doppler_hz=-3 * bin_hz(), rate_hz_per_s=rate_hz_per_s(units), phase_deg=123,
                  amplitude=14, id_word=0xBEEF_0000_F00D)
    words = sample_words([burst], 32 * 520, 8.0, rng, 0x33DB, 0x02DE)
    registers = [("THRESHOLD", 0x200), ("PILOT_SEED", 0x33DB), ("ID_SEED", 0x02DE), ("RATE_BASE", (-1024) & 0xFFFF),
                 ("RATE_STEP", 128)]
    engine, _ = one_search(words, registers)
    detections = engine.searches[0].result.detections
    assert [(d.delay, d.bin_signed, d.rate, d.id_word) for d in detections] == [(42, -3, rate_index, 0xBEEF_0000_F00D)]


# Engine: start rule, freeze order, resets
def test_freeze_drops_and_counts_later_samples():
    rng = np.random.default_rng(50)
    words = sample_words([], 32 * 513 + 7, 24.0, rng)
    extra = sample_words([], 9, 24.0, rng)
    engine, reports = one_search(words, [("SEARCH_PASSES", 1)], extra)
    search = engine.searches[0]
    assert search.samples_dropped == 9
    assert reports[-1] == done_word(0, 9, 0)
    reference = Engine()
    for word in words[:32 * 513]:
        reference.send(word)
    assert search.result.window_words == reference.capture.ring.window(513)


def test_early_start_window_is_the_first_words():
    rng = np.random.default_rng(51)
    words = sample_words([], 32 * 514 + 40, 24.0, rng)
    actions = [(SEND, word) for word in packet_words(ADDRESS_OF["SEARCH_PASSES"], 3)]
    actions += [(SEND, word) for word in packet_words(ADDRESS_OF["COMMAND"], 1)]
    actions += [(SEND, word) for word in words] + [(WAIT_DONE, 0), (END, 0)]
    engine = Engine()
    engine.run(actions)
    search = engine.searches[0]
    assert search.samples_dropped == 40
    reference = Engine()
    for word in words[:32 * 514]:
        reference.send(word)
    assert search.result.window_words == reference.capture.ring.window(514)


def test_front_end_reset_restarts_capture_and_search_waits():
    rng = np.random.default_rng(52)
    before = sample_words([], 32 * 100 + 5, 24.0, rng)
    after = sample_words([], 32 * 513, 24.0, rng)
    actions = [(SEND, word) for word in packet_words(ADDRESS_OF["SEARCH_PASSES"], 1)]
    actions += [(SEND, word) for word in packet_words(ADDRESS_OF["COMMAND"], 1)]
    actions += [(SEND, word) for word in before] + [(RESET_FRONT_END, 4)]
    actions += [(SEND, word) for word in after[:-1]]
    engine = Engine()
    for op, data in actions:
        if op == SEND:
            engine.send(data)
        else:
            engine.reset_front_end()
    assert engine.search.state == "waiting"
    engine.send(after[-1])
    assert engine.search.state == "running"
    reference = Engine()
    for word in after:
        reference.send(word)
    assert engine.search.result.window_words == reference.capture.ring.window(513)


def test_core_reset_abandons_search_and_restores_registers():
    rng = np.random.default_rng(53)
    words = sample_words([], 32 * 513, 24.0, rng)
    actions = [(SEND, word) for word in packet_words(ADDRESS_OF["SEARCH_PASSES"], 1)]
    actions += [(SEND, word) for word in words]
    actions += [(SEND, word) for word in packet_words(ADDRESS_OF["COMMAND"], 1)]
    actions += [(RESET_CORE, 16), (END, 0)]
    engine = Engine()
    assert engine.run(actions) == []
    assert engine.searches[0].state == "abandoned"
    assert engine.registers["SEARCH_PASSES"] == 16
    assert engine.capture.ring.held == 0


def test_repeat_sends_the_previous_word_again():
    rng = np.random.default_rng(54)
    words = sample_words([], 32 * 20, 24.0, rng)
    words[100:400] = [words[100]] * 300
    words[500:503] = [0x8081, 0x8081, 0x8081]
    runs = [(SEND, word) for word in words[:101]] + [(REPEAT, 299)] + [(SEND, word) for word in words[400:501]]
    runs += [(REPEAT, 2)] + [(SEND, word) for word in words[503:]] + [(END, 0)]
    plain = [(SEND, word) for word in words] + [(END, 0)]
    repeated = Engine()
    reference = Engine()
    repeated.run(runs)
    reference.run(plain)
    assert repeated.capture.ring.window(20) == reference.capture.ring.window(20)
    assert repeated.parser.cut_packets == reference.parser.cut_packets == 2

    # A repeat needs a word before it
    with pytest.raises(CaseError):
        Engine().run([(REPEAT, 1), (END, 0)])


def test_exact_samples_through_the_decimator():
    values = [1, 1] + [(-3, -1, 1, 3)[index % 4] for index in range(62)]
    words = words_for_samples(values, values)
    engine = Engine()
    for word in words:
        engine.send(word)
    y_i, y_q = unpack_words(engine.capture.ring.window(4))
    assert y_i.tolist() == values and y_q.tolist() == values


# Search stop: one four-pass window with a burst in each pass, on lane 7 in passes 0 and 2
STOP_BURSTS = [(7.0, 1.0), (12.0, -2.0), (23.0, 3.0), (28.0, -4.0)]


def packet(name, value):
    return [(SEND, word) for word in packet_words(ADDRESS_OF[name], value)]


# Write whose last word takes effect at a landing
def landed(name, value, landing):
    words = packet(name, value)
    return words[:3] + landing + words[3:]


def in_pass(pass_index, cycle):
    return [(AIM, cycle), (LAND, pass_index)]


def stop_at(pass_index, cycle, value=0x2):
    return landed("COMMAND", value, in_pass(pass_index, cycle))


@pytest.fixture(scope="module")
def stop_window():
    rng = np.random.default_rng(70)
    bursts = [Burst(delay=delay, doppler_hz=bins * bin_hz(), amplitude=14, id_word=0x1111 * (index + 1))
              for index, (delay, bins) in enumerate(STOP_BURSTS)]
    return [(SEND, word) for word in sample_words(bursts, 32 * 514, 8.0, rng, 0x33DB, 0x02DE)]


def stop_search(window, *steps, request=0x1, passes=4, finish=True):
    actions = packet("SEARCH_PASSES", passes) + packet("THRESHOLD", 0x200) + window + packet("COMMAND", request)
    for step in steps:
        actions += step
    if finish:
        actions += [(WAIT_DONE, 0), (END, 0)]
    engine = Engine()
    reports = engine.run(actions) if finish else None
    return engine, reports


@pytest.fixture(scope="module")
def full_search(stop_window):
    engine, reports = stop_search(stop_window)
    detections = engine.searches[0].result.detections
    assert [detection.delay for detection in detections] == [7, 12, 23, 28]
    assert not any(detection.upper_missing for detection in detections)
    assert reports[-1] == 0xF0000000
    return reports


# The first passes as the full search gives them, the last pass's lane 7 without its upper neighbour
def check_shortened(engine, reports, full, passes):
    search = engine.searches[0]
    assert search.passes_run == passes
    detections = search.result.detections
    assert [detection.delay for detection in detections] == [7, 12, 23, 28][:passes]
    assert reports[:5 * (passes - 1)] == full[:5 * (passes - 1)]
    assert detections[-1].upper_missing == (detections[-1].delay % 8 == 7)
    assert reports[-1] == (0xE0000000 if passes < 4 else 0xF0000000)


def test_stop_while_idle_is_ignored(stop_window, full_search):
    actions = packet("COMMAND", 0x2) + packet("SEARCH_PASSES", 4) + packet("THRESHOLD", 0x200) + stop_window
    actions += packet("COMMAND", 0x1) + [(WAIT_DONE, 0), (END, 0)]
    assert Engine().run(actions) == full_search


@pytest.mark.parametrize("value", [0x3, 0x1FFFFF])
def test_request_with_stop_while_idle_is_a_full_search(stop_window, full_search, value):
    engine, reports = stop_search(stop_window, request=value)
    assert reports == full_search
    assert engine.searches[0].stop is None


# Engine that notes its state at each op B
class ProbeEngine(Engine):
    def __init__(self):
        super().__init__()
        self.probes = []

    def checkpoint(self, count):
        state = None if self.search is None else self.search.state
        self.probes.append(dict(state=state, free=self.fifo.free(), reports=list(self.reports),
                                held=self.capture.ring.held))


PROBE = [(CHECKPOINT, 0)]


def test_stop_while_waiting_ends_without_a_pass(stop_window, full_search):
    engine = ProbeEngine()
    reports = engine.run(packet("SEARCH_PASSES", 4) + packet("THRESHOLD", 0x200) + stop_window[:32 * 100]
                         + packet("COMMAND", 0x1) + packet("COMMAND", 0x2) + [(WAIT_DONE, 0)] + PROBE
                         + stop_window + packet("COMMAND", 0x1) + [(WAIT_DONE, 0), (END, 0)])
    probe = engine.probes[0]
    assert probe["reports"] == [0xE0000000]
    assert probe["state"] is None and probe["held"] == 0
    assert engine.searches[0].passes_run == 0

    # A new search after it runs alone
    assert reports[1:] == full_search


def test_stop_while_waiting_holds_its_done_word_for_a_free_entry(stop_window, full_search):
    engine = ProbeEngine()
    actions = packet("SEARCH_PASSES", 4) + packet("THRESHOLD", 0x200) + [(HOLD_READY, 0)] + stop_window
    actions += packet("COMMAND", 0x1) + [(IDLE, 3000)] + packet("COMMAND", 0x1) + packet("COMMAND", 0x2) + PROBE

    # A second stop and a request change nothing
    actions += packet("COMMAND", 0x3) + packet("COMMAND", 0x2) + PROBE
    actions += [(RELEASE_READY, 0), (WAIT_DONE, 0), (WAIT_DONE, 0), (END, 0)]
    reports = engine.run(actions)
    for probe in engine.probes:
        assert probe["state"] == "stopping" and probe["free"] == 0
        assert probe["reports"] == full_search[:15] + [0xF0100000]
    assert reports == full_search[:15] + [0xF0100000, 0xE0000000]
    assert len(engine.searches) == 2


def test_sample_word_while_a_stopped_search_waits_for_an_entry_is_refused(stop_window):
    actions = packet("SEARCH_PASSES", 4) + packet("THRESHOLD", 0x200) + [(HOLD_READY, 0)] + stop_window
    actions += packet("COMMAND", 0x1) + [(IDLE, 3000)] + packet("COMMAND", 0x1) + packet("COMMAND", 0x2)
    with pytest.raises(CaseError):
        Engine().run(actions + [(SEND, 0x0101), (RELEASE_READY, 0), (WAIT_DONE, 0), (WAIT_DONE, 0), (END, 0)])


@pytest.mark.parametrize("pass_index, cycle, passes", [(0, 0, 1), (0, 269, 1), (1, 0, 2), (1, 269, 2), (2, 100, 3)])
def test_stop_up_to_cycle_269_makes_its_pass_the_last(stop_window, full_search, pass_index, cycle, passes):
    engine, reports = stop_search(stop_window, stop_at(pass_index, cycle))
    check_shortened(engine, reports, full_search, passes)


@pytest.mark.parametrize("pass_index, cycle, passes", [(0, 270, 2), (0, 1023, 2), (1, 285, 3), (1, 1023, 3)])
def test_stop_from_cycle_270_makes_the_next_pass_the_last(stop_window, full_search, pass_index, cycle, passes):
    engine, reports = stop_search(stop_window, stop_at(pass_index, cycle))
    check_shortened(engine, reports, full_search, passes)


@pytest.mark.parametrize("pass_index, cycle", [(3, 0), (3, 269), (2, 270), (2, 1023)])
def test_stop_that_shortens_nothing_gives_0xf(stop_window, full_search, pass_index, cycle):
    engine, reports = stop_search(stop_window, stop_at(pass_index, cycle))
    assert reports == full_search
    assert engine.searches[0].stop_pass == 3


@pytest.mark.parametrize("landing", [in_pass(3, 270), in_pass(3, 1023), in_pass(7, 0), [(AIM, 0), (LAND, NATURAL_END)]])
def test_stop_after_the_last_pulse_is_ignored(stop_window, full_search, landing):
    engine, reports = stop_search(stop_window, landed("COMMAND", 0x2, landing))
    assert reports == full_search
    assert engine.searches[0].stop is None


def test_0x3_while_running_stops_and_its_request_is_ignored(stop_window, full_search):
    engine, reports = stop_search(stop_window, stop_at(1, 100, value=0x3))
    check_shortened(engine, reports, full_search, 2)
    assert len(engine.searches) == 1


def test_second_stop_and_request_are_ignored(stop_window, full_search):
    engine, reports = stop_search(stop_window, stop_at(1, 100), stop_at(1, 600), stop_at(1, 700, value=0x1),
                                  stop_at(1, 800, value=0x3))
    check_shortened(engine, reports, full_search, 2)
    assert len(engine.searches) == 1


def test_stop_keeps_search_passes(stop_window, full_search):
    engine = Engine()
    reports = engine.run(packet("SEARCH_PASSES", 4) + packet("THRESHOLD", 0x200) + stop_window
                         + packet("COMMAND", 0x1) + stop_at(0, 100) + [(WAIT_DONE, 0)] + stop_window
                         + packet("COMMAND", 0x1) + [(WAIT_DONE, 0), (END, 0)])
    assert engine.registers["SEARCH_PASSES"] == 4
    assert [search.passes_run for search in engine.searches] == [1, 4]
    assert reports[6:] == full_search


def test_settings_during_a_search_then_a_stop_keep_the_old_settings(stop_window, full_search):
    writes = packet("THRESHOLD", 0x1FFFFF) + packet("PILOT_SEED", 0x1234) + packet("ID_SEED", 0x5A5A)
    writes += packet("RATE_BASE", 0x8000) + packet("RATE_STEP", 0x7FFF) + packet("SEARCH_PASSES", 1)
    engine, reports = stop_search(stop_window, writes, stop_at(1, 300))
    reference, expected = stop_search(stop_window, stop_at(1, 300))
    assert reports == expected
    check_shortened(engine, reports, full_search, 3)
    assert engine.registers["THRESHOLD"] == 0x1FFFFF and engine.registers["SEARCH_PASSES"] == 1
    assert engine.registers.search_settings().passes == 1


def test_resets_in_a_stopped_search(stop_window, full_search):
    cut = packet("REQUANT_LEVEL", 100)[:2]
    engine, reports = stop_search(stop_window, stop_at(0, 600), cut, in_pass(1, 400), [(RESET_FRONT_END, 4)],
                                  packet("COMMAND", 0x2))
    check_shortened(engine, reports[:-1] + [reports[-1] & ~0xFF], full_search, 2)
    assert reports[-1] == 0xE0000001

    # A core reset abandons the stopped search, and a stop right after it finds no search
    actions = packet("SEARCH_PASSES", 4) + packet("THRESHOLD", 0x200) + stop_window + packet("COMMAND", 0x1)
    actions += stop_at(0, 600) + in_pass(1, 400) + [(RESET_CORE, 16)] + packet("COMMAND", 0x2)
    actions += packet("SEARCH_PASSES", 4) + packet("THRESHOLD", 0x200) + stop_window + packet("COMMAND", 0x1)
    actions += [(WAIT_DONE, 0), (END, 0)]
    engine = Engine()
    assert engine.run(actions) == full_search
    assert [search.state for search in engine.searches] == ["abandoned", "done"]


@pytest.mark.parametrize("steps", [
    [packet("COMMAND", 0x2)],
    [landed("COMMAND", 0x1, [(AIM, 0), (LAND, NATURAL_END)])],
    [landed("COMMAND", 0x3, in_pass(0, 600)), stop_at(2, 0, value=0x1)],
    [[(LAND, WAITING)]],
    [[(AIM, 1024)]],
    [[(AIM, 0), (LAND, 0x800)]],
])
def test_stop_landing_errors(stop_window, steps):
    with pytest.raises(CaseError):
        stop_search(stop_window, *steps)


def test_landing_needs_a_search_that_started_at_its_request(stop_window):
    actions = packet("SEARCH_PASSES", 4) + packet("COMMAND", 0x1) + stop_window + stop_at(0, 100)
    with pytest.raises(CaseError):
        Engine().run(actions + [(WAIT_DONE, 0), (END, 0)])


def test_scenarios_and_checkpoints(stop_window):
    names = [(SCENARIO, 0x7374), (SCENARIO, 0x6F70), (SCENARIO, 0x2100)]
    engine = Engine()
    engine.run(names + packet("COMMAND", 0x1) + packet("COMMAND", 0x2) + [(WAIT_DONE, 0), (CHECKPOINT, 1), (END, 0)])
    assert engine.scenarios == [("stop!", 1)]
    with pytest.raises(CaseError):
        Engine().run(names + [(CHECKPOINT, 1), (END, 0)])



# Cut-packet count per search
def cuts(count, name="RATE_STEP"):
    header = packet(name, 0)[:1]
    return header * count + packet(name, 0)


def stopped_waiting():
    return packet("COMMAND", 0x1) + packet("COMMAND", 0x2) + [(WAIT_DONE, 0)]


def test_each_done_word_counts_its_own_cuts():
    reports = Engine().run(cuts(2) + stopped_waiting() + cuts(3) + stopped_waiting() + stopped_waiting() + [(END, 0)])
    assert reports == [0xE0000002, 0xE0000003, 0xE0000000]


def test_cuts_while_waiting_and_between_searches():
    actions = cuts(1) + packet("RATE_STEP", 0)[:2] + packet("COMMAND", 0x1) + cuts(2) + packet("COMMAND", 0x2)
    actions += [(WAIT_DONE, 0), (END, 0)]
    assert Engine().run(actions) == [0xE0000004]


def test_count_restarts_after_a_full_search(stop_window, full_search):
    actions = packet("SEARCH_PASSES", 4) + packet("THRESHOLD", 0x200) + stop_window + packet("COMMAND", 0x1)
    actions += cuts(2) + [(WAIT_DONE, 0)] + cuts(1) + stopped_waiting() + [(END, 0)]
    reports = Engine().run(actions)
    assert reports[:-2] == full_search[:-1]
    assert reports[-2:] == [0xF0000002, 0xE0000001]


def test_count_saturates_within_a_search_and_restarts_at_0():
    reports = Engine().run(cuts(300) + stopped_waiting() + cuts(4) + stopped_waiting() + [(END, 0)])
    assert reports == [0xE00000FF, 0xE0000004]


def test_front_end_reset_keeps_the_count_and_cuts_an_open_packet():
    actions = cuts(2) + packet("RATE_STEP", 0)[:3] + [(RESET_FRONT_END, 4), (RESET_FRONT_END, 4)]
    actions += stopped_waiting() + [(END, 0)]
    assert Engine().run(actions) == [0xE0000003]


def test_core_reset_clears_the_count_and_abandons_the_cuts_of_its_search():
    actions = cuts(2) + packet("COMMAND", 0x1) + cuts(3) + [(RESET_CORE, 16)] + cuts(1) + stopped_waiting()
    engine = Engine()
    assert engine.run(actions + [(END, 0)]) == [0xE0000001]
    assert [search.state for search in engine.searches] == ["abandoned", "done"]


# Committed cases
@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_model(name):
    folder = CASES / name
    assert (folder / "stream.hex").stat().st_size < 2_000_000
    assert "Generated by tests/gen_cases.py" in (folder / "stream.hex").open().readline()
    assert "Generated by tests/gen_cases.py" in (folder / "expect.hex").open().readline()
    started = time.perf_counter()
    engine = Engine()
    reports = engine.run(read_actions(folder / "stream.hex"))
    seconds = time.perf_counter() - started
    expected = read_expect(folder / "expect.hex")
    assert expected[-1] == 0
    assert reports == expected[:-1]
    assert all(word != 0 for word in reports)
    print(f"{name}: {len(reports)} report words, {seconds:.2f} s of model time")
    if name == "workload":
        assert seconds < 20


# Second reading of the dechirp and despreader formulas, one value at a time
def table_value(scale, function, entry):
    value = scale * function(2 * math.pi * entry / 256)
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def scalar_dechirp(sum_i, sum_q, rate, t):
    phase = (rate * t * t) % 65536
    entry = ((phase + 128) >> 8) % 256
    cosine = table_value(511, math.cos, entry)
    sine = table_value(511, math.sin, entry)
    return (sum_i * cosine + sum_q * sine) >> 9, (sum_q * cosine - sum_i * sine) >> 9


def scalar_despread(y_i, y_q, delay, bin_signed, rate_signed, pilot, code):
    word = 0
    for bit in range(48):
        pilot_sum = [0, 0]
        code_sum = [0, 0]
        for group in range(8 * bit, 8 * bit + 8):
            group_pilot = [0, 0]
            group_code = [0, 0]
            for chip in range(16 * group, 16 * group + 16):
                group_pilot[0] += int(y_i[delay + chip]) * int(pilot[chip])
                group_pilot[1] += int(y_q[delay + chip]) * int(pilot[chip])
                group_code[0] += int(y_i[delay + chip]) * int(code[chip])
                group_code[1] += int(y_q[delay + chip]) * int(code[chip])
            centre = 16 * group + 8
            phase = (16 * bin_signed * centre + (((rate_signed * centre * centre) % (1 << 32)) >> 16)) % (1 << 16)
            entry = ((phase + 128) >> 8) % 256
            cosine = table_value(511, math.cos, entry)
            sine = table_value(511, math.sin, entry)
            pilot_sum[0] += group_pilot[0] * cosine + group_pilot[1] * sine
            pilot_sum[1] += group_pilot[1] * cosine - group_pilot[0] * sine
            code_sum[0] += group_code[0] * cosine + group_code[1] * sine
            code_sum[1] += group_code[1] * cosine - group_code[0] * sine
        if code_sum[0] * pilot_sum[0] + code_sum[1] * pilot_sum[1] < 0:
            word |= 1 << (47 - bit)
    return word


def test_dechirp_matches_second_reading():
    rng = np.random.default_rng(60)
    sums_i = rng.integers(-768, 769, size=(2, 16))
    sums_q = rng.integers(-768, 769, size=(2, 16))
    for rate in (0, 1, 200, 0x8000, 0xFF00, 0xFFFF):
        u_i, u_q = dechirp(sums_i, sums_q, rate)
        for block in range(2):
            for segment in range(16):
                expected = scalar_dechirp(int(sums_i[block, segment]), int(sums_q[block, segment]), rate,
                                          16 * block + segment)
                assert (u_i[block, segment], u_q[block, segment]) == expected


@pytest.mark.parametrize("bin_signed, rate_signed", [(3, 0), (-8, -300), (7, 32767), (-1, -32768)])
def test_despreader_matches_second_reading(bin_signed, rate_signed):
    rng = np.random.default_rng(61 + bin_signed)
    y_i = rng.choice([-3, -1, 1, 3], size=6144 + 40)
    y_q = rng.choice([-3, -1, 1, 3], size=6144 + 40)
    pilot = code_chips(0x2468, 8192)
    code = code_chips(0x1357, 6144)

    # Bias the samples toward a known word so that both bit values occur
    word = 0xA5C3_5A3C_0FF0
    bits = np.repeat([1 - 2 * ((word >> (47 - bit)) & 1) for bit in range(48)], 128)
    y_i[17:17 + 6144] = np.clip(y_i[17:17 + 6144] + 2 * (pilot[:6144] + bits * code), -3, 3) | 1
    model_word, _ = despread(y_i, y_q, 17, bin_signed, rate_signed, pilot, code)
    assert model_word == scalar_despread(y_i, y_q, 17, bin_signed, rate_signed, pilot, code)
