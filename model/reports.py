# Report words and report FIFO admission

FIFO_DEPTH = 16
DETECTION_WORDS = 5
DETECTIONS_DROPPED_MAX = 255
SAMPLES_DROPPED_MAX = 4095
DONE = 0xF
DONE_STOPPED = 0xE


def field(value, width):
    return value & ((1 << width) - 1)


def detection_words(delay, rate, bin_signed, lower_missing, upper_missing, delay_offset, doppler_offset, peak, id_word):
    first = (0x1 << 28) | (field(delay, 14) << 14) | (field(rate, 4) << 10) | (field(bin_signed, 5) << 5)
    first |= (int(lower_missing) << 4) | (int(upper_missing) << 3)
    second = (0x2 << 28) | (field(delay_offset, 10) << 18) | (field(doppler_offset, 10) << 8)
    third = (0x3 << 28) | field(peak >> 4, 28)
    fourth = (0x4 << 28) | field(id_word >> 24, 24)
    fifth = (0x5 << 28) | field(id_word, 24)
    return [first, second, third, fourth, fifth]


# Done word; a search that a stop shortened, or ended while it waited, has its own type
def done_word(detections_dropped, samples_dropped, cut_packets, stopped=False):
    word = ((DONE_STOPPED if stopped else DONE) << 28) | (min(detections_dropped, DETECTIONS_DROPPED_MAX) << 20)
    word |= min(samples_dropped, SAMPLES_DROPPED_MAX) << 8
    return word | min(cut_packets, 255)


# Drains nothing while rpt_ready is held low and everything at once when it is high
class ReportFifo:
    def __init__(self):
        self.held_low = False
        self.occupancy = 0

    def free(self):
        return FIFO_DEPTH - self.occupancy

    # Admit a detection whole while one entry stays free for the done word
    def admit_detection(self):
        if self.free() < DETECTION_WORDS + 1:
            return False
        self.push(DETECTION_WORDS)
        return True

    def push_done(self):
        if self.free() < 1:
            raise RuntimeError("report FIFO has no entry for the done word")
        self.push(1)

    def push(self, count):
        self.occupancy += count
        if not self.held_low:
            self.occupancy = 0

    def hold(self):
        self.held_low = True

    def release(self):
        self.held_low = False
        self.occupancy = 0

    def empty(self):
        self.occupancy = 0
