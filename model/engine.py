# Stream actions to report words

from dataclasses import dataclass, field, replace

from .capture import Capture, sample_fields
from .registers import COMMAND, REQUEST, STOP, PacketParser, Registers, is_packet_word
from .reports import ReportFifo, done_word
from .search import SearchResult, run_search

SEND = 0x0
WAIT_DONE = 0x1
RESET_FRONT_END = 0x2
RESET_CORE = 0x3
IDLE = 0x4
HOLD_READY = 0x5
RELEASE_READY = 0x6
REPEAT = 0x7
AIM = 0x8
LAND = 0x9
SCENARIO = 0xA
CHECKPOINT = 0xB
END = 0xF

# Targets of op 9 other than a pass
PASS_LIMIT = 0x800
WAITING = 0xFFFE
NATURAL_END = 0xFFFF

# A stop that takes effect up to this cycle of pass k makes pass k the last
PASS_CYCLES = 1024
LAST_STOP_CYCLE = 269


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
    window: list = None
    stop: str = None
    stop_pass: int = None

    # Passes that the search runs, after any stop
    @property
    def passes_run(self):
        if self.window is None:
            return 0
        if self.stop_pass is None:
            return self.settings.passes
        return self.stop_pass + 1

    # A stop that shortened the search or ended it while it waited
    @property
    def stopped(self):
        return self.stop == "waiting" or self.passes_run < self.settings.passes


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
        self.aim = 0
        self.landing = None
        self.scenario = ""
        self.scenarios = []

    @property
    def frozen(self):
        return self.search is not None and self.search.state == "running"

    def run(self, actions):
        for self.action_index, (op, data) in enumerate(actions):
            if op not in (SEND, REPEAT, RESET_FRONT_END, LAND):
                self.landing = None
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
            elif op == AIM:
                self.set_aim(data)
            elif op == LAND:
                self.land(data)
            elif op == SCENARIO:
                self.name_scenario(data)
            elif op == CHECKPOINT:
                self.checkpoint(data)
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
        if self.search is not None and self.search.state == "stopping":
            raise CaseError(f"action {self.action_index}: sample word while a stopped search waits for a report "
                            "entry, which the model does not order against its end")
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
        stopping = address == COMMAND and bool(value & STOP)
        if self.landing is not None and requested:
            self.check_landed_request()
        if stopping and self.search is not None:
            self.take_stop()
            if requested:
                self.log(f"action {self.action_index}: search request ignored, search {self.search.state}")
            return
        if stopping:
            self.log(f"action {self.action_index}: stop ignored, no search")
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
        if self.search.state != "waiting":
            return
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
        self.search.window = self.capture.ring.window(needed)

        # Run the passes at the end, once any stop has fixed their count
        self.search.result = SearchResult(settings=self.search.settings, window_words=self.search.window)

    # Run the passes, admit the detections, write the done word, restart capture
    def finish(self):
        search = self.search
        if search.window is None:
            search.result = SearchResult(settings=search.settings, window_words=[])
        else:
            search.result = run_search(search.window, replace(search.settings, passes=search.passes_run))
        detections_dropped = 0
        for detection in search.result.detections:
            if self.fifo.admit_detection():
                search.admitted.append(detection)
                self.reports.extend(detection.words())
            else:
                search.dropped.append(detection)
                detections_dropped += 1
        self.fifo.push_done()
        search.done = done_word(detections_dropped, search.samples_dropped, self.parser.cut_packets, search.stopped)
        self.parser.restart_count()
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
    # A waiting search stopped while the report FIFO was full ends as soon as the release frees an entry.
    def release_ready(self):
        if self.frozen and self.search.ready_held:
            self.finish()
            self.done_pending += 1
        self.fifo.release()
        if self.search is not None and self.search.state == "stopping":
            self.finish()
            self.done_pending += 1

    # Cycle of the pass at which the next landing aims
    def set_aim(self, cycle):
        if cycle >= PASS_CYCLES:
            raise CaseError(f"action {self.action_index}: aims at cycle {cycle}, beyond a pass")
        self.aim = cycle

    # Writes completed from here to the next op other than 0, 2 or 7 take effect at the landing
    def land(self, target):
        search = self.search
        if target == WAITING:
            if search is None or search.state != "waiting" or self.fifo.free() < 1:
                raise CaseError(f"action {self.action_index}: a landing on a waiting search needs one that waits "
                                "with a free report entry")
            self.landing = WAITING
            return
        if target >= PASS_LIMIT and target != NATURAL_END:
            raise CaseError(f"action {self.action_index}: lands on pass {target}, beyond 2,047")
        if search is None or search.state != "running":
            raise CaseError(f"action {self.action_index}: a landing in a pass needs a running search")
        if search.start_action != search.request_action:
            raise CaseError(f"action {self.action_index}: a landing in a pass needs a search that started at its "
                            "request, because the bench counts pass cycles from the request")
        self.landing = (target, self.aim)

    # A request can land only where the search surely still runs
    def check_landed_request(self):
        search = self.search
        if self.landing == WAITING or search is None or search.state != "running":
            return
        target, _ = self.landing
        last = search.settings.passes - 1 if search.stop_pass is None else search.stop_pass
        if target == NATURAL_END or target > last:
            raise CaseError(f"action {self.action_index}: a request lands where the search may have ended")

    # Judge a stop against the state of the search
    def take_stop(self):
        search = self.search
        if search.stop is not None:
            self.log(f"action {self.action_index}: second stop ignored")
            return
        if search.state == "waiting":
            search.stop = "waiting"
            if self.fifo.free() < 1:
                search.state = "stopping"
                self.log(f"action {self.action_index}: stop while waiting, done word held until a report entry frees")
                return
            self.log(f"action {self.action_index}: stop while waiting, search ends without a pass")
            self.finish()
            self.done_pending += 1
            return
        if self.landing is None or self.landing == WAITING:
            raise CaseError(f"action {self.action_index}: a stop in a running search needs op 9 to say where it "
                            "lands")
        target, cycle = self.landing
        last = search.settings.passes - 1
        if target == NATURAL_END or target > last or (target == last and cycle > LAST_STOP_CYCLE):
            self.log(f"action {self.action_index}: stop ignored, after the pulse of the last pass")
            return
        search.stop = "running"
        search.stop_pass = target if cycle <= LAST_STOP_CYCLE else target + 1
        self.log(f"action {self.action_index}: stop in cycle {cycle} of pass {target}, pass {search.stop_pass} is "
                 "the last")

    # Name of the next scenario, two characters an action
    def name_scenario(self, characters):
        self.scenario += "".join(chr(code) for code in (characters >> 8, characters & 0xFF) if code)

    # End of a scenario: the report words so far
    def checkpoint(self, count):
        if len(self.reports) != count:
            raise CaseError(f"action {self.action_index}: scenario {self.scenario} ends at {count} report words, the "
                            f"model gives {len(self.reports)}")
        self.scenarios.append((self.scenario, count))
        self.log(f"action {self.action_index}: scenario {self.scenario} ends with {count} report words")
        self.scenario = ""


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
