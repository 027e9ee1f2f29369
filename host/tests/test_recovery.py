import csv
import dataclasses
import json
import os
import re

from fhhost import trace
from fhmodel import frames

from . import registermap
from . import recoveryrecords as recovery
from .fakedevice import US, WRITE, FakeDevice
from .helpers import ToolCase, lines_with, numbers, register_reads, register_writes
from .recoveryrecords import DRAIN, DRAIN_FAILED, REBUILT, RecoveryDevice
from .scenario import record_bytes
from .specrules import u32

TICK_PS = 20_000
REBUILD_END = 3074
# cause names of the interface manual, RECOVERY_STATUS.cause
CAUSES = {0: "none", 1: "host start", 2: "abandoned free list",
          3: "descriptor and page copy both uncorrectable", 4: "list entry uncorrectable at an insertion",
          5: "list entry uncorrectable at a take", 6: "next-descriptor entry uncorrectable",
          7: "descriptor free FIFO entry uncorrectable", 8: "slot audit"}


def status_value(state=0, cause=0, failed=0, slot=0, found=0):
    return state | cause << 4 | failed << 8 | slot << 16 | found << 21


def decimals(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]


class LineCase(ToolCase):
    def assertLine(self, output, line, prefix=None):
        # the line must be printed whole; the message shows the lines that share its first words
        prefix = prefix or " ".join(line.split()[:2])
        near = [text for text in output.splitlines() if text.startswith(prefix)]
        self.assertTrue(line in output.splitlines(), "%r not printed, printed:\n%s" % (line, "\n".join(near)))


# status view

class RecoveryStatus(LineCase):
    def device(self, **knobs):
        device = FakeDevice(**knobs)
        device.write_register("RECOVERY_STATUS", status_value(1, 5, 1, 17, 1))
        device.write_register("RECOVERY_COUNT", 3 << 16 | 12)
        device.write_register("RECOVERY_RECLAIMED", 139 | 9 << 16)
        for link in range(8):
            device.write_register("RECOVERY_CUTOFF[%d]" % link, 10 * link + 1)
        return device

    def view(self, device, state="view.json"):
        code, output = self.run_tool(["status", "--state", self.path(state)], device)
        self.assertExit(code, 0, output)
        return output

    def test_lines(self):
        output = self.view(self.device())
        for line in ("recovery state drain",
                     "recovery auto_enable 1 margin 4000 ticks drain limit 14000 ticks",
                     "recovery drain_failed 1",
                     "recovery audit found a leak in slot 17",
                     "recovery count started 12 merged 3",
                     "recovery reclaimed pages 139 descriptors 9"):
            with self.subTest(line):
                self.assertLine(output, line)
        for link in range(8):
            self.assertLine(output, "recovery cutoff link %d %d" % (link, 10 * link + 1))

    def test_states_and_audit(self):
        device = self.device()
        for state, name in ((0, "idle"), (1, "drain"), (2, "rebuild")):
            with self.subTest(name):
                device.write_register("RECOVERY_STATUS", status_value(state, 2))
                output = self.view(device)
                self.assertLine(output, "recovery state %s" % name)
                self.assertLine(output, "recovery audit found no leak")
                self.assertLine(output, "recovery drain_failed 0")

    def test_drain_limit_follows_the_registers(self):
        device = self.device()
        device.write_register("HOLD_LIMIT", 20000)
        device.write_register("RECOVERY_MARGIN", 0xABCD0000 | 6000)
        device.write_register("RECOVERY_CONTROL", 0)
        output = self.view(device)
        self.assertLine(output, "recovery auto_enable 0 margin 6000 ticks drain limit 26000 ticks")

    def test_cause_before_the_first_recovery(self):
        device = self.device()
        device.write_register("RECOVERY_STATUS", 0)
        output = self.view(device)
        self.assertLine(output, "recovery last cause 0 none")

    def test_cause_names(self):
        device = self.device()
        for cause, name in CAUSES.items():
            with self.subTest(cause=cause):
                device.write_register("RECOVERY_STATUS", status_value(0, cause))
                output = self.view(device)
                self.assertLine(output, "recovery last cause %d %s" % (cause, name))

    def test_cutoff_change(self):
        device = self.device()
        first = self.view(device)
        self.assertLine(first, "recovery cutoff link 2 21")
        with open(self.path("view.json")) as handle:
            self.assertIn("RECOVERY_CUTOFF[2]", handle.read())
        device.bump("RECOVERY_CUTOFF[2]", 4)
        second = self.view(device)
        self.assertLine(second, "recovery cutoff link 2 25 change +4")
        self.assertLine(second, "recovery cutoff link 3 31 change +0")

    def test_state_file_without_cutoff(self):
        # a state file written before RECOVERY_CUTOFF existed gives no change for it
        device = self.device()
        self.view(device)
        with open(self.path("view.json")) as handle:
            data = json.load(handle)

        def strip(value):
            if isinstance(value, dict):
                return {key: strip(item) for key, item in value.items() if not key.startswith("RECOVERY_CUTOFF")}
            return value
        with open(self.path("view.json"), "w") as handle:
            json.dump(strip(data), handle)
        device.bump("RECOVERY_CUTOFF[2]", 4)
        device.bump("LINK_COUNT[2][0]", 5)
        output = self.view(device)
        self.assertLine(output, "recovery cutoff link 2 25")
        self.assertEqual(lines_with(output, "recovery cutoff", "change"), [])
        line = lines_with(output, "LINK_COUNT[2][0]")
        self.assertEqual(len(line), 1, output)
        self.assertIn("change +5", line[0])


# trace decode

class RecoveryDecode(ToolCase):
    CUT = frames.FragmentRecord(6, True, False, False, False, 16, 1, 4242, 0x1000, 0x2000, True)

    def event(self, cause):
        return frames.EventRecord(3, frames.LINK_ACQUIRED, cause, 0x0203, 0xFFFF_FFF0)

    def test_reason_16(self):
        row = trace.decode(record_bytes(self.CUT))
        self.assertEqual(row["type"], "fragment")
        self.assertEqual((row["reason"], row["stored"], row["late"], row["control"]), (16, 0, 1, 1))
        self.assertEqual(row["reason_name"], "cut off by a store recovery")

    def test_causes_7_to_9(self):
        names = {7: "store recovery drain start", 8: "store recovery end after a rebuild",
                 9: "store recovery end after a failed drain"}
        for cause, name in names.items():
            with self.subTest(cause=cause):
                row = trace.decode(record_bytes(self.event(cause)))
                self.assertEqual(row["type"], "event")
                self.assertEqual((row["cause"], row["cause_name"], row["state"]), (cause, name, 3))
                self.assertEqual((row["frames"], row["air_time"]), (0x0203, 0xFFFF_FFF0))

    def test_first_values_out_of_range(self):
        for data, name in ((bytearray(record_bytes(self.CUT)), "reason 17"),
                           (bytearray(record_bytes(self.event(9))), "cause 10")):
            with self.subTest(name):
                data[2] += 1
                row = trace.decode(bytes(data))
                self.assertEqual(row["type"], "unknown")
                self.assertIn(bytes(data).hex(), row["bytes"])

    def test_csv_columns(self):
        os.mkdir(self.path("capture"))
        with open(self.path("capture", "records.bin"), "wb") as handle:
            handle.write(record_bytes(self.CUT) + record_bytes(self.event(8)))
        code, output = self.run_tool(["trace", "decode", self.path("capture"), "--format", "csv",
                                      "--out", self.path("out.csv")])
        self.assertExit(code, 0, output)
        with open(self.path("out.csv"), newline="") as handle:
            rows = list(csv.DictReader(handle))
        self.assertEqual((rows[0]["reason"], rows[0]["reason_name"]), ("16", "cut off by a store recovery"))
        self.assertEqual((rows[1]["cause"], rows[1]["cause_name"], rows[1]["frames"], rows[1]["air_time"]),
                         ("8", "store recovery end after a rebuild", str(0x0203), str(0xFFFF_FFF0)))


# trace check

WINDOW = (28_000, 40_000)
STAMPED = 7


def records_with(recoveries=((WINDOW[0], WINDOW[1], REBUILT),), **options):
    return recovery.build(list(recoveries), **options)


class RecoveryCheck(LineCase):
    def capture(self, built, records=None, setup=None):
        device = RecoveryDevice()
        device.air_base = u32(built.start - 3_000)
        for name, value in built.parameters.registers().items():
            device.write_register(name, value)
        device.feed(built.records if records is None else records, 3 * US, after_first_ps=5_000 * US)
        errors = sum(len(times) for times in built.header_errors().values())

        def header_errors(device):
            for link, times in built.header_errors().items():
                device.bump("LINK_COUNT[%d][0]" % link, len(times))
                device.bump("LINK_COUNT[%d][2]" % link, len(times))
        if errors:
            device.at(device.now_ps() + 5_500 * US, header_errors)
        if setup:
            setup(device)
        code, output = self.run_tool(["trace", "capture", self.path("out"), "--duration-us", "12000",
                                      "--limit-us", "60000"], device)
        self.assertExit(code, 0, output)

    def check(self):
        code, output = self.run_tool(["trace", "check", self.path("out"), "--verdicts", self.path("verdicts.jsonl")])
        with open(self.path("verdicts.jsonl")) as handle:
            self.verdicts = [json.loads(line) for line in handle if line.strip()]
        return code, output

    def mismatches(self):
        return {line["index"]: line["fields"] for line in self.verdicts if line["verdict"] == "mismatch"}

    def judged(self, built, records=None, setup=None):
        self.capture(built, records, setup)
        return self.check()

    def altered(self, built, index, **changes):
        entries = built.entries()
        records = built.records
        records[index] = record_bytes(dataclasses.replace(entries[index].record, **changes))
        return records

    def moved(self, built, cause, tick):
        # every link's boundary of that cause moved to the tick
        entries = built.entries()
        records = built.records
        found = []
        for index, entry in enumerate(entries):
            if isinstance(entry.record, frames.EventRecord) and entry.record.cause == cause:
                records[index] = record_bytes(dataclasses.replace(entry.record, air_time=u32(tick)))
                found.append(index)
        return records, found


class RecoveryCheckRebuilt(RecoveryCheck):
    def setUp(self):
        super().setUp()
        self.built = records_with()
        self.start, self.end, _ = self.built.recoveries[0]

    def test_correct_capture(self):
        code, output = self.judged(self.built)
        self.assertExit(code, 0, output)
        self.assertEqual(self.mismatches(), {})
        self.assertEqual([line["verdict"] for line in self.verdicts].count("ok"), len(self.built.entries()))
        bound = recovery.outage_bound(dict(self.built.parameters.registers(), LANE_BUDGET=10694))
        self.assertLine(output, "check recovery at air_time %d rebuilt, outage %d ticks bound %d"
                        % (u32(self.start), self.end - self.start, bound))
        self.assertLine(output, "check recovery windows placed by frame counts on links 0 1 2 3 4 5 6, by cut-off "
                        "records on links 7")
        self.assertGreater(len(self.built.cut), 60)
        self.assertRegex(output, r"(?m)^check counts compared \d+ differing 0$")

    def test_fragment_stored_inside_the_window(self):
        for link in (2, 7):
            with self.subTest(link=link):
                seq = sorted(seq for cut_link, seq in self.built.cut if cut_link == link)[3]
                index = self.built.index(lambda entry: entry.link == link and getattr(entry.record, "seq", None) == seq)
                records = self.altered(self.built, index, reason=0, stored=True)
                code, output = self.judged(self.built, records)
                self.assertExit(code, 1, output)
                self.assertEqual(self.mismatches(), {index: ["reason"]})

    def edge_frames(self, link):
        # the last fragment before the drain start and the first after the end, both stored
        entries = self.built.entries()
        fragments = [index for index, entry in enumerate(entries)
                     if entry.link == link and isinstance(entry.record, frames.FragmentRecord)]
        before = [index for index in fragments if entries[index].time < self.start][-1]
        after = [index for index in fragments if entries[index].time > self.end][0]
        return before, after

    def test_reason_16_outside_the_window(self):
        # Link 7's window is placed by its cut-off records, so one cut just
        # before the drain start widens it beyond the boundary counts, which
        # is found on the window's last cut-off record.
        last = max(index for index, entry in enumerate(self.built.entries())
                   if entry.link == STAMPED and getattr(entry.record, "reason", None) == 16)
        for link in (3, 7):
            for position in (0, 1):
                with self.subTest(link=link, position=position):
                    index = self.edge_frames(link)[position]
                    records = self.altered(self.built, index, reason=16, stored=False)
                    code, output = self.judged(self.built, records)
                    self.assertExit(code, 1, output)
                    found = last if (link, position) == (STAMPED, 0) else index
                    self.assertEqual(self.mismatches(), {found: ["reason"]})

    def test_judge_refusals_keep_their_reasons(self):
        for link, case, reason in ((2, "expired", frames.EXPIRED), (4, "hold", frames.HOLD)):
            with self.subTest(case):
                index = self.built.fragment_index(link, case)
                entry = self.built.entries()[index]
                self.assertEqual(entry.record.reason, reason)
                self.assertTrue(self.start < entry.time < self.end)
                records = self.altered(self.built, index, reason=16)
                code, output = self.judged(self.built, records)
                self.assertExit(code, 1, output)
                self.assertEqual(self.mismatches(), {index: ["reason"]})

    def test_cut_fragments_keep_their_flags(self):
        for link, case, flag in ((1, "late", "late"), (3, "early", "early")):
            with self.subTest(case):
                index = self.built.fragment_index(link, case)
                record = self.built.entries()[index].record
                self.assertEqual((record.reason, getattr(record, flag)), (16, True))
                records = self.altered(self.built, index, **{flag: False})
                code, output = self.judged(self.built, records)
                self.assertExit(code, 1, output)
                self.assertEqual(self.mismatches(), {index: [flag]})

    def test_store_reasons_inside_the_window(self):
        link = 5
        seq = sorted(seq for cut_link, seq in self.built.cut if cut_link == link)[2]
        index = self.built.index(lambda entry: entry.link == link and getattr(entry.record, "seq", None) == seq)
        for reason, accepted in ((frames.ABORTED, True), (frames.LINK_BUFFER_ECC, True), (frames.NO_SPACE, False),
                                 (frames.LIST_ECC, False)):
            with self.subTest(reason=reason):
                records = self.altered(self.built, index, reason=reason)
                code, output = self.judged(self.built, records)
                if accepted:
                    self.assertEqual(self.mismatches(), {})
                else:
                    self.assertEqual(self.mismatches(), {index: ["reason"]})

    def test_boundary_state(self):
        index = self.built.boundary_index(4, DRAIN)
        records = self.altered(self.built, index, state=frames.LINK_ACQUIRING)
        code, output = self.judged(self.built, records)
        self.assertExit(code, 1, output)
        self.assertEqual(self.mismatches(), {index: ["state"]})

    def test_outage_bound(self):
        bound = recovery.outage_bound(dict(self.built.parameters.registers(), LANE_BUDGET=10694))
        records, ends = self.moved(self.built, REBUILT, self.start + bound)
        code, output = self.judged(self.built, records)
        self.assertExit(code, 0, output)
        records, ends = self.moved(self.built, REBUILT, self.start + bound + 1)
        code, output = self.judged(self.built, records)
        self.assertExit(code, 1, output)
        self.assertEqual(self.mismatches(), {index: ["air_time"] for index in ends})

    def test_bound_follows_the_lane_budget(self):
        # at 6,000 bytes the lane engine's term rules
        registers = dict(self.built.parameters.registers(), LANE_BUDGET=6000)
        bound = recovery.outage_bound(registers)
        self.assertEqual(bound, 9000 + 512 + 1540 + 34 + REBUILD_END)

        def budget(device):
            device.write_register("LANE_BUDGET", 6000)
        for tick, passes in ((self.start + bound, True), (self.start + bound + 1, False)):
            records, ends = self.moved(self.built, REBUILT, tick)
            code, output = self.judged(self.built, records, setup=budget)
            self.assertEqual(self.mismatches(), {} if passes else {index: ["air_time"] for index in ends})

    def test_end_after_the_last_held_take(self):
        # every window placed by frame counts, so only the end's air_time moves
        built = records_with(header_error_link=None)
        start = built.recoveries[0][0]
        entries = built.entries()
        takes = [start + (entry.record.deadline + 512 - u32(start)) for entry in entries
                 if isinstance(entry.record, frames.FragmentRecord) and entry.record.reason == 0
                 and entry.time < start]
        take = max(takes)
        self.assertGreater(take, start)
        for tick, passes in ((take + REBUILD_END, True), (take + REBUILD_END - 1, False)):
            records, ends = self.moved(built, REBUILT, tick)
            code, output = self.judged(built, records)
            self.assertEqual(self.mismatches(), {} if passes else {index: ["air_time"] for index in ends})

    def test_links_agree(self):
        index = self.built.boundary_index(5, REBUILT)
        entry = self.built.entries()[index]
        records = self.altered(self.built, index, air_time=u32(entry.record.air_time + 1))
        code, output = self.judged(self.built, records)
        self.assertExit(code, 1, output)
        self.assertEqual(self.mismatches(), {index: ["cause"]})

    def test_pairs(self):
        # a second drain start while one runs, and an end without a drain start
        records = self.built.records
        start = self.built.boundary_index(6, DRAIN)
        records.insert(start + 1, records[start])
        code, output = self.judged(self.built, records)
        self.assertExit(code, 1, output)
        self.assertEqual(self.mismatches(), {start + 1: ["cause"]})

        records = self.built.records
        del records[start]
        code, output = self.judged(self.built, records)
        self.assertExit(code, 1, output)
        end = self.built.boundary_index(6, REBUILT) - 1
        self.assertIn("cause", self.mismatches().get(end, []))

    def test_cutoff_counter(self):
        code, output = self.judged(self.built)
        self.assertNotRegex(output, r"check count mismatch RECOVERY")

        def extra(device):
            device.at(device.now_ps() + 5_500 * US, lambda device: device.bump("RECOVERY_CUTOFF[3]"))
        code, output = self.judged(self.built, setup=extra)
        self.assertExit(code, 1, output)
        self.assertRegex(output, r"(?m)^check count mismatch RECOVERY_CUTOFF\[3\] change (\d+) records (\d+)$")
        self.assertEqual(self.mismatches(), {})

    def test_recovery_count(self):
        def extra(device):
            device.at(device.now_ps() + 5_500 * US, lambda device: device.bump("RECOVERY_COUNT"))
        code, output = self.judged(self.built, setup=extra)
        self.assertExit(code, 1, output)
        self.assertRegex(output, r"(?m)^check count mismatch RECOVERY_COUNT.recoveries change 2 records 1$")

    def test_status_at_a_quiet_end(self):
        def failed(device):
            device.at(device.now_ps() + 11_000 * US,
                      lambda device: device.write_register("RECOVERY_STATUS", 1 << 4 | 1 << 8))
        code, output = self.judged(self.built, setup=failed)
        self.assertExit(code, 1, output)
        self.assertLine(output, "check recovery status mismatch drain_failed 1 expected 0")


class RecoveryCheckByRecords(RecoveryCheck):
    # link 7 had a header error, so its window is placed by its cut-off records
    def setUp(self):
        super().setUp()
        self.built = records_with()
        self.start, self.end, _ = self.built.recoveries[0]
        entries = self.built.entries()
        self.cut = [index for index, entry in enumerate(entries)
                    if entry.link == STAMPED and isinstance(entry.record, frames.FragmentRecord)
                    and entry.record.reason == 16]

    def test_stored_between_cut_records(self):
        index = self.cut[len(self.cut) // 2]
        records = self.altered(self.built, index, reason=0, stored=True)
        code, output = self.judged(self.built, records)
        self.assertExit(code, 1, output)
        self.assertEqual(self.mismatches(), {index: ["reason"]})

    def test_stored_after_the_drain_start(self):
        # a fragment stamped after the drain start and before the first cut-off record
        index = self.cut[0]
        records = self.altered(self.built, index, reason=0, stored=True)
        code, output = self.judged(self.built, records)
        self.assertExit(code, 1, output)
        self.assertEqual(self.mismatches(), {index: ["reason"]})

    def test_cut_after_the_end(self):
        entries = self.built.entries()
        index = next(index for index, entry in enumerate(entries)
                     if entry.link == STAMPED and isinstance(entry.record, frames.FragmentRecord)
                     and entry.time > self.end)
        records = self.altered(self.built, index, reason=16, stored=False)
        code, output = self.judged(self.built, records)
        self.assertExit(code, 1, output)
        self.assertIn("reason", self.mismatches().get(index, []))

    def test_span_larger_than_the_counts(self):
        entries = self.built.entries()
        ordered = [index for index, entry in enumerate(entries) if entry.link == STAMPED
                   and isinstance(entry.record, (frames.FragmentRecord, frames.ExchangeRecord))]
        span = ordered.index(self.cut[-1]) - ordered.index(self.cut[0]) + 1
        drain = entries[self.built.boundary_index(STAMPED, DRAIN)].record
        index = self.built.boundary_index(STAMPED, REBUILT)
        self.assertGreaterEqual(entries[index].record.frames - drain.frames, span)
        records = self.altered(self.built, index, frames=drain.frames + span - 1)
        code, output = self.judged(self.built, records)
        self.assertExit(code, 1, output)
        self.assertEqual(self.mismatches(), {self.cut[-1]: ["reason"]})


class RecoveryCheckFailed(RecoveryCheck):
    LIMIT = 9000 + 4000

    def setUp(self):
        super().setUp()
        self.built = records_with(((WINDOW[0], WINDOW[0] + self.LIMIT, DRAIN_FAILED),))
        self.start, self.end, _ = self.built.recoveries[0]

    def test_at_the_limit(self):
        self.assertEqual(self.end - self.start, self.LIMIT)
        code, output = self.judged(self.built)
        self.assertExit(code, 0, output)
        self.assertLine(output, "check recovery at air_time %d drain failed after %d ticks"
                        % (u32(self.start), self.LIMIT))

    def test_one_tick_off(self):
        for offset in (-1, 1):
            with self.subTest(offset=offset):
                records, ends = self.moved(self.built, DRAIN_FAILED, self.end + offset)
                code, output = self.judged(self.built, records)
                self.assertExit(code, 1, output)
                self.assertEqual(self.mismatches(), {index: ["air_time"] for index in ends})

    def test_margin_from_either_snapshot(self):
        def margin(device):
            device.at(device.now_ps() + 6_000 * US, lambda device: device.write_register("RECOVERY_MARGIN", 3000))
        for tick, passes in ((self.end, True), (self.end - 1000, True), (self.end - 500, False)):
            with self.subTest(tick=tick - self.start):
                records, ends = self.moved(self.built, DRAIN_FAILED, tick)
                code, output = self.judged(self.built, records, setup=margin)
                self.assertEqual(self.mismatches(), {} if passes else {index: ["air_time"] for index in ends})

    def test_status_at_a_quiet_end(self):
        def cleared(device):
            device.at(device.now_ps() + 11_000 * US, lambda device: device.write_register("RECOVERY_STATUS", 1 << 4))
        code, output = self.judged(self.built, setup=cleared)
        self.assertExit(code, 1, output)
        self.assertLine(output, "check recovery status mismatch drain_failed 0 expected 1")


# recover command

class RecoverDevice(FakeDevice):
    # the store's recovery sequencer as the registers show it
    def __init__(self, drain_us=200, outcome="rebuilt", leak_first=False, ignore_start=False, **knobs):
        super().__init__(**knobs)
        self.drain_ps = drain_us * US
        self.outcome = outcome
        self.leak_first = leak_first
        self.ignore_start = ignore_start
        self.cut_per_link = [3 * link + 1 for link in range(8)]
        self.write_register("RECOVERY_COUNT", 5)
        self.control = registermap.address("RECOVERY_CONTROL")
        self.starts = []

    def field(self, name):
        return self.values[registermap.address(name)]

    def set(self, name, value):
        self.values[registermap.address(name)] = value

    def _read(self, address, time_ps):
        if address == self.control:
            return self.values[address] & 1
        return super()._read(address, time_ps)

    def _write(self, address, value, time_ps):
        if address != self.control:
            super()._write(address, value, time_ps)
            return
        self.values[address] = value & 1
        if self.leak_first:
            self.request(time_ps, 5)
        if value & 2 and not self.ignore_start:
            self.request(time_ps, 1)

    def request(self, time_ps, cause):
        status = self.field("RECOVERY_STATUS")
        count = self.field("RECOVERY_COUNT")
        if status & 3:
            self.set("RECOVERY_COUNT", min((count >> 16) + 1, 0xFFFF) << 16 | count & 0xFFFF)
            return
        self.starts.append(time_ps)
        self.set("RECOVERY_COUNT", count & 0xFFFF0000 | min((count & 0xFFFF) + 1, 0xFFFF))
        self.set("RECOVERY_STATUS", status_value(1, cause))
        if self.outcome == "never":
            return
        if self.outcome == "failed":
            self.at(time_ps + self.drain_ps, lambda device: device.set("RECOVERY_STATUS", status_value(0, cause, 1)))
            return
        self.at(time_ps + self.drain_ps, lambda device: device.set("RECOVERY_STATUS", status_value(2, cause)))
        self.at(time_ps + self.drain_ps + REBUILD_END * TICK_PS, lambda device: device.rebuilt(cause))

    def rebuilt(self, cause):
        self.set("RECOVERY_STATUS", status_value(0, cause))
        self.set("RECOVERY_RECLAIMED", 139 | 9 << 16)
        for link, count in enumerate(self.cut_per_link):
            self.bump("RECOVERY_CUTOFF[%d]" % link, count)

    def write_times(self):
        return [command.time_ps for command in self.log
                if command.kind == WRITE and command.address == self.control]


class RecoverCommand(LineCase):
    def recover(self, device, *options):
        code, output = self.run_tool(["recover"] + list(options), device)
        return code, output

    def line(self, output, start):
        found = [line for line in output.splitlines() if line.startswith(start)]
        self.assertEqual(len(found), 1, output)
        return found[0]

    def test_rebuilt(self):
        device = RecoverDevice()
        device.write_register("RECOVERY_CUTOFF[4]", 0xFFFF - 5)
        code, output = self.recover(device)
        self.assertExit(code, 0, output)
        self.assertEqual(register_writes(device, "RECOVERY_CONTROL"), [3])
        self.assertEqual(len(device.starts), 1)
        self.assertLine(output, "recover: started, recoveries 6 (were 5), requests merged 0")
        self.assertLine(output, "recover: cause 1 host start")
        for link in range(8):
            self.assertLine(output, "recover: cut off link %d %d fragments" % (link, 3 * link + 1))
        self.assertLine(output, "recover: rebuilt, reclaimed pages 139 descriptors 9")

        # the first poll that found the state idle, from the write
        duration = (device.drain_ps + REBUILD_END * TICK_PS) / US
        idle = decimals(self.line(output, "recover: idle"))[0]
        self.assertGreaterEqual(idle, duration)
        self.assertLess(idle, duration + 20 + 5)

    def test_auto_enable_kept(self):
        device = RecoverDevice()
        device.write_register("RECOVERY_CONTROL", 0)
        code, output = self.recover(device)
        self.assertExit(code, 0, output)
        self.assertEqual(register_writes(device, "RECOVERY_CONTROL"), [2])

    def test_refused_while_running(self):
        for state in (1, 2):
            with self.subTest(state=state):
                device = RecoverDevice()
                device.write_register("RECOVERY_STATUS", status_value(state, 2))
                code, output = self.recover(device)
                self.assertExit(code, 1, output)
                self.assertTrue(lines_with(output, "recover: failed:"), output)
                self.assertEqual(register_writes(device, "RECOVERY_CONTROL"), [])

    def test_failed_drain(self):
        device = RecoverDevice(outcome="failed")
        code, output = self.recover(device)
        self.assertExit(code, 1, output)
        self.assertEqual(len(lines_with(output, "recover: failed:")), 1, output)
        self.assertEqual(lines_with(output, "recover: rebuilt"), [])
        self.assertLine(output, "recover: started, recoveries 6 (were 5), requests merged 0")

    def test_started_by_a_leak_just_before(self):
        device = RecoverDevice(leak_first=True)
        code, output = self.recover(device)
        self.assertExit(code, 0, output)
        self.assertLine(output, "recover: started, recoveries 6 (were 5), requests merged 1")
        self.assertTrue(self.line(output, "recover: cause").startswith("recover: cause 5 "), output)

    def test_saturated_count(self):
        device = RecoverDevice()
        device.write_register("RECOVERY_COUNT", 0xFFFF)
        code, output = self.recover(device)
        self.assertExit(code, 0, output)
        self.assertEqual(len(device.starts), 1)
        self.assertLine(output, "recover: started, recoveries 65535 (were 65535), requests merged 0")
        self.assertLine(output, "recover: rebuilt, reclaimed pages 139 descriptors 9")

    def test_time_limit(self):
        device = RecoverDevice(outcome="never")
        code, output = self.recover(device, "--limit-us", "500")
        self.assertExit(code, 1, output)
        self.assertTrue(lines_with(output, "recover: failed:"), output)
        waited = (device.now_ps() - device.write_times()[0]) / US
        self.assertGreaterEqual(waited, 500)
        self.assertLess(waited, 500 + 20 + 5)

    def test_default_limit_follows_the_registers(self):
        for hold, margin, limit in ((10000, 4000, 1341.46), (20000, 6000, 1581.46)):
            with self.subTest(hold=hold):
                device = RecoverDevice(outcome="never")
                device.write_register("HOLD_LIMIT", hold)
                device.write_register("RECOVERY_MARGIN", margin)
                code, output = self.recover(device)
                self.assertExit(code, 1, output)
                first = self.line(output, "recover: drain limit")
                self.assertEqual(numbers(first)[0], hold + margin)
                self.assertAlmostEqual(decimals(first.split("waiting up to")[1])[0], limit, delta=0.05)
                waited = (device.now_ps() - device.write_times()[0]) / US
                self.assertGreaterEqual(waited, limit)
                self.assertLess(waited, limit + 20 + 5)

    def test_no_recovery_starts(self):
        device = RecoverDevice(ignore_start=True)
        code, output = self.recover(device, "--limit-us", "300")
        self.assertExit(code, 1, output)
        self.assertTrue(lines_with(output, "recover: failed:"), output)
        self.assertEqual(lines_with(output, "recover: rebuilt"), [])

    def test_poll_interval(self):
        device = RecoverDevice()
        code, output = self.recover(device, "--poll-us", "50")
        self.assertExit(code, 0, output)
        write = device.write_times()[0]
        polls = [command.time_ps for command in register_reads(device, "RECOVERY_STATUS")
                 if command.time_ps > write]
        steps = [(later - earlier) / US for earlier, later in zip(polls, polls[1:])]
        self.assertGreaterEqual(len(steps), 4)
        for step in steps[:-1]:
            self.assertGreaterEqual(step, 50)
            self.assertLess(step, 55)
