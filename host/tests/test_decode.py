import csv
import io
import json
import os

from fhhost import trace
from fhmodel import frames

from .helpers import ToolCase, number
from .scenario import record_bytes

FRAGMENT = frames.FragmentRecord(5, True, False, True, False, 1, 7, 0x89ABCDEF, 0xFFFFFF00,
                                 0x00001000, False)
CONTROL = frames.FragmentRecord(2, False, True, False, True, 0, 254, 12, 1000, 8000, True)
REFUSED = frames.FragmentRecord(0, False, False, False, False, 9, 3, 77, 5000, 9000, False)
EXCHANGE = frames.ExchangeRecord(3, 3, 0x1234, 0xFFFFFFF0, 0x10, -24)
EVENT = frames.EventRecord(7, 2, 4, 0x0102, 0x8000_0001)


def damaged():
    data = bytearray(record_bytes(FRAGMENT))
    data[0] = 0xF0 | 5
    return bytes(data)


def altered(record, position, value):
    data = bytearray(record_bytes(record))
    data[position] = value
    return bytes(data)


MALFORMED = {
    "bit 3 of byte 0": altered(FRAGMENT, 0, 0x1D),
    "unknown type 5": altered(FRAGMENT, 0, 0x52),
    "type 0": bytes(16),
    "fragment reason 17": altered(FRAGMENT, 2, 17),
    "fragment flag bit 5": altered(FRAGMENT, 1, 0x21),
    "exchange result 5": altered(EXCHANGE, 1, 5),
    "event state 4": altered(EVENT, 1, 4),
    "event cause 10": altered(EVENT, 2, 10),
    "event byte 3": altered(EVENT, 3, 1),
    "event byte 7": altered(EVENT, 7, 0x80),
    "event byte 15": altered(EVENT, 15, 2),
}

HEADER = ["index", "type", "link", "late", "early", "expired", "stored", "control", "reason",
          "reason_name", "frag_index", "seq", "arrival", "deadline", "result", "result_name",
          "exchange_seq", "t1", "t4", "estimate", "state", "state_name", "cause", "cause_name",
          "frames", "air_time", "bytes", "error", "note"]


def truth(value):
    if isinstance(value, bool):
        return value
    if isinstance(value, int):
        return value != 0
    return str(value).strip().lower() in ("1", "true", "yes", "y")


def code(value):
    if isinstance(value, bool):
        raise AssertionError("a code, not a flag: %r" % value)
    if isinstance(value, int):
        return value
    if isinstance(value, dict):
        return code(value.get("code"))
    if isinstance(value, (list, tuple)):
        return code(value[0])
    text = str(value).strip()
    digits = ""
    for character in text:
        if character.isdigit() or (character == "-" and not digits):
            digits += character
        else:
            break
    return int(digits)


def integer(value):
    if isinstance(value, int) and not isinstance(value, bool):
        return value
    return number(str(value).strip())


def flat_text(row):
    return " ".join(str(value) for value in (row.values() if isinstance(row, dict) else row)).lower()


def has_hex(row, data):
    text = flat_text(row).replace(" ", "").replace("_", "").replace(":", "")
    return data.hex() in text


class DecodeFunction(ToolCase):
    def test_fragment(self):
        row = trace.decode(record_bytes(FRAGMENT))
        self.assertEqual(row["type"], "fragment")
        self.assertEqual(integer(row["link"]), 5)
        self.assertEqual([truth(row[name]) for name in ("late", "early", "expired", "stored", "control")],
                         [True, False, True, False, False])
        self.assertEqual(code(row["reason"]), 1)
        self.assertIn("expired", flat_text(row))
        self.assertEqual(integer(row["frag_index"]), 7)
        self.assertEqual(integer(row["seq"]), 0x89ABCDEF)
        self.assertEqual(integer(row["arrival"]), 0xFFFFFF00)
        self.assertEqual(integer(row["deadline"]), 0x00001000)

    def test_control_fragment(self):
        row = trace.decode(record_bytes(CONTROL))
        self.assertEqual(row["type"], "fragment")
        self.assertEqual([truth(row[name]) for name in ("late", "early", "expired", "stored", "control")],
                         [False, True, False, True, True])
        self.assertEqual(code(row["reason"]), 0)
        self.assertEqual(integer(row["frag_index"]), 254)

    def test_sorter_reason_name(self):
        row = trace.decode(record_bytes(REFUSED))
        self.assertEqual(code(row["reason"]), 9)
        self.assertIn("lane budget", flat_text(row).replace("_", " "))

    def test_exchange(self):
        row = trace.decode(record_bytes(EXCHANGE))
        self.assertEqual(row["type"], "exchange")
        self.assertEqual(integer(row["link"]), 3)
        self.assertEqual(code(row["result"]), 3)
        self.assertIn("re-seed", flat_text(row).replace("reseed", "re-seed").replace("re_seed", "re-seed"))
        self.assertEqual(integer(row["exchange_seq"]), 0x1234)
        self.assertEqual(integer(row["t1"]), 0xFFFFFFF0)
        self.assertEqual(integer(row["t4"]), 0x10)
        self.assertEqual(integer(row["estimate"]), -24)

    def test_event(self):
        row = trace.decode(record_bytes(EVENT))
        self.assertEqual(row["type"], "event")
        self.assertEqual(integer(row["link"]), 7)
        self.assertEqual(self.state_or_cause(row["state"], "acquiring"), 2)
        self.assertEqual(self.state_or_cause(row["cause"], "outliers"), 4)
        self.assertEqual(integer(row["frames"]), 0x0102)
        self.assertEqual(integer(row["air_time"]), 0x8000_0001)

    def state_or_cause(self, value, name):
        # a bare name is accepted for the code it stands for
        if str(value).strip().lower() == name:
            return {"acquiring": 2, "outliers": 4}[name]
        return code(value)

    def test_damaged(self):
        data = damaged()
        row = trace.decode(data)
        self.assertEqual(row["type"], "damaged")
        self.assertTrue(has_hex(row, data), row)

    def test_malformed(self):
        for name, data in MALFORMED.items():
            with self.subTest(name):
                row = trace.decode(data)
                self.assertIsInstance(row, dict)
                self.assertTrue(has_hex(row, data), row)
                self.assertEqual(row.get("type"), "unknown")

    def test_zero_record_named(self):
        row = trace.decode(bytes(16))
        self.assertIn("zero", flat_text({key: value for key, value in row.items()
                                         if key not in ("type", "bytes")}))


class DecodeCommand(ToolCase):
    def setUp(self):
        super().setUp()
        self.records = ([record_bytes(record) for record in (FRAGMENT, CONTROL, REFUSED, EXCHANGE, EVENT)]
                        + [damaged()] + list(MALFORMED.values()))
        self.types = (["fragment"] * 3 + ["exchange", "event", "damaged"])
        os.mkdir(self.path("capture"))
        with open(self.path("capture", "records.bin"), "wb") as handle:
            handle.write(b"".join(self.records))

    def check_rows(self, rows):
        self.assertEqual(len(rows), len(self.records))
        self.assertEqual([integer(row["index"]) for row in rows], list(range(len(self.records))))
        self.assertEqual([row["type"] for row in rows[:6]], self.types)
        for row in rows[6:]:
            self.assertEqual(row["type"], "unknown")
        self.assertEqual(integer(rows[0]["seq"]), 0x89ABCDEF)
        self.assertEqual(integer(rows[0]["deadline"]), 0x1000)
        self.assertTrue(truth(rows[0]["late"]))
        self.assertFalse(truth(rows[0]["stored"]))
        self.assertTrue(truth(rows[1]["control"]))
        self.assertEqual(integer(rows[3]["exchange_seq"]), 0x1234)
        self.assertEqual(integer(rows[3]["estimate"]), -24)
        self.assertEqual(integer(rows[4]["frames"]), 0x0102)
        for row, data in zip(rows[5:], self.records[5:]):
            self.assertTrue(has_hex(row, data), row)

    def test_csv_of_a_capture_folder(self):
        code_, output = self.run_tool(["trace", "decode", self.path("capture"), "--format", "csv",
                                       "--out", self.path("out.csv")])
        self.assertExit(code_, 0, output)
        with open(self.path("out.csv"), newline="") as handle:
            rows = list(csv.DictReader(handle))
            self.assertEqual([name.strip() for name in rows[0].keys()], HEADER)
        self.check_rows(rows)
        self.assertEqual(rows[0]["estimate"], "")
        self.assertEqual(rows[0]["late"], "1")
        self.assertEqual(rows[0]["stored"], "0")

    def test_jsonl_of_a_record_file(self):
        code_, output = self.run_tool(["trace", "decode", self.path("capture", "records.bin"),
                                       "--format", "jsonl", "--out", self.path("out.jsonl")])
        self.assertExit(code_, 0, output)
        with open(self.path("out.jsonl")) as handle:
            rows = [json.loads(line) for line in handle if line.strip()]
        self.check_rows(rows)

    def test_csv_to_output(self):
        code_, output = self.run_tool(["trace", "decode", self.path("capture"), "--format", "csv"])
        self.assertExit(code_, 0, output)
        rows = list(csv.DictReader(io.StringIO(output)))
        self.check_rows(rows)

    def test_jsonl_keys_of_each_record(self):
        code_, output = self.run_tool(["trace", "decode", self.path("capture"), "--format", "jsonl",
                                       "--out", self.path("out.jsonl")])
        self.assertExit(code_, 0, output)
        with open(self.path("out.jsonl")) as handle:
            rows = [json.loads(line) for line in handle if line.strip()]
        self.assertNotIn("estimate", rows[0])
        self.assertNotIn("seq", rows[3])
        self.assertEqual(rows[3]["estimate"], -24)
        self.assertEqual(rows[0]["seq"], 0x89ABCDEF)

    def test_partial_record_file_is_an_input_error(self):
        with open(self.path("short.bin"), "wb") as handle:
            handle.write(b"".join(self.records) + bytes(7))
        code_, output = self.run_tool(["trace", "decode", self.path("short.bin")])
        self.assertExit(code_, 2, output)

    def test_missing_capture_is_an_input_error(self):
        code_, output = self.run_tool(["trace", "decode", self.path("nowhere")])
        self.assertExit(code_, 2, output)
