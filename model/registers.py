# Packet parser and configuration registers

from dataclasses import dataclass

PACKET_MARK = 0x80

SEARCH_PASSES = 0x01
THRESHOLD = 0x02
PILOT_SEED = 0x03
ID_SEED = 0x04
RATE_BASE = 0x05
RATE_STEP = 0x06
REQUANT_LEVEL = 0x07
COMMAND = 0x08

# address: (name, width, reset value)
REGISTER_MAP = {
    SEARCH_PASSES: ("SEARCH_PASSES", 12, 16),
    THRESHOLD: ("THRESHOLD", 21, 0x000100),
    PILOT_SEED: ("PILOT_SEED", 15, 0x33DB),
    ID_SEED: ("ID_SEED", 15, 0x02DE),
    RATE_BASE: ("RATE_BASE", 16, 0),
    RATE_STEP: ("RATE_STEP", 16, 0),
    REQUANT_LEVEL: ("REQUANT_LEVEL", 16, 2048),
    COMMAND: ("COMMAND", 2, 0),
}
ADDRESS_OF = {name: address for address, (name, _, _) in REGISTER_MAP.items()}

CUT_PACKETS_MAX = 255

# COMMAND bits
REQUEST = 0x1
STOP = 0x2


def packet_words(address, value):
    value &= (1 << 21) - 1
    return [
        (PACKET_MARK << 8) | 0x80 | (address & 0x7F),
        (PACKET_MARK << 8) | ((value >> 14) & 0x7F),
        (PACKET_MARK << 8) | ((value >> 7) & 0x7F),
        (PACKET_MARK << 8) | (value & 0x7F),
    ]


def is_packet_word(word):
    return (word >> 8) & 0xFF == PACKET_MARK


class PacketParser:
    def __init__(self):
        self.cut_packets = 0
        self.reset_idle()

    def reset_idle(self):
        self.position = 0
        self.address = 0
        self.value = 0

    # Core reset: idle, count cleared
    def reset_core(self):
        self.cut_packets = 0
        self.reset_idle()

    # Front-end reset seen in clk_core: idle, a cut packet counted
    def reset_front_end(self):
        if self.position:
            self.count_cut()
        self.reset_idle()

    def count_cut(self):
        self.cut_packets = min(CUT_PACKETS_MAX, self.cut_packets + 1)

    # Restart at the done word; a core reset also clears the count
    def restart_count(self):
        self.cut_packets = 0

    # Return (address, value) when word 3 completes a write
    def push(self, word):
        payload = word & 0xFF

        # Header
        if payload & 0x80:
            if self.position:
                self.count_cut()
            self.position = 1
            self.address = payload & 0x7F
            self.value = 0
            return None

        # Stray payload word at idle
        if not self.position:
            return None

        # Payload words 1 to 3
        self.value = (self.value << 7) | payload
        if self.position < 3:
            self.position += 1
            return None
        write = (self.address, self.value)
        self.reset_idle()
        return write


@dataclass(frozen=True)
class SearchSettings:
    passes: int
    threshold: int
    pilot_seed: int
    id_seed: int
    rate_base: int
    rate_step: int

    @property
    def words_needed(self):
        return (self.passes + 1) // 2 + 512


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {address: reset for address, (_, _, reset) in REGISTER_MAP.items()}

    # Return True when the write requests a search
    def write(self, address, value):
        if address not in REGISTER_MAP:
            return False
        _, width, _ = REGISTER_MAP[address]
        value &= (1 << width) - 1
        if address == COMMAND:
            return bool(value & REQUEST)
        self.values[address] = value
        return False

    def __getitem__(self, name):
        return self.values[ADDRESS_OF[name]]

    # Copy the settings at an accepted request
    def search_settings(self):
        passes = self["SEARCH_PASSES"]
        passes = min(max(passes, 1), 2048)
        return SearchSettings(
            passes=passes,
            threshold=self["THRESHOLD"],
            pilot_seed=self["PILOT_SEED"] or 1,
            id_seed=self["ID_SEED"] or 1,
            rate_base=self["RATE_BASE"],
            rate_step=self["RATE_STEP"],
        )
