from fhmodel import frames

RECORD_BYTES = 16
RECORD_WORDS = 8
POINTER_BITS = 20
POINTER_MODULO = 1 << POINTER_BITS
RING_RECORDS = 524288

TYPES = {1: "fragment", 2: "exchange", 3: "event", frames.DAMAGED: "damaged"}
CAUSE_NAMES = {
    frames.CAUSE_REGISTER: "register", frames.CAUSE_CARRIER: "carrier",
    frames.CAUSE_RX_CLOCK: "receive clock", frames.CAUSE_MISSED: "missed responses",
    frames.CAUSE_OUTLIERS: "outliers", frames.CAUSE_ACQUIRED: "acquisition complete",
    frames.CAUSE_LINK_UP: "link up", frames.CAUSE_DRAIN: "store recovery drain start",
    frames.CAUSE_REBUILT: "store recovery end after a rebuild",
    frames.CAUSE_DRAIN_FAILED: "store recovery end after a failed drain",
}
REASON_NAMES = {
    frames.STORED: "stored", frames.EXPIRED: "expired", frames.HOLD: "early beyond the hold limit",
    frames.NOT_ACQUIRED: "not acquired", frames.DISABLED: "link disabled",
    frames.OUT_OF_RANGE: "out of range", frames.OFF_SCHEDULE: "off schedule",
    frames.TABLE_CONFLICT: "table conflict", frames.RELEASED: "released",
    frames.LANE_BUDGET: "lane budget", frames.NO_DESCRIPTOR: "no descriptor",
    frames.NO_SPACE: "no space", frames.OVER_QUOTA: "over quota",
    frames.ABORTED: "aborted by a link buffer flush",
    frames.LINK_BUFFER_ECC: "uncorrectable error in the link buffer",
    frames.LIST_ECC: "uncorrectable error in the sorter's list table",
    frames.RECOVERY: "cut off by a store recovery",
}

COLUMNS = (
    "index", "type", "link", "late", "early", "expired", "stored", "control", "reason", "reason_name",
    "frag_index", "seq", "arrival", "deadline", "result", "result_name", "exchange_seq", "t1", "t4",
    "estimate", "state", "state_name", "cause", "cause_name", "frames", "air_time", "bytes", "error",
    "note",
)


def unwrap(unwrapped, pointer):
    pointer &= POINTER_MODULO - 1
    if unwrapped is None:
        return pointer
    return unwrapped + ((pointer - unwrapped) % POINTER_MODULO)


def pointer_fell(unwrapped, pointer):
    # A pointer read at least once per half ring never moves more than half
    # the pointer range between reads, so a larger step is a fall.
    if unwrapped is None:
        return False
    return (pointer - unwrapped) % POINTER_MODULO >= POINTER_MODULO // 2


def words_to_bytes(words):
    return b"".join((word & 0xFFFF).to_bytes(2, "little") for word in words)


def _zero_fields_error(data):
    if data[3] or data[6] or data[7] or any(data[12:16]):
        return "zero bytes of a link event not zero"
    return None


def decode(data):
    data = bytes(data)
    if len(data) != RECORD_BYTES:
        raise ValueError("a record is 16 bytes, %d given" % len(data))
    kind = data[0] >> 4
    link = data[0] & 7
    if kind == frames.DAMAGED:
        return {"type": "damaged", "link": link, "bytes": data.hex(),
                "error": "damaged record (type 15), read with an uncorrectable error"}
    error = None
    record = None
    try:
        record = frames.decode_record(int.from_bytes(data, "little"))
    except frames.RecordError as problem:
        error = str(problem)
    if record is not None and kind == 3:
        error = _zero_fields_error(data)
    if error is not None:
        if not any(data):
            error = "zero record, discarded by a ring reset"
        return {"type": "unknown", "link": link, "bytes": data.hex(), "error": error}
    if isinstance(record, frames.FragmentRecord):
        return {"type": "fragment", "link": link, "late": int(record.late), "early": int(record.early),
                "expired": int(record.expired), "stored": int(record.stored),
                "control": int(record.control), "reason": record.reason,
                "reason_name": REASON_NAMES[record.reason], "frag_index": record.frag_index,
                "seq": record.seq, "arrival": record.arrival, "deadline": record.deadline}
    if isinstance(record, frames.ExchangeRecord):
        return {"type": "exchange", "link": link, "result": record.result,
                "result_name": frames.RESULT_NAMES[record.result], "exchange_seq": record.exchange_seq,
                "t1": record.t1, "t4": record.t4, "estimate": record.estimate}
    return {"type": "event", "link": link, "state": record.state,
            "state_name": frames.STATE_NAMES[record.state], "cause": record.cause,
            "cause_name": CAUSE_NAMES[record.cause], "frames": record.frames, "air_time": record.air_time}


def model_record(data):
    return frames.decode_record(int.from_bytes(bytes(data), "little"))


def fits_layout(data):
    return decode(data)["type"] in ("fragment", "exchange", "event")


def split_records(blob):
    whole = len(blob) - len(blob) % RECORD_BYTES
    return [blob[offset:offset + RECORD_BYTES] for offset in range(0, whole, RECORD_BYTES)]
