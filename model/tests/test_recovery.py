import io
import json
import os
import shutil
import tempfile
import unittest

from fhmodel import frames, mutants
from fhmodel.check import EXIT_MISMATCH, EXIT_PASS, EXIT_UNUSABLE, Checker
from fhmodel.judge import PARAMETER_REGISTERS
from fhmodel.recovery import drain_bound, outage_bound
from fhmodel.rundir import RECOVERY_REGISTERS, RunError, load
from fhmodel.timing import u32

from .recoveryrun import Leak, Recovery, RecoveryRun, record_line, record_of
from .runbuilder import TICK, JoinedRun, RunBuilder, read_lines, write_json, write_lines

FRAGMENT_BYTES = 1024 + 40
REBUILD_END = 3074
MARGIN_RESET = 4000
REQUEST_WINDOW = 2000
LEAK_LEAD = 512


def bound(registers):
    # outage bound of the reference model's manual, from the registers
    hold = max(registers["HOLD_LIMIT"], registers["DEADLINE_OFFSET"] + registers["WINDOW_EARLY"])
    budget = registers["LANE_BUDGET"]
    region = 128 + -(-(budget - 2048) // 3)
    engine = 40 + -(-budget // 4)
    return hold + 512 + max(region, engine) + 34 + 3072 + 2


def fragment_at(builder, link, number, index):
    # sequence number and frame end of a planned fragment
    seq = 1000 * link + sum(len(builder.fragments_for(link, earlier)) for earlier in range(1, number))
    offset = builder.fragments_for(link, number)[index][0]
    symbol = builder.start + 3000 + number * builder.registers["SYMBOL_PERIOD"]
    arrival = symbol + builder.delays[link] + 34 + offset
    return seq + index, arrival, builder.ps(arrival + 1) + 500


# scenarios

def precedence_plan(builder):
    # Inside the window of the recoveries below: a fourth fragment of link 0
    # over the lane budget, a late one on link 1, an expired one on link 2,
    # an early one held on link 3 and one early beyond the hold limit on link 4.
    builder.registers["LANE_BUDGET"] = 3 * FRAGMENT_BYTES + 40
    window = [delay + 34 for delay in builder.delays]
    plan = builder.plan
    plan[(0, 2)] = [(-1350, 0, 4), (-900, 1, 4), (-450, 2, 4), (0, 3, 4)]
    plan[(1, 3)] = [(-900, 0, 3), (-450, 1, 3), (150, 2, 3)]
    plan[(2, 3)] = [(-900, 0, 3), (-450, 1, 3), (1501 - window[2], 2, 3)]
    plan[(2, 4)] = [(0, 0, 2), (450, 1, 2)]
    plan[(3, 4)] = [(-1500, 0, 3), (-450, 1, 3), (0, 2, 3)]
    plan[(4, 3)] = [(-1200, 0, 1)]
    plan[(4, 4)] = [(1500 - 4001 - window[4], 0, 3), (-450, 1, 3), (0, 2, 3)]
    return builder


def rebuilt():
    builder = precedence_plan(RunBuilder(symbols=6))
    start = builder.start
    return RecoveryRun(builder, [Recovery(start + 6800, start + 13800)])


def failed():
    builder = precedence_plan(RunBuilder(symbols=6))
    start = builder.start
    return RecoveryRun(builder, [Recovery(start + 6800, start + 6800 + 4000 + MARGIN_RESET,
                                          frames.CAUSE_DRAIN_FAILED)], expected={"failed": 1})


def at_acquisition():
    # The drain starts between link 0's second response and its acquisition
    # record, before any fragment is stored.
    builder = RunBuilder(symbols=4)
    return RecoveryRun(builder, [Recovery(builder.start + 1231, builder.start + 1231 + 3300)])


def registers_run(**registers):
    def scenario():
        builder = RunBuilder(symbols=6)
        builder.registers.update(registers)
        start = builder.start
        return RecoveryRun(builder, [Recovery(start + 6800, start + 13300)])
    return scenario


AUTOMATIC_DROP = (5, 2, 0)


def automatic(extra_drops=None, window=(7300, 13800), cause=frames.CAUSE_REBUILT, symbols=6, expected=None):
    # A leak event 512 ticks after the end of a fragment that the store
    # refused for no space requests the recovery. Two more refusals follow
    # before the drain start, on other links.
    def scenario():
        builder = RunBuilder(symbols=symbols)
        start = builder.start
        seq, _, end_ps = fragment_at(builder, *AUTOMATIC_DROP)
        builder.drops = {(5, seq): frames.NO_SPACE, (1, 1004): frames.OVER_QUOTA,
                         (2, 2005): frames.NO_DESCRIPTOR}
        builder.drops.update(extra_drops or {})
        leak = Leak(end_ps + LEAK_LEAD * TICK)
        recovery = Recovery(start + window[0], start + window[1], cause)
        return RecoveryRun(builder, [recovery], requests=[], leaks=[leak], expected=expected)
    return scenario


def two_recoveries():
    # A host start and a leak event during the first drain are merged, and a
    # second host start follows the first rebuild.
    builder = RunBuilder(symbols=8)
    start = builder.start
    first, second = Recovery(start + 5200, start + 11700), Recovery(start + 14000, start + 20500)
    requests = [(first.start - 100, 3), (first.start + 1000, 3), (second.start - 100, 3)]
    leaks = [Leak(builder.ps(first.start + 500))]
    return RecoveryRun(builder, [first, second], requests=requests, leaks=leaks, expected={"merged": 2},
                       merged=2)


def flush():
    # the receive domain of link 4 is reset inside the window
    builder = RunBuilder(symbols=6)
    start = builder.start
    builder.rx_reset[4] = (start + 8300, start + 8400)
    return RecoveryRun(builder, [Recovery(start + 6800, start + 13800)])


def disabled():
    builder = RunBuilder(symbols=6)
    start = builder.start
    builder.disable_at = start + 6000
    return RecoveryRun(builder, [Recovery(start + 6800, start + 13800)])


LIST_LINK = 2


def list_leak():
    # An uncorrectable list entry at the insertion of link 2's first fragment
    # of symbol 4 is a leak event that requests the recovery. The list rule
    # ends at the rebuild end, so the late fragment after it is stored. No
    # list of symbol 3 holds a fragment at the drain start.
    builder = RunBuilder(symbols=6)
    start = builder.start
    for link in range(8):
        builder.plan[(link, 3)] = []
    builder.plan[(LIST_LINK, 4)] = [(-2400, 0, 3), (-450, 1, 3), (1260, 2, 3)]
    builder.plan[(LIST_LINK, 5)] = [(0, 0, 2), (450, 1, 2)]
    seq, arrival, end_ps = fragment_at(builder, LIST_LINK, 4, 0)
    builder.list_refused = {(LIST_LINK, seq)}
    symbol = start + 3000 + 4 * builder.registers["SYMBOL_PERIOD"]
    leak = Leak(end_ps, "sorter_list_insert", LIST_LINK, seq, u32(symbol))
    return RecoveryRun(builder, [Recovery(start + 8850, start + 8850 + 3300)], requests=[], leaks=[leak])


RESET_PS = 2_000_000


class ResetDuringRecovery:
    # A core reset ends a recovery that has no end record. The links are
    # enabled again after the reset and store from their first frame.
    def __init__(self):
        self.builder = RunBuilder(symbols=4)
        start = self.builder.start
        self.run = RecoveryRun(self.builder, [Recovery(start + 6800, None)])

    def build(self, path):
        with mutants.suspended():
            first_path = os.path.join(path, "first")
            second_path = os.path.join(path, "second")
            self.run.build(first_path)
            reset_ps = self.builder.ps(self.run.result["end"])
            restart_ps = reset_ps + RESET_PS
            second = RunBuilder(symbols=4)
            second.origin_ps = restart_ps + second.start * TICK
            second.build(second_path)
            events = [{"time_ps": reset_ps, "kind": "reset", "domain": "core", "end_ps": restart_ps}]
            for number, name in enumerate(PARAMETER_REGISTERS):
                events.append({"time_ps": restart_ps + 40_000_000 + number * 500_000, "kind": "register_write",
                               "name": name, "value": self.builder.registers[name]})
            JoinedRun(None, None)._join(path, first_path, second_path, (restart_ps, 0), events, {})
            shutil.rmtree(first_path)
            shutil.rmtree(second_path)
            data = read_json(os.path.join(path, "registers_end.json"))
            data["registers"].update({name: 0 for name in RECOVERY_REGISTERS})
            write_json(os.path.join(path, "registers_end.json"), data)
        self.recoveries = self.run.recoveries
        self.cut_counts = self.run.cut_counts
        return self


SCENARIOS = {
    "rebuilt": rebuilt,
    "failed": failed,
    "at_acquisition": at_acquisition,
    "hold_limit": registers_run(HOLD_LIMIT=5000),
    "lane_budget": registers_run(LANE_BUDGET=6000),
    "hold_below_window": registers_run(HOLD_LIMIT=2500),
    "automatic": automatic(),
    "automatic_drop_after_end": automatic(extra_drops={(3, 3015): frames.NO_SPACE}),
    "automatic_failed": automatic(extra_drops={(3, 3018): frames.NO_SPACE}, window=(7300, 7300 + 8000),
                                  cause=frames.CAUSE_DRAIN_FAILED, symbols=7, expected={"failed": 1}),
    "two_recoveries": two_recoveries,
    "flush": flush,
    "disabled": disabled,
    "list_leak": list_leak,
    "reset_during_recovery": ResetDuringRecovery,
}

BUILT = {}
SCRATCH = []


def built(name):
    # each scenario is built once per process and copied for every test
    if not SCRATCH:
        SCRATCH.append(tempfile.mkdtemp(prefix="fhmodel_recovery_"))
    if name not in BUILT:
        path = os.path.join(SCRATCH[0], name)
        BUILT[name] = (path, SCENARIOS[name]().build(path))
    return BUILT[name]


def tearDownModule():
    if SCRATCH:
        shutil.rmtree(SCRATCH.pop())
    BUILT.clear()


def read_json(path):
    with open(path, encoding="utf-8") as handle:
        return json.load(handle)


def check(path):
    out = io.StringIO()
    try:
        checker = Checker(load(path))
        checker.check()
    except RunError as error:
        return EXIT_UNUSABLE, str(error), None
    status = checker.report(out)
    return status, out.getvalue(), checker


class RecoveryTest(unittest.TestCase):
    scenario = "rebuilt"

    def setUp(self):
        # subtests call this again for a fresh copy
        self.directory = tempfile.mkdtemp(prefix="fhmodel_recovery_case_")
        self.addCleanup(shutil.rmtree, self.directory)
        self.path = os.path.join(self.directory, "run")
        source, self.built = built(self.scenario)
        shutil.copytree(source, self.path)
        self.builder = self.built.builder
        self.recovery = self.built.recoveries[0]

    def file(self, name):
        return os.path.join(self.path, name)

    def lines(self, name="trace.jsonl"):
        return read_lines(self.file(name))

    def write(self, lines, name="trace.jsonl"):
        write_lines(self.file(name), lines)

    def config(self):
        return read_json(self.file("config.json"))

    def put_config(self, config):
        config["events"].sort(key=lambda event: event["time_ps"])
        write_json(self.file("config.json"), config)

    def registers(self):
        return read_json(self.file("registers_end.json"))

    def change_registers(self, **values):
        data = self.registers()
        data["registers"].update(values)
        write_json(self.file("registers_end.json"), data)

    def edit(self, test, change):
        # change every trace record for which test holds
        lines = self.lines()
        found = 0
        for line in lines:
            record = record_of(line)
            if test(record):
                change(record)
                line.update(record_line(record, line["time_ps"]))
                found += 1
        self.assertGreater(found, 0, "no record to change")
        self.write(lines)
        return found

    def boundary(self, cause, link=None):
        return lambda record: (isinstance(record, frames.EventRecord) and record.cause == cause
                               and (link is None or record.link == link))

    def fragment(self, link, seq):
        return lambda record: (isinstance(record, frames.FragmentRecord) and record.link == link
                               and record.seq == seq)

    def end_at(self, tick, link=None):
        cause = self.recovery.cause

        def move(record):
            record.air_time = u32(tick)
        self.edit(self.boundary(cause, link), move)

    def fragment_records(self, link=None):
        return [record_of(line) for line in self.lines()
                if isinstance(record_of(line), frames.FragmentRecord)
                and (link is None or record_of(line).link == link)]

    def assert_passes(self):
        status, output, checker = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        return checker, output

    def assert_fails(self, text, status=EXIT_MISMATCH):
        result, output, _ = check(self.path)
        self.assertEqual(result, status, output)
        self.assertIn(text, output)
        return output


class CutOff(RecoveryTest):
    def test_window_from_the_boundary_counts(self):
        checker, output = self.assert_passes()
        cut = self.built.cut_counts
        self.assertEqual(checker.counts["recoveries"], 1)
        self.assertEqual(checker.counts["cut off"], sum(cut.values()))
        self.assertEqual(checker.reasons[frames.RECOVERY], sum(cut.values()))
        self.assertEqual(sorted(cut), list(range(8)))
        self.assertIn("recovery at air_time 0x%08x rebuilt, outage 7000 ticks (bound %d)"
                      % (self.recovery.start, bound(self.builder.registers)), output)

    def test_cut_records_carry_reason_16(self):
        records = [record for record in self.fragment_records() if (record.link, record.seq) in self.built.cut]
        self.assertEqual(len(records), sum(self.built.cut_counts.values()))
        self.assertEqual({(record.reason, record.stored) for record in records}, {(frames.RECOVERY, False)})
        self.assert_passes()

        def stored(record):
            record.stored = True
        link, seq = self.built.cut_records(4)[2]
        self.edit(self.fragment(link, seq), stored)
        self.assert_fails("seq %d flags late/early/expired/stored 0001, expected 0000" % seq)

    def frame_after(self, link, number, cause):
        # the frame read just after a boundary on the link, which must be a fragment
        epoch, count = self.built.counts[(number, cause, link)]
        frame = next(item for item in self.built.frames[link]
                     if (item["epoch"], item["index"]) == (epoch, count))
        self.assertIsInstance(frame["record"], frames.FragmentRecord)
        return frame["record"].seq

    def test_first_fragment_after_the_drain_start_stored(self):
        for link in range(8):
            seq = self.frame_after(link, 0, frames.CAUSE_DRAIN)
            self.assertIn((link, seq), self.built.cut)

        def store(record):
            record.reason, record.stored = frames.STORED, True
        link = 5
        seq = self.frame_after(link, 0, frames.CAUSE_DRAIN)
        self.edit(self.fragment(link, seq), store)
        self.assert_fails("seq %d reason stored, expected store recovery" % seq)

    def test_last_fragment_before_the_drain_start_cut(self):
        link = 6
        epoch, count = self.built.counts[(0, frames.CAUSE_DRAIN, link)]
        before = [item["record"] for item in self.built.frames[link]
                  if item["epoch"] == epoch and item["index"] < count
                  and isinstance(item["record"], frames.FragmentRecord)][-1]
        self.assertEqual(before.reason, frames.STORED)

        def cut(record):
            record.reason, record.stored = frames.RECOVERY, False
        self.edit(self.fragment(link, before.seq), cut)
        self.assert_fails("seq %d reason store recovery, expected stored" % before.seq)

    def test_first_fragment_after_the_end_cut(self):
        link = 3
        seq = self.frame_after(link, 0, frames.CAUSE_REBUILT)
        self.assertNotIn((link, seq), self.built.cut)

        def cut(record):
            record.reason, record.stored = frames.RECOVERY, False
        self.edit(self.fragment(link, seq), cut)
        self.assert_fails("seq %d reason store recovery, expected stored" % seq)

    def test_last_fragment_up_to_the_end_stored(self):
        link = 2
        epoch, count = self.built.counts[(0, frames.CAUSE_REBUILT, link)]
        last = [item["record"] for item in self.built.frames[link]
                if item["epoch"] == epoch and item["index"] < count
                and isinstance(item["record"], frames.FragmentRecord)][-1]
        self.assertIn((link, last.seq), self.built.cut)

        def store(record):
            record.reason, record.stored = frames.STORED, True
        self.edit(self.fragment(link, last.seq), store)
        self.assert_fails("seq %d reason stored, expected store recovery" % last.seq)

    def test_cut_fragments_leave_their_lists(self):
        # the lanes send marks in place of the fragments cut off
        checker, _ = self.assert_passes()
        write_lines(self.file("egress.jsonl"), self.built.uncut_egress)
        self.assert_fails("header")
        self.assertGreater(checker.counts["missing marks"], 0)

    def test_flags_kept(self):
        records = {(record.link, record.seq): record for record in self.fragment_records()}
        late = [key for key in self.built.cut if key[0] == 1 and records[key].late]
        early = [key for key in self.built.cut if key[0] == 3 and records[key].early]
        self.assertEqual((len(late), len(early)), (1, 1))
        for (link, seq), flag in ((late[0], "late"), (early[0], "early")):
            with self.subTest(flag):
                self.setUp()

                def clear(record):
                    setattr(record, flag, False)
                self.edit(self.fragment(link, seq), clear)
                self.assert_fails("seq %d flags late/early/expired/stored" % seq)


class JudgePrecedence(RecoveryTest):
    def window_record(self, link, reason):
        low = self.built.counts[(0, frames.CAUSE_DRAIN, link)]
        high = self.built.counts[(0, frames.CAUSE_REBUILT, link)]
        found = [item["record"] for item in self.built.frames[link]
                 if low <= (item["epoch"], item["index"]) < high
                 and isinstance(item["record"], frames.FragmentRecord) and item["record"].reason == reason]
        self.assertEqual(len(found), 1, "link %d reason %d inside the window" % (link, reason))
        return found[0]

    def test_refusals_of_the_judge_kept(self):
        checker, _ = self.assert_passes()
        self.assertEqual(checker.reasons[frames.EXPIRED], 1)
        self.assertEqual(checker.reasons[frames.HOLD], 1)
        for link, reason in ((2, frames.EXPIRED), (4, frames.HOLD)):
            with self.subTest(reason=reason):
                self.setUp()
                record = self.window_record(link, reason)

                def cut(record):
                    record.reason = frames.RECOVERY
                self.edit(self.fragment(link, record.seq), cut)
                self.assert_fails("seq %d reason store recovery, expected %s"
                                  % (record.seq, frames.REASON_NAMES[reason]))

    def test_lane_budget_not_checked(self):
        # the fourth fragment of link 0 in symbol 2 is cut off rather than
        # refused for the lane budget
        seq = fragment_at(self.builder, 0, 2, 3)[0]
        self.assertEqual(self.built.cut.get((0, seq)), frames.LANE_BUDGET)
        checker, _ = self.assert_passes()
        self.assertEqual(checker.reasons[frames.LANE_BUDGET], 0)

        def refuse(record):
            record.reason = frames.LANE_BUDGET
        self.edit(self.fragment(0, seq), refuse)
        data = self.registers()
        data["registers"]["COUNT[4]"] += 1
        data["registers"]["CLASS_COUNT[0][6]"] += 1
        data["registers"]["RECOVERY_CUTOFF[0]"] -= 1
        write_json(self.file("registers_end.json"), data)
        self.assert_fails("seq %d reason lane budget, expected store recovery" % seq)

    def test_link_buffer_error_while_cut(self):
        # the link finds the error after the verdict, so reason 14 or 16
        link, seq = self.built.cut_records(7)[1]
        config = self.config()
        config["events"].append({"time_ps": self.builder.ps(self.recovery.start + 1000), "kind": "memory_error",
                                 "memory": "link_payload", "error": "double", "link": link, "seq": seq,
                                 "symbol_time": -1})
        self.put_config(config)
        self.assert_passes()
        self.change_registers(**{"RECOVERY_CUTOFF[7]": self.built.cut_counts[7] - 1})
        for reason in (frames.LINK_BUFFER_ECC, frames.LIST_ECC):
            def refuse(record, reason=reason):
                record.reason = reason
            self.edit(self.fragment(link, seq), refuse)
            if reason == frames.LINK_BUFFER_ECC:
                self.assert_passes()
            else:
                self.assert_fails("seq %d reason list table ECC, expected store recovery" % seq)


class DisabledLinks(RecoveryTest):
    scenario = "disabled"

    def test_disabled_links_keep_their_reason(self):
        checker, _ = self.assert_passes()
        self.assertEqual(checker.counts["cut off"], 0)
        self.assertGreater(checker.reasons[frames.DISABLED], 16)
        states = {record.state for record in (record_of(line) for line in self.lines())
                  if isinstance(record, frames.EventRecord) and record.cause in frames.RECOVERY_CAUSES}
        self.assertEqual(states, {frames.LINK_DISABLED})


class Boundaries(RecoveryTest):
    def test_state_unchanged(self):
        for cause, state in ((frames.CAUSE_DRAIN, frames.LINK_DOWN), (frames.CAUSE_REBUILT, frames.LINK_ACQUIRING)):
            with self.subTest(cause=cause):
                self.setUp()

                def change(record, state=state):
                    record.state = state
                self.edit(self.boundary(cause, 3), change)
                self.assert_fails("link 3: recovery boundary (cause %d) carries state %s, the link is ACQUIRED"
                                  % (cause, frames.STATE_NAMES[state]))

    def test_every_link(self):
        lines = [line for line in self.lines() if not self.boundary(frames.CAUSE_DRAIN, 6)(record_of(line))
                 and not self.boundary(frames.CAUSE_REBUILT, 6)(record_of(line))]
        self.write(lines)
        self.assert_fails("link 6: no boundaries for the recovery at air_time 0x%08x" % self.recovery.start)

    def test_majority_air_time(self):
        self.end_at(self.recovery.end + 1, link=5)
        output = self.assert_fails("link 5: recovery boundary differs from the other links")
        for link in (0, 1, 2, 3, 4, 6, 7):
            self.assertNotIn("link %d: recovery boundary differs" % link, output)
        self.assertIn("rebuilt, outage 7000 ticks", output)

    def test_end_cause_differs(self):
        def fail(record):
            record.cause = frames.CAUSE_DRAIN_FAILED
        self.edit(self.boundary(frames.CAUSE_REBUILT, 2), fail)
        self.assert_fails("link 2: recovery boundary differs from the other links (start 0x%08x, cause 9"
                          % self.recovery.start)

    def test_end_without_drain_start(self):
        lines = [line for line in self.lines() if not self.boundary(frames.CAUSE_DRAIN, 1)(record_of(line))]
        self.write(lines)
        self.assert_fails("link 1: recovery end (cause 8) without a drain start")

    def test_drain_start_while_running(self):
        lines = self.lines()
        index = next(index for index, line in enumerate(lines) if self.boundary(frames.CAUSE_DRAIN, 4)(record_of(line)))
        lines.insert(index + 1, dict(lines[index]))
        self.write(lines)
        self.assert_fails("link 4: drain start (cause 7) while a recovery runs")

    def test_recovery_without_end(self):
        self.assert_passes()
        lines = [line for line in self.lines() if not self.boundary(frames.CAUSE_REBUILT)(record_of(line))]
        self.write(lines)
        self.assert_fails("recovery at air_time 0x%08x never ends" % self.recovery.start)


class ResponseBeforeBoundary(RecoveryTest):
    # Link 0's drain start record lies between its second response and the
    # acquisition record that the response causes.
    scenario = "at_acquisition"

    def arrangement(self):
        lines = self.lines()
        records = [record_of(line) for line in lines]
        index = next(index for index, record in enumerate(records) if self.boundary(frames.CAUSE_DRAIN, 0)(record))
        following = next(number for number in range(index + 1, len(records)) if records[number].link == 0)
        self.assertEqual((records[following].cause, records[following].frames),
                         (frames.CAUSE_ACQUIRED, records[index].frames))
        return lines, index, following

    def test_state_before_the_change(self):
        _, index, _ = self.arrangement()
        self.assertEqual(record_of(self.lines()[index]).state, frames.LINK_ACQUIRING)
        self.assert_passes()

    def test_new_state_after_the_change_record(self):
        # in the cycle of the change the change record comes first
        lines, index, following = self.arrangement()
        boundary = lines.pop(index)
        lines.insert(following, dict(boundary, time_ps=lines[following - 1]["time_ps"]))
        for state, passes in ((frames.LINK_ACQUIRED, True), (frames.LINK_ACQUIRING, False)):
            record = record_of(lines[following])
            record.state = state
            lines[following].update(record_line(record, lines[following]["time_ps"]))
            self.write(lines)
            if passes:
                self.assert_passes()
            else:
                self.assert_fails("link 0: recovery boundary (cause 7) carries state ACQUIRING, the link is ACQUIRED")

    def test_new_state_before_the_change_record(self):
        self.arrangement()

        def acquired(record):
            record.state = frames.LINK_ACQUIRED
        self.edit(self.boundary(frames.CAUSE_DRAIN, 0), acquired)
        self.assert_fails("link 0: recovery boundary (cause 7) carries state ACQUIRED")


class Flush(RecoveryTest):
    scenario = "flush"

    def test_count_restarts_at_the_flush(self):
        epoch, count = self.built.counts[(0, frames.CAUSE_REBUILT, 4)]
        self.assertEqual(self.built.counts[(0, frames.CAUSE_DRAIN, 4)][0], 0)
        self.assertEqual(epoch, 1)
        checker, _ = self.assert_passes()
        self.assertGreater(self.built.cut_counts[4], 0)

        before = sum(1 for item in self.built.frames[4] if item["epoch"] == 0)

        def unrestarted(record):
            record.frames += before
        self.edit(self.boundary(frames.CAUSE_REBUILT, 4), unrestarted)
        self.assert_fails("link 4: link event at frame count %d never reached" % (count + before))


class FlushAbort(RecoveryTest):
    # a fragment cut off near the flush of its link buffer may carry reason 13
    scenario = "flush"

    def test_aborted_near_the_flush(self):
        reset_ps = self.builder.ps(self.builder.rx_reset[4][0])
        lines = self.lines("stimulus.jsonl")
        ends = {line["seq"]: line["end_ps"] for line in lines if line["link"] == 4 and line["kind"] == "fragment"}
        cut = [seq for link, seq in self.built.cut_records(4)]
        near = [seq for seq in cut if reset_ps - 25_000_000 <= ends[seq] <= reset_ps]
        far = [seq for seq in cut if ends[seq] < reset_ps - 25_000_000]
        self.assertTrue(near and far)
        self.change_registers(**{"RECOVERY_CUTOFF[4]": self.built.cut_counts[4] - 1})

        def abort(record):
            record.reason = frames.ABORTED
        self.edit(self.fragment(4, near[-1]), abort)
        self.assert_passes()
        self.setUp()
        self.change_registers(**{"RECOVERY_CUTOFF[4]": self.built.cut_counts[4] - 1})
        self.edit(self.fragment(4, far[0]), abort)
        self.assert_fails("seq %d reason aborted, expected store recovery" % far[0])


class Outage(RecoveryTest):
    def edges(self):
        start = self.recovery.start
        limit = start + bound(self.builder.registers)
        self.end_at(limit)
        self.assert_passes()
        self.end_at(limit + 1)
        self.assert_fails("outage %d ticks, above the bound of %d" % (limit + 1 - start, limit - start))

    def test_bound_at_its_edge(self):
        # the engine term rules at a lane budget of 3,232
        self.assertEqual(bound(self.builder.registers), 4000 + 512 + 848 + 34 + 3074)
        self.edges()

    def test_bound_from_the_registers(self):
        for name, registers in (("hold_limit", {"HOLD_LIMIT": 5000}), ("lane_budget", {"LANE_BUDGET": 6000}),
                                ("hold_below_window", {"HOLD_LIMIT": 2500})):
            with self.subTest(name):
                self.scenario = name
                self.setUp()
                for key, value in registers.items():
                    self.assertEqual(self.config()["registers"][key], value)
                self.edges()

    def test_terms(self):
        registers = dict(RunBuilder().registers)
        self.assertEqual(bound(dict(registers, HOLD_LIMIT=5000)), 5000 + 512 + 3010 + 34 + 3074)
        self.assertEqual(bound(dict(registers, LANE_BUDGET=6000)), 4000 + 512 + 1540 + 34 + 3074)
        self.assertEqual(bound(dict(registers, HOLD_LIMIT=2500)), 2900 + 512 + 3010 + 34 + 3074)
        for hold, budget in ((5000, 10694), (4000, 6000), (2500, 10694)):
            self.assertEqual(outage_bound(hold, 1500, 1400, budget),
                             bound(dict(registers, HOLD_LIMIT=hold, LANE_BUDGET=budget)))

    def test_reference_configuration(self):
        self.assertEqual(drain_bound(10000, 5700, 3700, 10694), 13556)
        self.assertEqual(outage_bound(10000, 5700, 3700, 10694), 16630)

    def test_shorter_than_the_rebuild(self):
        self.end_at(self.recovery.start + REBUILD_END - 1)
        self.assert_fails("outage %d ticks, shorter than the rebuild" % (REBUILD_END - 1))

    def test_end_after_the_last_held_take(self):
        take = self.built.latest_take()
        self.assertEqual(take, self.builder.start + 3000 + 2 * 2000 + 1500 + 512)
        self.end_at(take + REBUILD_END)
        self.assert_passes()
        self.end_at(take + REBUILD_END - 1)
        self.assert_fails("rebuild ends %d ticks after the take of symbol 0x%08x"
                          % (REBUILD_END - 1, take - 1500 - 512))


class NothingHeld(RecoveryTest):
    scenario = "at_acquisition"

    def test_rebuild_alone(self):
        self.assertIsNone(self.built.latest_take())
        start = self.recovery.start
        self.end_at(start + REBUILD_END)
        self.assert_passes()
        self.end_at(start + REBUILD_END - 1)
        self.assert_fails("outage %d ticks, shorter than the rebuild" % (REBUILD_END - 1))


class FailedDrain(RecoveryTest):
    scenario = "failed"

    def test_ends_at_the_limit(self):
        checker, output = self.assert_passes()
        self.assertEqual(checker.counts["failed drains"], 1)
        self.assertIn("drain failed, outage 8000 ticks", output)

    def test_one_tick_off(self):
        start = self.recovery.start
        for offset in (-1, 1):
            with self.subTest(offset=offset):
                self.setUp()
                self.end_at(start + 8000 + offset)
                self.assert_fails("failed drain ends %d ticks after its start, the limit HOLD_LIMIT + "
                                  "RECOVERY_MARGIN is 8000" % (8000 + offset))

    def test_not_expected(self):
        config = self.config()
        del config["recovery"]
        self.put_config(config)
        self.assert_fails("1 recoveries ended with a failed drain, the case expects 0")

    def test_margin_register(self):
        config = self.config()
        config["registers"]["RECOVERY_MARGIN"] = 3000
        self.put_config(config)
        self.assert_fails("the limit HOLD_LIMIT + RECOVERY_MARGIN is 7000")
        self.end_at(self.recovery.start + 7000)
        self.assert_passes()

    def test_margin_written_before_the_drain_start(self):
        start = self.recovery.start
        for lead, limits in ((15, (7000, 8000)), (17, (7000,))):
            with self.subTest(lead=lead):
                self.setUp()
                config = self.config()
                config["events"].append({"time_ps": self.builder.ps(start - lead), "kind": "register_write",
                                         "name": "RECOVERY_MARGIN", "value": 3000})
                self.put_config(config)
                for end in (7000, 8000):
                    self.end_at(start + end)
                    if end in limits:
                        self.assert_passes()
                    else:
                        self.assert_fails("the limit HOLD_LIMIT + RECOVERY_MARGIN is 7000")

    def test_status_shows_the_failure(self):
        self.change_registers(RECOVERY_STATUS=1 << 4)
        self.assert_fails("recovery drain_failed = 0, model 1")

    def test_nothing_reclaimed(self):
        self.change_registers(RECOVERY_RECLAIMED=139 | 9 << 16)
        self.assert_fails("recovery reclaimed pages = 139, model 0")


class Requests(RecoveryTest):
    def write_start(self, tick):
        config = self.config()
        config["events"] = [event for event in config["events"] if event.get("name") != "RECOVERY_CONTROL"]
        config["events"].append({"time_ps": self.builder.ps(tick), "kind": "register_write",
                                 "name": "RECOVERY_CONTROL", "value": 3})
        self.put_config(config)

    def test_host_start_window(self):
        start = self.recovery.start
        self.write_start(start - REQUEST_WINDOW)
        self.assert_passes()
        self.write_start(start - REQUEST_WINDOW - 1)
        self.assert_fails("recovery at air_time 0x%08x without a request: no host start within 2000 ticks "
                          "before it, and no leak event" % start)

    def test_start_bit_needed(self):
        config = self.config()
        for event in config["events"]:
            if event.get("name") == "RECOVERY_CONTROL":
                event["value"] = 1
        self.put_config(config)
        self.assert_fails("without a request")

    def test_declared_count(self):
        config = self.config()
        config["events"] = [event for event in config["events"] if event.get("name") != "RECOVERY_CONTROL"]
        config["recovery"] = {"count": 1}
        self.put_config(config)
        self.assert_passes()
        config["recovery"] = {"count": 2}
        self.put_config(config)
        self.assert_fails("1 store recoveries, the case expects 2")


class AutomaticRecovery(RecoveryTest):
    scenario = "automatic"

    def test_leak_event_requests(self):
        self.assertEqual(self.built.requests, [])
        checker, _ = self.assert_passes()
        self.assertEqual(checker.reasons[frames.NO_SPACE], 1)

    def test_without_leak_event(self):
        config = self.config()
        config["events"] = [event for event in config["events"] if event["kind"] != "memory_error"]
        self.put_config(config)
        self.assert_fails("recovery at air_time 0x%08x without a request: no host start within 2000 ticks "
                          "before it, and no leak event" % self.recovery.start)

    def auto_off(self, start=False):
        config = self.config()
        config["events"].append({"time_ps": self.builder.ps(self.builder.start + 20), "kind": "register_write",
                                 "name": "RECOVERY_CONTROL", "value": 0})
        if start:
            config["events"].append({"time_ps": self.builder.ps(self.recovery.start - 100),
                                     "kind": "register_write", "name": "RECOVERY_CONTROL", "value": 2})
        self.put_config(config)

    def test_auto_off(self):
        self.auto_off()
        self.assert_fails("recovery at air_time 0x%08x without a request: no host start within 2000 ticks "
                          "before it, and automatic recovery off" % self.recovery.start)

    def test_auto_off_host_start(self):
        # with auto_enable clear at the drain start, the cause is the host start
        self.auto_off(start=True)
        self.assert_passes()
        self.change_registers(RECOVERY_STATUS=3 << 4)
        self.assert_fails("recovery cause = 3, model 1")

    def test_cause_of_an_automatic_recovery(self):
        for cause in (1, 2, 8):
            self.change_registers(RECOVERY_STATUS=cause << 4)
            self.assert_passes()
        for cause in (0, 9, 15):
            self.change_registers(RECOVERY_STATUS=cause << 4)
            self.assert_fails("RECOVERY_STATUS.cause = %d after a recovery" % cause)

    def test_reclaimed_after_a_leak(self):
        self.change_registers(RECOVERY_RECLAIMED=139 | 9 << 16)
        self.assert_passes()
        config = self.config()
        config["recovery"] = {"reclaimed_pages": 139, "reclaimed_descriptors": 8}
        self.put_config(config)
        self.assert_fails("recovery reclaimed descriptors = 9, model 8")

    def test_audit_fields(self):
        self.change_registers(RECOVERY_STATUS=2 << 4 | 1 << 21 | 17 << 16)
        self.assert_passes()
        config = self.config()
        config["recovery"] = {"audit_found": True, "audit_slot": 16}
        self.put_config(config)
        self.assert_fails("recovery audit_slot = 17, model 16")


class LeakTolerance(RecoveryTest):
    scenario = "automatic"

    def move_leak(self, time_ps):
        config = self.config()
        for event in config["events"]:
            if event["kind"] == "memory_error":
                event["time_ps"] = time_ps
        self.put_config(config)

    def test_from_512_ticks_before_the_leak(self):
        seq, _, end_ps = fragment_at(self.builder, *AUTOMATIC_DROP)
        self.move_leak(end_ps + LEAK_LEAD * TICK)
        self.assert_passes()
        self.move_leak(end_ps + LEAK_LEAD * TICK + 1)
        self.assert_fails("seq %d reason no space, expected stored" % seq)

    def test_only_store_refusals(self):
        record = next(record for record in self.fragment_records(2) if record.seq == 2005)
        self.assertEqual(record.reason, frames.NO_DESCRIPTOR)

        def conflict(record):
            record.reason = frames.TABLE_CONFLICT
        self.edit(self.fragment(2, 2005), conflict)
        data = self.registers()
        data["registers"]["COUNT[2]"] += 1
        data["registers"]["COUNT[5]"] -= 1
        write_json(self.file("registers_end.json"), data)
        self.assert_fails("seq 2005 reason table conflict, expected stored")


class LeakEndsAtTheRebuild(RecoveryTest):
    scenario = "automatic_drop_after_end"

    def test_refusal_after_the_rebuild_end(self):
        self.assert_fails("seq 3015 reason no space, expected stored")


class LeakKeptByAFailedDrain(RecoveryTest):
    scenario = "automatic_failed"

    def test_refusal_after_the_failed_end(self):
        self.assertEqual(self.recovery.cause, frames.CAUSE_DRAIN_FAILED)
        checker, _ = self.assert_passes()
        self.assertEqual(checker.reasons[frames.NO_SPACE], 2)


class ListLeak(RecoveryTest):
    scenario = "list_leak"

    def test_list_rule_ends_at_the_rebuild(self):
        seqs = [fragment_at(self.builder, LIST_LINK, 4, index)[0] for index in range(3)]
        reasons = {record.seq: record.reason for record in self.fragment_records(LIST_LINK)}
        self.assertEqual([reasons[seq] for seq in seqs], [frames.LIST_ECC, frames.RECOVERY, frames.STORED])
        self.assert_passes()

        def refuse(record):
            record.reason, record.stored = frames.LIST_ECC, False
        self.edit(self.fragment(LIST_LINK, seqs[2]), refuse)
        self.assert_fails("seq %d reason list table ECC, expected stored" % seqs[2])


class MergedAndSecondRecovery(RecoveryTest):
    scenario = "two_recoveries"

    def test_two_recoveries(self):
        checker, output = self.assert_passes()
        self.assertEqual(checker.counts["recoveries"], 2)
        self.assertEqual(output.count("rebuilt, outage 6500 ticks"), 2)

    def test_counts(self):
        for name, value, text in (("RECOVERY_COUNT", 2 << 16 | 1, "recovery recoveries started = 1, model 2"),
                                  ("RECOVERY_COUNT", 1 << 16 | 2, "recovery requests merged = 1, model 2")):
            with self.subTest(text):
                self.change_registers(**{name: value})
                self.assert_fails(text)

    def test_leak_freed_by_the_first_rebuild(self):
        second = self.built.recoveries[1]
        config = self.config()
        config["events"] = [event for event in config["events"]
                            if not (event.get("name") == "RECOVERY_CONTROL"
                                    and event["time_ps"] == self.builder.ps(second.start - 100))]
        self.put_config(config)
        self.assert_fails("recovery at air_time 0x%08x without a request" % second.start)

    def test_start_that_starts_nothing(self):
        config = self.config()
        time_ps = self.builder.ps(self.built.recoveries[1].end + 1500)
        config["events"].append({"time_ps": time_ps, "kind": "register_write", "name": "RECOVERY_CONTROL",
                                 "value": 3})
        self.put_config(config)
        self.assert_fails("RECOVERY_CONTROL.start written at %d ps started no recovery" % time_ps)


class CoreReset(RecoveryTest):
    scenario = "reset_during_recovery"

    def test_reset_ends_the_recovery(self):
        self.assertIsNone(self.recovery.end)
        self.assertGreater(sum(self.built.cut_counts.values()), 0)
        checker, output = self.assert_passes()
        self.assertIn("recovery at air_time 0x%08x ended by a core reset" % self.recovery.start, output)
        self.assertEqual(checker.counts["cut off"], sum(self.built.cut_counts.values()))
        self.change_registers(RECOVERY_COUNT=1)
        self.assert_fails("recovery recoveries started = 1, model 0")


class Verdicts(RecoveryTest):
    def fields(self):
        _, _, checker = check(self.path)
        return {line["index"]: line["fields"] for line in checker.verdicts() if line["verdict"] == "mismatch"}

    def index(self, cause, link):
        return next(index for index, line in enumerate(self.lines())
                    if self.boundary(cause, link)(record_of(line)))

    def test_boundary_fields(self):
        def acquiring(record):
            record.state = frames.LINK_ACQUIRING
        self.edit(self.boundary(frames.CAUSE_DRAIN, 2), acquiring)
        self.assertEqual(self.fields(), {self.index(frames.CAUSE_DRAIN, 2): ["state"]})

        self.setUp()
        self.end_at(self.recovery.end - 1, link=6)
        self.assertEqual(self.fields(), {self.index(frames.CAUSE_REBUILT, 6): ["cause", "air_time"]})

        self.setUp()
        self.end_at(self.recovery.start + bound(self.builder.registers) + 1)
        self.assertEqual(self.fields(), {self.index(frames.CAUSE_REBUILT, link): ["air_time"] for link in range(8)})


class EndRegisters(RecoveryTest):
    def test_cutoff_counts(self):
        values = self.registers()["registers"]
        for link in range(8):
            self.assertEqual(values["RECOVERY_CUTOFF[%d]" % link], self.built.cut_counts[link])
        self.change_registers(**{"RECOVERY_CUTOFF[3]": self.built.cut_counts[3] + 1})
        self.assert_fails("RECOVERY_CUTOFF[3] = %d, model %d" % (self.built.cut_counts[3] + 1,
                                                                 self.built.cut_counts[3]))

    def test_link_counters_hold_the_cut_off(self):
        # cut fragments count as dropped and keep counting as late and early
        checker, _ = self.assert_passes()
        values = self.registers()["registers"]
        for link, counter, name in ((3, 7, "dropped"), (1, 4, "late"), (3, 5, "early")):
            with self.subTest(counter=counter):
                register = "LINK_COUNT[%d][%d]" % (link, counter)
                self.assertEqual(values[register], checker.link_counts[link][name])
                self.change_registers(**{register: values[register] - 1})
                self.assert_fails(register)
                self.change_registers(**{register: values[register]})
        self.assertGreaterEqual(values["LINK_COUNT[3][7]"], self.built.cut_counts[3])

    def test_after_a_counter_clear(self):
        # the cut-off counts are cleared with the counters, the status is not
        config = self.config()
        config["events"].append({"time_ps": self.builder.ps(self.recovery.end + 2000), "kind": "register_write",
                                 "name": "CONTROL", "value": 0xFF09})
        self.put_config(config)
        self.change_registers(**{"RECOVERY_CUTOFF[3]": 0})
        self.assert_passes()
        self.change_registers(RECOVERY_COUNT=0)
        self.assert_fails("recovery recoveries started = 0, model 1")

    def test_status_fields(self):
        plants = (
            ({"RECOVERY_STATUS": 1 | 1 << 4}, "recovery state = 1, model 0"),
            ({"RECOVERY_STATUS": 1 << 4 | 1 << 8}, "recovery drain_failed = 1, model 0"),
            ({"RECOVERY_STATUS": 0}, "RECOVERY_STATUS.cause = 0 after a recovery"),
            ({"RECOVERY_COUNT": 2}, "recovery recoveries started = 2, model 1"),
            ({"RECOVERY_RECLAIMED": 1}, "recovery reclaimed pages = 1, model 0"),
            ({"RECOVERY_RECLAIMED": 1 << 16}, "recovery reclaimed descriptors = 1, model 0"),
            ({"RECOVERY_STATUS": 1 << 4 | 1 << 21}, "recovery audit_found = 1, model 0"),
        )
        for values, text in plants:
            with self.subTest(text):
                self.setUp()
                self.change_registers(**values)
                self.assert_fails(text)

    def test_declared_cause(self):
        config = self.config()
        config["recovery"] = {"cause": 1}
        self.put_config(config)
        self.assert_passes()
        config["recovery"] = {"cause": 2}
        self.put_config(config)
        self.assert_fails("recovery cause = 1, model 2")

    def test_registers_all_or_none(self):
        data = self.registers()
        del data["registers"]["RECOVERY_CUTOFF[7]"]
        write_json(self.file("registers_end.json"), data)
        self.assert_fails("RECOVERY_CUTOFF[7]", EXIT_UNUSABLE)
        for name in ["RECOVERY_STATUS", "RECOVERY_COUNT", "RECOVERY_RECLAIMED"] + [
                "RECOVERY_CUTOFF[%d]" % link for link in range(7)]:
            del data["registers"][name]
        write_json(self.file("registers_end.json"), data)
        self.assert_passes()


class RunDirectory(RecoveryTest):
    def test_recovery_keys(self):
        config = self.config()
        config["recovery"] = {"count": 1, "failed": 0, "cause": 1, "merged": 0, "reclaimed_pages": 0,
                              "reclaimed_descriptors": 0, "audit_found": False, "audit_slot": 0}
        self.put_config(config)
        self.assert_passes()
        for key, value in (("cause", 9), ("audit_slot", 32), ("reclaimed_pages", 3072),
                           ("reclaimed_descriptors", 257), ("audit_found", 0), ("count", -1), ("outage", 1)):
            with self.subTest(key=key):
                config["recovery"] = {key: value}
                self.put_config(config)
                self.assert_fails("config.json recovery", EXIT_UNUSABLE)

    def test_margin_register_optional(self):
        config = self.config()
        self.assertNotIn("RECOVERY_MARGIN", config["registers"])
        config["registers"]["RECOVERY_MARGIN"] = MARGIN_RESET
        self.put_config(config)
        self.assert_passes()
        config["registers"]["RECOVERY_MARGIN"] = -1
        self.put_config(config)
        self.assert_fails("RECOVERY_MARGIN", EXIT_UNUSABLE)


class RecordCodes(unittest.TestCase):
    def test_reason_16_and_causes_7_to_9(self):
        record = frames.FragmentRecord(4, True, False, False, False, frames.RECOVERY, 2, 77, 0x1000, 0x2000)
        value = frames.encode_record(record)
        self.assertEqual(value >> 16 & 0xFF, 16)
        self.assertEqual(frames.decode_record(value), record)
        for cause in (7, 8, 9):
            event = frames.EventRecord(6, frames.LINK_ACQUIRED, cause, 0x1234, 0xCAFE0000)
            self.assertEqual(frames.decode_record(frames.encode_record(event)), event)
        with self.assertRaises(frames.RecordError):
            frames.decode_record(value & ~(0xFF << 16) | 17 << 16)
        event = frames.encode_record(frames.EventRecord(6, frames.LINK_ACQUIRED, 9, 1, 2))
        with self.assertRaises(frames.RecordError):
            frames.decode_record(event & ~(0xFF << 16) | 10 << 16)


if __name__ == "__main__":
    unittest.main()
