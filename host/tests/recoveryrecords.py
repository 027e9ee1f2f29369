from dataclasses import dataclass, field

from fhmodel import frames

from . import specrules
from .fakedevice import FakeDevice
from .scenario import Entry, record_bytes
from .specrules import ACQUIRED, ACQUIRING, s32, u32

LINKS = 8
EXCHANGE_PERIOD = 2500
TURNAROUND = 250
REBUILD_END = 3074
INSERT_BOUND = 512
# the store recovery causes of a link event record
DRAIN, REBUILT, DRAIN_FAILED = 7, 8, 9
RECOVERY = 16
FRAGMENT_OFFSETS = (-900, -450, 0)


def outage_bound(registers):
    # the reference model's outage bound, from the registers
    hold = max(registers["HOLD_LIMIT"], registers["DEADLINE_OFFSET"] + registers["WINDOW_EARLY"])
    budget = registers["LANE_BUDGET"] & 0xFFFF
    region = 128 + -(-(budget - 2048) // 3)
    engine = 40 + -(-budget // 4)
    return hold + INSERT_BOUND + max(region, engine) + 34 + REBUILD_END


@dataclass
class Frame:
    time: int
    link: int
    record: object
    case: str = ""
    symbol: int = None
    header_error: bool = False


@dataclass
class RecoveryRecords:
    parameters: specrules.Parameters
    start: int
    frames: dict = field(default_factory=dict)
    events: list = field(default_factory=list)
    cut: set = field(default_factory=set)
    counts: dict = field(default_factory=dict)
    recoveries: list = field(default_factory=list)

    def entries(self):
        found = [Entry(frame.time, frame.link, frame.record, frame.case)
                 for link in range(LINKS) for frame in self.frames[link] if not frame.header_error]
        found += self.events
        found.sort(key=lambda entry: (entry.time, entry.link))
        return found

    @property
    def records(self):
        return [record_bytes(entry.record) for entry in self.entries()]

    def index(self, test):
        for number, entry in enumerate(self.entries()):
            if test(entry):
                return number
        raise KeyError("no such record")

    def fragment_index(self, link, case):
        return self.index(lambda entry: entry.link == link and entry.case == case)

    def boundary_index(self, link, cause, number=0):
        found = [position for position, entry in enumerate(self.entries())
                 if entry.link == link and isinstance(entry.record, frames.EventRecord)
                 and entry.record.cause == cause]
        return found[number]

    def header_errors(self):
        return {link: [frame.time for frame in self.frames[link] if frame.header_error] for link in range(LINKS)}


def window_delay(state, estimate):
    return estimate // 16 if state == ACQUIRED else 0


def build(recoveries, parameters=None, header_error_link=7, symbols=14, specials=True):
    # Eight links acquire, then send three fragments a symbol each. Every
    # boundary carries each link's frames read before its tick, and the
    # fragments read in a window that the window judgement stores are cut
    # off. recoveries are (drain start, end, end cause) in ticks from the start.
    parameters = parameters or specrules.Parameters()
    period = parameters.symbol_period
    origin = s32(parameters.symbol_origin)
    start = origin + 100
    result = RecoveryRecords(parameters, start)
    history = {}
    timeline = {}

    # enables and exchanges
    for link in range(LINKS):
        result.events.append(Entry(start + 10 * link, link,
                                   frames.EventRecord(link, ACQUIRING, frames.CAUSE_REGISTER, 0,
                                                      u32(start + 10 * link)), "enable"))
        timeline[link] = [(start + 10 * link, ACQUIRING)]
        estimator = specrules.Estimator(parameters)
        history[link] = []
        result.frames[link] = []
        trip = 400 + 20 * link
        end = origin + (symbols + 3) * period
        time = start + 200 + 37 * link
        number = 0
        while time < end:
            t1, t2 = time, time + trip // 2 + 11 * link
            t3 = t2 + TURNAROUND
            t4 = t1 + trip + TURNAROUND
            outcome, estimate, state = estimator.respond(u32(t1), u32(t2), u32(t3), u32(t4))
            record = frames.ExchangeRecord(link, outcome, (50 + number) & 0xFFFF, u32(t1), u32(t4), estimate)
            result.frames[link].append(Frame(t4, link, record, "exchange"))
            history[link].append((t4, estimator.state, estimate))
            if state is not None:
                result.events.append(Entry(t4 + 3, link, frames.EventRecord(link, state, frames.CAUSE_ACQUIRED,
                                                                            0, u32(t4 + 3)), "acquired"))
                timeline[link].append((t4 + 3, state))
            time += EXCHANGE_PERIOD
            number += 1

    def in_force(link, arrival):
        state, estimate = ACQUIRING, 0
        for t4, after_state, after_estimate in history[link]:
            if t4 < arrival:
                state, estimate = after_state, after_estimate
        return state, estimate

    # fragments, with the judge's own refusals and flags in the windows
    first = 3
    for link in range(LINKS):
        for k in range(first, first + symbols):
            symbol = origin + k * period
            state, estimate = in_force(link, symbol)
            delay = window_delay(state, estimate)
            places = [(symbol + delay + offset, "on_time") for offset in FRAGMENT_OFFSETS]
            if specials and k == first + 6:
                special = {1: (symbol + delay + parameters.window_late + 1, "late"),
                           2: (symbol + parameters.deadline_offset + 1, "expired"),
                           3: (symbol + delay - parameters.window_early - 1, "early"),
                           4: (symbol + parameters.deadline_offset - parameters.hold_limit - 1, "hold")}
                if link in special:
                    places[0] = special[link]
            for arrival, case in places:
                state, estimate = in_force(link, arrival)
                if any(abs(arrival - frame.time) < 4 for frame in result.frames[link]):
                    arrival += 7
                verdict = specrules.judge(u32(symbol), u32(arrival), parameters, state, estimate)
                record = frames.FragmentRecord(link, verdict.late, verdict.early, verdict.expired, verdict.stored,
                                               verdict.reason, 0, 0, u32(arrival),
                                               u32(symbol + parameters.deadline_offset))
                result.frames[link].append(Frame(arrival, link, record, case, symbol))

    # a header error on one link, which counts as a frame but has no record
    if header_error_link is not None:
        time = start + recoveries[0][0] - 1500 if recoveries else start + 20_000
        result.frames[header_error_link].append(Frame(time, header_error_link, None, "header error",
                                                      header_error=True))

    for link in range(LINKS):
        result.frames[link].sort(key=lambda frame: frame.time)
        seq = 1000 * link
        for frame in result.frames[link]:
            if isinstance(frame.record, frames.FragmentRecord):
                frame.record.seq = seq
                seq += 1

    # boundaries and the cut-off
    def clear(link, tick):
        while any(frame.time == tick for frame in result.frames[link]) or any(
                entry.time == tick and entry.link == link for entry in result.events):
            tick += 1
        return tick

    for number, (begin, finish, cause) in enumerate(recoveries):
        ticks = [(start + begin, DRAIN)]
        if finish is not None:
            ticks.append((start + finish, cause))
        marks = []
        for tick, boundary_cause in ticks:
            tick = max(clear(link, tick) for link in range(LINKS))
            marks.append(tick)
            for link in range(LINKS):
                count = sum(1 for frame in result.frames[link] if frame.time < tick)
                state = [state for time, state in timeline[link] if time < tick][-1]
                result.counts[(number, boundary_cause, link)] = count
                result.events.append(Entry(tick, link, frames.EventRecord(link, state, boundary_cause,
                                                                          count & 0xFFFF, u32(tick)),
                                           "boundary"))
        result.recoveries.append((marks[0], marks[1] if len(marks) > 1 else None, cause))
        for link in range(LINKS):
            low = result.counts[(number, DRAIN, link)]
            high = result.counts.get((number, cause, link), len(result.frames[link]))
            for frame in result.frames[link][low:high]:
                record = frame.record
                if isinstance(record, frames.FragmentRecord) and record.reason == frames.STORED:
                    record.reason, record.stored = RECOVERY, False
                    result.cut.add((link, record.seq))

    # acquisition records carry the frames read up to their response
    for entry in result.events:
        if entry.case == "acquired":
            entry.record.frames = sum(1 for frame in result.frames[entry.link] if frame.time < entry.time)
    return result


class RecoveryDevice(FakeDevice):
    # the fake board with the recovery registers that a correct design keeps
    # for the records it admits

    def __init__(self, **knobs):
        super().__init__(**knobs)
        self.drain_starts = set()

    def _admit(self, record):
        written = self.written
        super()._admit(record)
        if self.written == written or record[0] & 8:
            return
        kind, link = record[0] >> 4, record[0] & 7
        if kind == 1 and record[2] == RECOVERY:
            self.bump("RECOVERY_CUTOFF[%d]" % link)
        if kind == 3 and record[2] in (DRAIN, REBUILT, DRAIN_FAILED):
            air_time = int.from_bytes(record[8:12], "little")
            status = self.read_register("RECOVERY_STATUS")
            if record[2] == DRAIN and air_time not in self.drain_starts:
                self.drain_starts.add(air_time)
                self.bump("RECOVERY_COUNT")
                self.write_register("RECOVERY_STATUS", status & ~(1 << 8) | 1 << 4)
            if record[2] == DRAIN_FAILED:
                self.write_register("RECOVERY_STATUS", status | 1 << 8)
