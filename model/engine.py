# Stream actions to report words

from dataclasses import dataclass, field

from .capture import Capture, sample_fields
from .registers import PacketParser, Registers, is_packet_word
from .reports import ReportFifo, done_word
from .search import run_search

SEND = 0x0
WAIT_DONE = 0x1
RESET_FRONT_END = 0x2
RESET_CORE = 0x3
IDLE = 0x4
HOLD_READY = 0x5
RELEASE_READY = 0x6
REPEAT = 0x7
END = 0xF


class CaseError(Exception):
    pass


@dataclass
class SearchRecord:
    settings: object
    result: object = None
    state: str = "waiting"
    ready_held: bool = False
    samples_dropped: int = 0
    admitted: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    done: int = None
    request_action: int = 0
    start_action: int = None


class Engine:
    def __init__(self, log=None):
        self.log = log or (lambda message: None)
        self.registers = Registers()
        self.parser = PacketParser()
        self.capture = Capture()
        self.fifo = ReportFifo()
        self.reports = []
        self.searches = []
        self.search = None
        self.done_pending = 0
        self.action_index = 0
        self.last_word = None

    @property
    def frozen(self):
        return self.search is not None and self.search.state == "running"

    def run(self, actions):
        for self.action_index, (op, data) in enumerate(actions):
            if op == SEND:
                self.send(data)
            elif op == WAIT_DONE:
                self.wait_done()
            elif op == RESET_FRONT_END:
                self.reset_front_end()
            elif op == RESET_CORE:
                self.reset_core()
            elif op == IDLE:
                self.idle()
            elif op == HOLD_READY:
                self.hold_ready()
            elif op == RELEASE_READY:
                self.release_ready()
            elif op == REPEAT:
                self.repeat(data)
            elif op == END:
                break
            else:
                raise CaseError(f"action {self.action_index}: unknown op {op:X}")
        else:
            raise CaseError("stream has no end action")
        if self.search is not None:
            raise CaseError(f"search still {self.search.state} at the end of the stream")
        if self.done_pending:
            raise CaseError("a done word is never waited for")
        return self.reports

    # One stream word through the parser
    def send(self, word):
        self.last_word = word
        if is_packet_word(word):
            write = self.parser.push(word)
            if write is not None:
                self.register_write(*write)
            return
        if self.frozen:
            self.search.samples_dropped += 1
            return
        completed = self.capture.push(*sample_fields(word), self.registers["REQUANT_LEVEL"])
        if completed and self.search is not None:
            self.try_start()

    # Run of the previous stream word
    def repeat(self, count):
        if self.last_word is None:
            raise CaseError(f"action {self.action_index}: repeats a word before any was sent")
        for _ in range(count):
            self.send(self.last_word)

    def register_write(self, address, value):
        requested = self.registers.write(address, value)
        if not requested:
            return
        if self.search is not None:
            self.log(f"action {self.action_index}: search request ignored, search {self.search.state}")
            return
        self.search = SearchRecord(settings=self.registers.search_settings(), request_action=self.action_index)
        self.log(f"action {self.action_index}: search request, {self.search.settings}")
        self.try_start()

    # Start when enough words are held, freezing the ring at once
    def try_start(self):
        needed = self.search.settings.words_needed
        if self.capture.ring.held < needed:
            return
        if self.fifo.free() < 1:
            raise CaseError(f"action {self.action_index}: start would wait for the report FIFO, which the model "
                            "does not order against the stream")
        self.search.state = "running"
        self.search.start_action = self.action_index
        self.search.ready_held = self.fifo.held_low
        self.log(f"action {self.action_index}: search starts, window of {needed} words")
        self.search.result = run_search(self.capture.ring.window(needed), self.search.settings)

    # Admit the detections, write the done word, restart capture
    def finish(self):
        search = self.search
        detections_dropped = 0
        for detection in search.result.detections:
            if self.fifo.admit_detection():
                search.admitted.append(detection)
                self.reports.extend(detection.words())
            else:
                search.dropped.append(detection)
                detections_dropped += 1
        self.fifo.push_done()
        search.done = done_word(detections_dropped, search.samples_dropped, self.parser.cut_packets)
        search.state = "done"
        self.reports.append(search.done)
        self.searches.append(search)
        self.search = None
        self.capture.restart()
        self.log(f"action {self.action_index}: done word {search.done:08X}, {len(search.admitted)} admitted, "
                 f"{len(search.dropped)} dropped")

    def wait_done(self):
        if self.done_pending:
            self.done_pending -= 1
            return
        if self.search is None:
            raise CaseError(f"action {self.action_index}: waits for a done word with no search")
        if self.search.state != "running":
            raise CaseError(f"action {self.action_index}: waits for a done word of a search that never starts")
        if self.fifo.held_low:
            raise CaseError(f"action {self.action_index}: waits for a done word while rpt_ready is held low")
        self.finish()

    def reset_front_end(self):
        self.parser.reset_front_end()
        if not self.frozen:
            self.capture.restart()
        self.log(f"action {self.action_index}: front-end reset, cut packets {self.parser.cut_packets}")

    def reset_core(self):
        if self.search is not None:
            self.log(f"action {self.action_index}: core reset abandons the {self.search.state} search")
            self.search.state = "abandoned"
            self.searches.append(self.search)
            self.search = None
        if self.done_pending:
            raise CaseError(f"action {self.action_index}: core reset would lose a done word held in the FIFO")
        self.registers.reset()
        self.parser.reset_core()
        self.capture = Capture()
        self.fifo.empty()

    def hold_ready(self):
        if self.frozen:
            raise CaseError(f"action {self.action_index}: rpt_ready held low in the middle of a search")
        if self.fifo.occupancy:
            raise CaseError(f"action {self.action_index}: rpt_ready held low with words still queued")
        self.fifo.hold()

    # A search still running at an idle ends within it
    def idle(self):
        if self.frozen:
            self.finish()
            self.done_pending += 1

    # A search that started with rpt_ready held low has ended by the release
    def release_ready(self):
        if self.frozen and self.search.ready_held:
            self.finish()
            self.done_pending += 1
        self.fifo.release()


def read_actions(path):
    actions = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if not text:
                continue
            value = int(text, 16)
            actions.append((value >> 16, value & 0xFFFF))
    return actions


def read_expect(path):
    words = []
    with open(path) as expect:
        for line in expect:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def expected_reports(actions, log=None):
    engine = Engine(log=log)
    reports = engine.run(actions)
    return reports, engine
