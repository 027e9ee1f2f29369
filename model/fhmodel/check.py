import argparse
import json
import sys
from collections import Counter, defaultdict, deque

from . import frames, mutants
from .estimator import Estimator
from .frames import decode_egress_header
from .judge import (INSERT_BOUND, PARAMETER_REGISTERS, RELEASE_LATENCY, RESET_VALUES, SLOTS,
                    deadline, judge)
from .recovery import LEAK_DROPS, LEAK_MEMORIES, Recoveries
from .release import Stored, SymbolList, lane_headers, release_order
from .rundir import RunError, load
from .timing import Timebase, diff, s32, u32

# stamp bounds against the pins, in ticks
STAMP_EARLY = 5
STAMP_LATE = 2
# release offset window above RELEASE_LATENCY, in ticks
OFFSET_SLACK = 10
BIT_PS = 1667
# edge clock edges lie on whole picoseconds in the simulation
EDGE_ROUNDING_PS = 2
# a response this close before the next request may meet it in either order
RESPONSE_ZONE = INSERT_BOUND + 8
REQUEST_LAG = 16
REQUEST_FRAME_PS = 84 * 8000
# a request waits up to 52 ticks behind the second trace record of a response
PERIOD_JITTER = 52
# register writes from the host take effect within this many ticks
WRITE_LATENCY = 16
EVENT_WINDOW = 2000
# a link enable written within the store's first 3,072 cycles after a core
# reset takes effect when the store is ready
REGISTER_EVENT_WINDOW = EVENT_WINDOW + 3200
# frames near a reset may be lost
RX_LOOKBACK_PS = 25_000_000
TRACE_LOOKBACK_PS = 25_000_000
SETTLE_PS = 2_000_000
SIDE_RESUME = 128 + 64
# the load condition is registered, so a take can start in the cycle of a load
LOAD_RACE = 2
STATUS_RANK = {"optional": 0, "whole": 1, "required": 2}
# frames of a link whose buffer an uncorrectable descriptor flushed may lack
# records from this long before the flush
DESCRIPTOR_LOOKBACK_PS = 2_000_000
# uncorrectable words that take a fragment's record reason, and those after
# which its egress payload and CRC are not checked
ECC_REASONS = {"link_payload": frames.LINK_BUFFER_ECC, "sorter_list_insert": frames.LIST_ECC}
ECC_PAYLOAD = ("store_bank", "store_next_page", "lane_payload", "sorter_descriptor_both")
# uncorrectable descriptors whose fragment must leave with a bad CRC, the
# first also with its own payload from the page copy
ECC_BAD_CRC = ("sorter_descriptor_pages", "sorter_descriptor_both")
# uncorrectable words after which a lane's symbol is not compared
ECC_FREE_LANES = ("sorter_list_insert", "sorter_descriptor")

TAKEN_CAUSES = (frames.CAUSE_REGISTER, frames.CAUSE_CARRIER, frames.CAUSE_RX_CLOCK,
                frames.CAUSE_MISSED, frames.CAUSE_LINK_UP)
# reasons that class counters 4 and 6 count
SORTER_REFUSALS = (frames.TABLE_CONFLICT, frames.RELEASED, frames.LANE_BUDGET, frames.NO_DESCRIPTOR,
                   frames.LIST_ECC)
CLASS_NAMES = {True: "control", False: "data"}
CLASS_COUNTERS = {0: "control stored", 1: "control late", 2: "control early", 3: "control expired",
                  4: "control refused", 6: "data refused"}
DROPS_ALLOWED = (frames.TABLE_CONFLICT, frames.NO_DESCRIPTOR, frames.NO_SPACE,
                 frames.OVER_QUOTA, frames.ABORTED)
EXIT_PASS, EXIT_MISMATCH, EXIT_UNUSABLE = 0, 1, 2
# writes whose effect the run directory records as resets, injections or time base entries
SHOWN_ELSEWHERE = ("CONTROL", "SOFT_RESET", "ECC_INJECT", "AIR_TIME_LOAD")
# writes accepted at any time, whose effect the store recovery rules take from the events
RECOVERY_WRITES = ("RECOVERY_CONTROL", "RECOVERY_MARGIN")


class Checker:
    def __init__(self, run):
        self.run = run
        self.config = run.config
        self.params = run.config.params
        self.tick = run.config.tick_ps
        self.timebase = Timebase(run.config.timebase, run.config.tick_ps)
        self.mismatches = []
        # mismatches of each trace record, by its line in trace.jsonl
        self.record_faults = defaultdict(list)
        self.counts = Counter()
        self.reasons = Counter()
        self.lists = defaultdict(lambda: defaultdict(SymbolList))
        self.estimators = [Estimator(self.params) for _ in range(8)]
        self.unsupported = []
        self._windows()

    def mismatch(self, where, text, line=None, fields=()):
        self.mismatches.append("%s: %s" % (where, text))
        if line is not None:
            self.record_faults[line.line].append((fields, text))

    # One verdict per trace record in trace.jsonl order, in the form of the
    # host tool's trace check: ok, or mismatch with the record fields named.
    def verdicts(self):
        for line in self.run.trace:
            record = line.record
            kind = ("fragment" if isinstance(record, frames.FragmentRecord)
                    else "exchange" if isinstance(record, frames.ExchangeRecord) else "event")
            faults = self.record_faults.get(line.line, [])
            fields = []
            for names, _ in faults:
                fields += [name for name in names if name not in fields]
            yield {"index": line.line - 1, "type": kind, "link": record.link,
                   "verdict": "mismatch" if faults else "ok", "fields": fields,
                   "text": "; ".join(text for _, text in faults)}

    # resets and other disturbances

    def _windows(self):
        self.flushes = defaultdict(list)
        self.optional = defaultdict(list)
        self.side_resets = defaultdict(list)
        self.core_resets = []
        self.tx_resets = []
        self.ring_resets = []
        self.ecc_doubles = 0
        self.ecc_any = False
        self.fragment_damage = {}
        self.lane_damage = {}
        self.bad_lists = {}
        self.descriptor_corrected = set()
        self.counters_cleared = False
        self.rebases = []
        self.rebase_offsets = {}
        self.restores = defaultdict(list)
        self.setup_writes = {}
        self.link_enable_writes = []
        self.recovery_writes = defaultdict(list)
        self.leak_events = []
        for event in self.config.events:
            if event.kind == "reset":
                domain = event.domain
                if domain.startswith("rx"):
                    link = int(domain[2:])
                    self.flushes[link].append((event.time_ps, event.end_ps, False))
                    self.optional[link].append((event.time_ps - RX_LOOKBACK_PS, event.end_ps + SETTLE_PS))
                elif domain == "core":
                    self.core_resets.append((event.time_ps, event.end_ps))
                    self.rebases.append(event.time_ps)
                    self.counters_cleared = True
                    for link in range(8):
                        self.flushes[link].append((event.time_ps, event.end_ps, True))
                        self.optional[link].append((event.time_ps - TRACE_LOOKBACK_PS, event.end_ps + SETTLE_PS))
                elif domain == "usb":
                    for link in range(8):
                        self.optional[link].append((event.time_ps - TRACE_LOOKBACK_PS, event.end_ps + SETTLE_PS))
                elif domain == "tx":
                    self.tx_resets.append((event.time_ps, event.end_ps))
                elif domain.startswith("sclk"):
                    self.side_resets[domain[5:]].append((event.time_ps, event.end_ps))
                elif domain == "hram":
                    self.ring_resets.append((event.time_ps, event.end_ps))
            elif event.kind == "ecc_inject":
                self.ecc_any = True
                self.ecc_doubles += event.error == "double"
            elif event.kind == "memory_error":
                self.memory_error(event)
            elif event.kind == "register_write":
                if event.name in PARAMETER_REGISTERS:
                    self.parameter_write(event)
                    continue
                if event.name in RECOVERY_WRITES:
                    self.recovery_writes[event.name].append((event.time_ps, event.value))
                    continue
                if event.name == "CONTROL" and event.value >> 8 & 0xFF:
                    self.link_enable_writes.append(event.time_ps)
                if event.name == "CONTROL" and event.value & 2:
                    self.rebases.append(event.time_ps)
                if event.name == "CONTROL" and event.value & 8:
                    self.counters_cleared = True
                elif event.name not in SHOWN_ELSEWHERE:
                    self.unsupported.append("register write of %s during the run" % event.name)
        for link in self.flushes:
            self.flushes[link].sort()
        self.rebases.sort()
        for start, _ in self.core_resets if not mutants.active("reset_values_ignored") else ():
            restored = max(self.restored_at(name, start) for name in PARAMETER_REGISTERS)
            if any(start < time_ps < restored for time_ps in self.link_enable_writes):
                self.unsupported.append("a link enabled after a core reset before every parameter "
                                        "register was written again")

    # An injected single-bit error changes nothing but the descriptor ECC flag,
    # which an uncorrectable descriptor also sets.
    # The effect of an uncorrectable word follows the specification's memory
    # errors table, at the fragment or lane symbol that the testbench names.
    def memory_error(self, event):
        if event.error == "single":
            if event.memory == "sorter_descriptor":
                self.descriptor_corrected.add((event.link, event.seq))
            return
        if event.memory in LEAK_MEMORIES:
            self.leak_events.append(event.time_ps)
        if event.memory in ECC_BAD_CRC:
            self.descriptor_corrected.add((event.link, event.seq))
        if event.memory == "link_descriptor":
            self.flushes[event.link].append((event.time_ps, event.time_ps, False))
            self.optional[event.link].append((event.time_ps - DESCRIPTOR_LOOKBACK_PS,
                                              event.time_ps + SETTLE_PS))
        if event.seq >= 0:
            self.fragment_damage[(event.link, event.seq)] = event.memory
        # a refused insertion leaves the entry as it is, so every later
        # insertion of the list reads it until the take
        if event.memory == "sorter_list_insert" and not mutants.active("list_bad_once"):
            self.bad_lists[(event.link, u32(event.symbol_time))] = (event.seq, event.time_ps)
        if event.symbol_time >= 0:
            self.lane_damage[(event.link, event.symbol_time)] = event

    # The parameter registers return to their reset values in a core reset.
    # Writes that restore the listed value afterwards, and writes of the
    # listed value made before the first link enable and any core reset,
    # which set the run up, are the only parameter writes a run may contain.
    def parameter_write(self, event):
        setup = not self.link_enable_writes and not self.core_resets
        restore = any(start <= event.time_ps for start, _ in self.core_resets)
        listed = event.value == self.config.registers[event.name] or (setup and mutants.active("setup_unchecked"))
        if not listed or not (setup or restore):
            self.unsupported.append("register write of %s during the run" % event.name)
            return
        if setup:
            self.setup_writes.setdefault(event.name, event.time_ps)
        else:
            self.restores[event.name].append(event.time_ps)

    def restored_at(self, name, reset_ps):
        later = [time_ps for time_ps in self.restores[name] if time_ps >= reset_ps]
        return min(later) if later else float("inf")

    def deadline_offsets(self, time_ps):
        # a fragment is judged within the insertion bound of its arrival, so
        # one that ended that long before the write can already see it
        return self.register_values("DEADLINE_OFFSET", time_ps, INSERT_BOUND + STAMP_EARLY)

    def register_values(self, name, time_ps, lead=0):
        # Values of a parameter register in force near time_ps. The register
        # holds its reset value from the start of a run that lists its set-up
        # writes until the first of them, and from every core reset until
        # the value is restored.
        configured = self.config.registers[name]
        if name in ("SYMBOL_PERIOD", "LANE_BUDGET"):
            configured &= 0xFFFF
        epochs = []
        if name in self.setup_writes:
            epochs.append((float("-inf"), self.setup_writes[name]))
        if not mutants.active("reset_values_ignored"):
            epochs += [(start, self.restored_at(name, start)) for start, _ in self.core_resets]
        epochs = [restored for start, restored in epochs if start <= time_ps]
        if not epochs:
            return {configured}
        restored = epochs[-1]
        after = (WRITE_LATENCY + STAMP_EARLY) * self.tick
        before = lead * self.tick
        if time_ps < restored - before:
            return {RESET_VALUES[name]}
        if time_ps <= restored + after:
            return {RESET_VALUES[name], configured}
        return {configured}

    def is_load(self, segment):
        # a time base entry is a load unless it is the restart after a core reset
        start = self.timebase.entries[segment][0]
        return segment > 0 and not any(reset_start <= start <= reset_end + SETTLE_PS
                                       for reset_start, reset_end in self.core_resets)

    def rebase_epoch(self, time_ps):
        # egress_offset is found again after every core reset and start-up sequence
        return sum(1 for rebase_ps in self.rebases if rebase_ps <= time_ps)

    def is_optional(self, frame):
        if mutants.active("records_optional"):
            return True
        return any(start <= frame.end_ps and frame.start_ps <= end
                   for start, end in self.optional[frame.link])

    def tx_reset_between(self, first_ps, last_ps):
        return any(start <= last_ps and first_ps <= end + SETTLE_PS for start, end in self.tx_resets)

    def in_tx_reset(self, time_ps, lead_ps=0):
        return any(start - lead_ps <= time_ps <= end + SETTLE_PS for start, end in self.tx_resets)

    def in_core_reset(self, time_ps, lead_ps=0):
        return any(start - lead_ps <= time_ps <= end + SETTLE_PS for start, end in self.core_resets)

    # time helpers

    def air(self, time_ps):
        return self.timebase.air(time_ps)

    def segment_origin(self, segment):
        start, air = self.timebase.entries[segment]
        return Timebase.unwrap(self.params.symbol_origin, air)

    def origin_near(self, segment, unwrapped):
        period = self.params.symbol_period
        base = self.segment_origin(segment)
        cycle = SLOTS * period
        return base + cycle * ((unwrapped - base) // cycle)

    def stamp_ok(self, stamp, time_ps):
        if mutants.active("stamp_window"):
            return True
        offset = diff(stamp, self.air(time_ps))
        return -STAMP_EARLY <= offset <= STAMP_LATE

    # ingress

    def check_links(self):
        by_link = defaultdict(lambda: {"fragments": deque(), "exchanges": deque(), "events": []})
        for line in self.run.trace:
            record = line.record
            key = ("fragments" if isinstance(record, frames.FragmentRecord)
                   else "exchanges" if isinstance(record, frames.ExchangeRecord) else "events")
            by_link[record.link][key].append((line, record))
        requests = defaultdict(list)
        for request in self.run.requests:
            requests[request.link].append(request)
        self.frame_counts = defaultdict(Counter)
        for frame in self.run.stimulus:
            counts = self.frame_counts[frame.link]
            if not frame.fcs_ok:
                counts["fcs"] += 1
            else:
                counts["good"] += 1
                counts["header" if frame.kind == "other" or self.header_damaged(frame) else frame.kind] += 1
        for link in range(8):
            LinkModel(self, link, by_link[link], requests[link]).run()

    def header_damaged(self, frame):
        return (frame.kind == "fragment"
                and self.fragment_damage.get((frame.link, frame.parsed.seq)) == "link_header")

    def lane_absent(self, link, symbol_time):
        event = self.lane_damage.get((link, u32(symbol_time)))
        return event is not None and (event.memory == "lane_control" or event.memory in ECC_FREE_LANES)

    # egress

    def coverage(self):
        # Intervals in ps in which release_enable is set and the egress runs.
        # A run without egress events has the egress running throughout; with
        # them, release starts at the later of the write and the egress
        # running, and a fall of egress_running ends it like a core reset.
        intervals = []
        enabled_since = None
        changes = [(event.time_ps, event.value & 1) for event in self.config.events
                   if event.kind == "register_write" and event.name == "CONTROL"]
        changes += [(start, -1) for start, _ in self.core_resets]
        egress = [(event.time_ps, event.up) for event in self.config.events
                  if event.kind == "egress" and not mutants.active("egress_ignored")]
        changes += [(time_ps, 2 if up else -2) for time_ps, up in egress]
        release = False
        running = not egress
        for time_ps, value in sorted(changes):
            if value in (0, 1, -1):
                release = value == 1
            if abs(value) == 2:
                running = value == 2
            if release and running and enabled_since is None:
                enabled_since = time_ps
            elif not (release and running) and enabled_since is not None:
                intervals.append((enabled_since, time_ps, value in (-1, 0, -2), value == 0))
                enabled_since = None
        if enabled_since is not None:
            intervals.append((enabled_since, self.config.end_ps, False, False))
        return intervals

    def symbol_status(self, side):
        # due and optional symbols of one side by segment and unwrapped time
        params = self.params
        period = params.symbol_period
        status = {}
        ended_by_run = {}
        # symbols whose sending a write clearing release_enable can cut: the
        # lane finishes the fragment in progress and returns the rest of both
        # lists without a mark (specification, release rules)
        cut = set()
        for start_ps, end_ps, by_write, by_disable in self.coverage():
            for segment in range(len(self.timebase.entries)):
                segment_start = self.timebase.entries[segment][0]
                segment_end = (self.timebase.entries[segment + 1][0]
                               if segment + 1 < len(self.timebase.entries) else None)
                low = max(start_ps, segment_start)
                high = end_ps if segment_end is None else min(end_ps, segment_end)
                if low >= high:
                    continue
                # a load leaves what the lanes hold at its release cycle, so a
                # symbol taken before it is sent until the interval ends
                by_load = segment_end is not None and self.is_load(segment + 1)
                sent_by = end_ps if by_load and not mutants.active("load_ends_symbols") else high
                race_ps = high - LOAD_RACE * self.tick if by_load and segment_end <= end_ps else None
                base = self.segment_origin(segment)
                first_take = self.timebase.ticks(low, segment) - WRITE_LATENCY - 1
                offset = s32(params.deadline_offset)
                number = -((base + offset + INSERT_BOUND - first_take) // period)
                while True:
                    symbol = base + number * period
                    take_ps = self.timebase.ps(segment, symbol + offset + INSERT_BOUND)
                    release_ps = self.timebase.ps(segment, symbol + offset + RELEASE_LATENCY)
                    finish_ps = release_ps + period * self.tick
                    if take_ps > high:
                        break
                    number += 1
                    required = (take_ps >= low + (WRITE_LATENCY + 1) * self.tick
                                and finish_ps <= sent_by)
                    if required and any(release_ps + period * self.tick >= reset_start
                                        and release_ps <= reset_end + SIDE_RESUME * self.tick
                                        for reset_start, reset_end in self.side_resets[side]):
                        required = False
                    # a symbol taken in the cycle of a load goes to every lane or to none
                    state = "optional"
                    if required:
                        state = "whole" if race_ps is not None and take_ps >= race_ps else "required"
                    key = (segment, symbol)
                    if STATUS_RANK[state] > STATUS_RANK.get(status.get(key), -1):
                        status[key] = state
                    if state == "optional" and not by_write and take_ps >= low and finish_ps > sent_by:
                        ended_by_run[key] = True
                    if by_disable and not by_load and finish_ps > sent_by:
                        cut.add(key)
        if mutants.active("release_cut_whole"):
            cut.clear()
        if mutants.active("release_cut_any"):
            cut = set(status)
        self.release_cut.update(key for key in cut if status.get(key) == "optional")
        return status, ended_by_run

    def check_egress(self):
        params = self.params
        offsets = []
        first_starts = defaultdict(dict)
        sent = defaultdict(set)
        lanes = defaultdict(list)
        for line in self.run.egress:
            lanes[line.link].append(line)
        crc_failures_allowed = self.ecc_doubles
        self.release_cut = set()
        statuses = {side: self.symbol_status(side) for side in ("left", "right")}

        for key, per_link in self.lists.items():
            for link, symbol_list in per_link.items():
                if not symbol_list.fragments:
                    continue
                status, ended = statuses["left" if link < 4 else "right"]
                if key in ended and status.get(key) != "required":
                    self.mismatch("run", "recording ended before symbol 0x%08x was sent"
                                  % u32(key[1]))

        for link in range(8):
            side = "left" if link < 4 else "right"
            status, _ = statuses[side]
            by_time = defaultdict(list)
            for key in status:
                by_time[key[0]].append(key)
            groups = []
            for line in lanes[link]:
                symbol_time = decode_egress_header(line.header).symbol_time
                if groups and groups[-1][0] == symbol_time:
                    groups[-1][1].append(line)
                else:
                    groups.append((symbol_time, [line]))

            required = {}
            for segment, keys in by_time.items():
                times = [u32(key[1]) for key in keys if status[key] == "required"]
                if times:
                    reference = min(keys, key=lambda key: key[1])[1]
                    ordered = release_order(times, u32(reference))
                    required[segment] = deque(ordered)
            seen_previous = None
            for symbol_time, lines in groups:
                where = "egress.jsonl:%d" % lines[0].line
                key = self.lane_symbol_key(symbol_time, lines[0].start_ps, status)
                segment = key[0]
                if seen_previous is not None and seen_previous[0] == segment:
                    if not diff(symbol_time, seen_previous[1]) > 0:
                        self.mismatch(where, "lane %d sends symbol 0x%08x after 0x%08x"
                                      % (link, symbol_time, seen_previous[1]))
                seen_previous = (segment, symbol_time)
                queue = required.get(segment, deque())
                if symbol_time in queue:
                    while queue and queue[0] != symbol_time:
                        skipped = queue.popleft()
                        if not self.lane_absent(link, skipped):
                            self.mismatch(where, "lane %d skipped symbol 0x%08x" % (link, skipped))
                    queue.popleft()
                elif status.get(key) not in ("optional", "whole"):
                    self.mismatch(where, "lane %d sends symbol 0x%08x, which is not due" % (link, symbol_time))
                    continue
                sent[key].add(link)
                crc_failures_allowed = self.check_lane_symbol(link, key, lines, crc_failures_allowed)
                if status.get(key) == "required":
                    first_starts[key][link] = lines[0].start_ps
            if mutants.active("coverage_loose"):
                required.clear()
            for queue in required.values():
                for symbol_time in queue:
                    if not self.lane_absent(link, symbol_time):
                        self.mismatch("egress.jsonl", "lane %d never sent symbol 0x%08x" % (link, symbol_time))

        self.symbols_sent = len(sent)
        for key, links in sorted(sent.items()):
            whole = {link for link in range(8)
                     if statuses["left" if link < 4 else "right"][0].get(key) == "whole"}
            if links & whole and not whole <= links:
                self.mismatch("egress", "symbol 0x%08x taken at an air_time load is sent on lanes %s only"
                              % (u32(key[1]), " ".join(str(link) for link in sorted(links))))

        for key, starts in sorted(first_starts.items()):
            segment, unwrapped = key
            if len(starts) == 8:
                self.counts["symbols released"] += 1
            spread = max(starts.values()) - min(starts.values())
            if not mutants.active("timing_skew"):
                if spread > self.tick:
                    self.mismatch("egress", "symbol 0x%08x lanes start %d ps apart, over one core cycle"
                                  % (u32(unwrapped), spread))
                elif spread > BIT_PS:
                    self.mismatch("egress", "symbol 0x%08x lanes start %d ps apart, over one bit time"
                                  % (u32(unwrapped), spread))
            due_ps = self.timebase.ps(segment, unwrapped + s32(params.deadline_offset))
            for link, start in starts.items():
                offsets.append((start - due_ps, link, unwrapped, self.rebase_epoch(start)))
        if offsets and not mutants.active("timing_offset"):
            low = min(offsets)
            high = max(offsets)
            self.counts["release offset min ps"] = low[0]
            self.counts["release offset max ps"] = high[0]
            self.check_offsets(offsets)
            if not (RELEASE_LATENCY - 1) * self.tick <= low[0] or high[0] > (RELEASE_LATENCY + OFFSET_SLACK) * self.tick:
                self.mismatch("egress", "release offset %d to %d ps outside %d to %d ps"
                              % (low[0], high[0], (RELEASE_LATENCY - 1) * self.tick,
                                 (RELEASE_LATENCY + OFFSET_SLACK) * self.tick))

    def check_offsets(self, offsets):
        # Between rebases the offset is exact, loads included, and only the
        # side skew separates the lanes. A rebase finds the side counter to
        # whole sclk cycles, and a start-up may start the dividers on either
        # parity of edge clock cycle against core_clk, so a lane's offset
        # moves by a whole number of edge clock periods, and its offsets of
        # all epochs lie within one sclk period.
        epochs = defaultdict(list)
        for entry in offsets:
            epochs[0 if mutants.active("rebase_exact") else entry[3]].append(entry)
        for epoch in sorted(epochs):
            low = min(epochs[epoch])
            high = max(epochs[epoch])
            if high[0] - low[0] > BIT_PS:
                self.mismatch("egress", "release offset varies by %d ps (symbol 0x%08x lane %d to symbol 0x%08x lane %d)"
                              % (high[0] - low[0], u32(low[2]), low[1], u32(high[2]), high[1]))
        firsts = defaultdict(list)
        for epoch in sorted(epochs):
            for link in range(8):
                entries = [entry for entry in epochs[epoch] if entry[1] == link]
                if entries:
                    firsts[link].append(min(entries, key=lambda entry: entry[2]))
        self.rebase_offsets = {link: [entry[0] for entry in entries]
                               for link, entries in firsts.items() if len(entries) > 1}
        if mutants.active("rebase_unbounded"):
            return
        edge_ps = self.tick / 6
        for link, entries in sorted(firsts.items()):
            low = min(entries)
            high = max(entries)
            for entry in entries[1:]:
                step = entry[0] - entries[0][0]
                if abs(step - edge_ps * round(step / edge_ps)) > EDGE_ROUNDING_PS:
                    self.mismatch("egress", "release offset steps by %d ps at a rebase on lane %d, not a whole "
                                  "number of edge clock periods (symbol 0x%08x to symbol 0x%08x)"
                                  % (step, link, u32(entries[0][2]), u32(entry[2])))
            if high[0] - low[0] > 2 * edge_ps + EDGE_ROUNDING_PS:
                self.mismatch("egress", "release offset steps by %d ps at a rebase on lane %d, more than one sclk "
                              "period (symbol 0x%08x to symbol 0x%08x)"
                              % (high[0] - low[0], link, u32(low[2]), u32(high[2])))

    def lane_symbol_key(self, symbol_time, start_ps, status):
        # A lane keeps the release cycle of a symbol taken before a load, so
        # its lines can follow the load in the previous time base. The key
        # whose release lies nearest the line's start is taken.
        params = self.params
        segment = self.timebase.segment(start_ps)
        candidates = [segment]
        while (candidates[-1] > 0 and self.is_load(candidates[-1])
               and not mutants.active("load_ends_symbols")):
            candidates.append(candidates[-1] - 1)
        best = None
        for candidate in candidates:
            near = (self.timebase.ticks(start_ps, candidate)
                    - s32(params.deadline_offset) - RELEASE_LATENCY)
            key = (candidate, Timebase.unwrap(symbol_time, near))
            if key not in status:
                continue
            release_ps = self.timebase.ps(candidate, key[1] + s32(params.deadline_offset) + RELEASE_LATENCY)
            distance = abs(start_ps - release_ps)
            if best is None or distance < best[0]:
                best = (distance, key)
        if best is not None:
            return best[1]
        near = self.timebase.ticks(start_ps, segment) - s32(params.deadline_offset) - RELEASE_LATENCY
        return (segment, Timebase.unwrap(symbol_time, near))

    def check_lane_symbol(self, link, key, lines, crc_failures_allowed):
        segment, unwrapped = key
        symbol_time = u32(unwrapped)
        symbol_list = self.lists.get(key, {}).get(link, SymbolList())
        damage = self.lane_damage.get((link, symbol_time))
        if damage is not None and damage.memory in ECC_FREE_LANES:
            return crc_failures_allowed
        if damage is not None and damage.memory == "lane_control":
            self.mismatch("egress.jsonl:%d" % lines[0].line, "lane %d sends symbol 0x%08x after its control "
                          "entry was uncorrectable" % (link, symbol_time))
            return crc_failures_allowed
        if damage is not None and damage.memory == "sorter_list_take":
            symbol_list = SymbolList()
        elif damage is not None and damage.memory == "sorter_next":
            symbol_list = symbol_list.ended_at(damage.seq)
        expected = lane_headers(link, symbol_time, deadline(symbol_time, self.params), symbol_list)
        expected = [self.with_descriptor_flag(link, header) for header in expected]
        previous = None
        for index, line in enumerate(lines):
            where = "egress.jsonl:%d" % line.line
            header = bytearray(line.header)
            if self.ecc_any:
                header[4] &= ~frames.FLAG_ECC & 0xFF
            if mutants.active("egress_flags_masked"):
                header[4] = expected[index][4] if index < len(expected) else header[4]
            if index >= len(expected):
                self.mismatch(where, "lane %d symbol 0x%08x has an extra line" % (link, symbol_time))
                continue
            decoded = decode_egress_header(line.header)
            if bytes(header) != expected[index]:
                self.mismatch(where, "lane %d symbol 0x%08x line %d header %s, expected %s"
                              % (link, symbol_time, index, line.header.hex(), expected[index].hex()))
            elif decoded.flags & frames.FLAG_MISSING:
                self.counts["missing marks"] += 1
                self.counts["control marks"] += bool(decoded.flags & frames.FLAG_CONTROL)
            else:
                self.counts["egress fragments"] += 1
                self.counts["control fragments sent"] += bool(decoded.flags & frames.FLAG_CONTROL)
            if line.payload_bytes != decoded.length:
                self.mismatch(where, "payload_bytes %d differs from the header length %d"
                              % (line.payload_bytes, decoded.length))
            ignore_status = mutants.active("lane_status_ignored")
            damage = (None if decoded.flags & frames.FLAG_MISSING
                      else self.fragment_damage.get((link, decoded.seq)))
            if damage in ECC_BAD_CRC and line.crc_ok and not ignore_status:
                self.mismatch(where, "fragment of an uncorrectable descriptor has a good CRC")
            if damage in ECC_PAYLOAD:
                ignore_status = True
            if not line.payload_ok and not ignore_status:
                self.mismatch(where, "payload differs from the generator")
            if not line.crc_ok and not ignore_status and damage not in ECC_BAD_CRC:
                if crc_failures_allowed:
                    crc_failures_allowed -= 1
                else:
                    self.mismatch(where, "CRC error")
            if line.violations and not ignore_status:
                self.mismatch(where, "lane violations: " + ", ".join(line.violations))
            if previous is not None:
                least = (40 + previous.payload_bytes) * self.tick // 3 - 1
                if line.start_ps - previous.start_ps < least:
                    self.mismatch(where, "starts %d ps after the previous fragment, less than its length"
                                  % (line.start_ps - previous.start_ps))
            previous = line
        # a symbol cut by a write clearing release_enable may end after any
        # line; the lines it sent were compared above as its first lines
        if key in self.release_cut and lines:
            return crc_failures_allowed
        for index in range(len(lines), len(expected)):
            self.mismatch("egress.jsonl:%d" % lines[-1].line, "lane %d symbol 0x%08x lacks line %d, expected %s"
                          % (link, symbol_time, index, expected[index].hex()))
        return crc_failures_allowed

    def with_descriptor_flag(self, link, header):
        decoded = decode_egress_header(header)
        if (link, decoded.seq) not in self.descriptor_corrected or decoded.flags & frames.FLAG_MISSING:
            return header
        flagged = bytearray(header)
        flagged[4] |= frames.FLAG_ECC
        return bytes(flagged)

    # final registers

    def check_registers(self):
        registers = self.run.registers_end
        if mutants.active("registers_unchecked"):
            return
        # trace.jsonl lists the records at their source, so records refused
        # while a hram reset empties the ring leave the check intact
        if registers["COUNT[8]"] != 0 and not self.ring_resets:
            self.mismatch("registers_end.json", "%d trace records lost, the trace cannot be checked"
                          % registers["COUNT[8]"])
        for link, estimator in enumerate(self.estimators):
            state = registers["LINK_STATE[%d]" % link] & 3
            if state != estimator.state:
                self.mismatch("registers_end.json", "link %d ends %s, model %s"
                              % (link, frames.STATE_NAMES[state], frames.STATE_NAMES[estimator.state]))
            value = registers["LINK_ESTIMATE[%d]" % link]
            if value != u32(estimator.estimate):
                self.mismatch("registers_end.json", "link %d estimate 0x%08x, model 0x%08x"
                              % (link, value, u32(estimator.estimate)))
        if self.run.recovery_registers is not None:
            cut = [self.link_counts[link]["cut off"] for link in range(8)]
            self.recoveries.check_registers(self.run.recovery_registers, cut, self.counters_cleared)
        if self.counters_cleared:
            return
        per_link = {3: "stored", 4: "late", 5: "early", 6: "expired", 7: "dropped", 8: "accepted", 9: "unexpected",
                    10: "outliers"}
        for link in range(8):
            counts = self.link_counts[link]
            expected = {index: counts[name] for index, name in per_link.items()}
            if not self.flushes[link]:
                frames_seen = self.frame_counts[link]
                expected.update({0: frames_seen["good"], 1: frames_seen["fcs"], 2: frames_seen["header"]})
            for index, value in sorted(expected.items()):
                name = "LINK_COUNT[%d][%d]" % (link, index)
                if registers[name] != value:
                    self.mismatch("registers_end.json", "%s = %d, model %d" % (name, registers[name], value))
        by_reason = {0: frames.NO_SPACE, 1: frames.OVER_QUOTA, 2: frames.TABLE_CONFLICT,
                     3: frames.RELEASED, 4: frames.LANE_BUDGET, 5: frames.NO_DESCRIPTOR}
        for index, reason in by_reason.items():
            name = "COUNT[%d]" % index
            if registers[name] != self.reasons[reason]:
                self.mismatch("registers_end.json", "%s = %d, model %d" % (name, registers[name], self.reasons[reason]))
        if self.run.class_counts is not None and not mutants.active("class_counters_unchecked"):
            self.check_class_counters(self.run.class_counts)

    # Marks and symbols are counted as they leave on the lanes, so they are
    # compared with the lines at the pins. Release left on at the end sends
    # count-0 marks and symbols while the registers are read, which the
    # recording no longer holds, so the data marks, LINK_COUNT[L][14] and
    # COUNT[14] then have only their lower bound. A side reset drops from the
    # recording the lines of the symbols it cuts, at most two symbols of two
    # marks on each lane, which the upper bounds allow.
    def check_class_counters(self, registers):
        marks = defaultdict(Counter)
        for line in self.run.egress:
            flags = line.header[4]
            if flags & frames.FLAG_MISSING:
                marks[line.link]["control" if flags & frames.FLAG_CONTROL else "data"] += 1
        quiet = self.release_off_at_end()
        for link in range(8):
            counts = self.class_counts[link]
            for index, name in sorted(CLASS_COUNTERS.items()):
                register = "CLASS_COUNT[%d][%d]" % (link, index)
                if registers[register] != counts[name]:
                    self.mismatch("registers_end.json", "%s = %d, model %d"
                                  % (register, registers[register], counts[name]))
            allowance = 4 * len(self.side_resets["left" if link < 4 else "right"])
            sent = marks[link]["control"] + marks[link]["data"]
            bounds = (("CLASS_COUNT[%d][5]" % link, registers, marks[link]["control"], True),
                      ("CLASS_COUNT[%d][7]" % link, registers, marks[link]["data"], quiet),
                      ("LINK_COUNT[%d][14]" % link, self.run.registers_end, sent, quiet))
            for name, values, low, bounded in bounds:
                self.count_within(name, values[name], low, low + allowance if bounded else None, "marks sent")
        both = sum(1 for start, end in self.side_resets["left"]
                   for other_start, other_end in self.side_resets["right"]
                   if start <= other_end and other_start <= end)
        self.count_within("COUNT[14]", self.run.registers_end["COUNT[14]"], self.symbols_sent,
                          self.symbols_sent + 2 * both if quiet else None, "symbols with a line on a lane")

    def count_within(self, name, value, low, high, what):
        if high is None:
            expected = "at least %d" % low
        elif high == low:
            expected = "%d" % low
        else:
            expected = "%d to %d" % (low, high)
        if value < low or (high is not None and value > high):
            self.mismatch("registers_end.json", "%s = %d, expected %s (%s)" % (name, value, expected, what))

    def release_off_at_end(self):
        # the last write of release_enable clears it a whole symbol before
        # the recording ends
        writes = [(event.time_ps, event.value & 1) for event in self.config.events
                  if event.kind == "register_write" and event.name == "CONTROL"]
        if not writes:
            return False
        time_ps, value = max(writes)
        margin = (self.params.symbol_period + RELEASE_LATENCY) * self.tick
        return value == 0 and time_ps + margin <= self.config.end_ps

    def check(self):
        if self.unsupported:
            raise RunError("unsupported: " + "; ".join(self.unsupported))
        self.link_counts = defaultdict(Counter)
        self.class_counts = defaultdict(Counter)
        self.recoveries = Recoveries(self)
        self.check_links()
        self.recoveries.check()
        self.check_egress()
        self.check_registers()

    def report(self, out):
        config = self.config
        print("case %s" % config.case, file=out)
        for link, peer in enumerate(config.links):
            print("  link %d delay %d ps, %d ppm, %s" % (link, peer["delay_ps"], peer["ppm"],
                  "responds" if peer["respond"] else "silent"), file=out)
        names = ("fragments judged", "control fragments", "stored", "late", "early", "expired",
                 "dropped", "responses", "estimates compared", "link events", "symbols released",
                 "egress fragments", "control fragments sent", "missing marks", "control marks",
                 "recoveries", "failed drains", "cut off")
        for name in names:
            print("%-22s %d" % (name, self.counts[name]), file=out)
        for reason in sorted(self.reasons):
            if reason != frames.STORED:
                print("  dropped %-13s %d" % (frames.REASON_NAMES[reason], self.reasons[reason]), file=out)
        for name in ("release offset min ps", "release offset max ps"):
            if name in self.counts:
                print("%-22s %d" % (name, self.counts[name]), file=out)
        self.recoveries.report(out)
        for link, values in sorted(self.rebase_offsets.items()):
            print("release offset lane %d by rebase ps %s" % (link, " ".join(str(value) for value in values)),
                  file=out)
        for text in self.mismatches:
            print("MISMATCH " + text, file=out)
        empty = [name for name in ("fragments judged", "estimates compared", "symbols released")
                 if not self.counts[name]]
        if mutants.active("empty_pass"):
            empty = []
        if empty:
            print("FAIL nothing compared: no " + ", no ".join(empty), file=out)
            return EXIT_UNUSABLE
        if self.mismatches:
            print("FAIL %d mismatches" % len(self.mismatches), file=out)
            return EXIT_MISMATCH
        print("PASS", file=out)
        return EXIT_PASS


class LinkModel:
    def __init__(self, checker, link, records, requests):
        self.checker = checker
        self.params = checker.params
        self.link = link
        self.fragments = records["fragments"]
        self.exchanges = records["exchanges"]
        self.events = records["events"]
        self.event_index = 0
        self.requests = requests
        self.request_index = 0
        self.estimator = checker.estimators[link]
        self.counts = checker.link_counts[link]
        self.classes = checker.class_counts[link]
        self.position = 0
        self.latest = None
        self.answered = True
        self.loss_due = False
        self.changed_at = None
        self.last_request = None
        self.epoch = 0
        # the store recovery running on this link, from its drain start record
        self.recovery = None
        self.cut_started = None
        self.cut_ended = None
        # leak events before this time were freed by a rebuild
        self.cleared_ps = float("-inf")
        self.epochs = [self.event_epoch(line, record) for line, record in self.events]
        flushes = checker.flushes[link]
        self.request_epochs = [max([index + 1 for index, (start, _, core) in enumerate(flushes)
                                    if core and start < request.time_ps], default=0)
                               for request in requests]

    def mismatch(self, where, text, line=None, fields=()):
        self.checker.mismatch(where, "link %d: %s" % (self.link, text), line, fields)

    def event_epoch(self, line, record):
        # Frame counts restart at every flush of the link buffer, so an event
        # belongs to the flush it follows. The trace FIFO is emptied by a core
        # reset, which makes the host's read time exact for that reset.
        checker = self.checker
        epoch = 0
        for index, (start, end, core) in enumerate(checker.flushes[self.link]):
            if line.time_ps > start if core else diff(record.air_time, checker.air(end)) > 0:
                epoch = index + 1
        return epoch

    def run(self):
        checker = self.checker
        flushes = list(checker.flushes[self.link])
        good = [frame for frame in checker.run.stimulus if frame.link == self.link and frame.fcs_ok]
        for frame in good:
            while flushes and frame.start_ps > flushes[0][1]:
                self.flush(flushes.pop(0))
            if checker.header_damaged(frame):
                self.apply_events()
            elif frame.kind == "fragment":
                if not self.fragment(frame):
                    continue
            elif frame.kind == "response":
                if not self.response(frame):
                    continue
            else:
                self.apply_events()
            self.position += 1
        while flushes:
            self.flush(flushes.pop(0))
        self.apply_events()
        self.send_requests(None)
        if self.loss_due:
            self.mismatch("trace", "loss by missed responses expected but never recorded")
        if mutants.active("records_optional"):
            self.fragments.clear()
        for line, record in self.fragments:
            self.mismatch("trace.jsonl:%d" % line.line, "fragment record seq %d without a frame" % record.seq,
                          line, ("seq",))
        for line, record in self.exchanges:
            self.mismatch("trace.jsonl:%d" % line.line, "exchange record seq %d without a response" % record.exchange_seq,
                          line, ("exchange_seq",))
        for line, record in self.events[self.event_index:]:
            self.mismatch("trace.jsonl:%d" % line.line, "link event at frame count %d never reached (model at %d)"
                          % (record.frames, self.position), line, ("frames",))

    def flush(self, window):
        checker = self.checker
        start, end, core = window
        epoch = self.epoch
        self.apply_events(lambda index: self.epochs[index] <= epoch)
        if core:
            # the core reset disables every link without a record and
            # restarts the exchange sequence
            while self.request_index < len(self.requests) and self.requests[self.request_index].time_ps < start:
                self.send(self.requests[self.request_index])
            self.estimator.enter(frames.LINK_DISABLED)
            self.latest = None
            self.answered = True
            self.loss_due = False
            self.changed_at = None
            self.last_request = None
            # a core reset ends a recovery without an end record
            if self.recovery is not None:
                checker.recoveries.reset(self.recovery)
                self.recovery = None
        self.position = 0
        self.cut_ended = None
        self.epoch += 1

    # link events

    def apply_events(self, before_flush=None):
        while self.event_index < len(self.events):
            line, record = self.events[self.event_index]
            where = "trace.jsonl:%d" % line.line
            if before_flush is not None and not before_flush(self.event_index):
                return
            if (before_flush is None and self.epochs[self.event_index] > self.epoch
                    and not mutants.active("events_any_epoch")):
                return
            behind = (self.position - record.frames) & 0xFFFF
            if before_flush is None and behind != 0 and not 0 < behind < 0x8000:
                return
            if before_flush is None and behind:
                self.mismatch(where, "link event at frame count %d, model already at %d" % (record.frames, self.position),
                              line, ("frames",))
            self.event_index += 1
            if record.cause in frames.RECOVERY_CAUSES:
                self.boundary(where, record, line)
                continue
            if record.cause not in TAKEN_CAUSES:
                self.mismatch(where, "%s event (cause %d) the model did not predict"
                              % (frames.STATE_NAMES[record.state], record.cause), line, ("state", "cause"))
                continue
            lag = REQUEST_LAG if record.cause == frames.CAUSE_MISSED else 0
            self.send_requests(u32(record.air_time + lag))
            self.take_event(where, record, line)

    def take_event(self, where, record, line):
        checker = self.checker
        estimator = self.estimator
        self.checker.counts["link events"] += 1
        cause = record.cause
        if cause == frames.CAUSE_MISSED:
            if not self.loss_due:
                self.mismatch(where, "loss by missed responses without %d misses in a row" % self.params.loss_count,
                              line, ("cause",))
            elif record.state != frames.LINK_ACQUIRING:
                self.mismatch(where, "loss by missed responses to state %d" % record.state, line, ("state",))
            self.loss_due = False
        elif cause == frames.CAUSE_REGISTER:
            writes = [event for event in checker.config.events
                      if event.kind == "register_write" and event.name == "CONTROL"
                      and 0 <= diff(record.air_time, checker.air(event.time_ps)) <= REGISTER_EVENT_WINDOW]
            enabled = [bool(event.value >> (8 + self.link) & 1) for event in writes]
            wanted = record.state != frames.LINK_DISABLED
            if wanted not in enabled:
                self.mismatch(where, "register event to %s without a matching CONTROL write"
                              % frames.STATE_NAMES[record.state], line, ("cause",))
        else:
            kinds = {frames.CAUSE_CARRIER: ("carrier",), frames.CAUSE_RX_CLOCK: ("rx_clock", "reset"),
                     frames.CAUSE_LINK_UP: ("carrier", "rx_clock", "reset")}[cause]
            found = False
            for event in checker.config.events:
                if event.kind not in kinds:
                    continue
                if event.kind == "reset":
                    if event.domain not in ("rx%d" % self.link, "core"):
                        continue
                    time_ps = event.end_ps if cause == frames.CAUSE_LINK_UP else event.time_ps
                elif event.link != self.link or event.up != (cause == frames.CAUSE_LINK_UP):
                    continue
                else:
                    time_ps = event.time_ps
                if 0 <= diff(record.air_time, checker.air(time_ps)) <= EVENT_WINDOW:
                    found = True
            if not found and not mutants.active("events_unchecked"):
                self.mismatch(where, "event cause %d without a matching stimulus event" % cause, line, ("cause",))
        estimator.enter(record.state)
        self.changed_at = record.air_time
        if record.state in (frames.LINK_DISABLED, frames.LINK_DOWN):
            self.latest = None
            self.answered = True
            self.loss_due = False

    def predicted(self, cause, frames_read, where, exchange_line):
        state = frames.LINK_ACQUIRED if cause == frames.CAUSE_ACQUIRED else frames.LINK_ACQUIRING
        if mutants.active("event_count"):
            frames_read += 1
        # A recovery boundary made after the response's verdict but before
        # the state change carries the state before the change and comes first.
        before = frames.LINK_ACQUIRING if cause == frames.CAUSE_ACQUIRED else frames.LINK_ACQUIRED
        while self.event_index < len(self.events) and self.epochs[self.event_index] == self.epoch:
            line, record = self.events[self.event_index]
            if record.cause not in frames.RECOVERY_CAUSES or record.frames != frames_read & 0xFFFF:
                break
            self.event_index += 1
            self.boundary("trace.jsonl:%d" % line.line, record, line, (before,), exact=True)
        if self.event_index < len(self.events) and self.epochs[self.event_index] == self.epoch:
            line, record = self.events[self.event_index]
            if record.cause == cause and record.state == state and record.frames == frames_read & 0xFFFF:
                self.event_index += 1
                self.checker.counts["link events"] += 1
                self.changed_at = record.air_time
                return
        self.mismatch(where, "expected %s event (cause %d) at frame count %d"
                      % (frames.STATE_NAMES[state], cause, frames_read & 0xFFFF), exchange_line, ("state", "cause"))

    # store recovery boundaries

    def boundary(self, where, record, line, states=(), exact=False):
        # The boundary carries the link's state unchanged. Requests are not
        # sent up to its air_time, because a response read after it may
        # have arrived before it.
        checker = self.checker
        checker.counts["link events"] += 1
        # ahead of a state change record of the same frame count only the
        # state before the change is right
        state = states[0] if exact else self.estimator.state
        allowed = states if exact else (state,) + tuple(states)
        if record.state not in allowed and not mutants.active("recovery_any_state"):
            self.mismatch(where, "recovery boundary (cause %d) carries state %s, the link is %s"
                          % (record.cause, frames.STATE_NAMES[record.state], frames.STATE_NAMES[state]),
                          line, ("state",))
        if record.cause == frames.CAUSE_DRAIN:
            if self.recovery is not None:
                self.mismatch(where, "drain start (cause 7) while a recovery runs", line, ("cause",))
                return
            self.recovery = checker.recoveries.start(self.link, line, record, self.held())
            self.cut_started = self.position
            return
        if self.recovery is None:
            self.mismatch(where, "recovery end (cause %d) without a drain start" % record.cause, line, ("cause",))
            return
        checker.recoveries.end(self.recovery, line, record)
        if record.cause == frames.CAUSE_REBUILT:
            if not mutants.active("leak_kept"):
                self.cleared_ps = self.recovery.end_ps
            if mutants.active("cutoff_end_ignored"):
                return
        self.recovery = None
        self.cut_ended = self.position

    def held(self):
        # symbols whose list of this link holds a stored fragment
        return [key for key, per_link in self.checker.lists.items()
                if per_link.get(self.link) is not None and per_link[self.link].fragments]

    def cut_now(self):
        if mutants.active("cutoff_late"):
            return ((self.recovery is not None and self.position != self.cut_started)
                    or (self.recovery is None and self.cut_ended == self.position))
        return self.recovery is not None

    def in_leak(self, frame):
        # a leak lasts from its event until a rebuild ends after it
        lead = INSERT_BOUND * self.checker.tick
        return any(time_ps >= self.cleared_ps and frame.end_ps >= time_ps - lead
                   for time_ps in self.checker.leak_events)

    # requests

    def send_requests(self, limit):
        while self.request_index < len(self.requests):
            request = self.requests[self.request_index]
            if limit is not None and diff(request.t1, limit) > 0:
                return
            # t1 restarts with air_time after a core reset
            if self.request_epochs[self.request_index] > self.epoch and not mutants.active("events_any_epoch"):
                return
            self.send(request)

    def send(self, request):
        checker = self.checker
        where = "requests.jsonl:%d" % request.line
        self.request_index += 1
        estimator = self.estimator
        running = estimator.state in (frames.LINK_ACQUIRING, frames.LINK_ACQUIRED)
        if not request.fcs_ok:
            # a request cut by a transmit or core reset counts as one never sent
            cut = (checker.in_tx_reset(request.time_ps, REQUEST_FRAME_PS)
                   or checker.in_core_reset(request.time_ps, REQUEST_FRAME_PS))
            if cut and not mutants.active("tx_reset_requests"):
                return
            self.mismatch(where, "malformed request")
        if not checker.stamp_ok(request.t1, request.time_ps):
            self.mismatch(where, "t1 0x%08x is %d ticks from the pins"
                          % (request.t1, diff(request.t1, checker.air(request.time_ps))))
        if not running and (self.changed_at is None or diff(request.t1, self.changed_at) > REQUEST_LAG):
            self.mismatch(where, "request sent while the link is %s" % frames.STATE_NAMES[estimator.state])
        unsent = 0
        if self.last_request is not None and running:
            previous, state_change = self.last_request
            skipped = (request.exchange_seq - previous.exchange_seq - 1) & 0xFFFF
            if 0 < skipped < 0x8000 and checker.tx_reset_between(previous.time_ps, request.time_ps) \
                    and not mutants.active("tx_reset_requests"):
                unsent = skipped
            if state_change == self.changed_at:
                gap = diff(request.t1, previous.t1)
                if abs(gap - (unsent + 1) * self.params.exchange_period) > PERIOD_JITTER:
                    self.mismatch(where, "requests %d ticks apart" % gap)
        # a request issued during a transmit reset never reaches the pins,
        # but it uses up its sequence number and counts as missed
        for number in range(unsent):
            if self.latest is not None and not self.answered and estimator.miss():
                self.loss_due = True
            self.latest = (previous.exchange_seq + 1 + number) & 0xFFFF
            self.answered = False
        if running and self.latest is not None and not self.answered:
            if estimator.miss():
                self.loss_due = True
        self.latest = request.exchange_seq
        self.answered = False
        self.last_request = (request, self.changed_at)

    # frames

    def fragment(self, frame):
        checker = self.checker
        params = self.params
        parsed = frame.parsed
        optional = checker.is_optional(frame)
        where = "stimulus.jsonl:%d" % frame.line
        if not self.fragments:
            if not optional:
                self.mismatch(where, "fragment seq %d has no trace record" % parsed.seq)
            return False
        line, record = self.fragments[0]
        if record.seq != parsed.seq or record.frag_index != parsed.frag_index:
            if optional:
                return False
            self.mismatch(where, "fragment seq %d index %d, next record (trace.jsonl:%d) has seq %d index %d"
                          % (parsed.seq, parsed.frag_index, line.line, record.seq, record.frag_index),
                          line, ("seq", "frag_index"))
        self.fragments.popleft()
        where = "trace.jsonl:%d" % line.line
        self.apply_events()
        arrival = record.arrival
        self.send_requests(u32(arrival - 1))

        if not checker.stamp_ok(arrival, frame.end_ps):
            self.mismatch(where, "arrival 0x%08x is %d ticks from the pins"
                          % (arrival, diff(arrival, checker.air(frame.end_ps))), line, ("arrival",))
        allowed = {u32(parsed.symbol_time + offset) for offset in checker.deadline_offsets(frame.end_ps)}
        if record.deadline not in allowed:
            self.mismatch(where, "deadline 0x%08x, expected %s" % (
                record.deadline, " or ".join("0x%08x" % value for value in sorted(allowed))), line, ("deadline",))

        segment = checker.timebase.segment(frame.end_ps)
        near = Timebase.unwrap(arrival, checker.timebase.ticks(frame.end_ps, segment))
        origin = checker.origin_near(segment, near)
        estimator = self.estimator
        verdict = judge(parsed.symbol_time, arrival, params, u32(origin), estimator.state,
                        estimator.estimate)
        key = (segment, Timebase.unwrap(parsed.symbol_time, near))
        symbol_list = checker.lists[key][self.link]
        candidate = Stored(self.link, parsed.seq, parsed.symbol_time, arrival, parsed.length,
                           parsed.frag_index, parsed.frag_count, verdict.late, verdict.early,
                           parsed.control, parsed.other_count)
        # a fragment that the judge would store is cut off while a recovery
        # runs on the link, and the judge's own refusals keep precedence
        cut = self.cut_now() and (verdict.reason == frames.STORED or mutants.active("cutoff_over_judge"))
        if cut:
            verdict.reason = frames.RECOVERY
        elif verdict.reason == frames.STORED and not symbol_list.admits(candidate, params.lane_budget):
            verdict.reason = frames.LANE_BUDGET

        reason = verdict.reason
        damage = checker.fragment_damage.get((self.link, parsed.seq))
        bad_from, bad_ps = checker.bad_lists.get((self.link, u32(parsed.symbol_time)), (None, None))
        if (bad_from is not None and bad_ps >= self.cleared_ps and diff(parsed.seq, bad_from) > 0
                and diff(arrival, parsed.symbol_time + params.deadline_offset + INSERT_BOUND) < 0):
            damage = "sorter_list_insert"
        if reason in (frames.STORED, frames.LANE_BUDGET) and damage in ECC_REASONS:
            reason = ECC_REASONS[damage]
        allowed = () if checker.config.expect_no_drop else DROPS_ALLOWED
        if mutants.active("drops_always"):
            allowed = DROPS_ALLOWED
        elif checker.config.expect_no_drop and self.in_leak(frame):
            allowed = LEAK_DROPS
        if optional:
            allowed = allowed + (frames.ABORTED,)
        # the link learns of a payload error while it reads the words, after
        # the verdict, so a fragment cut off may report either
        if reason == frames.RECOVERY and damage == "link_payload" and record.reason == frames.LINK_BUFFER_ECC:
            reason = record.reason
        if reason == frames.RECOVERY and optional and record.reason == frames.ABORTED:
            reason = record.reason
        if reason == frames.STORED and record.reason in allowed:
            reason = record.reason
        elif record.reason != reason:
            self.mismatch(where, "seq %d reason %s, expected %s"
                          % (record.seq, frames.REASON_NAMES[record.reason], frames.REASON_NAMES[reason]),
                          line, ("reason",))
        got = (record.late, record.early, record.expired, record.stored)
        wanted = (verdict.late, verdict.early, verdict.expired, record.reason == frames.STORED)
        if got != wanted:
            self.mismatch(where, "seq %d flags late/early/expired/stored %s, expected %s"
                          % (record.seq, "".join(str(int(flag)) for flag in got),
                             "".join(str(int(flag)) for flag in wanted)), line,
                          tuple(name for name, have, want in zip(("late", "early", "expired", "stored"), got, wanted)
                                if have != want))
        if record.control != parsed.control and not mutants.active("record_class_unchecked"):
            self.mismatch(where, "seq %d class %s, expected %s"
                          % (record.seq, CLASS_NAMES[record.control], CLASS_NAMES[parsed.control]), line, ("control",))

        counts = checker.counts
        counts["fragments judged"] += 1
        counts["control fragments"] += parsed.control
        counts["late"] += verdict.late
        counts["early"] += verdict.early
        counts["expired"] += verdict.expired
        self.counts["late"] += verdict.late
        self.counts["early"] += verdict.early
        self.counts["expired"] += verdict.expired
        checker.reasons[reason] += 1
        if parsed.control:
            self.classes["control late"] += verdict.late
            self.classes["control early"] += verdict.early
            self.classes["control expired"] += verdict.expired
        if reason in SORTER_REFUSALS:
            self.classes["control refused" if parsed.control else "data refused"] += 1
        if reason == frames.STORED:
            counts["stored"] += 1
            self.counts["stored"] += 1
            self.classes["control stored"] += parsed.control
            symbol_list.add(candidate)
        else:
            counts["dropped"] += 1
            self.counts["dropped"] += 1
        if reason == frames.RECOVERY:
            counts["cut off"] += 1
            self.counts["cut off"] += 1
            if mutants.active("cutoff_lists"):
                symbol_list.add(candidate)
        return True

    def response(self, frame):
        checker = self.checker
        parsed = frame.parsed
        optional = checker.is_optional(frame)
        where = "stimulus.jsonl:%d" % frame.line
        if not self.exchanges:
            if not optional:
                self.mismatch(where, "response seq %d has no exchange record" % parsed.exchange_seq)
            return False
        line, record = self.exchanges[0]
        if record.exchange_seq != parsed.exchange_seq or record.t1 != parsed.t1:
            if optional:
                return False
            self.mismatch(where, "response seq %d t1 0x%08x, next record (trace.jsonl:%d) has seq %d t1 0x%08x"
                          % (parsed.exchange_seq, parsed.t1, line.line, record.exchange_seq, record.t1),
                          line, ("exchange_seq", "t1"))
        self.exchanges.popleft()
        where = "trace.jsonl:%d" % line.line
        self.apply_events()
        t4 = record.t4
        self.send_requests(u32(t4 - 1))
        if not checker.stamp_ok(t4, frame.end_ps):
            self.mismatch(where, "t4 0x%08x is %d ticks from the pins" % (t4, diff(t4, checker.air(frame.end_ps))),
                          line, ("t4",))

        estimator = self.estimator
        running = estimator.state in (frames.LINK_ACQUIRING, frames.LINK_ACQUIRED)
        if self.request_index < len(self.requests):
            upcoming = self.requests[self.request_index]
            close = 0 <= diff(upcoming.t1, t4) <= RESPONSE_ZONE
            in_tx_reset = checker.in_tx_reset(frame.end_ps)
            if (close or in_tx_reset) and record.result == frames.UNEXPECTED and running \
                    and parsed.exchange_seq == self.latest:
                # the DUT saw the next request first
                self.send(upcoming)
        expected = running and ((parsed.exchange_seq == self.latest and not self.answered)
                                or mutants.active("unexpected_seq"))
        if expected:
            result, cause = estimator.respond(parsed.t1, parsed.t2, parsed.t3, t4)
            self.answered = True
            self.counts["accepted"] += result in (frames.SEED, frames.ACCEPTED, frames.RESEED)
            self.counts["outliers"] += result in (frames.OUTLIER, frames.RESEED)
        else:
            result, cause = frames.UNEXPECTED, None
            self.counts["unexpected"] += 1
        checker.counts["responses"] += 1
        checker.counts["estimates compared"] += 1
        if record.result != result:
            self.mismatch(where, "response seq %d result %s, expected %s"
                          % (record.exchange_seq, frames.RESULT_NAMES[record.result], frames.RESULT_NAMES[result]),
                          line, ("result",))
        if record.estimate != estimator.estimate and not mutants.active("estimate_unchecked"):
            self.mismatch(where, "response seq %d estimate %d, expected %d"
                          % (record.exchange_seq, record.estimate, estimator.estimate), line, ("estimate",))
        if cause is not None:
            self.predicted(cause, self.position + 1, where, line)
        return True


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m fhmodel.check")
    parser.add_argument("run_dir")
    parser.add_argument("--verdicts", metavar="FILE",
                        help="write one JSON line per trace record with its verdict")
    arguments = parser.parse_args(argv)
    try:
        run = load(arguments.run_dir)
        checker = Checker(run)
        checker.check()
    except RunError as error:
        print("FAIL %s" % error)
        return EXIT_UNUSABLE
    status = checker.report(sys.stdout)
    if arguments.verdicts:
        with open(arguments.verdicts, "w") as out:
            for verdict in checker.verdicts():
                out.write(json.dumps(verdict) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
