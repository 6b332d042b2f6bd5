# Decimator, requantizer and snapshot ring

import numpy as np

HALFBAND_TAPS = (2, 0, -8, 0, 38, 64, 38, 0, -8, 0, 2)
RING_WORDS = 1536
MEMORY_ROWS = 512
SAMPLES_PER_WORD = 16

# 2-bit code (sign, magnitude) to sample value
SAMPLE_VALUE = (1, 3, -1, -3)


def sample_fields(word):
    i_byte = (word >> 8) & 0xFF
    q_byte = word & 0xFF
    return i_byte - 256 * (i_byte >> 7), q_byte - 256 * (q_byte >> 7)


class HalfbandDecimator:
    def __init__(self, taps=HALFBAND_TAPS):
        self.taps = taps
        self.restart()

    def restart(self):
        self.history_i = [0] * len(self.taps)
        self.history_q = [0] * len(self.taps)
        self.count = 0

    # Return (v_I, v_Q) after every odd-numbered sample, else None
    def push(self, sample_i, sample_q):
        self.history_i = [sample_i] + self.history_i[:-1]
        self.history_q = [sample_q] + self.history_q[:-1]
        odd = self.count & 1
        self.count += 1
        if not odd:
            return None
        out_i = sum(tap * x for tap, x in zip(self.taps, self.history_i))
        out_q = sum(tap * x for tap, x in zip(self.taps, self.history_q))
        return out_i, out_q


def requantize(value, level):
    sign = 1 if value < 0 else 0
    magnitude = 1 if abs(value) >= level else 0
    return (sign << 1) | magnitude


class SnapshotRing:
    def __init__(self):
        self.memories = [[0] * MEMORY_ROWS for _ in range(RING_WORDS // MEMORY_ROWS)]
        self.write_address = 0
        self.restart()

    def restart(self):
        self.held = 0
        self.partial = []

    # Take one requantized sample; return True when it completes a word
    def push(self, code_i, code_q):
        self.partial.append((code_i << 2) | code_q)
        if len(self.partial) < SAMPLES_PER_WORD:
            return False
        word = 0
        for index, nibble in enumerate(self.partial):
            word |= nibble << (4 * index)
        self.write(word)
        self.partial = []
        return True

    def write(self, word):
        memory, row = divmod(self.write_address, MEMORY_ROWS)
        self.memories[memory][row] = word
        self.write_address = (self.write_address + 1) % RING_WORDS
        self.held = min(RING_WORDS, self.held + 1)

    def read(self, address):
        memory, row = divmod(address % RING_WORDS, MEMORY_ROWS)
        return self.memories[memory][row]

    # Oldest first: the last count words written
    def window(self, count):
        first = self.write_address - count
        return [self.read(first + offset) for offset in range(count)]


def unpack_words(words):
    nibbles = np.array([(word >> (4 * index)) & 0xF for word in words for index in range(SAMPLES_PER_WORD)],
                       dtype=np.int64)
    values = np.array(SAMPLE_VALUE, dtype=np.int64)
    return values[nibbles >> 2], values[nibbles & 3]


class Capture:
    def __init__(self):
        self.decimator = HalfbandDecimator()
        self.ring = SnapshotRing()

    def restart(self):
        self.decimator.restart()
        self.ring.restart()

    # Return True when the sample word completes a ring word
    def push(self, sample_i, sample_q, level):
        output = self.decimator.push(sample_i, sample_q)
        if output is None:
            return False
        return self.ring.push(requantize(output[0], level), requantize(output[1], level))
