import json
import os
from dataclasses import dataclass, field

from . import frames, mutants
from .judge import Params, ParameterError

FILES = ("config.json", "stimulus.jsonl", "requests.jsonl", "trace.jsonl",
         "egress.jsonl", "registers_end.json")
DOMAINS = tuple("rx%d" % link for link in range(8)) + (
    "tx", "core", "sclk_left", "sclk_right", "usb", "hram")
VIOLATIONS = ("training", "idle", "fill", "delimiter")
# memories an injected error can be placed in, and what names its place
MEMORIES_WITH_FRAGMENT = ("store_bank", "store_next_page", "link_header", "link_payload",
                          "lane_payload", "sorter_list_insert", "sorter_descriptor", "sorter_next",
                          "sorter_descriptor_pages", "sorter_descriptor_both")
MEMORIES_WITH_SYMBOL = ("lane_payload", "lane_control", "sorter_list_insert", "sorter_list_take",
                        "sorter_descriptor", "sorter_next")
MEMORIES = MEMORIES_WITH_FRAGMENT + ("link_descriptor", "lane_control", "sorter_list_take",
                                     "sorter_free", "record_fifo", "readout_fifo", "register_counter",
                                     "register_position", "store_alloc", "store_alloc_both")
REFERENCE_REGISTERS = {
    "DEADLINE_OFFSET": 5700, "WINDOW_EARLY": 3700, "WINDOW_LATE": 100, "HOLD_LIMIT": 10000,
    "SYMBOL_PERIOD": 3570, "SYMBOL_ORIGIN": 0, "LANE_BUDGET": 10694, "LINK_PAGE_QUOTA": 384,
    "EXCHANGE_PERIOD": 5000, "OUTLIER_LIMIT": 50, "ESTIMATOR": 0x4420,
}
RECOVERY_MARGIN_RESET = 4000
# expectations a case may state for its store recoveries, with their ranges
RECOVERY_KEYS = {"count": (0, 0xFFFF), "failed": (0, 0xFFFF), "cause": (0, 8), "merged": (0, 0xFFFF),
                 "reclaimed_pages": (0, 3071), "reclaimed_descriptors": (0, 256), "audit_slot": (0, 31)}
RECOVERY_REGISTERS = (["RECOVERY_STATUS", "RECOVERY_COUNT", "RECOVERY_RECLAIMED"]
                      + ["RECOVERY_CUTOFF[%d]" % link for link in range(8)])


class RunError(Exception):
    pass


def _is_int(value):
    return isinstance(value, int) and not isinstance(value, bool)


class _Fields:
    def __init__(self, where, data):
        if not isinstance(data, dict):
            raise RunError("%s: not a JSON object" % where)
        self.where = where
        self.data = data

    def get(self, key, kind, low=None, high=None):
        if key not in self.data:
            raise RunError("%s: key %r missing" % (self.where, key))
        value = self.data[key]
        if kind is int:
            if not _is_int(value):
                raise RunError("%s: %r is not an integer" % (self.where, key))
            if (low is not None and value < low) or (high is not None and value > high):
                raise RunError("%s: %r = %d out of range" % (self.where, key, value))
        elif kind is bool:
            if not isinstance(value, bool):
                raise RunError("%s: %r is not a boolean" % (self.where, key))
        elif not isinstance(value, kind):
            raise RunError("%s: %r has the wrong type" % (self.where, key))
        return value

    def u32(self, key):
        return self.get(key, int, 0, 0xFFFFFFFF)

    def hex_bytes(self, key, count):
        text = self.get(key, str)
        if len(text) != 2 * count:
            raise RunError("%s: %r must have %d hex digits" % (self.where, key, 2 * count))
        try:
            return bytes.fromhex(text)
        except ValueError:
            if mutants.active("loader_lenient"):
                return bytes(count)
            raise RunError("%s: %r is not hex" % (self.where, key)) from None


@dataclass
class Event:
    time_ps: int
    kind: str
    name: str = ""
    value: int = 0
    domain: str = ""
    end_ps: int = 0
    link: int = -1
    up: bool = False
    error: str = ""
    memory: str = ""
    seq: int = -1
    symbol_time: int = -1


@dataclass
class Config:
    case: str
    tick_ps: int
    timebase: list
    registers: dict
    params: Params
    links: list
    expect_no_drop: bool
    events: list
    end_ps: int
    recovery_margin: int = RECOVERY_MARGIN_RESET
    recovery: dict = field(default_factory=dict)


@dataclass
class Frame:
    line: int
    link: int
    kind: str
    fcs_ok: bool
    ethertype: int
    frame_bytes: int
    header: bytes
    start_ps: int
    end_ps: int
    parsed: frames.Ingress = None


@dataclass
class Request:
    line: int
    link: int
    exchange_seq: int
    t1: int
    fcs_ok: bool
    time_ps: int


@dataclass
class TraceLine:
    line: int
    record: object
    time_ps: int


@dataclass
class EgressLine:
    line: int
    side: str
    lane: int
    link: int
    start_ps: int
    header: bytes
    payload_bytes: int
    payload_ok: bool
    crc_ok: bool
    violations: list


@dataclass
class Run:
    path: str
    config: Config
    stimulus: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    trace: list = field(default_factory=list)
    egress: list = field(default_factory=list)
    registers_end: dict = field(default_factory=dict)
    registers_time_ps: int = 0
    # absent from run directories written before the class counters existed
    class_counts: dict = None
    # absent from run directories written before store recoveries existed
    recovery_registers: dict = None


def _read_json(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return json.load(handle)
    except FileNotFoundError:
        raise RunError("%s: missing" % os.path.basename(path)) from None
    except (ValueError, UnicodeDecodeError) as error:
        raise RunError("%s: not valid JSON (%s)" % (os.path.basename(path), error)) from None


def _read_lines(path):
    name = os.path.basename(path)
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except FileNotFoundError:
        if mutants.active("loader_lenient"):
            return []
        raise RunError("%s: missing" % name) from None
    except UnicodeDecodeError:
        raise RunError("%s: not UTF-8" % name) from None
    if text and not text.endswith("\n"):
        raise RunError("%s: last line has no newline" % name)
    result = []
    for number, line in enumerate(text.split("\n")[:-1], start=1):
        where = "%s:%d" % (name, number)
        if not line.strip():
            if mutants.active("loader_lenient"):
                continue
            raise RunError("%s: empty line" % where)
        try:
            result.append((where, number, json.loads(line)))
        except ValueError as error:
            if mutants.active("loader_lenient"):
                continue
            raise RunError("%s: not valid JSON (%s)" % (where, error)) from None
    return result


def _event(where, data):
    fields = _Fields(where, data)
    time_ps = fields.get("time_ps", int)
    kind = fields.get("kind", str)
    if kind == "register_write":
        return Event(time_ps, kind, name=fields.get("name", str), value=fields.u32("value"))
    if kind == "reset":
        domain = fields.get("domain", str)
        if domain not in DOMAINS:
            raise RunError("%s: unknown reset domain %r" % (where, domain))
        end_ps = fields.get("end_ps", int)
        if end_ps < time_ps:
            raise RunError("%s: reset ends before it starts" % where)
        return Event(time_ps, kind, domain=domain, end_ps=end_ps)
    if kind == "carrier":
        return Event(time_ps, kind, link=fields.get("link", int, 0, 7), up=fields.get("up", bool))
    if kind == "rx_clock":
        return Event(time_ps, kind, link=fields.get("link", int, 0, 7),
                     up=fields.get("running", bool))
    if kind == "egress":
        return Event(time_ps, kind, up=fields.get("running", bool))
    if kind == "ecc_inject":
        error = fields.get("error", str)
        if error not in ("single", "double"):
            raise RunError("%s: ecc_inject error must be single or double" % where)
        return Event(time_ps, kind, error=error)
    if kind == "memory_error":
        error = fields.get("error", str)
        if error not in ("single", "double"):
            raise RunError("%s: memory_error error must be single or double" % where)
        memory = fields.get("memory", str)
        if memory not in MEMORIES:
            raise RunError("%s: unknown memory %r" % (where, memory))
        link = fields.get("link", int, -1, 7)
        seq = fields.get("seq", int, -1, 0xFFFFFFFF)
        symbol_time = fields.get("symbol_time", int, -1, 0xFFFFFFFF)
        if memory in MEMORIES_WITH_FRAGMENT and (link < 0 or seq < 0):
            raise RunError("%s: a %s error needs link and seq" % (where, memory))
        if memory in MEMORIES_WITH_SYMBOL and (link < 0 or symbol_time < 0):
            raise RunError("%s: a %s error needs link and symbol_time" % (where, memory))
        return Event(time_ps, kind, error=error, memory=memory, link=link, seq=seq,
                     symbol_time=symbol_time)
    raise RunError("%s: unsupported event kind %r" % (where, kind))


def load_config(path):
    fields = _Fields("config.json", _read_json(path))
    tick_ps = fields.get("tick_ps", int, 1)
    timebase = []
    for index, entry in enumerate(fields.get("timebase", list)):
        entry_fields = _Fields("config.json timebase[%d]" % index, entry)
        timebase.append((entry_fields.get("time_ps", int), entry_fields.u32("air_time")))
    if not timebase:
        raise RunError("config.json: timebase is empty")
    if any(later[0] <= earlier[0] for earlier, later in zip(timebase, timebase[1:])):
        raise RunError("config.json: timebase entries not in increasing time")
    registers = fields.get("registers", dict)
    if mutants.active("loader_lenient"):
        registers = dict(REFERENCE_REGISTERS, **registers)
    try:
        params = Params.from_registers(registers)
    except ParameterError as error:
        raise RunError("config.json: %s" % error) from None
    links = fields.get("links", list)
    if len(links) != 8:
        raise RunError("config.json: links must have 8 entries")
    peers = []
    for index, entry in enumerate(links):
        entry_fields = _Fields("config.json links[%d]" % index, entry)
        if entry_fields.get("link", int, 0, 7) != index:
            raise RunError("config.json links[%d]: link number out of order" % index)
        peers.append({"delay_ps": entry_fields.get("delay_ps", int),
                      "ppm": entry_fields.get("ppm", int),
                      "respond": entry_fields.get("respond", bool)})
    events = [_event("config.json events[%d]" % index, entry)
              for index, entry in enumerate(fields.get("events", list))]
    if any(later.time_ps < earlier.time_ps for earlier, later in zip(events, events[1:])):
        raise RunError("config.json: events not in time order")
    margin = registers.get("RECOVERY_MARGIN", RECOVERY_MARGIN_RESET)
    if not _is_int(margin) or not 0 <= margin <= 0xFFFFFFFF:
        raise RunError("config.json: register RECOVERY_MARGIN is not a 32-bit value")
    return Config(case=fields.get("case", str), tick_ps=tick_ps, timebase=timebase,
                  registers=registers, params=params, links=peers,
                  expect_no_drop=fields.get("expect_no_drop", bool), events=events,
                  end_ps=fields.get("end_ps", int), recovery_margin=margin & 0xFFFF,
                  recovery=_recovery(fields.data.get("recovery", {})))


def _recovery(data):
    fields = _Fields("config.json recovery", data)
    unknown = set(data) - set(RECOVERY_KEYS) - {"audit_found"}
    if unknown:
        raise RunError("config.json recovery: unknown keys %s" % ", ".join(sorted(unknown)))
    result = {key: fields.get(key, int, low, high) for key, (low, high) in RECOVERY_KEYS.items() if key in data}
    if "audit_found" in data:
        result["audit_found"] = fields.get("audit_found", bool)
    return result


FRAGMENT_KEYS = ("seq", "symbol_time", "length", "frag_index", "frag_count")
# keys a line written before control fragments existed lacks, with the values it implies
CLASS_KEYS = (("control", bool, False), ("other_count", int, 0))
RESPONSE_KEYS = ("exchange_seq", "t1", "t2", "t3")


def _frame(where, number, data):
    fields = _Fields(where, data)
    frame = Frame(line=number, link=fields.get("link", int, 0, 7), kind=fields.get("kind", str),
                  fcs_ok=fields.get("fcs_ok", bool), ethertype=fields.get("ethertype", int, 0, 0xFFFF),
                  frame_bytes=fields.get("frame_bytes", int, 0), header=fields.hex_bytes("header", 32),
                  start_ps=fields.get("start_ps", int), end_ps=fields.get("end_ps", int))
    if frame.kind not in ("fragment", "response", "other"):
        raise RunError("%s: unknown kind %r" % (where, frame.kind))
    if frame.end_ps < frame.start_ps:
        raise RunError("%s: end_ps before start_ps" % where)
    frame.parsed = frames.classify(frame.ethertype, frame.frame_bytes, frame.header)
    if frame.parsed.kind != frame.kind and not mutants.active("loader_lenient"):
        raise RunError("%s: kind %r but the frame parses as %r" % (where, frame.kind, frame.parsed.kind))
    keys = FRAGMENT_KEYS if frame.kind == "fragment" else RESPONSE_KEYS if frame.kind == "response" else ()
    for key in keys:
        if fields.u32(key) != getattr(frame.parsed, key):
            raise RunError("%s: %r disagrees with the header" % (where, key))
    if frame.kind == "fragment" and not mutants.active("class_keys_unchecked"):
        for key, kind, default in CLASS_KEYS:
            value = fields.get(key, kind) if key in data else default
            if value != getattr(frame.parsed, key):
                raise RunError("%s: %r disagrees with the header" % (where, key))
    return frame


def load(path):
    config = load_config(os.path.join(path, "config.json"))
    run = Run(path=path, config=config)

    last = None
    for where, number, data in _read_lines(os.path.join(path, "stimulus.jsonl")):
        frame = _frame(where, number, data)
        if last is not None and frame.start_ps < last:
            raise RunError("%s: start_ps decreases" % where)
        last = frame.start_ps
        run.stimulus.append(frame)

    last = None
    for where, number, data in _read_lines(os.path.join(path, "requests.jsonl")):
        fields = _Fields(where, data)
        request = Request(number, fields.get("link", int, 0, 7),
                          fields.get("exchange_seq", int, 0, 0xFFFF), fields.u32("t1"),
                          fields.get("fcs_ok", bool), fields.get("time_ps", int))
        if last is not None and request.time_ps < last:
            raise RunError("%s: time_ps decreases" % where)
        last = request.time_ps
        run.requests.append(request)

    last = None
    for where, number, data in _read_lines(os.path.join(path, "trace.jsonl")):
        fields = _Fields(where, data)
        value = int.from_bytes(fields.hex_bytes("record", 16), "big")
        try:
            record = frames.decode_record(value)
        except frames.RecordError as error:
            raise RunError("%s: %s" % (where, error)) from None
        time_ps = fields.get("time_ps", int)
        if last is not None and time_ps < last:
            raise RunError("%s: time_ps decreases" % where)
        last = time_ps
        run.trace.append(TraceLine(number, record, time_ps))

    last = None
    for where, number, data in _read_lines(os.path.join(path, "egress.jsonl")):
        fields = _Fields(where, data)
        side = fields.get("side", str)
        if side not in ("left", "right"):
            raise RunError("%s: side must be left or right" % where)
        lane = fields.get("lane", int, 0, 3)
        link = fields.get("link", int, 0, 7)
        if link != lane + (4 if side == "right" else 0):
            raise RunError("%s: link does not belong to the lane" % where)
        violations = fields.get("violations", list)
        if any(item not in VIOLATIONS for item in violations):
            raise RunError("%s: unknown violation in %r" % (where, violations))
        line = EgressLine(number, side, lane, link, fields.get("start_ps", int),
                          fields.hex_bytes("header", 32), fields.get("payload_bytes", int, 0, 0xFFFF),
                          fields.get("payload_ok", bool), fields.get("crc_ok", bool), violations)
        if last is not None and line.start_ps < last:
            raise RunError("%s: start_ps decreases" % where)
        last = line.start_ps
        run.egress.append(line)

    fields = _Fields("registers_end.json", _read_json(os.path.join(path, "registers_end.json")))
    run.registers_time_ps = fields.get("time_ps", int)
    registers = fields.get("registers", dict)
    names = ["STATUS"] + ["LINK_ESTIMATE[%d]" % link for link in range(8)]
    names += ["LINK_STATE[%d]" % link for link in range(8)]
    names += ["LINK_COUNT[%d][%d]" % (link, k) for link in range(8) for k in range(16)]
    names += ["COUNT[%d]" % k for k in range(16)]
    register_fields = _Fields("registers_end.json registers", registers)
    run.registers_end = {name: register_fields.u32(name) for name in names}
    names = ["CLASS_COUNT[%d][%d]" % (link, k) for link in range(8) for k in range(8)]
    if any(name in registers for name in names):
        run.class_counts = {name: register_fields.u32(name) for name in names}
    if any(name in registers for name in RECOVERY_REGISTERS):
        run.recovery_registers = {name: register_fields.u32(name) for name in RECOVERY_REGISTERS}
    return run
