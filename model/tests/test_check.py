import io
import json
import os
import shutil
import tempfile
import unittest

from fhmodel import frames, release
from fhmodel.check import EXIT_MISMATCH, EXIT_PASS, EXIT_UNUSABLE, Checker
from fhmodel.judge import PARAMETER_REGISTERS, RELEASE_LATENCY
from fhmodel.rundir import RunError, load
from fhmodel.timing import u32

from . import scenarios
from .runbuilder import RunBuilder, read_lines, write_json, write_lines

BUILT = {}
SCRATCH = []


def built(name):
    # each scenario is built once per process and copied for every test
    if not SCRATCH:
        SCRATCH.append(tempfile.mkdtemp(prefix="fhmodel_"))
    if name not in BUILT:
        path = os.path.join(SCRATCH[0], name)
        getattr(scenarios, name)().build(path)
        BUILT[name] = path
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


class RunTest(unittest.TestCase):
    scenario = "rich"

    def setUp(self):
        self.directory = tempfile.mkdtemp(prefix="fhmodel_case_")
        self.path = os.path.join(self.directory, "run")
        shutil.copytree(built(self.scenario), self.path)

    def tearDown(self):
        shutil.rmtree(self.directory)

    def file(self, name):
        return os.path.join(self.path, name)

    def lines(self, name):
        return read_lines(self.file(name))

    def records(self):
        lines = self.lines("trace.jsonl")
        return lines, [frames.decode_record(int(line["record"], 16)) for line in lines]

    def put_record(self, lines, index, record):
        lines[index]["record"] = "%032x" % frames.encode_record(record)
        write_lines(self.file("trace.jsonl"), lines)

    def assert_fails(self, text, status=EXIT_MISMATCH):
        result, output, _ = check(self.path)
        self.assertEqual(result, status, output)
        self.assertIn(text, output)


class CorrectRuns(RunTest):
    def test_basic(self):
        self.path = built("basic")
        status, output, checker = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        self.assertEqual(checker.counts["fragments judged"], 96)
        self.assertEqual(checker.counts["symbols released"], 8)

    def test_rich(self):
        status, output, checker = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        counts = checker.counts
        self.assertEqual((counts["late"], counts["early"], counts["expired"]), (7, 4, 2))
        self.assertEqual(checker.reasons[frames.HOLD], 1)
        self.assertEqual(checker.reasons[frames.LANE_BUDGET], 1)
        self.assertEqual(counts["missing marks"], 38)
        self.assertGreater(checker.link_counts[0]["unexpected"], 0)

    def test_wrap(self):
        self.path = built("wrap")
        config = read_json(self.file("config.json"))
        self.assertGreater(config["timebase"][0]["air_time"], 0xFFFF0000)
        status, output, checker = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        self.assertEqual(checker.counts["expired"], 2)

    def test_loss(self):
        self.path = built("loss")
        status, output, checker = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        self.assertEqual(checker.reasons[frames.NOT_ACQUIRED], 18)
        self.assertEqual(checker.counts["link events"], 20)


class Disturbances(RunTest):
    def test_carrier_loss(self):
        self.path = built("carrier")
        status, output, checker = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        self.assertEqual(checker.reasons[frames.NOT_ACQUIRED], 9)
        self.assertEqual(checker.estimators[3].state, frames.LINK_ACQUIRED)

    def test_carrier_event_missing(self):
        shutil.rmtree(self.path)
        shutil.copytree(built("carrier"), self.path)
        config = read_json(self.file("config.json"))
        config["events"] = [event for event in config["events"] if event["kind"] != "carrier"]
        write_json(self.file("config.json"), config)
        self.assert_fails("without a matching stimulus event")

    def test_rx_reset(self):
        self.path = built("rx_reset")
        status, output, checker = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        self.assertEqual(checker.counts["fragments judged"], 119)

    def test_rx_reset_unannounced(self):
        shutil.rmtree(self.path)
        shutil.copytree(built("rx_reset"), self.path)
        config = read_json(self.file("config.json"))
        config["events"] = [event for event in config["events"] if event["kind"] != "reset"]
        write_json(self.file("config.json"), config)
        self.assert_fails("has no trace record")

    def test_drops_allowed(self):
        self.path = built("drops")
        status, output, checker = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        self.assertEqual([checker.reasons[reason] for reason in (frames.NO_SPACE, frames.OVER_QUOTA,
                          frames.NO_DESCRIPTOR)], [1, 1, 1])

    def test_drops_refused(self):
        shutil.rmtree(self.path)
        shutil.copytree(built("drops"), self.path)
        config = read_json(self.file("config.json"))
        config["expect_no_drop"] = True
        write_json(self.file("config.json"), config)
        self.assert_fails("reason no space, expected stored")


class CorruptedTrace(RunTest):
    def first(self, records, kind, test=lambda record: True):
        return next(index for index, record in enumerate(records)
                    if isinstance(record, kind) and test(record))

    def test_late_flag(self):
        lines, records = self.records()
        index = self.first(records, frames.FragmentRecord, lambda record: record.late and record.stored)
        records[index].late = False
        self.put_record(lines, index, records[index])
        self.assert_fails("flags late/early/expired/stored 0001, expected 1001")

    def test_drop_when_none_allowed(self):
        lines, records = self.records()
        index = self.first(records, frames.FragmentRecord, lambda record: record.stored)
        records[index].stored = False
        records[index].reason = frames.NO_SPACE
        self.put_record(lines, index, records[index])
        self.assert_fails("reason no space, expected stored")

    def test_estimate(self):
        lines, records = self.records()
        index = self.first(records, frames.ExchangeRecord, lambda record: record.result == frames.ACCEPTED)
        records[index].estimate += 1
        self.put_record(lines, index, records[index])
        self.assert_fails("estimate")

    def test_unexpected_taken(self):
        lines, records = self.records()
        index = self.first(records, frames.ExchangeRecord, lambda record: record.result == frames.UNEXPECTED)
        records[index].result = frames.ACCEPTED
        self.put_record(lines, index, records[index])
        self.assert_fails("result accepted, expected unexpected")

    def test_acquisition_count(self):
        lines, records = self.records()
        index = self.first(records, frames.EventRecord, lambda record: record.cause == frames.CAUSE_ACQUIRED)
        records[index].frames += 1
        self.put_record(lines, index, records[index])
        self.assert_fails("expected ACQUIRED event")

    def test_arrival_far_from_pins(self):
        lines, records = self.records()
        index = self.first(records, frames.FragmentRecord)
        records[index].arrival += 10
        self.put_record(lines, index, records[index])
        self.assert_fails("ticks from the pins")

    def test_missing_record(self):
        lines = self.lines("trace.jsonl")
        _, records = self.records()
        index = self.first(records, frames.FragmentRecord)
        del lines[index]
        write_lines(self.file("trace.jsonl"), lines)
        self.assert_fails("next record")

    def test_extra_record(self):
        lines, records = self.records()
        index = self.first(records, frames.FragmentRecord)
        lines.append(dict(lines[index], time_ps=lines[-1]["time_ps"]))
        write_lines(self.file("trace.jsonl"), lines)
        self.assert_fails("without a frame")

    def test_lost_records(self):
        data = read_json(self.file("registers_end.json"))
        data["registers"]["COUNT[8]"] = 3
        write_json(self.file("registers_end.json"), data)
        self.assert_fails("trace records lost")

    def test_final_estimate(self):
        data = read_json(self.file("registers_end.json"))
        data["registers"]["LINK_ESTIMATE[4]"] += 16
        write_json(self.file("registers_end.json"), data)
        self.assert_fails("link 4 estimate")


class CorruptedEgress(RunTest):
    def lane(self, lines, link):
        return [index for index, line in enumerate(lines) if line["link"] == link]

    def test_missing_mark_dropped(self):
        lines = self.lines("egress.jsonl")
        index = next(index for index, line in enumerate(lines)
                     if line["link"] == 6 and bytes.fromhex(line["header"])[4] == frames.FLAG_MISSING
                     and bytes.fromhex(line["header"])[21] == 3)
        del lines[index]
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("lacks line 2")

    def test_symbols_swapped(self):
        lines = self.lines("egress.jsonl")
        lane = self.lane(lines, 3)
        first, second = lane[0], lane[1]
        lines[first]["header"], lines[second]["header"] = lines[second]["header"], lines[first]["header"]
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("after")

    def test_lane_late_by_a_cycle(self):
        lines = self.lines("egress.jsonl")
        lane = self.lane(lines, 5)
        for index in lane[lane.index(lane[-1]) - 2:]:
            lines[index]["start_ps"] += 25000
        lines.sort(key=lambda line: line["start_ps"])
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("over one core cycle")

    def test_side_skew(self):
        lines = self.lines("egress.jsonl")
        for line in lines:
            if line["side"] == "right":
                line["start_ps"] += 2000
        lines.sort(key=lambda line: line["start_ps"])
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("over one bit time")

    def test_offset_drift(self):
        lines = self.lines("egress.jsonl")
        for line in lines[len(lines) // 2:]:
            line["start_ps"] += 30000
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("release offset varies")

    def test_payload(self):
        lines = self.lines("egress.jsonl")
        index = next(index for index, line in enumerate(lines) if line["payload_bytes"])
        lines[index]["payload_ok"] = False
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("payload differs")

    def test_crc(self):
        lines = self.lines("egress.jsonl")
        lines[3]["crc_ok"] = False
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("CRC error")

    def test_late_flag_lost(self):
        lines = self.lines("egress.jsonl")
        index = next(index for index, line in enumerate(lines)
                     if bytes.fromhex(line["header"])[4] == frames.FLAG_LATE)
        header = bytearray.fromhex(lines[index]["header"])
        header[4] = 0
        lines[index]["header"] = header.hex()
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("header")

    def test_idle_violation(self):
        lines = self.lines("egress.jsonl")
        lines[10]["violations"] = ["idle"]
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("lane violations: idle")

    def test_recording_too_short(self):
        lines = self.lines("egress.jsonl")
        last = lines[-1]["start_ps"]
        lines = [line for line in lines if line["start_ps"] < last - 30_000_000]
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("never sent symbol")


class DescriptorErrors(RunTest):
    # an uncorrectable descriptor named by a memory_error event at its
    # fragment's egress line
    def damage(self, memory, payload_ok, crc_ok):
        lines = self.lines("egress.jsonl")
        index = next(index for index, line in enumerate(lines) if line["payload_bytes"])
        raw = bytearray(bytes.fromhex(lines[index]["header"]))
        header = frames.decode_egress_header(bytes(raw))
        raw[4] |= frames.FLAG_ECC
        lines[index]["header"] = raw.hex()
        lines[index]["payload_ok"] = payload_ok
        lines[index]["crc_ok"] = crc_ok
        write_lines(self.file("egress.jsonl"), lines)
        config = read_json(self.file("config.json"))
        config["events"].append({"time_ps": config["timebase"][0]["time_ps"], "kind": "memory_error",
                                 "memory": memory, "error": "double", "link": header.link,
                                 "seq": header.seq, "symbol_time": header.symbol_time})
        config["events"].sort(key=lambda event: event["time_ps"])
        write_json(self.file("config.json"), config)

    def assert_passes(self):
        status, output, _ = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)

    def test_pages_from_copy(self):
        self.damage("sorter_descriptor_pages", True, False)
        self.assert_passes()

    def test_pages_from_copy_good_crc(self):
        self.damage("sorter_descriptor_pages", True, True)
        self.assert_fails("uncorrectable descriptor has a good CRC")

    def test_pages_from_copy_wrong_payload(self):
        self.damage("sorter_descriptor_pages", False, False)
        self.assert_fails("payload differs")

    def test_both_copies(self):
        self.damage("sorter_descriptor_both", False, False)
        self.assert_passes()

    def test_both_copies_good_crc(self):
        self.damage("sorter_descriptor_both", False, True)
        self.assert_fails("uncorrectable descriptor has a good CRC")

    def test_other_fragment_wrong_payload(self):
        self.damage("sorter_descriptor_pages", True, False)
        lines = self.lines("egress.jsonl")
        index = [index for index, line in enumerate(lines) if line["payload_bytes"]][1]
        lines[index]["payload_ok"] = False
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("payload differs")

    def test_flag_missing(self):
        self.damage("sorter_descriptor_pages", True, False)
        lines = self.lines("egress.jsonl")
        index = next(index for index, line in enumerate(lines) if line["payload_bytes"])
        raw = bytearray(bytes.fromhex(lines[index]["header"]))
        raw[4] &= ~frames.FLAG_ECC & 0xFF
        lines[index]["header"] = raw.hex()
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("header")

    def test_allocation_entry(self):
        config = read_json(self.file("config.json"))
        for memory in ("store_alloc", "store_alloc_both"):
            config["events"].append({"time_ps": config["timebase"][0]["time_ps"],
                                     "kind": "memory_error", "memory": memory, "error": "double",
                                     "link": -1, "seq": -1, "symbol_time": -1})
        config["events"].sort(key=lambda event: event["time_ps"])
        write_json(self.file("config.json"), config)
        self.assert_passes()


class AirTimeLoad(RunTest):
    scenario = "air_load"

    def last_symbol(self):
        # the last stored symbol, which the lanes send after the load
        load_ps = read_json(self.file("config.json"))["timebase"][1]["time_ps"]
        lines = self.lines("egress.jsonl")
        held = [line for line in lines if line["start_ps"] > load_ps and line["payload_bytes"]]
        return lines, load_ps, bytes.fromhex(held[0]["header"])[8:12]

    def test_symbols_sent_across_the_load(self):
        _, load_ps, symbol = self.last_symbol()
        status, output, checker = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        self.assertEqual(checker.counts["egress fragments"], 168)
        self.assertEqual(checker.counts["symbols released"], 14)
        self.assertIn((0, int.from_bytes(symbol, "big")), checker.lists)

    def test_symbol_lost_at_the_load(self):
        lines, load_ps, symbol = self.last_symbol()
        lines = [line for line in lines if not (line["link"] == 2 and bytes.fromhex(line["header"])[8:12] == symbol)]
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("lane 2 never sent symbol 0x%s" % symbol.hex())


    def load_at_take(self):
        # the same mapping of the new time base, with the load one tick after
        # the last symbol's take
        config = read_json(self.file("config.json"))
        entry = config["timebase"][1]
        entry["time_ps"] -= 59 * 20000
        entry["air_time"] -= 59
        write_json(self.file("config.json"), config)

    def test_symbol_taken_at_the_load(self):
        self.load_at_take()
        status, output, _ = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)

    def test_symbol_taken_at_the_load_on_some_lanes(self):
        self.load_at_take()
        lines, load_ps, symbol = self.last_symbol()
        lines = [line for line in lines if not (line["link"] == 5 and bytes.fromhex(line["header"])[8:12] == symbol)]
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("symbol 0x%s taken at an air_time load is sent on lanes 0 1 2 3 4 6 7 only" % symbol.hex())


class CoreReset(RunTest):
    scenario = "core_reset"

    def shift_after_reset(self, shift_ps):
        reset_ps = read_json(self.file("config.json"))["timebase"][1]["time_ps"]
        lines = self.lines("egress.jsonl")
        for line in lines:
            if line["start_ps"] > reset_ps:
                line["start_ps"] += shift_ps
        write_lines(self.file("egress.jsonl"), lines)

    def test_events_in_their_epoch(self):
        status, output, checker = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        self.assertEqual(checker.counts["link events"], 32)
        self.assertEqual(checker.counts["symbols released"], 16)
        self.assertEqual(checker.reasons[frames.DISABLED], 1)
        self.assertEqual([estimator.state for estimator in checker.estimators], [frames.LINK_ACQUIRED] * 8)

    def test_rebase_step_of_one_edge_period(self):
        self.shift_after_reset(20000 // 6)
        status, output, _ = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)

    def test_rebase_step_of_two_sclk_periods(self):
        self.shift_after_reset(2 * 20000 // 3)
        self.assert_fails("release offset steps by 13333 ps at a rebase on lane 0, more than one sclk period")

    def test_rebase_step_off_the_edge_grid(self):
        self.shift_after_reset(1000)
        self.assert_fails("release offset steps by 1000 ps at a rebase on lane 0, not a whole number")

    def test_rebase_step_of_one_tick(self):
        self.shift_after_reset(20000)
        self.assert_fails("release offset steps by 20000 ps at a rebase")

    def test_reset_value_deadline(self):
        lines, records = self.records()
        index = next(index for index, record in enumerate(records)
                     if isinstance(record, frames.FragmentRecord) and record.seq == scenarios.RESET_FRAGMENT["seq"])
        records[index].deadline = u32(scenarios.RESET_FRAGMENT["symbol_time"] + 1500)
        self.put_record(lines, index, records[index])
        self.assert_fails("deadline 0x%08x, expected 0x%08x" % (records[index].deadline,
                          scenarios.RESET_FRAGMENT["symbol_time"] + 5700))

    def test_parameters_not_written_again(self):
        config = read_json(self.file("config.json"))
        config["events"] = [event for event in config["events"] if event["name" if "name" in event else "kind"]
                            not in PARAMETER_REGISTERS]
        write_json(self.file("config.json"), config)
        self.assert_fails("before every parameter register was written again", EXIT_UNUSABLE)


class TransmitReset(RunTest):
    scenario = "basic"
    link = 2
    number = 5

    def lose_request(self, cut):
        # the request of one exchange is issued during a transmit reset
        requests = self.lines("requests.jsonl")
        index = next(index for index, line in enumerate(requests)
                     if line["link"] == self.link and line["exchange_seq"] == self.number)
        time_ps = requests[index]["time_ps"]
        if cut:
            requests[index].update(exchange_seq=0, t1=0, fcs_ok=False)
        else:
            del requests[index]
        write_lines(self.file("requests.jsonl"), requests)
        stimulus = [line for line in self.lines("stimulus.jsonl")
                    if not (line["link"] == self.link and line.get("exchange_seq") == self.number)]
        write_lines(self.file("stimulus.jsonl"), stimulus)
        data = read_json(self.file("registers_end.json"))
        data["registers"]["LINK_COUNT[%d][0]" % self.link] -= 1
        data["registers"]["LINK_COUNT[%d][8]" % self.link] -= 1
        write_json(self.file("registers_end.json"), data)
        lines, records = self.records()
        kept = [line for line, record in zip(lines, records)
                if not (isinstance(record, frames.ExchangeRecord) and record.link == self.link
                        and record.exchange_seq == self.number)]
        write_lines(self.file("trace.jsonl"), kept)
        config = read_json(self.file("config.json"))
        config["events"].append({"time_ps": time_ps + 300_000, "kind": "reset", "domain": "tx",
                                 "end_ps": time_ps + 2_300_000})
        config["events"].sort(key=lambda event: event["time_ps"])
        write_json(self.file("config.json"), config)

    def test_request_never_sent(self):
        self.lose_request(cut=False)
        status, output, _ = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)

    def test_request_cut(self):
        self.lose_request(cut=True)
        status, output, _ = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)


class UnusableRuns(RunTest):
    scenario = "basic"

    def test_missing_file(self):
        os.remove(self.file("egress.jsonl"))
        self.assert_fails("egress.jsonl: missing", EXIT_UNUSABLE)

    def test_unparsable_line(self):
        with open(self.file("trace.jsonl"), "a") as handle:
            handle.write("{\"record\": \n")
        self.assert_fails("not valid JSON", EXIT_UNUSABLE)

    def test_empty_line(self):
        with open(self.file("stimulus.jsonl"), "a") as handle:
            handle.write("\n")
        self.assert_fails("empty line", EXIT_UNUSABLE)

    def test_bad_hex(self):
        lines = self.lines("trace.jsonl")
        lines[0]["record"] = "z" * 32
        write_lines(self.file("trace.jsonl"), lines)
        self.assert_fails("not hex", EXIT_UNUSABLE)

    def test_kind_disagrees(self):
        lines = self.lines("stimulus.jsonl")
        lines[0]["frame_bytes"] += 1
        write_lines(self.file("stimulus.jsonl"), lines)
        self.assert_fails("parses as 'other'", EXIT_UNUSABLE)

    def test_missing_register(self):
        config = read_json(self.file("config.json"))
        del config["registers"]["HOLD_LIMIT"]
        write_json(self.file("config.json"), config)
        self.assert_fails("HOLD_LIMIT", EXIT_UNUSABLE)

    def test_empty_run(self):
        for name in ("stimulus.jsonl", "requests.jsonl", "trace.jsonl", "egress.jsonl"):
            write_lines(self.file(name), [])
        self.assert_fails("nothing compared", EXIT_UNUSABLE)


class ControlFragments(RunTest):
    scenario = "classes"

    def lane(self, link, symbol_number):
        config = read_json(self.file("config.json"))
        symbol = u32(config["registers"]["SYMBOL_ORIGIN"] + symbol_number * 6000)
        return [frames.decode_egress_header(bytes.fromhex(line["header"]))
                for line in self.lines("egress.jsonl")
                if line["link"] == link and frames.decode_egress_header(bytes.fromhex(line["header"])).symbol_time == symbol]

    def control_marks(self, headers):
        return [(header.frag_index, header.frag_count) for header in headers
                if header.flags == frames.FLAG_MISSING | frames.FLAG_CONTROL]

    def test_passes(self):
        status, output, checker = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        self.assertEqual(checker.counts["control fragments"], 6)
        self.assertEqual(checker.counts["control marks"], 6)
        self.assertEqual(checker.reasons[frames.LANE_BUDGET], 3)
        self.assertEqual(checker.class_counts[1]["data refused"], 0)
        self.assertEqual(checker.class_counts[1]["control refused"], 1)

    def test_lane_budget_data_first(self):
        status, output, checker = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        headers = self.lane(0, 1)
        self.assertEqual([header.seq for header in headers], [9] + list(range(8)) + [0, 0])
        self.assertEqual([(header.flags, header.frag_index, header.frag_count) for header in headers[-2:]],
                         [(frames.FLAG_MISSING | frames.FLAG_CONTROL, 1, 2), (frames.FLAG_MISSING, 8, 10)])
        self.assertEqual(sum(40 + header.length for header in headers), 9656)

    def test_lane_budget_control_first(self):
        headers = self.lane(0, 2)
        self.assertEqual([header.seq for header in headers], list(range(10, 18)) + [0, 0])
        self.assertEqual([(header.frag_index, header.frag_count) for header in headers[-2:]], [(1, 2), (7, 10)])
        lines, records = self.records()
        refused = [record.seq for record in records
                   if isinstance(record, frames.FragmentRecord) and record.reason == frames.LANE_BUDGET]
        self.assertEqual(refused, [8, 18, 19])
        status, output, _ = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)

    def test_lost_control_fragment(self):
        # by an FCS error, by expiry and by a refusal: one control mark each
        status, output, _ = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        for number in (1, 2, 3):
            headers = self.lane(1, number)
            self.assertEqual(self.control_marks(headers), [(0, 1)])
            self.assertEqual(len(headers), 3)

    def test_control_mark_dropped(self):
        lines = self.lines("egress.jsonl")
        index = next(index for index, line in enumerate(lines) if line["link"] == 1
                     and bytes.fromhex(line["header"])[4] == frames.FLAG_MISSING | frames.FLAG_CONTROL)
        del lines[index]
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("lacks line 2")

    def test_symbol_without_control(self):
        self.assertEqual([header.flags for header in self.lane(2, 1)], [0, 0])
        self.assertEqual([header.flags for header in self.lane(2, 3)], [frames.FLAG_CONTROL])
        empty = self.lane(2, 2)
        self.assertEqual([(header.flags, header.frag_index, header.frag_count) for header in empty],
                         [(frames.FLAG_MISSING, 0, 0)])
        status, output, _ = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)

    def test_count_0_mark_dropped(self):
        lines = self.lines("egress.jsonl")
        empty = self.lane(2, 2)[0]
        lines = [line for line in lines if not (line["link"] == 2 and
                 frames.decode_egress_header(bytes.fromhex(line["header"])).symbol_time == empty.symbol_time)]
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("lane 2 skipped symbol")

    def test_control_between_data(self):
        headers = self.lane(3, 1)
        self.assertEqual([(header.seq, header.flags) for header in headers],
                         [(3001, frames.FLAG_CONTROL), (3000, 0), (3002, 0)])
        self.assertEqual(self.control_marks(self.lane(3, 2)), [(0, 15)])

    def test_order_swapped(self):
        lines = self.lines("egress.jsonl")
        lane = [index for index, line in enumerate(lines) if line["link"] == 3]
        first, second = lane[1], lane[2]
        lines[first]["header"], lines[second]["header"] = lines[second]["header"], lines[first]["header"]
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("header")

    def test_egress_control_flag(self):
        lines = self.lines("egress.jsonl")
        index = next(index for index, line in enumerate(lines)
                     if bytes.fromhex(line["header"])[4] == frames.FLAG_CONTROL)
        header = bytearray.fromhex(lines[index]["header"])
        header[4] = 0
        lines[index]["header"] = header.hex()
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("header")

    def test_record_class(self):
        lines, records = self.records()
        index = next(index for index, record in enumerate(records)
                     if isinstance(record, frames.FragmentRecord) and record.control)
        records[index].control = False
        self.put_record(lines, index, records[index])
        self.assert_fails("class data, expected control")

    def test_class_counters(self):
        data = read_json(self.file("registers_end.json"))
        self.assertEqual([data["registers"]["CLASS_COUNT[1][%d]" % k] for k in range(8)],
                         [0, 1, 0, 1, 1, 3, 0, 2])
        for name, step in (("CLASS_COUNT[0][0]", 1), ("CLASS_COUNT[1][3]", -1), ("CLASS_COUNT[1][4]", 1),
                           ("CLASS_COUNT[1][5]", 1)):
            changed = json.loads(json.dumps(data))
            changed["registers"][name] += step
            write_json(self.file("registers_end.json"), changed)
            self.assert_fails("%s = " % name)

    def test_data_marks_bound(self):
        data = read_json(self.file("registers_end.json"))
        data["registers"]["CLASS_COUNT[2][7]"] += 5
        write_json(self.file("registers_end.json"), data)
        status, output, _ = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        data["registers"]["CLASS_COUNT[2][7]"] -= 6
        write_json(self.file("registers_end.json"), data)
        self.assert_fails("CLASS_COUNT[2][7] = 2, expected at least 3")

    def test_symbols_released_bound(self):
        # release stays on at the end, so symbols go on while the registers are read
        data = read_json(self.file("registers_end.json"))
        self.assertEqual(data["registers"]["COUNT[14]"], 5)
        for name, step in (("COUNT[14]", 3), ("LINK_COUNT[2][14]", 2)):
            changed = json.loads(json.dumps(data))
            changed["registers"][name] += step
            write_json(self.file("registers_end.json"), changed)
            status, output, _ = check(self.path)
            self.assertEqual(status, EXIT_PASS, output)
        for name, text in (("COUNT[14]", "COUNT[14] = 4, expected at least 5"),
                           ("LINK_COUNT[2][14]", "LINK_COUNT[2][14] = 2, expected at least 3")):
            changed = json.loads(json.dumps(data))
            changed["registers"][name] -= 1
            write_json(self.file("registers_end.json"), changed)
            self.assert_fails(text)

    def test_response_counters(self):
        # responses accepted and outliers are exact against the exchange results
        data = read_json(self.file("registers_end.json"))
        for name in ("LINK_COUNT[2][8]", "LINK_COUNT[2][10]"):
            changed = json.loads(json.dumps(data))
            changed["registers"][name] += 1
            write_json(self.file("registers_end.json"), changed)
            self.assert_fails("%s = " % name)

    def test_class_counters_absent(self):
        data = read_json(self.file("registers_end.json"))
        data["registers"] = {name: value for name, value in data["registers"].items()
                             if not name.startswith("CLASS_COUNT")}
        write_json(self.file("registers_end.json"), data)
        status, output, _ = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        data["registers"]["CLASS_COUNT[0][0]"] = 0
        write_json(self.file("registers_end.json"), data)
        self.assert_fails("CLASS_COUNT[0][1]", EXIT_UNUSABLE)

    def test_stimulus_without_class_keys(self):
        # a line that lacks the keys is a data fragment
        lines = self.lines("stimulus.jsonl")
        for line in lines:
            line.pop("control", None)
            line.pop("other_count", None)
        write_lines(self.file("stimulus.jsonl"), lines)
        self.assert_fails("disagrees with the header", EXIT_UNUSABLE)

    def test_stimulus_class_disagrees(self):
        lines = self.lines("stimulus.jsonl")
        index = next(index for index, line in enumerate(lines) if line.get("other_count"))
        lines[index]["other_count"] += 1
        write_lines(self.file("stimulus.jsonl"), lines)
        self.assert_fails("'other_count' disagrees with the header", EXIT_UNUSABLE)


class ReleaseCut(RunTest):
    # Link 2 stores two control fragments and one data fragment in symbols 2
    # to 4, so its lane sends four lines with the control mark last.
    def setUp(self):
        self.directory = tempfile.mkdtemp(prefix="fhmodel_case_")
        self.path = os.path.join(self.directory, "run")
        self.builder = RunBuilder()
        for number in (2, 3, 4):
            self.builder.plan[(2, number)] = [(-900, 0, 3, True, 1), (-450, 1, 3, True, 1), (0, 0, 1, False, 3)]

    def symbol(self, number):
        return u32(self.builder.start + 3000 + number * self.builder.registers["SYMBOL_PERIOD"])

    def release(self, number):
        return self.symbol(number) + self.builder.registers["DEADLINE_OFFSET"] + RELEASE_LATENCY

    def build(self, sending, release_off=True):
        # release_enable cleared while the lanes send the first line of symbol 3
        if release_off:
            self.builder.release_off_at = self.release(3) + 200
        self.builder.sending = sending
        self.builder.build(self.path)

    def sent(self, link, number):
        return [line for line in self.lines("egress.jsonl") if line["link"] == link
                and frames.decode_egress_header(bytes.fromhex(line["header"])).symbol_time == self.symbol(number)]

    def side_reset(self, number):
        config = read_json(self.file("config.json"))
        start = self.builder.ps(self.release(number) + 200)
        config["events"].append({"time_ps": start, "kind": "reset", "domain": "sclk_left", "end_ps": start + 200_000})
        config["events"].sort(key=lambda event: event["time_ps"])
        write_json(self.file("config.json"), config)

    def assert_passes(self):
        status, output, _ = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)

    def test_first_lines(self):
        for count in (1, 2, 3):
            with self.subTest(lines=count):
                self.build({(2, 3): lambda headers: headers[:count]})
                self.assertEqual(len(self.sent(2, 3)), count)
                self.assertEqual(self.sent(2, 4), [])
                self.assert_passes()

    def test_first_line_on_every_lane(self):
        self.build({(link, 3): lambda headers: headers[:1] for link in range(8)})
        self.assertEqual([len(self.sent(link, 3)) for link in range(8)], [1] * 8)
        self.assert_passes()

    def test_whole(self):
        self.build({})
        self.assertEqual(len(self.sent(2, 3)), 4)
        self.assert_passes()

    def test_nothing(self):
        self.build({(2, 3): lambda headers: []})
        self.assertEqual(self.sent(2, 3), [])
        self.assertEqual(len(self.sent(2, 2)), 4)
        self.assert_passes()

    def test_second_control_only(self):
        self.build({(2, 3): lambda headers: headers[1:2]})
        self.assert_fails("lane 2 symbol 0x%08x line 0 header" % self.symbol(3))

    def test_data_without_control(self):
        self.build({(2, 3): lambda headers: headers[:1] + headers[2:3]})
        self.assert_fails("lane 2 symbol 0x%08x line 1 header" % self.symbol(3))

    def test_mark_after_cut(self):
        def cut(headers):
            first = frames.decode_egress_header(headers[0])
            return headers[:1] + [release.mark(2, first.symbol_time, first.deadline, True, 1, 3)]

        self.build({(2, 3): cut})
        header = bytes.fromhex(self.sent(2, 3)[1]["header"])
        self.assertEqual(header[4], frames.FLAG_MISSING | frames.FLAG_CONTROL)
        self.assert_fails("lane 2 symbol 0x%08x line 1 header %s" % (self.symbol(3), header.hex()))

    def test_due_symbol_short(self):
        self.build({(2, 2): lambda headers: headers[:1]})
        self.assert_fails("lane 2 symbol 0x%08x lacks line 1" % self.symbol(2))

    def test_cut_by_the_end(self):
        # the recording rule fails this run too, so the test looks for the cut itself
        self.builder.end_at = self.release(4) + 1200
        self.build({(2, 4): lambda headers: headers[:1]}, release_off=False)
        self.assertEqual(len(self.sent(2, 4)), 1)
        self.assert_fails("lane 2 symbol 0x%08x lacks line 1" % self.symbol(4))

    def test_side_reset(self):
        for name, sending in (("whole", lambda headers: headers), ("absent", lambda headers: [])):
            with self.subTest(name):
                self.build({(2, 3): sending}, release_off=False)
                self.side_reset(3)
                self.assert_passes()

    def test_cut_by_side_reset(self):
        self.build({(2, 3): lambda headers: headers[:1]}, release_off=False)
        self.side_reset(3)
        self.assert_fails("lane 2 symbol 0x%08x lacks line 1" % self.symbol(3))

    def test_counts_exact_after_release_off(self):
        # release is off a period before the end, so every mark and symbol counted was recorded
        self.build({(2, 3): lambda headers: headers[:2]})
        self.assert_passes()
        data = read_json(self.file("registers_end.json"))
        for name in ("CLASS_COUNT[2][5]", "CLASS_COUNT[2][7]", "LINK_COUNT[2][14]", "COUNT[14]"):
            for step in (1, -1):
                with self.subTest(name=name, step=step):
                    changed = json.loads(json.dumps(data))
                    changed["registers"][name] += step
                    write_json(self.file("registers_end.json"), changed)
                    self.assert_fails("%s = %d, expected %d" % (name, data["registers"][name] + step,
                                                                 data["registers"][name]))

    def test_marks_of_a_side_reset(self):
        # the lines of the symbols a side reset cuts are not recorded, but
        # their marks may have left and been counted
        self.build({})
        self.side_reset(3)
        data = read_json(self.file("registers_end.json"))
        data["registers"]["CLASS_COUNT[2][7]"] += 4
        write_json(self.file("registers_end.json"), data)
        self.assert_passes()
        data["registers"]["CLASS_COUNT[2][7]"] += 1
        write_json(self.file("registers_end.json"), data)
        self.assert_fails("CLASS_COUNT[2][7] = ")

    def test_cut_at_the_load(self):
        shutil.copytree(built("air_load"), self.path)
        load_ps = read_json(self.file("config.json"))["timebase"][1]["time_ps"]
        lines = self.lines("egress.jsonl")
        symbol = next(bytes.fromhex(line["header"])[8:12] for line in lines
                      if line["start_ps"] > load_ps and line["payload_bytes"])
        lane = [line for line in lines if line["link"] == 2 and bytes.fromhex(line["header"])[8:12] == symbol]
        self.assertEqual(len(lane), 3)
        lines = [line for line in lines if line not in lane[1:]]
        write_lines(self.file("egress.jsonl"), lines)
        self.assert_fails("lane 2 symbol 0x%s lacks line 1" % symbol.hex())


class ListInsertError(RunTest):
    # Every link sends three data fragments per symbol. A double error in
    # the list entry of link 2 and symbol 2 is read by the insertion that
    # the memory_error event names.
    def setUp(self):
        self.directory = tempfile.mkdtemp(prefix="fhmodel_case_")
        self.path = os.path.join(self.directory, "run")
        self.builder = RunBuilder()

    def seqs(self, link, number):
        first = 1000 * link + sum(len(self.builder.fragments_for(link, earlier)) for earlier in range(1, number))
        return [first + index for index in range(len(self.builder.fragments_for(link, number)))]

    def symbol(self, number):
        return u32(self.builder.start + 3000 + number * self.builder.registers["SYMBOL_PERIOD"])

    def build(self, named, refused, sending=None):
        self.builder.list_refused = set(refused)
        self.builder.sending = sending or {}
        self.builder.build(self.path)

        # the event is recorded as the named insertion reads the entry
        frame = next(line for line in self.lines("stimulus.jsonl")
                     if line["link"] == 2 and line.get("seq") == named)
        self.assertEqual(frame["symbol_time"], self.symbol(2))
        config = read_json(self.file("config.json"))
        config["events"].append({"time_ps": frame["end_ps"], "kind": "memory_error",
                                 "memory": "sorter_list_insert", "error": "double", "link": 2,
                                 "seq": named, "symbol_time": self.symbol(2)})
        config["events"].sort(key=lambda event: event["time_ps"])
        write_json(self.file("config.json"), config)

    def reasons(self, link, number):
        seqs = self.seqs(link, number)
        _, records = self.records()
        found = {record.seq: record.reason for record in records
                 if isinstance(record, frames.FragmentRecord) and record.link == link and record.seq in seqs}
        return [found.get(seq) for seq in seqs]

    def assert_passes(self):
        status, output, checker = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        return checker

    def test_later_fragments_refused(self):
        first, second, third = self.seqs(2, 2)
        self.build(second, {(2, second), (2, third)})
        self.assertEqual(self.reasons(2, 2), [frames.STORED, frames.LIST_ECC, frames.LIST_ECC])
        checker = self.assert_passes()
        self.assertEqual(checker.reasons[frames.LIST_ECC], 2)
        self.assertEqual(checker.class_counts[2]["data refused"], 2)

    def test_later_fragment_stored(self):
        first, second, third = self.seqs(2, 2)
        self.build(second, {(2, second)})
        self.assertEqual(self.reasons(2, 2), [frames.STORED, frames.LIST_ECC, frames.STORED])
        self.assert_fails("seq %d reason stored, expected list table ECC" % third)

    def test_named_last(self):
        first, second, third = self.seqs(2, 2)
        self.build(third, {(2, third)})
        self.assertEqual(self.reasons(2, 2), [frames.STORED, frames.STORED, frames.LIST_ECC])
        self.assert_passes()

    def test_named_last_refuses_earlier(self):
        first, second, third = self.seqs(2, 2)
        self.build(third, {(2, second)})
        self.assertEqual(self.reasons(2, 2), [frames.STORED, frames.LIST_ECC, frames.STORED])
        self.assert_fails("seq %d reason list table ECC, expected stored" % second)

    def test_next_symbol(self):
        first, second, third = self.seqs(2, 2)
        self.build(second, {(2, second), (2, third)})
        self.assertEqual(self.reasons(2, 3), [frames.STORED] * 3)
        self.assertEqual(self.reasons(3, 2), [frames.STORED] * 3)
        self.assert_passes()

    def test_next_symbol_refused(self):
        first, second, third = self.seqs(2, 2)
        for link, number in ((2, 3), (3, 2)):
            with self.subTest(link=link, symbol=number):
                other = self.seqs(link, number)[0]
                self.build(second, {(2, second), (2, third), (link, other)})
                self.assertEqual(self.reasons(link, number)[0], frames.LIST_ECC)
                self.assert_fails("seq %d reason list table ECC, expected stored" % other)

    def test_lane_budget(self):
        # the lane budget admits only the first fragment of each symbol
        self.builder.registers["LANE_BUDGET"] = 2 * 1064 - 1
        first, second, third = self.seqs(2, 2)
        self.build(second, set())
        self.assertEqual(self.reasons(2, 2), [frames.STORED, frames.LANE_BUDGET, frames.LANE_BUDGET])
        self.assert_fails("seq %d reason lane budget, expected list table ECC" % third)

        self.build(second, {(2, second), (2, third)})
        self.assertEqual(self.reasons(2, 2), [frames.STORED, frames.LIST_ECC, frames.LIST_ECC])
        self.assert_passes()

    def test_lane_any_lines(self):
        first, second, third = self.seqs(2, 2)
        for name, sending in (("none", lambda headers: []), ("first", lambda headers: headers[:1])):
            with self.subTest(name):
                self.build(second, {(2, second), (2, third)}, {(2, 2): sending})
                self.assert_passes()


class OlderRunDirectory(RunTest):
    scenario = "basic"

    def test_without_class_keys(self):
        lines = self.lines("stimulus.jsonl")
        for line in lines:
            line.pop("control", None)
            line.pop("other_count", None)
        write_lines(self.file("stimulus.jsonl"), lines)
        data = read_json(self.file("registers_end.json"))
        data["registers"] = {name: value for name, value in data["registers"].items()
                             if not name.startswith("CLASS_COUNT")}
        write_json(self.file("registers_end.json"), data)
        status, output, checker = check(self.path)
        self.assertEqual(status, EXIT_PASS, output)
        self.assertEqual(checker.counts["control fragments"], 0)
        self.assertEqual(checker.counts["missing marks"], 32)


if __name__ == "__main__":
    unittest.main()
