import unittest
import zlib

from fhmodel import frames
from fhmodel.crc import crc32, crc32_bytes
from fhmodel.payload import payload


class Crc(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(crc32(b"123456789"), 0xCBF43926)
        self.assertEqual(crc32_bytes(b"123456789"), bytes.fromhex("2639f4cb"))

    def test_against_zlib(self):
        data = payload(3, 77, 1440)
        self.assertEqual(crc32(data), zlib.crc32(data))


class EgressHeader(unittest.TestCase):
    def test_bytes(self):
        header = frames.egress_header(frames.FLAG_LATE, 5, 1024, 0x11223344, 0x0A0B0C0D,
                                      0x55667788, 2, 3, 0x99AABBCC)
        self.assertEqual(header.hex(), "555555d5" "01" "05" "0400" "11223344" "0a0b0c0d"
                         "55667788" "02" "03" "0000" "99aabbcc" "00000000")

    def test_crc_span(self):
        header = frames.egress_header(0, 1, 1024, 0x1000, 9, 0x800, 0, 1, 0x2000)
        body = payload(1, 9, 1024)
        self.assertEqual(frames.egress_crc(header, body), zlib.crc32(header[4:] + body))

    def test_missing_mark_crc(self):
        header = frames.egress_header(frames.FLAG_MISSING, 1, 0, 0x1000, 0, 0, 0, 0, 0x2000)
        self.assertEqual(frames.egress_crc(header, b""), zlib.crc32(header[4:32]))


class Payload(unittest.TestCase):
    def test_known_bytes(self):
        self.assertEqual(payload(0, 0, 4).hex(), "3ab624e1")
        self.assertEqual(payload(5, 1000, 4).hex(), "f2f12c35")

    def test_length_and_links(self):
        self.assertEqual(len(payload(7, 0xFFFFFFFF, 1441)), 1441)
        self.assertNotEqual(payload(0, 12, 64), payload(1, 12, 64))
        self.assertNotEqual(payload(0, 12, 64), payload(0, 13, 64))

    def test_zero_state_replaced(self):
        self.assertEqual(payload(0, 0x2545F491, 16), payload_from_state(0x2545F491, 16))
        self.assertEqual(payload(0, 0x2545F491, 16), payload(0, 0, 16))


def payload_from_state(state, length):
    out = bytearray()
    while len(out) < length:
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        out += state.to_bytes(4, "little")
    return bytes(out[:length])


class TraceRecords(unittest.TestCase):
    def test_fragment_record(self):
        record = frames.FragmentRecord(3, True, False, False, True, 0, 2, 0x01020304,
                                       0xAABBCCDD, 0x11223344)
        value = frames.encode_record(record)
        self.assertEqual("%032x" % value, "11223344aabbccdd0102030402000913")
        self.assertEqual(frames.decode_record(value), record)

    def test_exchange_record(self):
        record = frames.ExchangeRecord(6, frames.RESEED, 0xBEEF, 0x10, 0x20, -48)
        value = frames.encode_record(record)
        self.assertEqual("%032x" % value, "ffffffd00000002000000010beef0326")
        self.assertEqual(frames.decode_record(value), record)

    def test_event_record(self):
        record = frames.EventRecord(1, frames.LINK_DOWN, frames.CAUSE_CARRIER, 0x1234, 0xCAFE0000)
        value = frames.encode_record(record)
        self.assertEqual("%032x" % value, "00000000cafe00000000123400010131")
        self.assertEqual(frames.decode_record(value), record)

    def test_unknown_type(self):
        with self.assertRaises(frames.RecordError):
            frames.decode_record(0x40)

    def test_memory_error_reasons(self):
        for reason in (frames.LINK_BUFFER_ECC, frames.LIST_ECC):
            record = frames.FragmentRecord(2, False, False, False, False, reason, 0, 7, 0x100, 0x200)
            value = frames.encode_record(record)
            self.assertEqual((value >> 16) & 0xFF, reason)
            self.assertEqual(frames.decode_record(value), record)
        with self.assertRaises(frames.RecordError):
            frames.decode_record(0x110012)

    def test_control_record(self):
        record = frames.FragmentRecord(5, False, True, False, True, 0, 1, 9, 0x100, 0x200, True)
        value = frames.encode_record(record)
        self.assertEqual((value >> 8) & 0xFF, 0x1A)
        self.assertEqual(frames.decode_record(value), record)
        with self.assertRaises(frames.RecordError):
            frames.decode_record(value | 0x2000)

    def test_damaged_record(self):
        with self.assertRaisesRegex(frames.RecordError, "damaged"):
            frames.decode_record(0xF3)


class Ingress(unittest.TestCase):
    def test_fragment(self):
        header = frames.fragment_header(12, 0x1000, 1024, 1, 3)
        parsed = frames.classify(0x88B5, 1074, header)
        self.assertEqual((parsed.kind, parsed.seq, parsed.symbol_time, parsed.frag_index), ("fragment", 12, 0x1000, 1))

    def test_header_errors(self):
        header = frames.fragment_header(12, 0x1000, 1024, 1, 3)
        self.assertEqual(frames.classify(0x88B5, 1075, header).kind, "other")
        self.assertEqual(frames.classify(0x0800, 1074, header).kind, "other")
        self.assertEqual(frames.classify(0x88B5, 1074, bytes([0x21]) + header[1:]).kind, "other")
        self.assertEqual(frames.classify(0x88B5, 1074, frames.fragment_header(12, 0, 1024, 3, 3)).kind, "other")
        self.assertEqual(frames.classify(0x88B5, 1073, frames.fragment_header(12, 0, 1023, 0, 1)).kind, "other")
        self.assertEqual(frames.classify(0x88B5, 64, bytes([0x12]) + bytes(31)).kind, "other")

    def test_control_fragment(self):
        header = frames.fragment_header(12, 0x1000, 1024, 1, 3, control=True, other_count=200)
        self.assertEqual((header[0], header[21], header[22]), (0x14, 3, 200))
        parsed = frames.classify(0x88B5, 1074, header)
        self.assertEqual((parsed.kind, parsed.control, parsed.frag_count, parsed.other_count),
                         ("fragment", True, 3, 200))
        data = frames.classify(0x88B5, 1074, frames.fragment_header(12, 0x1000, 1024, 0, 1, other_count=2))
        self.assertEqual((data.control, data.other_count), (False, 2))
        self.assertEqual(frames.classify(0x88B5, 1074, frames.fragment_header(12, 0, 1024, 0, 0, True, 4)).kind,
                         "other")
        self.assertEqual(frames.classify(0x88B5, 1074, bytes([0x15]) + header[1:]).kind, "other")

    def test_response(self):
        header = frames.response_header(0x1234, 1, 2, 3)
        parsed = frames.classify(0x88B5, 64, header)
        self.assertEqual((parsed.kind, parsed.exchange_seq, parsed.t3), ("response", 0x1234, 3))
        self.assertEqual(frames.classify(0x88B5, 65, header).kind, "other")


if __name__ == "__main__":
    unittest.main()
