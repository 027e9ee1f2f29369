from collections import Counter, defaultdict
from dataclasses import dataclass

from . import frames, mutants
from .judge import INSERT_BOUND
from .rundir import RECOVERY_MARGIN_RESET
from .timing import Timebase, diff, u32

# double errors that leak pages or descriptors and raise a leak event
LEAK_MEMORIES = ("store_alloc_both", "sorter_descriptor_both", "sorter_list_insert", "sorter_list_take",
                 "sorter_next", "sorter_free")
# refusals that a leak can cause until a rebuild frees what it holds
LEAK_DROPS = (frames.NO_SPACE, frames.OVER_QUOTA, frames.NO_DESCRIPTOR)

# drain bound terms, in ticks and bytes
RELEASE_AFTER_TAKE = 128
LAST_TAKE = 40
REGION_BYTES = 2048
LANE_BYTES_PER_TICK = 3
ENGINE_BYTES_PER_TICK = 4
RETURN_TAIL = 34
REBUILD = 3072
# the registered clear before the build and the end decision after it
END_CYCLE = 2
# a host start reaches the store within this many ticks of its write
REQUEST_WINDOW = 2000
SATURATED = 0xFFFF
# register writes take effect within this many ticks
WRITE_LATENCY = 16

CAUSE_NAMES = {0: "none", 1: "host start", 2: "abandoned free list",
               3: "descriptor and page copy both uncorrectable",
               4: "list entry uncorrectable at an insertion", 5: "list entry uncorrectable at a take",
               6: "next-descriptor entry uncorrectable", 7: "descriptor free FIFO entry uncorrectable",
               8: "slot audit"}


def ceiling(numerator, denominator):
    return -(-numerator // denominator)


def drain_bound(hold_limit, deadline_offset, window_early, lane_budget):
    # longest hold of a fragment judged before the drain start, its take,
    # the lane engine's last entry and the return tail
    hold = max(hold_limit, deadline_offset + window_early)
    region = RELEASE_AFTER_TAKE + ceiling(lane_budget - REGION_BYTES, LANE_BYTES_PER_TICK)
    engine = LAST_TAKE + ceiling(lane_budget, ENGINE_BYTES_PER_TICK)
    return hold + INSERT_BOUND + max(region, engine) + RETURN_TAIL


def outage_bound(hold_limit, deadline_offset, window_early, lane_budget):
    drain = drain_bound(hold_limit, deadline_offset, window_early, lane_budget)
    if mutants.active("outage_without_rebuild"):
        return drain
    return drain + REBUILD + END_CYCLE


def status_fields(value):
    return {"state": value & 3, "cause": value >> 4 & 15, "drain_failed": value >> 8 & 1,
            "audit_slot": value >> 16 & 31, "audit_found": value >> 21 & 1}


@dataclass
class Recovery:
    link: int
    start_line: object
    start: object
    start_ps: int
    segment: int
    start_ticks: int
    held: list
    end_line: object = None
    end: object = None
    end_ps: int = None
    reset: bool = False

    def key(self):
        return (self.segment, self.start_ticks)

    def shape(self):
        return (self.start.air_time, self.end.cause if self.end else None,
                self.end.air_time if self.end else None, self.reset)


class Recoveries:
    def __init__(self, checker):
        self.checker = checker
        self.by_link = defaultdict(list)

    # boundaries from the link models, in each link's frame order

    def place(self, line, air_time):
        # Time base entry and simulation time of a boundary's air_time. The
        # record is read after it is made, so the entry is the latest one
        # that starts before the read and before the boundary.
        timebase = self.checker.timebase
        segment = timebase.segment(line.time_ps)
        for candidate in range(segment, -1, -1):
            unwrapped = Timebase.unwrap(air_time, timebase.ticks(line.time_ps, candidate))
            time_ps = timebase.ps(candidate, unwrapped)
            if time_ps >= timebase.entries[candidate][0] or candidate == 0:
                return candidate, unwrapped, time_ps
        return segment, unwrapped, time_ps

    def start(self, link, line, record, held):
        segment, unwrapped, time_ps = self.place(line, record.air_time)
        recovery = Recovery(link, line, record, time_ps, segment, unwrapped, held)
        self.by_link[link].append(recovery)
        return recovery

    def end(self, recovery, line, record):
        recovery.end_line = line
        recovery.end = record
        recovery.end_ps = self.place(line, record.air_time)[2]

    @staticmethod
    def reset(recovery):
        recovery.reset = True

    # the recoveries of the run, once each, as most links show them

    def common(self):
        shapes = Counter(tuple(item.shape() for item in self.by_link[link]) for link in range(8))
        shape = shapes.most_common(1)[0][0]
        for link in range(8):
            if tuple(item.shape() for item in self.by_link[link]) == shape:
                return self.by_link[link]
        return []

    def mismatch(self, where, text, line=None, fields=()):
        self.checker.mismatch(where, text, line, fields)

    def check(self):
        self.runs = self.common()
        if not mutants.active("recovery_links_unpaired"):
            self.check_links_agree()
        for link in range(8):
            for recovery in self.by_link[link]:
                self.check_outage(recovery)
        if not mutants.active("recovery_unrequested"):
            self.check_requests()
        self.check_expected()
        counts = self.checker.counts
        counts["recoveries"] = len(self.runs)
        counts["failed drains"] = sum(1 for item in self.runs if item.end and item.end.cause == frames.CAUSE_DRAIN_FAILED)

    def check_links_agree(self):
        # every link makes its boundaries in the same cycles
        reference = [item.shape() for item in self.runs]
        for link in range(8):
            own = self.by_link[link]
            for index, item in enumerate(own):
                if index >= len(reference):
                    self.mismatch("trace.jsonl:%d" % item.start_line.line, "link %d: recovery at air_time 0x%08x "
                                  "that the other links do not show" % (link, item.start.air_time),
                                  item.start_line, ("cause",))
                    break
                if item.shape() == reference[index]:
                    continue
                line = item.start_line
                if item.start.air_time == reference[index][0] and item.end_line is not None:
                    line = item.end_line
                self.mismatch("trace.jsonl:%d" % line.line, "link %d: recovery boundary differs from the other "
                              "links (%s, expected %s)" % (link, self.describe(item.shape()),
                                                          self.describe(reference[index])),
                              line, ("cause", "air_time"))
                break
            else:
                if len(own) < len(reference):
                    self.mismatch("trace", "link %d: no boundaries for the recovery at air_time 0x%08x"
                                  % (link, reference[len(own)][0]))

    @staticmethod
    def describe(shape):
        start, cause, end, reset = shape
        if cause is None:
            return "start 0x%08x, %s" % (start, "ended by a core reset" if reset else "no end")
        return "start 0x%08x, cause %d at 0x%08x" % (start, cause, end)

    def values(self, name, time_ps):
        return self.checker.register_values(name, time_ps)

    def margins(self, time_ps):
        # RECOVERY_MARGIN in force at the drain start: the configured value,
        # the reset value after a core reset, or the last write
        checker = self.checker
        value = checker.config.recovery_margin
        changes = [(start, RECOVERY_MARGIN_RESET) for start, _ in checker.core_resets]
        changes += [(write_ps, written & 0xFFFF) for write_ps, written in checker.recovery_writes["RECOVERY_MARGIN"]]
        latency = checker.tick * WRITE_LATENCY
        result = set()
        for change_ps, changed in sorted(changes):
            if change_ps <= time_ps - latency:
                value = changed
            elif change_ps <= time_ps:
                result.add(changed)
        result.add(value)
        return result

    def bound(self, recovery):
        time_ps = recovery.start_ps
        return max(outage_bound(hold, offset, early, budget)
                   for hold in self.values("HOLD_LIMIT", time_ps)
                   for offset in self.values("DEADLINE_OFFSET", time_ps)
                   for early in self.values("WINDOW_EARLY", time_ps)
                   for budget in self.values("LANE_BUDGET", time_ps))

    def check_outage(self, recovery):
        if recovery.end is None:
            if not recovery.reset:
                line = recovery.start_line
                self.mismatch("trace.jsonl:%d" % line.line, "link %d: recovery at air_time 0x%08x never ends"
                              % (recovery.link, recovery.start.air_time), line, ("cause",))
            return
        line = recovery.end_line
        where = "trace.jsonl:%d" % line.line
        outage = diff(recovery.end.air_time, recovery.start.air_time)
        if recovery.end.cause == frames.CAUSE_DRAIN_FAILED:
            limits = {hold + margin for hold in self.values("HOLD_LIMIT", recovery.start_ps)
                      for margin in self.margins(recovery.start_ps)}
            if outage not in limits and not mutants.active("drain_limit_loose"):
                self.mismatch(where, "link %d: failed drain ends %d ticks after its start, the limit "
                              "HOLD_LIMIT + RECOVERY_MARGIN is %s"
                              % (recovery.link, outage, " or ".join(str(value) for value in sorted(limits))),
                              line, ("air_time",))
            return
        bound = self.bound(recovery)
        if outage > bound:
            self.mismatch(where, "link %d: outage %d ticks, above the bound of %d"
                          % (recovery.link, outage, bound), line, ("air_time",))
        elif outage < REBUILD + END_CYCLE:
            self.mismatch(where, "link %d: outage %d ticks, shorter than the rebuild"
                          % (recovery.link, outage), line, ("air_time",))
        elif not mutants.active("held_list_ignored"):
            self.check_held(recovery, outage, where, line)

    def check_held(self, recovery, outage, where, line):
        # The drain cannot end before every list that held a fragment at the
        # drain start has been taken, so the rebuild ends at least its
        # length after the latest such take.
        offset = min(self.values("DEADLINE_OFFSET", recovery.start_ps))
        latest = None
        for link in range(8):
            for other in self.by_link[link]:
                if other.key() != recovery.key():
                    continue
                for segment, symbol in other.held:
                    take = symbol + offset + INSERT_BOUND
                    if segment == recovery.segment and take > recovery.start_ticks:
                        if latest is None or take > latest[0]:
                            latest = (take, symbol)
        if latest is None:
            return
        after = outage - (latest[0] - recovery.start_ticks)
        if after < REBUILD + END_CYCLE:
            self.mismatch(where, "link %d: rebuild ends %d ticks after the take of symbol 0x%08x, whose list "
                          "held a fragment at the drain start" % (recovery.link, after, u32(latest[1])),
                          line, ("air_time",))

    # requests

    def auto_enabled(self, time_ps):
        checker = self.checker
        changes = [(start, 1) for start, _ in checker.core_resets]
        changes += [(write_ps, value & 1) for write_ps, value in checker.recovery_writes["RECOVERY_CONTROL"]]
        enabled = 1
        for change_ps, value in sorted(changes):
            if change_ps <= time_ps:
                enabled = value
        return bool(enabled)

    def leak_open(self, time_ps):
        # a leak event not yet freed by a rebuild that ended after it
        rebuilt = [item.end_ps for item in self.runs
                   if item.end is not None and item.end.cause == frames.CAUSE_REBUILT and item.end_ps <= time_ps]
        freed = max(rebuilt, default=float("-inf"))
        return any(freed <= event_ps <= time_ps for event_ps in self.checker.leak_events)

    def check_requests(self):
        checker = self.checker
        window = REQUEST_WINDOW * checker.tick
        starts = [write_ps for write_ps, value in checker.recovery_writes["RECOVERY_CONTROL"] if value & 2]
        declared = "count" in checker.config.recovery
        for item in self.runs:
            host = any(0 <= item.start_ps - write_ps <= window for write_ps in starts)
            auto = self.auto_enabled(item.start_ps)
            if host or (auto and (declared or self.leak_open(item.start_ps))):
                continue
            self.mismatch("config.json", "recovery at air_time 0x%08x without a request: no host start within "
                          "%d ticks before it, %s" % (item.start.air_time, REQUEST_WINDOW,
                                                     "and no leak event" if auto else "and automatic recovery off"))
        for write_ps in starts:
            if write_ps + window > checker.config.end_ps or checker.in_core_reset(write_ps, window):
                continue
            merged = any(item.start_ps <= write_ps <= (item.end_ps if item.end is not None else float("inf"))
                         for item in self.runs)
            started = any(0 <= item.start_ps - write_ps <= window for item in self.runs)
            if not (merged or started):
                self.mismatch("config.json", "RECOVERY_CONTROL.start written at %d ps started no recovery"
                              % write_ps)

    def check_expected(self):
        expected = self.checker.config.recovery
        count = len(self.runs)
        if "count" in expected and count != expected["count"]:
            self.mismatch("config.json", "%d store recoveries, the case expects %d" % (count, expected["count"]))
        failed = sum(1 for item in self.runs if item.end is not None and item.end.cause == frames.CAUSE_DRAIN_FAILED)
        if failed != expected.get("failed", 0) and not mutants.active("failed_drain_accepted"):
            self.mismatch("config.json", "%d recoveries ended with a failed drain, the case expects %d"
                          % (failed, expected.get("failed", 0)))

    # final registers

    def check_registers(self, registers, cut_counts, counters_cleared):
        checker = self.checker
        where = "registers_end.json"
        expected = checker.config.recovery
        if not counters_cleared and not mutants.active("cutoff_counter_unchecked"):
            for link in range(8):
                name = "RECOVERY_CUTOFF[%d]" % link
                value = min(cut_counts[link], SATURATED)
                if registers[name] & SATURATED != value:
                    self.mismatch(where, "%s = %d, model %d" % (name, registers[name] & SATURATED, value))
        if mutants.active("recovery_status_unchecked"):
            return
        last_reset = max((start for start, _ in checker.core_resets), default=float("-inf"))
        since = [item for item in self.runs if item.start_ps > last_reset and not item.reset]
        status = status_fields(registers["RECOVERY_STATUS"])
        started = registers["RECOVERY_COUNT"] & SATURATED
        merged = registers["RECOVERY_COUNT"] >> 16
        pages = registers["RECOVERY_RECLAIMED"] & 0xFFF
        descriptors = registers["RECOVERY_RECLAIMED"] >> 16 & 0x1FF
        wanted = {"recoveries started": (started, min(len(since), SATURATED))}
        ended = [item for item in since if item.end is not None]
        if len(ended) == len(since):
            wanted["state"] = (status["state"], 0)
        if ended:
            wanted["drain_failed"] = (status["drain_failed"], int(ended[-1].end.cause == frames.CAUSE_DRAIN_FAILED))
        else:
            wanted["drain_failed"] = (status["drain_failed"], 0)
        if not since:
            wanted["cause"] = (status["cause"], 0)
        elif "cause" in expected:
            wanted["cause"] = (status["cause"], expected["cause"])
        elif not self.auto_enabled(since[-1].start_ps):
            wanted["cause"] = (status["cause"], 1)
        elif not 1 <= status["cause"] <= 8:
            self.mismatch(where, "RECOVERY_STATUS.cause = %d after a recovery" % status["cause"])
        if "merged" in expected:
            wanted["requests merged"] = (merged, expected["merged"])
        rebuilt = [item for item in ended if item.end.cause == frames.CAUSE_REBUILT]
        leaks = [event_ps for event_ps in checker.leak_events if event_ps > last_reset]
        if not rebuilt:
            wanted["reclaimed pages"] = (pages, 0)
            wanted["reclaimed descriptors"] = (descriptors, 0)
        elif "reclaimed_pages" in expected or "reclaimed_descriptors" in expected:
            for key, value in (("reclaimed_pages", pages), ("reclaimed_descriptors", descriptors)):
                if key in expected:
                    wanted[key.replace("_", " ")] = (value, expected[key])
        elif not any(event_ps <= rebuilt[-1].start_ps for event_ps in leaks) and "count" not in expected:
            wanted["reclaimed pages"] = (pages, 0)
            wanted["reclaimed descriptors"] = (descriptors, 0)
        if "audit_found" in expected:
            wanted["audit_found"] = (status["audit_found"], int(expected["audit_found"]))
        elif not leaks and "count" not in expected:
            wanted["audit_found"] = (status["audit_found"], 0)
        if "audit_slot" in expected:
            wanted["audit_slot"] = (status["audit_slot"], expected["audit_slot"])
        for name, (value, model) in wanted.items():
            if value != model:
                self.mismatch(where, "recovery %s = %d, model %d" % (name, value, model))

    def report(self, out):
        for item in self.runs:
            if item.end is None:
                text = "ended by a core reset" if item.reset else "no end"
            else:
                text = "%s, outage %d ticks" % ({frames.CAUSE_REBUILT: "rebuilt",
                                                  frames.CAUSE_DRAIN_FAILED: "drain failed"}[item.end.cause],
                                                 diff(item.end.air_time, item.start.air_time))
                if item.end.cause == frames.CAUSE_REBUILT:
                    text += " (bound %d)" % self.bound(item)
            print("recovery at air_time 0x%08x %s" % (item.start.air_time, text), file=out)
