import bisect
import json
import os
from collections import Counter, defaultdict
from dataclasses import dataclass, field

from fhmodel import frames
from fhmodel.estimator import Estimator
from fhmodel.judge import INSERT_BOUND, PARAMETER_REGISTERS, SLOTS, ParameterError, Params, judge
from fhmodel.recovery import END_CYCLE, REBUILD, SATURATED, outage_bound
from fhmodel.timing import s32, u32

from . import trace
from .common import EXIT_FAIL, EXIT_PASS, UsageError, say

LINKS = 8
RUNNING = (frames.LINK_ACQUIRING, frames.LINK_ACQUIRED)
EXPECTED_RESULTS = (frames.SEED, frames.ACCEPTED, frames.OUTLIER, frames.RESEED)
RESPONSE_CAUSES = (frames.CAUSE_OUTLIERS, frames.CAUSE_ACQUIRED)
# new states each event cause can lead to
CAUSE_STATES = {
    frames.CAUSE_REGISTER: (frames.LINK_DISABLED, frames.LINK_DOWN, frames.LINK_ACQUIRING),
    frames.CAUSE_CARRIER: (frames.LINK_DOWN,),
    frames.CAUSE_RX_CLOCK: (frames.LINK_DOWN,),
    frames.CAUSE_MISSED: (frames.LINK_ACQUIRING,),
    frames.CAUSE_OUTLIERS: (frames.LINK_ACQUIRING,),
    frames.CAUSE_ACQUIRED: (frames.LINK_ACQUIRED,),
    frames.CAUSE_LINK_UP: (frames.LINK_ACQUIRING,),
    frames.CAUSE_DRAIN: tuple(frames.STATE_NAMES),
    frames.CAUSE_REBUILT: tuple(frames.STATE_NAMES),
    frames.CAUSE_DRAIN_FAILED: tuple(frames.STATE_NAMES),
}
# the state before a change that a response causes
STATE_BEFORE = {frames.CAUSE_ACQUIRED: frames.LINK_ACQUIRING, frames.CAUSE_OUTLIERS: frames.LINK_ACQUIRED}
# refusals by the sorter and the store, which a recovery cut-off replaces
STORE_REASONS = range(frames.TABLE_CONFLICT, frames.LIST_ECC + 1)
# reasons a fragment cut off may also carry: aborted by a flush, link buffer error
CUT_ALSO = (frames.ABORTED, frames.LINK_BUFFER_ECC)
LOSS_CAUSES = (frames.CAUSE_CARRIER, frames.CAUSE_RX_CLOCK, frames.CAUSE_MISSED, frames.CAUSE_OUTLIERS)
DOWN_CAUSES = (frames.CAUSE_CARRIER, frames.CAUSE_RX_CLOCK)
# a link event taken from air_time may fall between a fragment's arrival
# stamp and its judgement, which comes at most INSERT_BOUND ticks later
UNCERTAIN = INSERT_BOUND
# changes this far after an arrival cannot reach its judgement, even with the
# link's records slightly out of time order
SCAN_AHEAD = 8 * INSERT_BOUND
SORTER_REFUSALS = (frames.TABLE_CONFLICT, frames.RELEASED, frames.LANE_BUDGET, frames.NO_DESCRIPTOR,
                   frames.LIST_ECC)
GLOBAL_REASONS = {0: frames.NO_SPACE, 1: frames.OVER_QUOTA, 2: frames.TABLE_CONFLICT, 3: frames.RELEASED,
                  4: frames.LANE_BUDGET, 5: frames.NO_DESCRIPTOR}
WINDOW_REASONS = range(frames.STORED, frames.OFF_SCHEDULE + 1)
ESTIMATE_RESULTS = (frames.SEED, frames.ACCEPTED, frames.RESEED)


@dataclass
class Item:
    index: int
    data: bytes
    decoded: dict
    record: object = None
    time: int = None
    verdict: str = "ok"
    fields: list = field(default_factory=list)
    texts: list = field(default_factory=list)
    problems: list = field(default_factory=list)
    assumed: bool = False

    @property
    def kind(self):
        return self.decoded["type"]

    @property
    def link(self):
        return self.decoded["link"]

    def name(self):
        if self.kind == "fragment":
            return "record %d link %d seq %d" % (self.index, self.link, self.record.seq)
        if self.kind == "exchange":
            return "record %d link %d exchange seq %d" % (self.index, self.link, self.record.exchange_seq)
        return "record %d link %d %s" % (self.index, self.link, self.kind)

    def mismatch(self, name, value, expected, text=None):
        self.verdict = "mismatch"
        if name not in self.fields:
            self.fields.append(name)
        self.problems.append(text or "%s %s expected %s" % (name, value, expected))


@dataclass
class Change:
    key: int
    exact: bool
    state: int
    estimate: int


class CheckError(UsageError):
    pass


def load_capture(path):
    if os.path.isdir(path):
        records_path = os.path.join(path, "records.bin")
        capture_path = os.path.join(path, "capture.json")
    else:
        raise CheckError("%s is not a capture folder" % path)
    try:
        with open(records_path, "rb") as stream:
            blob = stream.read()
        with open(capture_path, encoding="utf-8") as stream:
            capture = json.load(stream)
    except (OSError, ValueError) as error:
        raise CheckError("capture %s does not load: %s" % (path, error)) from None
    if len(blob) % trace.RECORD_BYTES:
        raise CheckError("%s holds %d bytes, not whole records" % (records_path, len(blob)))
    for key in ("start", "end"):
        snapshot = capture.get(key)
        if not isinstance(snapshot, dict) or not isinstance(snapshot.get("registers"), dict):
            raise CheckError("capture %s has no %s snapshot" % (path, key))
    return blob, capture


def load_stamps(path):
    stamps = defaultdict(list)
    try:
        with open(path, encoding="utf-8") as stream:
            for number, line in enumerate(stream, 1):
                if not line.strip():
                    continue
                try:
                    entry = json.loads(line)
                    key = (int(entry["link"]), int(entry["exchange_seq"]) & 0xFFFF)
                    stamps[key].append((u32(int(entry["t2"])), u32(int(entry["t3"]))))
                except (ValueError, KeyError, TypeError) as error:
                    raise CheckError("stamps file %s line %d does not parse: %s" % (path, number, error)) from None
    except OSError as error:
        raise CheckError("stamps file %s cannot be read: %s" % (path, error)) from None
    return stamps


class Checker:
    def __init__(self, blob, capture, stamps):
        self.capture = capture
        self.stamps = stamps
        self.start = capture["start"]["registers"]
        self.end = capture["end"]["registers"]
        self.notes = []
        try:
            self.params = Params.from_registers({name: self.start[name] for name in PARAMETER_REGISTERS
                                                 if name in self.start})
        except ParameterError as error:
            raise CheckError("start snapshot: %s" % error) from None
        for name in PARAMETER_REGISTERS:
            if self.end.get(name) != self.start[name]:
                raise CheckError("parameter register %s differs between the snapshots (%s, then %s), the check "
                                 "has no time for the write" % (name, self.start[name], self.end.get(name)))
        misframed = set(capture.get("misframed", []))
        self.items = []
        for index, data in enumerate(trace.split_records(blob)):
            decoded = trace.decode(data)
            item = Item(index, data, decoded)
            if decoded["type"] in ("fragment", "exchange", "event"):
                item.record = trace.model_record(data)
            if index in misframed:
                item.verdict = "damaged"
                item.texts.append("possibly misframed after a short trace reply")
            elif item.record is None:
                item.verdict = "damaged"
                item.texts.append(decoded["error"])
            self.items.append(item)
        self.good = [item for item in self.items if item.verdict != "damaged"]
        damaged = {item.index for item in self.items if item.verdict == "damaged"}
        self.breaks = sorted({index for index in damaged if index - 1 not in damaged}
                             | {loss["index"] for loss in capture.get("losses", []) if "index" in loss})
        self.unwrap_times()
        self.exact_start = (capture.get("r0") == 0 and self.start.get("TRACE_RING_DISCARDED") == 0)
        self.boundaries = defaultdict(list)
        self.pairs = {}
        self.cut = {}
        self.recovery_lines = []
        self.numbered = []
        self.status_problems = []

    # times

    def unwrap_times(self):
        running = None
        for item in self.good:
            record = item.record
            value = {"fragment": getattr(record, "arrival", None), "exchange": getattr(record, "t4", None),
                     "event": getattr(record, "air_time", None)}[item.kind]
            running = value if running is None else running + s32(value - running)
            item.time = running
        self.anchor = self.good[0].time if self.good else self.start.get("AIR_TIME", 0)
        air = self.anchor + s32(self.start.get("AIR_TIME", self.anchor) - self.anchor)
        self.origin_base = air + s32(self.params.symbol_origin - air)

    def origin(self, arrival):
        cycle = SLOTS * self.params.symbol_period
        return u32(self.origin_base + cycle * ((arrival - self.origin_base) // cycle))

    # links

    def initial(self, link):
        if self.exact_start:
            return frames.LINK_DISABLED, 0, False
        value = self.start.get("LINK_STATE[%d]" % link, 0)
        return value & 3, s32(self.start.get("LINK_ESTIMATE[%d]" % link, 0)), bool(value >> 2 & 1)

    def find_stamp(self, link, record):
        candidates = self.stamps.get((link, record.exchange_seq), [])
        best = None
        for t2, t3 in candidates:
            distance = abs(s32(t2 - record.t1))
            if best is None or distance < best[0]:
                best = (distance, t2, t3)
        return None if best is None else best[1:]

    def crossed(self, previous, index):
        return any(previous < point <= index for point in self.breaks)

    def replay_link(self, link, records):
        estimator = Estimator(self.params)
        state, estimate, valid = self.initial(link)
        estimator.state = state
        estimator.estimate = estimate
        estimator.valid = valid
        known = self.exact_start
        latest = None
        pending = None
        changes = []
        previous = -1
        for item in records:
            record = item.record
            if self.crossed(previous, item.index):
                # records of this link may be missing here, so its history
                # is unknown again until its next event
                known = False
                latest = None
                pending = None
            previous = item.index
            item.assumed = not known
            if item.kind == "event" and record.cause in frames.RECOVERY_CAUSES:
                # a boundary carries the state unchanged, also while a
                # response's state change is still to be recorded
                states = {estimator.state}
                if pending is not None:
                    states.add(STATE_BEFORE[pending[1]])
                if known and record.state not in states:
                    item.mismatch("state", frames.STATE_NAMES[record.state], frames.STATE_NAMES[estimator.state],
                                  "recovery boundary (cause %d) carries state %s, the link is %s"
                                  % (record.cause, frames.STATE_NAMES[record.state],
                                     frames.STATE_NAMES[estimator.state]))
                self.boundaries[link].append(item)
                continue
            if item.kind == "event":
                if pending is not None:
                    exchange, cause, new_state = pending
                    pending = None
                    if record.cause == cause and record.state == new_state:
                        continue
                    exchange.mismatch("state", None, None, "the response should end with a %s event (cause %d)"
                                      % (frames.STATE_NAMES[new_state], cause))
                self.check_event(item, estimator.state, known)
                estimator.enter(record.state)
                latest = None
                known = True
                changes.append(Change(item.time, False, estimator.state, estimator.estimate))
                continue
            if pending is not None:
                exchange, cause, new_state = pending
                pending = None
                exchange.mismatch("state", None, None, "the response should end with a %s event (cause %d)"
                                  % (frames.STATE_NAMES[new_state], cause))
            cause = self.exchange(item, estimator, latest)
            if not known and record.result in ESTIMATE_RESULTS + (frames.OUTLIER,):
                # the estimator's history before the capture is unknown, so it
                # follows the records until the link's first event
                estimator.estimate = record.estimate
                estimator.valid = estimator.valid or record.result in ESTIMATE_RESULTS
            if record.result != frames.UNEXPECTED:
                latest = record.exchange_seq
            if cause is not None:
                pending = (item, cause, estimator.state)
            changes.append(Change(item.time, True, estimator.state, estimator.estimate))
        if pending is not None:
            exchange, cause, new_state = pending
            self.notes.append("link %d: record %d should be followed by a %s event, which the capture ended before"
                              % (link, exchange.index, frames.STATE_NAMES[new_state]))
        return changes

    def check_event(self, item, previous, known):
        record = item.record
        if record.cause in RESPONSE_CAUSES:
            item.mismatch("cause", record.cause, None, "%s event (cause %d) that no response predicted"
                          % (frames.STATE_NAMES[record.state], record.cause))
            return
        if record.state not in CAUSE_STATES[record.cause]:
            item.mismatch("state", frames.STATE_NAMES[record.state], " or ".join(
                frames.STATE_NAMES[state] for state in CAUSE_STATES[record.cause]))
        elif known and record.state == previous:
            item.mismatch("state", frames.STATE_NAMES[record.state], "a change",
                          "event to %s while the link is already %s" % (frames.STATE_NAMES[record.state],
                                                                         frames.STATE_NAMES[previous]))
        elif known and record.cause == frames.CAUSE_MISSED and previous != frames.LINK_ACQUIRED:
            item.mismatch("cause", record.cause, None, "loss by missed responses while the link is %s"
                          % frames.STATE_NAMES[previous])

    def exchange(self, item, estimator, latest):
        record = item.record
        if record.result == frames.UNEXPECTED:
            if record.estimate != estimator.estimate:
                item.mismatch("estimate", record.estimate, estimator.estimate)
            return None
        if estimator.state not in RUNNING:
            item.mismatch("result", frames.RESULT_NAMES[record.result], frames.RESULT_NAMES[frames.UNEXPECTED],
                          "result %s while the link is %s, expected unexpected"
                          % (frames.RESULT_NAMES[record.result], frames.STATE_NAMES[estimator.state]))
            return None
        if latest is not None:
            missed = (record.exchange_seq - latest - 1) & 0xFFFF
            if missed < 0x8000:
                for _ in range(missed):
                    if estimator.miss():
                        item.mismatch("state", None, None, "%d requests before this response went unanswered, "
                                      "so a loss by missed responses (cause %d) was due before it"
                                      % (missed, frames.CAUSE_MISSED))
                        break
        if self.stamps is None:
            return self.apply_recorded(item, estimator)
        stamp = self.find_stamp(item.link, record)
        if stamp is None:
            item.verdict = "undetermined" if item.verdict == "ok" else item.verdict
            item.texts.append("no stamps for exchange seq %d, the recorded estimate is taken" % record.exchange_seq)
            return self.apply_recorded(item, estimator, checked=False)
        t2, t3 = stamp
        result, cause = estimator.respond(record.t1, t2, t3, record.t4)
        if result != record.result:
            item.mismatch("result", frames.RESULT_NAMES[record.result], frames.RESULT_NAMES[result])
        if record.estimate != estimator.estimate:
            item.mismatch("estimate", record.estimate, estimator.estimate)
        return cause

    def apply_recorded(self, item, estimator, checked=True):
        # the estimator's state machine driven by the recorded result
        record = item.record
        result = record.result
        state = estimator.state
        legal = ((state == frames.LINK_ACQUIRING and (
                    (result == frames.SEED and not estimator.valid)
                    or (result in (frames.RESEED, frames.ACCEPTED) and estimator.valid)))
                 or (state == frames.LINK_ACQUIRED and result in (frames.ACCEPTED, frames.OUTLIER)))
        if checked and not legal:
            item.mismatch("result", frames.RESULT_NAMES[result], None, "result %s while the link is %s%s"
                          % (frames.RESULT_NAMES[result], frames.STATE_NAMES[state],
                             " with a valid estimate" if estimator.valid else ""))
        cause = None
        if state == frames.LINK_ACQUIRING:
            if result in (frames.SEED, frames.RESEED):
                estimator.accepted = 1
            elif result == frames.ACCEPTED:
                estimator.accepted += 1
            if result in ESTIMATE_RESULTS:
                estimator.estimate = record.estimate
                estimator.valid = True
            if estimator.accepted >= self.params.acquire_count:
                estimator.state = frames.LINK_ACQUIRED
                estimator.misses = 0
                cause = frames.CAUSE_ACQUIRED
        elif state == frames.LINK_ACQUIRED:
            if result == frames.OUTLIER:
                estimator.misses += 1
                if estimator.misses >= self.params.loss_count:
                    estimator.enter(frames.LINK_ACQUIRING)
                    cause = frames.CAUSE_OUTLIERS
                if checked and record.estimate != estimator.estimate:
                    item.mismatch("estimate", record.estimate, estimator.estimate)
            elif result in ESTIMATE_RESULTS:
                estimator.estimate = record.estimate
                estimator.misses = 0
        return cause

    # fragments

    def candidates(self, changes, start, base, arrival):
        states = {base}
        for change in changes[start:]:
            distance = change.key - arrival
            if distance > SCAN_AHEAD:
                break
            after = (change.state, change.estimate)
            if change.exact:
                if distance < 0:
                    states = {after}
                continue
            if distance <= 0:
                states = {after}
            elif distance <= UNCERTAIN:
                states = states | {after}
        return states

    def judge_fragment(self, item, candidates, assumed):
        record = item.record
        symbol_time = u32(record.deadline - self.params.deadline_offset)
        origin = self.origin(item.time)
        cut = self.cut.get(item.index)
        outcomes = []
        for state, estimate in sorted(candidates):
            verdict = judge(symbol_time, record.arrival, self.params, origin, state, estimate)
            outcomes.append((state, estimate, verdict, self.differences(record, verdict, cut)))
        matching = [outcome for outcome in outcomes if not outcome[3]]
        distinct = {(verdict.late, verdict.early, verdict.expired, verdict.reason) for _, _, verdict, _ in outcomes}
        if matching:
            if len(distinct) > 1:
                item.verdict = "undetermined"
                item.texts.append("a link event lies between the arrival and the judgement, and the record "
                                  "matches the %s state only" % frames.STATE_NAMES[matching[0][0]])
            return
        state, estimate, verdict, differences = min(outcomes, key=lambda outcome: len(outcome[3]))
        if assumed:
            item.verdict = "undetermined"
            item.texts.append("differs from the judgement under a link state that the capture cannot confirm "
                              "before the link's next event")
            return
        for name, value, expected in differences:
            item.mismatch(name, value, expected)
        if len(outcomes) > 1:
            item.texts.append("judged under each state a link event may have left")
        item.texts.append("judged %s with estimate %d" % (frames.STATE_NAMES[state], estimate))

    @staticmethod
    def differences(record, verdict, cut=None):
        # cut is True inside a recovery's window, False outside every
        # window and None where the capture cannot place the window
        found = []
        for name in ("late", "early", "expired"):
            value = int(getattr(record, name))
            expected = int(getattr(verdict, name))
            if value != expected:
                found.append((name, value, expected))
        wanted = frames.RECOVERY if cut and verdict.reason == frames.STORED else verdict.reason
        if record.reason in WINDOW_REASONS:
            if record.reason != wanted:
                found.append(("reason", record.reason, wanted))
        elif verdict.reason != frames.STORED:
            found.append(("reason", record.reason, verdict.reason))
        elif record.reason == frames.RECOVERY and cut is False:
            found.append(("reason", record.reason, verdict.reason))
        elif record.reason in STORE_REASONS and cut and record.reason not in CUT_ALSO:
            found.append(("reason", record.reason, frames.RECOVERY))
        if int(record.stored) != int(record.reason == frames.STORED):
            found.append(("stored", int(record.stored), int(record.reason == frames.STORED)))
        return found

    def check_fragments(self, link, fragments, changes, spans):
        initial = self.initial(link)
        base = (initial[0], initial[1])
        settled = 0
        for item in sorted(fragments, key=lambda item: item.time):
            arrival = item.time
            while settled < len(changes) and self.settled(changes[settled], arrival):
                base = (changes[settled].state, changes[settled].estimate)
                settled += 1
            states = self.candidates(changes, settled, base, arrival)
            self.judge_fragment(item, states, any(low <= arrival <= high for low, high in spans))

    @staticmethod
    def settled(change, arrival):
        # every later change of the link falls after this one on the wire or
        # within the scan, so the base can move past it
        return change.key + SCAN_AHEAD < arrival

    # whole check

    def assumed_spans(self, link, records):
        # Before the capture's first event of a link its state comes from the
        # start snapshot, and before its first exchange record its estimate
        # does, neither of which the records confirm. A damaged or lost
        # record opens the same doubt again until the link's next event.
        spans = []
        events = [item for item in records if item.kind == "event"]
        if not self.exact_start:
            if events:
                spans.append((float("-inf"), events[0].time))
            elif self.initial(link)[0] in RUNNING:
                exchanges = [item.time for item in records if item.kind == "exchange"]
                spans.append((float("-inf"), exchanges[0] if exchanges else float("inf")))
        indices = [item.index for item in self.good]
        for point in self.breaks:
            position = bisect.bisect_left(indices, point)
            low = self.good[position - 1].time - SCAN_AHEAD if position else float("-inf")
            later = [item.time for item in events if item.index >= point]
            spans.append((low, later[0] if later else float("inf")))
        return spans

    def run(self):
        by_link = defaultdict(list)
        fragments = defaultdict(list)
        for item in self.good:
            if item.kind == "fragment":
                fragments[item.link].append(item)
            else:
                by_link[item.link].append(item)
        for link in range(LINKS):
            changes = self.replay_link(link, by_link[link])
            self.recovery_windows(link, fragments[link] + [item for item in by_link[link] if item.kind == "exchange"])
            self.check_fragments(link, fragments[link], changes, self.assumed_spans(link, by_link[link]))
        self.check_recoveries()
        for item in self.good:
            if item.assumed and item.verdict == "mismatch":
                item.verdict = "undetermined"
                item.texts.append("the link's history before this record is not known from the capture")

    # store recoveries

    def numbering_known(self, link):
        # Every frame read since the core reset has a record when the ring
        # holds everything since the reset, the link had no header error and
        # no flush, and no record was lost, so the frame counts of the
        # boundaries place each record exactly.
        if not self.exact_start or self.breaks:
            return False
        for k in (2, 13):
            if self.end.get("LINK_COUNT[%d][%d]" % (link, k), 1):
                return False
        return not any(item.record.cause in DOWN_CAUSES or item.record.state == frames.LINK_DOWN
                       for item in self.good if item.kind == "event" and item.link == link)

    def recovery_windows(self, link, records):
        pairs = []
        for item in self.boundaries[link]:
            cause = item.record.cause
            if cause == frames.CAUSE_DRAIN:
                if pairs and pairs[-1][1] is None:
                    item.mismatch("cause", cause, None, "drain start (cause 7) while a recovery runs")
                    continue
                pairs.append([item, None])
            elif not pairs or pairs[-1][1] is not None:
                item.mismatch("cause", cause, None, "recovery end (cause %d) without a drain start" % cause)
            else:
                pairs[-1][1] = item
        self.pairs[link] = pairs
        ordered = sorted(records, key=lambda item: item.time)
        if self.numbering_known(link):
            self.numbered.append(link)
            for start, end in pairs:
                first = self.frame_count(ordered, start)
                last = self.frame_count(ordered, end) if end is not None else len(ordered)
                for item in ordered[first:last]:
                    self.cut[item.index] = True
            for item in ordered:
                self.cut.setdefault(item.index, False)
            return
        self.stamp_windows(ordered, pairs)

    @staticmethod
    def frame_count(ordered, boundary):
        # the 16-bit count unwrapped near the records stamped before the boundary
        near = sum(1 for item in ordered if item.time < boundary.time)
        return near + ((boundary.record.frames - near + 0x8000) & 0xFFFF) - 0x8000

    def stamp_windows(self, ordered, pairs):
        # Without exact frame counts the window is placed by its cut-off
        # records: every record between the first and the last of them is in
        # it, and so is a record stamped after the drain start that comes
        # before the first. A record cut off after the end was read after it.
        previous = float("-inf")
        for start, end in pairs:
            finish = end.time if end is not None else float("inf")
            members = [position for position, item in enumerate(ordered)
                       if item.kind == "fragment" and item.record.reason == frames.RECOVERY
                       and previous <= item.time < finish]
            previous = finish
            if not members:
                continue
            first, last = members[0], members[-1]
            for item in ordered[first:last + 1]:
                self.cut[item.index] = True
            for item in ordered[:first]:
                if item.time >= start.time:
                    self.cut[item.index] = True
            if end is not None:
                window = (end.record.frames - start.record.frames) & 0xFFFF
                if last - first + 1 > window:
                    ordered[last].mismatch("reason", frames.RECOVERY, None,
                                           "the recovery's boundaries count %d frames, and its cut-off records "
                                           "span %d" % (window, last - first + 1))
        for item in ordered:
            if item.kind == "fragment" and item.record.reason == frames.RECOVERY:
                self.cut.setdefault(item.index, False)

    def margins(self):
        return {snapshot.get("RECOVERY_MARGIN", 4000) & 0xFFFF for snapshot in (self.start, self.end)}

    def check_recoveries(self):
        params = self.params
        bound = outage_bound(params.hold_limit, params.deadline_offset, params.window_early, params.lane_budget)
        limits = {params.hold_limit + margin for margin in self.margins()}
        stored = [item for item in self.good if item.kind == "fragment" and item.record.reason == frames.STORED]
        shapes = {}
        for link, pairs in sorted(self.pairs.items()):
            shapes[link] = [(start.record.air_time, end.record.cause if end else None,
                             end.record.air_time if end else None) for start, end in pairs]
            for start, end in pairs:
                if end is None:
                    continue
                outage = s32(end.record.air_time - start.record.air_time)
                if end.record.cause == frames.CAUSE_DRAIN_FAILED:
                    if outage not in limits:
                        end.mismatch("air_time", end.record.air_time, None,
                                     "failed drain ends %d ticks after its start, the limit HOLD_LIMIT + "
                                     "RECOVERY_MARGIN is %s" % (outage, " or ".join(str(value) for value in sorted(limits))))
                    continue
                if outage > bound:
                    end.mismatch("air_time", end.record.air_time, None,
                                 "outage %d ticks, above the bound of %d" % (outage, bound))
                    continue
                if outage < REBUILD + END_CYCLE:
                    end.mismatch("air_time", end.record.air_time, None,
                                 "outage %d ticks, shorter than the rebuild" % outage)
                    continue
                takes = [start.time + s32(item.record.deadline + INSERT_BOUND - start.record.air_time)
                         for item in stored if item.time < start.time]
                latest = max((take for take in takes if take > start.time), default=None)
                if latest is not None and outage - (latest - start.time) < REBUILD + END_CYCLE:
                    end.mismatch("air_time", end.record.air_time, None,
                                 "rebuild ends %d ticks after the take of a list that held a fragment at the "
                                 "drain start" % (outage - (latest - start.time)))
        if any(self.pairs.values()):
            placed = [link for link in range(LINKS) if link not in self.numbered]
            self.recovery_lines.append("check recovery windows placed by frame counts on links %s, by cut-off "
                                       "records on links %s" % (" ".join(map(str, self.numbered)) or "none",
                                                                " ".join(map(str, placed)) or "none"))
        if shapes:
            common = Counter(tuple(shape) for shape in shapes.values()).most_common(1)[0][0]
            for link, shape in sorted(shapes.items()):
                if tuple(shape) == common or self.breaks:
                    continue
                items = [item for pair in self.pairs[link] for item in pair if item is not None]
                target = items[0] if items else None
                for index, entry in enumerate(shape):
                    if index >= len(common) or entry != common[index]:
                        start, end = self.pairs[link][index]
                        same_start = index < len(common) and entry[0] == common[index][0]
                        target = end if same_start and end is not None else start
                        break
                if target is None:
                    self.notes.append("link %d: no boundaries of the recoveries that the other links show" % link)
                else:
                    target.mismatch("cause", target.record.cause, None,
                                    "recovery boundaries differ from those of the other links")
            for start_air, cause, end_air in common:
                if cause is None:
                    text = "no end in the capture"
                elif cause == frames.CAUSE_DRAIN_FAILED:
                    text = "drain failed after %d ticks" % s32(end_air - start_air)
                else:
                    text = "rebuilt, outage %d ticks bound %d" % (s32(end_air - start_air), bound)
                self.recovery_lines.append("check recovery at air_time %d %s" % (start_air, text))
            ended = [cause for _, cause, _ in common if cause is not None]
            status = self.end.get("RECOVERY_STATUS")
            if ended and status is not None and self.capture["end"].get("quiet"):
                failed = int(ended[-1] == frames.CAUSE_DRAIN_FAILED)
                if status >> 8 & 1 != failed:
                    self.status_problems.append("check recovery status mismatch drain_failed %d expected %d"
                                                % (status >> 8 & 1, failed))

    # sequence gaps

    def gaps(self):
        found = defaultdict(list)
        for link in range(LINKS):
            items = [item for item in self.good if item.kind == "fragment" and item.link == link]
            if not items:
                continue
            first = items[0].record.seq
            ordered = sorted(items, key=lambda item: first + s32(item.record.seq - first))
            for before, after in zip(ordered, ordered[1:]):
                step = s32(after.record.seq - before.record.seq)
                if step != 1:
                    found[link].append((before, after, step - 1))
        return found

    # counts

    def count_basis(self):
        capture = self.capture
        start, end = self.start, self.end
        if capture.get("write_end") is None or capture.get("write_start") is None:
            return None, "the capture did not finish"
        if capture.get("lost"):
            return None, "%d records were lost between the ring and the host" % capture["lost"]
        if capture.get("emptied_ps"):
            return None, "the ring was emptied during the capture"
        damaged = [item for item in self.items if item.verdict == "damaged"]
        if damaged:
            return None, "%d records are damaged or misframed" % len(damaged)
        for name in ("TRACE_RING_DISCARDED", "COUNT[8]", "ERROR_COUNT[14]"):
            if end[name] != start[name]:
                return None, "%s moved from %d to %d" % (name, start[name], end[name])
        if not capture["end"].get("quiet"):
            return None, "the end snapshot is not at a quiet point"
        if end["TRACE_RING_FILL"]:
            return None, "the ring still held %d records at the end" % end["TRACE_RING_FILL"]
        start_offset = (start["TRACE_RING_WRITE"] - start["TRACE_RING_READ"]) % trace.POINTER_MODULO
        last = start_offset + capture["write_end"] - capture["write_start"]
        if last != len(self.items):
            return None, "the capture holds %d records, the pointers give %d" % (len(self.items), last)
        if capture["start"].get("quiet"):
            return (start_offset, last, start, "between the two quiet snapshots"), None
        if self.exact_start:
            zeros = {name: 0 for name in self.end}
            return (0, last, zeros, "from the core reset, with the counters taken as never cleared since "
                    "(CONTROL.counters_clear leaves no trace)"), None
        return None, "the start snapshot is not at a quiet point and the capture does not begin at the core reset"

    def expected_counts(self, first, last):
        items = self.items[first:last]
        expected = {}
        per_link = defaultdict(Counter)
        classes = defaultdict(Counter)
        reasons = Counter()
        starts = set()
        for item in items:
            record = item.record
            link = item.link
            counts = per_link[link]
            if item.kind == "fragment":
                counts["records"] += 1
                counts["cut"] += record.reason == frames.RECOVERY
                counts[3] += record.reason == frames.STORED
                counts[4] += record.late
                counts[5] += record.early
                counts[6] += record.expired
                counts[7] += record.reason != frames.STORED
                reasons[record.reason] += 1
                if record.control:
                    classes[link][0] += record.reason == frames.STORED
                    classes[link][1] += record.late
                    classes[link][2] += record.early
                    classes[link][3] += record.expired
                if record.reason in SORTER_REFUSALS:
                    classes[link][4 if record.control else 6] += 1
            elif item.kind == "exchange":
                counts["records"] += 1
                counts[8] += record.result in (frames.SEED, frames.ACCEPTED, frames.RESEED)
                counts[9] += record.result == frames.UNEXPECTED
                counts[10] += record.result in (frames.OUTLIER, frames.RESEED)
            else:
                counts[11] += record.cause in LOSS_CAUSES
                counts["down"] += record.cause in DOWN_CAUSES
                if record.cause == frames.CAUSE_DRAIN:
                    starts.add(record.air_time)
        for link in range(LINKS):
            for k in (3, 4, 5, 6, 7, 8, 9, 10, 11):
                expected["LINK_COUNT[%d][%d]" % (link, k)] = per_link[link][k]
            for k in (0, 1, 2, 3, 4, 6):
                expected["CLASS_COUNT[%d][%d]" % (link, k)] = classes[link][k]
        for k, reason in GLOBAL_REASONS.items():
            expected["COUNT[%d]" % k] = reasons[reason]
        for link in range(LINKS):
            name = "RECOVERY_CUTOFF[%d]" % link
            if name in self.end and self.end[name] & SATURATED < SATURATED:
                expected[name] = per_link[link]["cut"]
        if "RECOVERY_COUNT" in self.end and self.end["RECOVERY_COUNT"] & SATURATED < SATURATED:
            expected["RECOVERY_COUNT.recoveries"] = len(starts)
        return expected, per_link

    def reconcile(self, out):
        basis, reason = self.count_basis()
        if basis is None:
            say(out, "check counts not reconciled: %s" % reason)
            return 0
        first, last, before, text = basis
        say(out, "check counts reconciled %s" % text)
        expected, per_link = self.expected_counts(first, last)
        change = {name: self.end[name] - before[name] for name in self.end}
        if "RECOVERY_COUNT.recoveries" in expected:
            change["RECOVERY_COUNT.recoveries"] = (self.end["RECOVERY_COUNT"] & SATURATED) - (
                before.get("RECOVERY_COUNT", 0) & SATURATED)
        differing = 0
        compared = 0
        for link in range(LINKS):
            # frames accepted are the link's records and header errors, unless a flush lost frames
            if change["LINK_COUNT[%d][13]" % link] == 0:
                expected["LINK_COUNT[%d][0]" % link] = (per_link[link]["records"]
                                                        + change["LINK_COUNT[%d][2]" % link])
        for name, value in expected.items():
            compared += 1
            if change[name] != value:
                differing += 1
                say(out, "check count mismatch %s change %d records %d" % (name, change[name], value))
        gaps = self.gaps()
        for link in range(LINKS):
            missing = sum(count for _, _, count in gaps.get(link, []) if count > 0)
            if per_link[link]["down"]:
                say(out, "check gaps of link %d not reconciled: the link went DOWN, and frames that arrive "
                    "while its buffer is held in reset are not counted" % link)
                continue
            explained = sum(change["LINK_COUNT[%d][%d]" % (link, k)] for k in (1, 2, 12, 13))
            compared += 1
            if missing > explained:
                differing += 1
                say(out, "check count mismatch link %d misses %d fragments in its sequence, its frame loss "
                    "counters explain at most %d" % (link, missing, explained))
        say(out, "check counts compared %d differing %d" % (compared, differing))
        return differing

    def verdict_lines(self):
        for item in self.items:
            yield {"index": item.index, "type": item.kind, "link": item.link, "verdict": item.verdict,
                   "fields": item.fields, "text": "; ".join(item.problems + item.texts)}


def describe_gap(link, before, after, count):
    kind = {True: "control", False: "data"}
    if count < 0:
        return "check gap link %d seq %d repeated" % (link, after.record.seq)
    return ("check gap link %d after seq %d %s before seq %d %s missing %d"
            % (link, before.record.seq, kind[before.record.control], after.record.seq,
               kind[after.record.control], count))


def run(session, capture_path, stamps_path=None, verdicts_path=None):
    out = session.out
    blob, capture = load_capture(capture_path)
    stamps = load_stamps(stamps_path) if stamps_path else None
    checker = Checker(blob, capture, stamps)
    checker.run()
    say(out, "check records %d" % len(checker.items))
    say(out, "check estimates %s" % ("replayed from the stamps" if stamps is not None
                                     else "taken as recorded, no stamps given"))
    say(out, "check link history %s" % ("from the core reset" if checker.exact_start
                                        else "from the start snapshot"))
    verdicts = Counter(item.verdict for item in checker.items)
    for name in ("ok", "mismatch", "undetermined", "damaged"):
        say(out, "check verdict %s %d" % (name, verdicts[name]))
    for item in checker.items:
        if item.verdict == "mismatch":
            for text in item.problems:
                say(out, "check mismatch %s %s" % (item.name(), text))
    for text in checker.notes:
        say(out, "check note %s" % text)
    for text in checker.recovery_lines + checker.status_problems:
        say(out, text)
    for link, found in sorted(checker.gaps().items()):
        for before, after, count in found:
            say(out, describe_gap(link, before, after, count))
    differing = checker.reconcile(out) + len(checker.status_problems)
    if verdicts_path:
        try:
            with open(verdicts_path, "w", encoding="utf-8") as stream:
                for line in checker.verdict_lines():
                    stream.write(json.dumps(line) + "\n")
        except OSError as error:
            raise UsageError("verdicts file %s cannot be written: %s" % (verdicts_path, error)) from None
    if verdicts["mismatch"] or differing:
        say(out, "check failed: %d records mismatch, %d counts differ" % (verdicts["mismatch"], differing))
        return EXIT_FAIL
    say(out, "check passed")
    return EXIT_PASS
