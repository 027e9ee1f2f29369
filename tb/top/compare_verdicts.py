#!/usr/bin/env python3
# usage: compare_verdicts.py TOOL_VERDICTS KEY_VERDICTS [--records TRACE_JSONL [--stamps FILE] [--capture DIR]]
#                            [--plant INDEX] [--plant-undetermined INDEX]
import argparse
import json
import sys

VERDICTS = ("ok", "mismatch", "undetermined", "damaged")
# from a fragment's arrival stamp to its insertion, the specification's bound in ticks
INSERT_BOUND = 512
# acquisition complete and loss by outliers follow a response, whose t4 orders them exactly
RESPONSE_CAUSES = (4, 5)


class Unusable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Unusable("%s: %s" % (path, error.strerror)) from None
    if lines[-1] != "":
        raise Unusable("%s: last line has no newline" % path)
    entries = []
    for number, text in enumerate(lines[:-1], start=1):
        try:
            entry = json.loads(text)
        except ValueError:
            raise Unusable("%s:%d: not a JSON line" % (path, number)) from None
        if not isinstance(entry, dict):
            raise Unusable("%s:%d: not an object" % (path, number))
        entries.append(("%s:%d" % (path, number), entry))
    return entries


def load(path):
    records = {}
    for where, entry in read_lines(path):
        index = entry.get("index")
        if not isinstance(index, int) or isinstance(index, bool) or index < 0:
            raise Unusable("%s: index must be a whole number" % where)
        if entry.get("verdict") not in VERDICTS:
            raise Unusable("%s: verdict %r unknown" % (where, entry.get("verdict")))
        fields = entry.get("fields")
        if not isinstance(fields, list) or not all(isinstance(field, str) for field in fields):
            raise Unusable("%s: fields must be a list of names" % where)
        if not isinstance(entry.get("type"), str) or not isinstance(entry.get("link"), int):
            raise Unusable("%s: type or link missing" % where)
        if index in records:
            raise Unusable("%s: record %d listed twice" % (where, index))
        records[index] = entry
    if sorted(records) != list(range(len(records))):
        raise Unusable("%s: the indices are not 0 to %d" % (path, len(records) - 1))
    return [records[index] for index in range(len(records))]


def s32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def le32(data, offset):
    return int.from_bytes(data[offset:offset + 4], "little")


# The records as the testbench took them from the FT600 pins, byte k in
# bits 8k+7..8k of the hexadecimal value. Only the fields that place a record
# in time are decoded.
def load_records(path):
    records = []
    for where, entry in read_lines(path):
        try:
            data = int(entry["record"], 16).to_bytes(16, "little")
        except (KeyError, TypeError, ValueError, OverflowError):
            raise Unusable("%s: no 128-bit record" % where) from None
        kind = data[0] >> 4
        record = {"kind": kind, "link": data[0] & 7}
        if kind == 1:
            record["time"] = le32(data, 8)
        elif kind == 2:
            record["exchange_seq"] = int.from_bytes(data[2:4], "little")
            record["time"] = le32(data, 8)
        elif kind == 3:
            record["cause"] = data[2]
            record["time"] = le32(data, 8)
        records.append(record)
    return records


def load_stamps(path):
    stamps = set()
    for where, entry in read_lines(path):
        try:
            stamps.add((int(entry["link"]), int(entry["exchange_seq"]) & 0xFFFF))
        except (KeyError, TypeError, ValueError):
            raise Unusable("%s: no link and exchange_seq" % where) from None
    return stamps


# True when the capture began with every record since the core reset in the
# ring, so that the link history is known from the reset
def history_from_reset(folder):
    try:
        with open("%s/capture.json" % folder) as handle:
            capture = json.load(handle)
        return capture["r0"] == 0 and capture["start"]["registers"]["TRACE_RING_DISCARDED"] == 0
    except (OSError, ValueError, KeyError, TypeError):
        raise Unusable("%s/capture.json: no r0 or start TRACE_RING_DISCARDED" % folder) from None


# An undetermined verdict is accepted only where the trace leaves the record
# open: a fragment that arrived 1 to INSERT_BOUND ticks before a link event
# of its link that no response caused, an exchange without stamps, or a
# record of a link whose history the capture cannot know yet (before its
# first link event when the capture did not begin at the core reset, or
# after a damaged record). Returns the reason, or None.
def explanation(index, tool, records, stamps, known):
    record = records[index]
    link = record["link"]
    events = [(position, other) for position, other in enumerate(records)
              if other["kind"] == 3 and other["link"] == link]
    if record["kind"] == 1:
        for _, event in events:
            distance = s32(event["time"] - record["time"])
            if event["cause"] not in RESPONSE_CAUSES and 1 <= distance <= INSERT_BOUND:
                return "link event %d ticks after the arrival" % distance
    if record["kind"] == 2 and stamps is not None and (link, record["exchange_seq"]) not in stamps:
        return "no stamps for exchange seq %d" % record["exchange_seq"]

    def before(event_position):
        if record["kind"] == 1:
            return s32(records[event_position]["time"] - record["time"]) > 0
        return index < event_position

    if not known and (not events or before(events[0][0])):
        return "before the link's first event, the capture not beginning at the core reset"
    for position, entry in enumerate(tool[:index]):
        if entry["verdict"] == "damaged":
            later = [event for event, _ in events if event > position]
            if not later or before(later[0]):
                return "after damaged record %d, before the link's next event" % position
    return None


# turns the key's verdict of one record around, which must fail the comparison
def plant(records, index):
    if not 0 <= index < len(records):
        raise Unusable("--plant %d: no such record" % index)
    entry = records[index]
    if entry["verdict"] == "mismatch":
        entry.update(verdict="ok", fields=[])
    else:
        entry.update(verdict="mismatch", fields=["planted"])


# The same records in the same order, exactly the same records judged
# mismatching, and a field in common for each; undetermined and damaged
# verdicts count as not mismatching.
def compare(tool, key):
    faults = []
    if len(tool) != len(key):
        faults.append("the tool judged %d records, the key %d" % (len(tool), len(key)))
    both = 0
    for ours, theirs in zip(tool, key):
        index = ours["index"]
        if (ours["type"], ours["link"]) != (theirs["type"], theirs["link"]):
            faults.append("record %d: %s of link %d for the tool, %s of link %d for the key"
                          % (index, ours["type"], ours["link"], theirs["type"], theirs["link"]))
            continue
        tool_bad = ours["verdict"] == "mismatch"
        key_bad = theirs["verdict"] == "mismatch"
        if tool_bad != key_bad:
            faults.append("record %d (%s, link %d): tool %s %s, key %s %s"
                          % (index, ours["type"], ours["link"], ours["verdict"], ours["fields"],
                             theirs["verdict"], theirs["fields"]))
        elif tool_bad:
            both += 1
            if not set(ours["fields"]) & set(theirs["fields"]):
                faults.append("record %d (%s, link %d): tool names %s, key names %s"
                              % (index, ours["type"], ours["link"], ours["fields"], theirs["fields"]))
    return faults, both


def check_undetermined(tool, records, stamps, known):
    faults = []
    reasons = []
    if len(records) != len(tool):
        return ["the records file holds %d records, the verdicts %d" % (len(records), len(tool))], reasons
    for entry in tool:
        if entry["verdict"] != "undetermined":
            continue
        index = entry["index"]
        reason = explanation(index, tool, records, stamps, known)
        if reason is None:
            faults.append("record %d (%s, link %d): undetermined, but no link event, missing stamp or unknown "
                          "history leaves it open" % (index, entry["type"], entry["link"]))
        else:
            reasons.append("record %d (%s, link %d): %s" % (index, entry["type"], entry["link"], reason))
    return faults, reasons


def main(argv=None):
    parser = argparse.ArgumentParser(prog="compare_verdicts.py")
    parser.add_argument("tool")
    parser.add_argument("key")
    parser.add_argument("--records", metavar="TRACE_JSONL")
    parser.add_argument("--stamps", metavar="FILE")
    parser.add_argument("--capture", metavar="DIR")
    parser.add_argument("--plant", type=int, metavar="INDEX")
    parser.add_argument("--plant-undetermined", type=int, metavar="INDEX")
    arguments = parser.parse_args(argv)
    try:
        tool = load(arguments.tool)
        key = load(arguments.key)
        if arguments.plant is not None:
            plant(key, arguments.plant)
        if arguments.plant_undetermined is not None:
            if not 0 <= arguments.plant_undetermined < len(tool):
                raise Unusable("--plant-undetermined %d: no such record" % arguments.plant_undetermined)
            tool[arguments.plant_undetermined].update(verdict="undetermined", fields=[])
        records = stamps = None
        known = True
        if arguments.records:
            records = load_records(arguments.records)
            if arguments.stamps:
                stamps = load_stamps(arguments.stamps)
            if arguments.capture:
                known = history_from_reset(arguments.capture)
    except Unusable as error:
        print("ERROR %s" % error)
        return 2
    faults, both = compare(tool, key)
    reasons = []
    if records is not None:
        open_faults, reasons = check_undetermined(tool, records, stamps, known)
        faults += open_faults
    undetermined = sum(entry["verdict"] == "undetermined" for entry in tool)
    damaged = sum(entry["verdict"] == "damaged" for entry in tool)
    counts = "%d mismatching, %d undetermined, %d damaged" % (both, undetermined, damaged)
    for reason in reasons:
        print("UNDETERMINED %s" % reason)
    for fault in faults:
        print("DISAGREE %s" % fault)
    if faults:
        print("DISAGREE on %d of %d records; %s" % (len(faults), max(len(tool), len(key)), counts))
        return 1
    print("AGREE %d records, %s" % (len(tool), counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
