import json
import os

from fhmodel import frames
from fhmodel.judge import window_delay
from fhmodel.recovery import CAUSE_NAMES
from fhmodel.timing import s32

from .common import EXIT_PASS, UsageError, say

DEFAULT_STATE = "fh-host-status.json"
TICK_NS = 20
ALIGNED_CAPTURE = 513
LINKS = 8
RECOVERY_STATES = {0: "idle", 1: "drain", 2: "rebuild", 3: "unknown"}
CUTOFFS = ["RECOVERY_CUTOFF[%d]" % link for link in range(LINKS)]


# A counter read waits until the register block's scan, one counter word a
# cycle over 224 words, passes its counter, so reads sent back to back in
# address order wait almost a whole turn each. The counters are read in a
# stride of 17 words, which keeps just ahead of the scan.
SCAN_WORDS = 224
SCAN_STRIDE = 17
COUNTER_WORDS = ((0x400, 160), (0x340, 144), (0x300, 128), (0x100, 0))


def scan_word(address):
    for base, first in COUNTER_WORDS:
        if address >= base:
            return first + (address - base) // 4
    return None


def scan_order(registers):
    counters = {scan_word(register.address): register for register in registers if register.counter}
    order = [counters[step * SCAN_STRIDE % SCAN_WORDS] for step in range(SCAN_WORDS)
             if step * SCAN_STRIDE % SCAN_WORDS in counters]
    return [register for register in registers if not register.counter] + order


def read_all(device):
    registers = scan_order(device.table.readable())
    first = device.now()
    values = device.read_many(registers)
    return {register.name: value for register, value in zip(registers, values)}, first, device.now()


def link_line(values, link):
    state_register = "LINK_STATE[%d]" % link
    state = values[state_register] & 3
    valid = values[state_register] >> 2 & 1
    estimate = s32(values["LINK_ESTIMATE[%d]" % link])
    delay = window_delay(estimate)
    return ("link %d %s estimate %s %d sixteenths %.1f ns window %d to %d ticks"
            % (link, frames.STATE_NAMES[state], "valid" if valid else "not valid", estimate,
               estimate * TICK_NS / 16, delay - values["WINDOW_EARLY"], delay + values["WINDOW_LATE"]))


def field_lines(table, name, value):
    return ["%s %s %d" % (name, item.name, item.value(value)) for item in table[name].fields]


def recovery_lines(table, values, previous):
    status = values["RECOVERY_STATUS"]
    fields = {item.name: item.value(status) for item in table["RECOVERY_STATUS"].fields}
    margin = table["RECOVERY_MARGIN"].field("margin").value(values["RECOVERY_MARGIN"])
    count = values["RECOVERY_COUNT"]
    reclaimed = values["RECOVERY_RECLAIMED"]
    lines = [
        "recovery state %s" % RECOVERY_STATES[fields["state"]],
        "recovery auto_enable %d margin %d ticks drain limit %d ticks"
        % (values["RECOVERY_CONTROL"] & 1, margin, values["HOLD_LIMIT"] + margin),
        "recovery last cause %d %s" % (fields["cause"], CAUSE_NAMES.get(fields["cause"], "unknown")),
        "recovery drain_failed %d" % fields["drain_failed"],
        ("recovery audit found a leak in slot %d" % fields["audit_slot"] if fields["audit_found"]
         else "recovery audit found no leak"),
        "recovery count started %d merged %d" % (table["RECOVERY_COUNT"].field("recoveries").value(count),
                                                 table["RECOVERY_COUNT"].field("merged").value(count)),
        "recovery reclaimed pages %d descriptors %d" % (table["RECOVERY_RECLAIMED"].field("pages").value(reclaimed),
                                                        table["RECOVERY_RECLAIMED"].field("descriptors").value(reclaimed)),
    ]
    for link, name in enumerate(CUTOFFS):
        value = values[name] & 0xFFFF
        line = "recovery cutoff link %d %d" % (link, value)
        if previous is not None and name in previous:
            line += " change %+d" % (value - previous[name])
        lines.append(line)
    return lines


def view(table, values, previous):
    lines = []
    for link in range(LINKS):
        lines.append(link_line(values, link))
    lines += field_lines(table, "STATUS", values["STATUS"])
    startup = values["STARTUP_STATUS"]
    capture = table["STARTUP_STATUS"].field("capture").value(startup)
    lines.append("STARTUP_STATUS attempts %d" % table["STARTUP_STATUS"].field("attempts").value(startup))
    lines.append("STARTUP_STATUS capture %d %s" % (capture, "aligned" if capture == ALIGNED_CAPTURE else "not aligned"))
    lines.append("EGRESS_OFFSET %d" % values["EGRESS_OFFSET"])
    lines.append("ring W %d" % values["TRACE_RING_WRITE"])
    lines.append("ring R %d" % values["TRACE_RING_READ"])
    lines.append("ring fill %d" % values["TRACE_RING_FILL"])
    lines.append("TRACE_RING_DISCARDED %d" % values["TRACE_RING_DISCARDED"])
    lines += field_lines(table, "HRAM_STATUS", values["HRAM_STATUS"])
    lines += recovery_lines(table, values, previous)
    if previous is None:
        lines.append("counters first view, no changes shown")
    for register in table.counters():
        value = values[register.name]
        if previous is None or register.name not in previous:
            lines.append("%s %d %s" % (register.name, value, register.counter["counts"]))
        else:
            lines.append("%s %d change %+d %s" % (register.name, value, value - previous[register.name],
                                                 register.counter["counts"]))
    return lines


def load_state(path):
    if not os.path.exists(path):
        return None
    try:
        with open(path, encoding="utf-8") as stream:
            data = json.load(stream)
        counters = data["counters"]
        if not all(isinstance(value, int) for value in counters.values()):
            raise ValueError("a counter is not a number")
        return counters
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise UsageError("state file %s does not parse: %s" % (path, error)) from None


def run(session, state_path):
    path = state_path or DEFAULT_STATE
    previous = load_state(path)
    device = session.device()
    table = session.table()
    values, first, last = read_all(device)
    for line in view(table, values, previous):
        say(session.out, line)
    counters = {register.name: values[register.name] for register in table.counters()}
    counters.update({name: values[name] & 0xFFFF for name in CUTOFFS})
    try:
        with open(path, "w", encoding="utf-8") as stream:
            json.dump({"time_ps": last, "counters": counters}, stream, indent=1, sort_keys=True)
            stream.write("\n")
    except OSError as error:
        raise UsageError("state file %s cannot be written: %s" % (path, error)) from None
    return EXIT_PASS
