from dataclasses import dataclass

from . import mutants
from .crc import crc32
from .timing import u32

ETHERTYPE = 0x88B5
MIN_PAYLOAD = 1024
MAX_PAYLOAD = 1440
EXCHANGE_FRAME = 64
DELIMITER = bytes((0x55, 0x55, 0x55, 0xD5))

# fragment reasons
STORED = 0
EXPIRED = 1
HOLD = 2
NOT_ACQUIRED = 3
DISABLED = 4
OUT_OF_RANGE = 5
OFF_SCHEDULE = 6
TABLE_CONFLICT = 7
RELEASED = 8
LANE_BUDGET = 9
NO_DESCRIPTOR = 10
NO_SPACE = 11
OVER_QUOTA = 12
ABORTED = 13
LINK_BUFFER_ECC = 14
LIST_ECC = 15
RECOVERY = 16

REASON_NAMES = {
    STORED: "stored", EXPIRED: "expired", HOLD: "hold", NOT_ACQUIRED: "not acquired",
    DISABLED: "disabled", OUT_OF_RANGE: "out of range", OFF_SCHEDULE: "off schedule",
    TABLE_CONFLICT: "table conflict", RELEASED: "released", LANE_BUDGET: "lane budget",
    NO_DESCRIPTOR: "no descriptor", NO_SPACE: "no space", OVER_QUOTA: "over quota",
    ABORTED: "aborted", LINK_BUFFER_ECC: "link buffer ECC", LIST_ECC: "list table ECC",
    RECOVERY: "store recovery",
}

# exchange results
SEED = 0
ACCEPTED = 1
OUTLIER = 2
RESEED = 3
UNEXPECTED = 4
RESULT_NAMES = {SEED: "seed", ACCEPTED: "accepted", OUTLIER: "outlier ignored",
                RESEED: "outlier re-seed", UNEXPECTED: "unexpected"}

# link states and event causes
LINK_DISABLED = 0
LINK_DOWN = 1
LINK_ACQUIRING = 2
LINK_ACQUIRED = 3
STATE_NAMES = {0: "DISABLED", 1: "DOWN", 2: "ACQUIRING", 3: "ACQUIRED"}

CAUSE_REGISTER = 0
CAUSE_CARRIER = 1
CAUSE_RX_CLOCK = 2
CAUSE_MISSED = 3
CAUSE_OUTLIERS = 4
CAUSE_ACQUIRED = 5
CAUSE_LINK_UP = 6
CAUSE_DRAIN = 7
CAUSE_REBUILT = 8
CAUSE_DRAIN_FAILED = 9
# store recovery boundaries, which carry the link's state unchanged
RECOVERY_CAUSES = (CAUSE_DRAIN, CAUSE_REBUILT, CAUSE_DRAIN_FAILED)

# a record read with an uncorrectable error from the record or readout FIFO
DAMAGED = 15

# egress flags
FLAG_LATE = 1
FLAG_EARLY = 2
FLAG_MISSING = 4
FLAG_ECC = 8
FLAG_CONTROL = 16

# header byte 0 of the two fragment classes
DATA_TYPE = 1
CONTROL_TYPE = 4


def be32(data, offset):
    order = "little" if mutants.active("header_fields") else "big"
    return int.from_bytes(data[offset:offset + 4], order)


def be16(data, offset):
    order = "little" if mutants.active("header_fields") else "big"
    return int.from_bytes(data[offset:offset + 2], order)


@dataclass
class Ingress:
    kind: str
    seq: int = 0
    symbol_time: int = 0
    length: int = 0
    frag_index: int = 0
    frag_count: int = 0
    control: bool = False
    other_count: int = 0
    exchange_seq: int = 0
    t1: int = 0
    t2: int = 0
    t3: int = 0


def classify(ethertype, frame_bytes, header):
    if ethertype != ETHERTYPE or len(header) != 32:
        return Ingress("other")
    version, kind = header[0] >> 4, header[0] & 0xF
    length = be16(header, 2)
    if version != 1:
        return Ingress("other")
    if kind == CONTROL_TYPE and mutants.active("control_type_other"):
        return Ingress("other")
    if kind in (DATA_TYPE, CONTROL_TYPE):
        count = header[21]
        index = header[20]
        if not MIN_PAYLOAD <= length <= MAX_PAYLOAD:
            return Ingress("other")
        if frame_bytes != 14 + 32 + length + 4 and not mutants.active("parser_length"):
            return Ingress("other")
        if count == 0 or index >= count:
            return Ingress("other")
        other = 0 if mutants.active("other_count_ignored") else header[22]
        return Ingress("fragment", seq=be32(header, 4), symbol_time=be32(header, 8),
                       length=length, frag_index=index, frag_count=count,
                       control=kind == CONTROL_TYPE, other_count=other)
    if kind == 3:
        if (length != 0 or frame_bytes != EXCHANGE_FRAME) and not mutants.active("parser_length"):
            return Ingress("other")
        return Ingress("response", exchange_seq=be16(header, 6), t1=be32(header, 8),
                       t2=be32(header, 12), t3=be32(header, 16))
    return Ingress("other")


def fragment_header(seq, symbol_time, length, frag_index, frag_count, control=False,
                    other_count=0):
    header = bytearray(32)
    header[0] = 0x10 | (CONTROL_TYPE if control else DATA_TYPE)
    header[2:4] = length.to_bytes(2, "big")
    header[4:8] = u32(seq).to_bytes(4, "big")
    header[8:12] = u32(symbol_time).to_bytes(4, "big")
    header[20] = frag_index
    header[21] = frag_count
    header[22] = other_count
    return bytes(header)


def response_header(exchange_seq, t1, t2, t3):
    header = bytearray(32)
    header[0] = 0x13
    header[4:8] = (exchange_seq & 0xFFFF).to_bytes(4, "big")
    header[8:12] = u32(t1).to_bytes(4, "big")
    header[12:16] = u32(t2).to_bytes(4, "big")
    header[16:20] = u32(t3).to_bytes(4, "big")
    return bytes(header)


# egress

def egress_header(flags, link, length, symbol_time, seq, arrival, frag_index,
                  frag_count, deadline):
    if mutants.active("header_deadline"):
        deadline = symbol_time
    header = bytearray(32)
    header[0:4] = DELIMITER
    header[4] = flags
    header[5] = link
    header[6:8] = length.to_bytes(2, "big")
    header[8:12] = u32(symbol_time).to_bytes(4, "big")
    header[12:16] = u32(seq).to_bytes(4, "big")
    header[16:20] = u32(arrival).to_bytes(4, "big")
    header[20] = frag_index
    header[21] = frag_count
    header[24:28] = u32(deadline).to_bytes(4, "big")
    return bytes(header)


def egress_crc(header, payload_bytes):
    start = 0 if mutants.active("crc_span") else 4
    return crc32(bytes(header[start:32]) + bytes(payload_bytes))


@dataclass
class EgressHeader:
    flags: int
    link: int
    length: int
    symbol_time: int
    seq: int
    arrival: int
    frag_index: int
    frag_count: int
    deadline: int


def decode_egress_header(header):
    return EgressHeader(header[4], header[5], be16(header, 6), be32(header, 8),
                        be32(header, 12), be32(header, 16), header[20], header[21],
                        be32(header, 24))


# trace records, byte k in bits 8k+7..8k

@dataclass
class FragmentRecord:
    link: int
    late: bool
    early: bool
    expired: bool
    stored: bool
    reason: int
    frag_index: int
    seq: int
    arrival: int
    deadline: int
    control: bool = False


@dataclass
class ExchangeRecord:
    link: int
    result: int
    exchange_seq: int
    t1: int
    t4: int
    estimate: int


@dataclass
class EventRecord:
    link: int
    state: int
    cause: int
    frames: int
    air_time: int


class RecordError(ValueError):
    pass


def record_bytes(value):
    return value.to_bytes(16, "little")


def le32(data, offset):
    return int.from_bytes(data[offset:offset + 4], "little")


def decode_record(value):
    data = record_bytes(value)
    kind = data[0] >> 4
    link = data[0] & 7
    if data[0] & 8:
        raise RecordError("bit 3 of byte 0 set")
    if kind == 1:
        flags = data[1]
        if flags & 0xE0 or (data[2] > RECOVERY and not mutants.active("reason_unchecked")):
            raise RecordError("bad flags or reason")
        if mutants.active("record_layout"):
            flags = (flags & 0x1C) | (flags & 1) << 1 | (flags & 2) >> 1
        return FragmentRecord(link, bool(flags & 1), bool(flags & 2), bool(flags & 4),
                              bool(flags & 8), data[2], data[3], le32(data, 4),
                              le32(data, 8), le32(data, 12), bool(flags & 16))
    if kind == 2:
        if data[1] > UNEXPECTED:
            raise RecordError("bad exchange result")
        estimate = le32(data, 12)
        if estimate & 0x80000000:
            estimate -= 1 << 32
        return ExchangeRecord(link, data[1], int.from_bytes(data[2:4], _record_order()),
                              le32(data, 4), le32(data, 8), estimate)
    if kind == 3:
        if data[1] > 3 or data[2] > CAUSE_DRAIN_FAILED:
            raise RecordError("bad link event")
        return EventRecord(link, data[1], data[2], int.from_bytes(data[4:6], _record_order()),
                           le32(data, 8))
    if mutants.active("record_layout"):
        return EventRecord(link, data[1] & 3, 0, 0, 0)
    if kind == DAMAGED:
        raise RecordError("damaged record (type 15), read with an uncorrectable error")
    raise RecordError("unknown record type %d" % kind)


def _record_order():
    return "big" if mutants.active("record_layout") else "little"


def encode_record(record):
    data = bytearray(16)
    if isinstance(record, FragmentRecord):
        data[0] = 0x10 | record.link
        data[1] = (record.late | record.early << 1 | record.expired << 2
                   | record.stored << 3 | record.control << 4)
        if mutants.active("record_layout"):
            data[1] = (record.early | record.late << 1 | record.expired << 2 | record.stored << 3
                       | record.control << 4)
        data[2] = record.reason
        data[3] = record.frag_index
        data[4:8] = u32(record.seq).to_bytes(4, "little")
        data[8:12] = u32(record.arrival).to_bytes(4, "little")
        data[12:16] = u32(record.deadline).to_bytes(4, "little")
    elif isinstance(record, ExchangeRecord):
        data[0] = 0x20 | record.link
        data[1] = record.result
        data[2:4] = (record.exchange_seq & 0xFFFF).to_bytes(2, _record_order())
        data[4:8] = u32(record.t1).to_bytes(4, "little")
        data[8:12] = u32(record.t4).to_bytes(4, "little")
        data[12:16] = u32(record.estimate).to_bytes(4, "little")
    else:
        data[0] = 0x30 | record.link
        data[1] = record.state
        data[2] = record.cause
        data[4:6] = (record.frames & 0xFFFF).to_bytes(2, _record_order())
        data[8:12] = u32(record.air_time).to_bytes(4, "little")
    return int.from_bytes(data, "little")
