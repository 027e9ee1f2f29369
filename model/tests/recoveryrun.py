import json
import os
from collections import Counter, defaultdict, namedtuple

from fhmodel import frames, mutants
from fhmodel.judge import INSERT_BOUND
from fhmodel.timing import u32

from .runbuilder import read_lines, write_json, write_lines

# a store recovery: drain start and end in ticks, and the end cause
Recovery = namedtuple("Recovery", "start end cause", defaults=(frames.CAUSE_REBUILT,))
# a leak event: simulation time, memory and the fragment it names
Leak = namedtuple("Leak", "time_ps memory link seq symbol_time", defaults=("sorter_free", -1, -1, -1))

REQUEST_LEAD = 100
START = 2
# refusals of the sorter that a fragment cut off never reaches
SKIPPED_SORTER = {frames.LANE_BUDGET: "COUNT[4]", frames.LIST_ECC: None}


class BoundaryError(AssertionError):
    pass


def record_of(line):
    return frames.decode_record(int(line["record"], 16))


def record_line(record, time_ps):
    return {"record": "%032x" % frames.encode_record(record), "time_ps": time_ps}


# A run as a correct DUT records it with store recoveries. Each link's
# boundaries carry its frames read before the boundary tick, which the trace
# gives as its records stamped earlier, and the fragments that the judge
# stores after the drain start's count and up to the end's count are cut off.
class RecoveryRun:
    def __init__(self, builder, recoveries, requests=None, leaks=(), margin_writes=(), expected=None,
                 margin=None, cause=None, merged=0):
        self.builder = builder
        self.recoveries = list(recoveries)
        # RECOVERY_CONTROL writes as (tick, value), by default a host start before each drain start
        self.requests = None if requests is None else list(requests)
        self.leaks = list(leaks)
        self.margin_writes = list(margin_writes)
        self.expected = expected
        self.margin = margin
        self.cause = cause
        self.merged = merged

    def ps(self, ticks):
        return self.builder.ps(ticks)

    def build(self, path):
        with mutants.suspended():
            return self._build(path)

    def _build(self, path):
        builder = self.builder
        planted = dict(builder.drops)
        builder.drops = {}
        first = builder.build(path)
        self.uncut_egress = read_lines(os.path.join(path, "egress.jsonl"))
        self.frames = self._frames(path)
        self._settle()
        boundaries = self._boundaries(path)
        cut = self._cut(boundaries)

        builder.drops = dict(planted)
        builder.drops.update({key: frames.RECOVERY for key, reason in cut.items() if reason == frames.STORED})
        result = builder.build(path)
        builder.drops = planted
        lines = read_lines(os.path.join(path, "trace.jsonl"))
        registers_path = os.path.join(path, "registers_end.json")
        with open(registers_path, encoding="utf-8") as handle:
            registers = json.load(handle)

        # refusals of the sorter that a cut-off comes before
        cut_counts = Counter()
        for line in lines:
            record = record_of(line)
            if not isinstance(record, frames.FragmentRecord) or (record.link, record.seq) not in cut:
                continue
            if record.reason in SKIPPED_SORTER:
                counter = SKIPPED_SORTER[record.reason]
                if counter:
                    registers["registers"][counter] -= 1
                registers["registers"]["CLASS_COUNT[%d][%d]" % (record.link, 4 if record.control else 6)] -= 1
                record.reason = frames.RECOVERY
                line.update(record_line(record, line["time_ps"]))
            if record.reason == frames.RECOVERY:
                cut_counts[record.link] += 1

        for link, items in boundaries.items():
            for time_ps, record in items:
                lines.append(record_line(record, time_ps))
        lines.sort(key=lambda line: line["time_ps"])
        write_lines(os.path.join(path, "trace.jsonl"), lines)

        config_path = os.path.join(path, "config.json")
        with open(config_path, encoding="utf-8") as handle:
            config = json.load(handle)
        events = config["events"]
        for tick, value in self.requests:
            events.append({"time_ps": self.ps(tick), "kind": "register_write", "name": "RECOVERY_CONTROL",
                           "value": value})
        for tick, value in self.margin_writes:
            events.append({"time_ps": self.ps(tick), "kind": "register_write", "name": "RECOVERY_MARGIN",
                           "value": value})
        for leak in self.leaks:
            events.append({"time_ps": leak.time_ps,
                           "kind": "memory_error", "memory": leak.memory, "error": "double",
                           "link": leak.link, "seq": leak.seq, "symbol_time": leak.symbol_time})
        events.sort(key=lambda event: event["time_ps"])
        if self.expected is not None:
            config["recovery"] = self.expected
        if self.margin is not None:
            config["registers"]["RECOVERY_MARGIN"] = self.margin
        write_json(config_path, config)

        ended = [recovery for recovery in self.recoveries if recovery.end is not None]
        failed = int(bool(ended) and ended[-1].cause == frames.CAUSE_DRAIN_FAILED)
        cause = self.cause if self.cause is not None else (1 if self.recoveries else 0)
        values = registers["registers"]
        values["RECOVERY_STATUS"] = cause << 4 | failed << 8
        values["RECOVERY_COUNT"] = self.merged << 16 | len(self.recoveries)
        values["RECOVERY_RECLAIMED"] = 0
        for link in range(8):
            values["RECOVERY_CUTOFF[%d]" % link] = cut_counts[link]
        write_json(registers_path, registers)

        self.result = result
        self.first = first
        self.cut = cut
        self.cut_counts = cut_counts
        self.boundaries = boundaries
        return self

    # each link's frames read, in wire order, with their epoch between flushes

    def _frames(self, path):
        records = {}
        for line in read_lines(os.path.join(path, "trace.jsonl")):
            record = record_of(line)
            if isinstance(record, frames.FragmentRecord):
                records[(record.link, "fragment", record.seq)] = (line["time_ps"], record)
            elif isinstance(record, frames.ExchangeRecord):
                records[(record.link, "response", record.exchange_seq, record.t1)] = (line["time_ps"], record)
        found = defaultdict(list)
        for line in read_lines(os.path.join(path, "stimulus.jsonl")):
            if not line["fcs_ok"]:
                continue
            link = line["link"]
            if line["kind"] == "fragment":
                key = (link, "fragment", line["seq"])
            else:
                key = (link, "response", line["exchange_seq"], line["t1"])
            if key not in records:
                continue
            epoch = 0
            if link in self.builder.rx_reset and line["start_ps"] > self.ps(self.builder.rx_reset[link][1]):
                epoch = 1
            time_ps, record = records[key]
            found[link].append({"epoch": epoch, "time_ps": time_ps, "record": record, "line": line})
        for items in found.values():
            position = Counter()
            for item in items:
                item["index"] = position[item["epoch"]]
                position[item["epoch"]] += 1
        return found

    def epoch_at(self, link, tick):
        reset = self.builder.rx_reset.get(link)
        return 1 if reset is not None and tick > reset[1] else 0

    def count_at(self, link, tick):
        # frames read before the boundary, whose records are stamped before it
        epoch = self.epoch_at(link, tick)
        items = [item for item in self.frames[link] if item["epoch"] == epoch]
        before = [item["time_ps"] < self.ps(tick) for item in items]
        count = sum(before)
        if before != [True] * count + [False] * (len(items) - count):
            raise BoundaryError("tick %d splits the frames of link %d out of wire order" % (tick, link))
        return epoch, count

    def clean(self, tick):
        # the first tick from this one that splits every link's frames in wire order
        for candidate in range(tick, tick + 400):
            try:
                for link in range(8):
                    self.count_at(link, candidate)
            except BoundaryError:
                continue
            return candidate
        raise BoundaryError("no tick near %d splits every link's frames" % tick)

    def _settle(self):
        # Each recovery moves to the first start from the one given at which
        # both its boundaries split every link's frames, keeping its length.
        settled = []
        for recovery in self.recoveries:
            length = None if recovery.end is None else recovery.end - recovery.start
            start = recovery.start
            while True:
                start = self.clean(start)
                if length is None or self.clean(start + length) == start + length:
                    break
                start += 1
            settled.append(Recovery(start, None if length is None else start + length, recovery.cause))
        self.recoveries = settled
        if self.requests is None:
            self.requests = [(recovery.start - REQUEST_LEAD, 1 | START) for recovery in self.recoveries]

    def _boundaries(self, path):
        events = defaultdict(list)
        for line in read_lines(os.path.join(path, "trace.jsonl")):
            record = record_of(line)
            if isinstance(record, frames.EventRecord):
                events[record.link].append((line["time_ps"], record.state))
        self.counts = {}
        boundaries = defaultdict(list)
        for number, recovery in enumerate(self.recoveries):
            marks = [(recovery.start, frames.CAUSE_DRAIN)]
            if recovery.end is not None:
                marks.append((recovery.end, recovery.cause))
            for tick, cause in marks:
                time_ps = self.ps(tick) - 1
                for link in range(8):
                    epoch, count = self.count_at(link, tick)
                    state = frames.LINK_DISABLED
                    for when, after in events[link]:
                        if when < time_ps:
                            state = after
                    self.counts[(number, cause, link)] = (epoch, count)
                    boundaries[link].append((time_ps, frames.EventRecord(link, state, cause, count & 0xFFFF,
                                                                         u32(tick))))
        return boundaries

    def _cut(self, boundaries):
        cut = {}
        for number, recovery in enumerate(self.recoveries):
            for link in range(8):
                low = self.counts[(number, frames.CAUSE_DRAIN, link)]
                high = self.counts.get((number, recovery.cause, link), (2, 0))
                for item in self.frames[link]:
                    record = item["record"]
                    if not isinstance(record, frames.FragmentRecord):
                        continue
                    if low <= (item["epoch"], item["index"]) < high and record.reason in (
                            frames.STORED, frames.LANE_BUDGET, frames.LIST_ECC):
                        cut[(link, record.seq)] = record.reason
        return cut

    # timing helpers

    def latest_take(self, number=0):
        # the take of the latest symbol whose list held a fragment stored before the drain start
        recovery = self.recoveries[number]
        latest = None
        for link in range(8):
            low = self.counts[(number, frames.CAUSE_DRAIN, link)]
            for item in self.frames[link]:
                record = item["record"]
                if (isinstance(record, frames.FragmentRecord) and record.reason == frames.STORED
                        and (item["epoch"], item["index"]) < low):
                    take = record.deadline + INSERT_BOUND
                    if take > recovery.start and (latest is None or take > latest):
                        latest = take
        return latest

    def cut_records(self, link=None):
        return sorted(key for key in self.cut if link is None or key[0] == link)

