import csv
import io
import json
import os

from .helpers import Case

from fhhost import trace
from fhmodel import frames


def encoded(record):
    return frames.encode_record(record).to_bytes(16, "little")


FRAGMENT = frames.FragmentRecord(5, True, False, True, False, frames.EXPIRED, 2, 0x01020304, 0xFFFFFF00, 0x00000100,
                                 True)
EXCHANGE = frames.ExchangeRecord(3, frames.RESEED, 0xBEEF, 11, 0x80000000, -1234)
EVENT = frames.EventRecord(7, frames.LINK_DOWN, frames.CAUSE_RX_CLOCK, 0xFFFF, 0x12345678)


class Unwrap(Case):
    def test_first_read(self):
        self.assertEqual(trace.unwrap(None, 0xFFFFF), 0xFFFFF)

    def test_across_the_wrap(self):
        self.assertEqual(trace.unwrap(0xFFFFF, 0x00000), 0x100000)
        self.assertEqual(trace.unwrap(0xFFFFE, 0x00003), 0x100003)
        self.assertEqual(trace.unwrap(0x1FFFFF, 0x00001), 0x200001)

    def test_still(self):
        self.assertEqual(trace.unwrap(0x300005, 0x00005), 0x300005)

    def test_fall(self):
        self.assertFalse(trace.pointer_fell(0x100, 0x100 + (1 << 19) - 1))
        self.assertTrue(trace.pointer_fell(0x100, 0x0FF))
        self.assertTrue(trace.pointer_fell(0x100, 0x000))


class Decode(Case):
    def test_fragment(self):
        row = trace.decode(encoded(FRAGMENT))
        self.assertEqual(row, {"type": "fragment", "link": 5, "late": 1, "early": 0, "expired": 1, "stored": 0,
                               "control": 1, "reason": 1, "reason_name": "expired", "frag_index": 2,
                               "seq": 0x01020304, "arrival": 0xFFFFFF00, "deadline": 0x100})

    def test_exchange(self):
        row = trace.decode(encoded(EXCHANGE))
        self.assertEqual(row, {"type": "exchange", "link": 3, "result": 3, "result_name": "outlier re-seed",
                               "exchange_seq": 0xBEEF, "t1": 11, "t4": 0x80000000, "estimate": -1234})

    def test_event(self):
        row = trace.decode(encoded(EVENT))
        self.assertEqual(row, {"type": "event", "link": 7, "state": 1, "state_name": "DOWN", "cause": 2,
                               "cause_name": "receive clock", "frames": 0xFFFF, "air_time": 0x12345678})

    def test_layout_breaks(self):
        cases = {
            "damaged": (bytes([0xF2]) + encoded(FRAGMENT)[1:], "damaged"),
            "bit three": (bytes([0x1D]) + encoded(FRAGMENT)[1:], "unknown"),
            "type": (bytes([0x52]) + bytes(15), "unknown"),
            "reason": (encoded(FRAGMENT)[:2] + bytes([17]) + encoded(FRAGMENT)[3:], "unknown"),
            "flags": (encoded(FRAGMENT)[:1] + bytes([0x20]) + encoded(FRAGMENT)[2:], "unknown"),
            "result": (encoded(EXCHANGE)[:1] + bytes([5]) + encoded(EXCHANGE)[2:], "unknown"),
            "cause": (encoded(EVENT)[:2] + bytes([10]) + encoded(EVENT)[3:], "unknown"),
            "zero field": (encoded(EVENT)[:12] + bytes([1, 0, 0, 0]), "unknown"),
            "zero record": (bytes(16), "unknown"),
        }
        for name, (data, kind) in cases.items():
            with self.subTest(name):
                row = trace.decode(data)
                self.assertEqual(row["type"], kind)
                self.assertEqual(row["bytes"], data.hex())
                self.assertTrue(row["error"])
        self.assertEqual(trace.decode(bytes(16))["error"], "zero record, discarded by a ring reset")

    def test_files_keep_every_record(self):
        data = [encoded(FRAGMENT), bytes([0xF0]) + bytes(15), encoded(EXCHANGE), bytes(16), encoded(EVENT)]
        path = self.path("records.bin")
        with open(path, "wb") as stream:
            stream.write(b"".join(data))
        code, lines = self.tool(["trace", "decode", path, "--format", "csv"])
        self.assertEqual(code, 0)
        rows = list(csv.DictReader(io.StringIO("\n".join(lines))))
        self.assertEqual([row["type"] for row in rows], ["fragment", "damaged", "exchange", "unknown", "event"])
        self.assertEqual(rows[1]["bytes"], data[1].hex())
        code, lines = self.tool(["trace", "decode", path, "--format", "jsonl", "--out", self.path("out.jsonl")])
        self.assertEqual(code, 0)
        with open(self.path("out.jsonl"), encoding="utf-8") as stream:
            rows = [json.loads(line) for line in stream]
        self.assertEqual([row["index"] for row in rows], [0, 1, 2, 3, 4])

    def test_misframed_marked(self):
        folder = self.path("capture")
        os.makedirs(folder)
        with open(os.path.join(folder, "records.bin"), "wb") as stream:
            stream.write(encoded(FRAGMENT) * 3)
        with open(os.path.join(folder, "capture.json"), "w", encoding="utf-8") as stream:
            json.dump({"misframed": [1, 2]}, stream)
        code, lines = self.tool(["trace", "decode", folder, "--format", "jsonl"])
        notes = [json.loads(line).get("note") for line in lines]
        self.assertEqual(notes, [None] + ["possibly misframed after a short trace reply"] * 2)

    def test_partial_record_file(self):
        path = self.path("records.bin")
        with open(path, "wb") as stream:
            stream.write(bytes(20))
        code, lines = self.tool(["trace", "decode", path])
        self.assertEqual(code, 2)
