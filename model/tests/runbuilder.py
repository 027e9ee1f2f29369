import json
import os
import shutil
from collections import Counter, defaultdict, namedtuple

from fhmodel import frames, mutants
from fhmodel.estimator import Estimator
from fhmodel.judge import INSERT_BOUND, RELEASE_LATENCY, Params, deadline, judge
from fhmodel.release import Stored, SymbolList, lane_headers
from fhmodel.timing import u32

TICK = 20000
BYTE_PS = 8000
FRAGMENT_LENGTH = 1024
EGRESS_LATENCY_PS = 100_000
RESPONSE_TURNAROUND = 7
SORTER_REFUSALS = (frames.TABLE_CONFLICT, frames.RELEASED, frames.LANE_BUDGET, frames.NO_DESCRIPTOR,
                   frames.LIST_ECC)

# a plan entry: offset from T plus window delay, index and count of the own
# class, the class, byte 22 and whether the FCS is good
Planned = namedtuple("Planned", "offset index count control other fcs_ok",
                     defaults=(False, 0, True))


# run directories as a correct DUT would record them
class RunBuilder:
    def __init__(self, start_air=0x1000, symbols=4, delays=None):
        self.start = start_air
        self.symbols = symbols
        self.delays = delays or [60 + 23 * link for link in range(8)]
        self.registers = {
            "DEADLINE_OFFSET": 1500, "WINDOW_EARLY": 1400, "WINDOW_LATE": 100,
            "HOLD_LIMIT": 4000, "SYMBOL_PERIOD": 2000, "SYMBOL_ORIGIN": u32(start_air + 3000),
            "LANE_BUDGET": 10694, "LINK_PAGE_QUOTA": 384, "EXCHANGE_PERIOD": 1000,
            "OUTLIER_LIMIT": 50, "ESTIMATOR": 0x4220,
        }
        # offset from T plus window delay, index and count per link and symbol number
        self.plan = {}
        self.jitter = {}
        self.silent = set()
        self.requests_per_link = None
        # drop reason per link and sequence number
        self.drops = {}
        # link and sequence numbers refused with reason 15 where the judgement
        # stores them or refuses them for the lane budget
        self.list_refused = set()
        # carrier down and up ticks per link
        self.carrier = {}
        # receive reset start and end ticks per link
        self.rx_reset = {}
        self.expect_no_drop = True
        # simulation time of start_air, for a run that continues another
        self.origin_ps = 0
        # frame count and exchange sequence the links continue from
        self.frame_base = {}
        self.first_exchange = 0
        # every link is disabled at this tick
        self.disable_at = None
        # run directory keys of the control class, absent in older ones
        self.class_keys = True
        # the lanes send every symbol taken before this tick, as across a load
        self.takes_until = None
        # a CONTROL write at this tick clears release_enable, and the lanes
        # send no symbol released after it
        self.release_off_at = None
        # the run ends at this tick, and the lanes send every symbol released before it
        self.end_at = None
        # per link and symbol number, the headers that lane sends given those of the model
        self.sending = {}

    def ps(self, ticks):
        return self.origin_ps + (ticks - self.start) * TICK

    def air_at(self, ticks):
        return u32(ticks)

    def fragments_for(self, link, number):
        default = [(-900, 0, 3), (-450, 1, 3), (0, 2, 3)]
        return self.plan.get((link, number), default)

    def build(self, path):
        with mutants.suspended():
            return self._build(path)

    def _build(self, path):
        params = Params.from_registers(self.registers)
        period = params.symbol_period
        origin = self.start + 3000
        last_symbol = origin + self.symbols * period
        end = last_symbol + params.deadline_offset + RELEASE_LATENCY + 2 * period
        if self.end_at is not None:
            end = self.end_at
        requests_per_link = self.requests_per_link or (end - self.start - 100) // params.exchange_period

        stimulus, requests, trace = [], [], []
        lists = defaultdict(lambda: defaultdict(SymbolList))
        estimators = []
        link_counts = defaultdict(Counter)
        reasons = Counter()
        positions = {}
        enable_write = self.start + 5
        enable_air = self.start + 10

        for link in range(8):
            delay = self.delays[link]
            window_delay = delay + 34
            estimator = Estimator(params)
            estimators.append(estimator)

            # fragments first, then responses in the gaps
            wire = []
            seq = 1000 * link
            for number in range(1, self.symbols + 1):
                symbol = origin + number * period
                for entry in self.fragments_for(link, number):
                    planned = Planned(*entry)
                    arrival = symbol + window_delay + planned.offset
                    end_ps = self.ps(arrival + 1) + 500
                    frame_bytes = 14 + 32 + FRAGMENT_LENGTH + 4
                    start_ps = end_ps - (frame_bytes + 8) * BYTE_PS
                    wire.append({"kind": "fragment", "arrival": arrival, "start_ps": start_ps,
                                 "end_ps": end_ps, "seq": seq, "symbol": symbol, "index": planned.index,
                                 "count": planned.count, "length": FRAGMENT_LENGTH,
                                 "control": planned.control, "other": planned.other,
                                 "fcs_ok": planned.fcs_ok})
                    seq += 1
            wire.sort(key=lambda item: item["end_ps"])
            for first, second in zip(wire, wire[1:]):
                assert second["start_ps"] >= first["end_ps"] + 12 * BYTE_PS, "fragments overlap"

            link_requests = []
            down, up = self.carrier.get(link, self.rx_reset.get(link, (None, None)))
            for number in range(requests_per_link):
                t1 = self.start + 30 + link + number * params.exchange_period
                if down is not None and down <= t1 <= up + 60:
                    continue
                if self.disable_at is not None and t1 >= self.disable_at:
                    break
                seq = (self.first_exchange + number) & 0xFFFF
                link_requests.append({"seq": seq, "t1": t1, "time_ps": self.ps(t1 + 2) + 1000})
                if (link, number) in self.silent:
                    continue
                t2 = t1 + delay + 34
                t3 = t2 + RESPONSE_TURNAROUND
                while True:
                    t4 = t3 + delay + 34 + self.jitter.get((link, number), 0)
                    end_ps = self.ps(t4 + 1) + 500
                    start_ps = end_ps - 72 * BYTE_PS
                    clash = [item for item in wire if item["kind"] == "fragment"
                             and start_ps < item["end_ps"] + 12 * BYTE_PS
                             and item["start_ps"] < end_ps + 12 * BYTE_PS]
                    if not clash:
                        break
                    t3 += 30
                wire.append({"kind": "response", "arrival": t4, "start_ps": start_ps,
                             "end_ps": end_ps, "seq": seq, "t1": t1, "t2": t2, "t3": t3})
            wire.sort(key=lambda item: item["end_ps"])

            # replay as the DUT would
            trace.append((self.ps(enable_air + 1), frames.EventRecord(
                link, frames.LINK_ACQUIRING, frames.CAUSE_REGISTER, self.frame_base.get(link, 0),
                u32(enable_air))))
            estimator.enter(frames.LINK_ACQUIRING)
            pending = [(request["t1"], "request", request) for request in link_requests]
            if link in self.carrier:
                pending += [(down + 50, "down", None), (up + 50, "up", None)]
            if link in self.rx_reset:
                pending += [(down + 64, "stop", None), (up + 10, "flush", None)]
            if self.disable_at is not None:
                pending.append((self.disable_at, "disable", None))
            pending.sort(key=lambda entry: entry[0])
            latest, answered = None, True
            base = self.frame_base.get(link, 0)
            position = base
            for item in wire + [{"arrival": end, "kind": "end"}]:
                while pending and pending[0][0] < item["arrival"]:
                    when, action, request = pending.pop(0)
                    if action == "disable":
                        trace.append((self.ps(when), frames.EventRecord(
                            link, frames.LINK_DISABLED, frames.CAUSE_REGISTER, position, u32(when))))
                        estimator.enter(frames.LINK_DISABLED)
                        latest, answered = None, True
                        continue
                    if action == "down":
                        trace.append((self.ps(when), frames.EventRecord(
                            link, frames.LINK_DOWN, frames.CAUSE_CARRIER, position, u32(when))))
                        estimator.enter(frames.LINK_DOWN)
                        latest, answered = None, True
                        continue
                    if action == "stop":
                        trace.append((self.ps(when), frames.EventRecord(
                            link, frames.LINK_DOWN, frames.CAUSE_RX_CLOCK, position, u32(when))))
                        estimator.enter(frames.LINK_DOWN)
                        latest, answered = None, True
                        continue
                    if action == "flush":
                        link_counts[link]["good"] += position
                        position = 0
                        action = "up"
                    if action == "up":
                        trace.append((self.ps(when), frames.EventRecord(
                            link, frames.LINK_ACQUIRING, frames.CAUSE_LINK_UP, position, u32(when))))
                        estimator.enter(frames.LINK_ACQUIRING)
                        continue
                    requests.append((request["time_ps"], link, request))
                    if latest is not None and not answered and estimator.miss():
                        trace.append((self.ps(request["t1"]), frames.EventRecord(
                            link, frames.LINK_ACQUIRING, frames.CAUSE_MISSED, position,
                            u32(request["t1"] - 2))))
                        estimator.enter(frames.LINK_ACQUIRING)
                    latest, answered = request["seq"], False
                if item["kind"] == "end":
                    break
                if link in self.rx_reset and item["end_ps"] > self.ps(down) and item["start_ps"] < self.ps(up + 50):
                    stimulus.append(self._frame_line(link, item["kind"], self._header(item), item))
                    continue
                if item["kind"] == "fragment" and not item["fcs_ok"]:
                    stimulus.append(self._frame_line(link, "fragment", self._header(item), item))
                    link_counts[link]["fcs"] += 1
                    continue
                if item["kind"] == "fragment":
                    stimulus.append(self._frame_line(link, "fragment", self._header(item), item))
                    symbol = u32(item["symbol"])
                    arrival = u32(item["arrival"])
                    verdict = judge(symbol, arrival, params, u32(origin), estimator.state,
                                    estimator.estimate)
                    symbol_list = lists[item["symbol"]][link]
                    control = item["control"]
                    candidate = Stored(link, item["seq"], symbol, arrival, item["length"], item["index"],
                                       item["count"], verdict.late, verdict.early, control, item["other"])
                    if verdict.reason == frames.STORED and not symbol_list.admits(candidate, params.lane_budget):
                        verdict.reason = frames.LANE_BUDGET
                    judged = verdict.reason in (frames.STORED, frames.LANE_BUDGET)
                    if judged and (link, item["seq"]) in self.list_refused:
                        verdict.reason = frames.LIST_ECC
                    if verdict.reason == frames.STORED and (link, item["seq"]) in self.drops:
                        verdict.reason = self.drops[(link, item["seq"])]
                    if verdict.reason == frames.STORED:
                        symbol_list.add(candidate)
                        link_counts[link]["stored"] += 1
                        link_counts[link]["control stored"] += control
                    else:
                        link_counts[link]["dropped"] += 1
                    if verdict.reason in SORTER_REFUSALS:
                        link_counts[link]["control refused" if control else "data refused"] += 1
                    reasons[verdict.reason] += 1
                    for flag in ("late", "early", "expired"):
                        link_counts[link][flag] += getattr(verdict, flag)
                        if control:
                            link_counts[link]["control " + flag] += getattr(verdict, flag)
                    record = frames.FragmentRecord(link, verdict.late, verdict.early, verdict.expired,
                                                   verdict.stored, verdict.reason, item["index"],
                                                   item["seq"], arrival, deadline(symbol, params), control)
                    trace.append((self.ps(item["arrival"] + 60 + link), record))
                else:
                    header = frames.response_header(item["seq"], u32(item["t1"]), u32(item["t2"]), u32(item["t3"]))
                    stimulus.append(self._frame_line(link, "response", header, item))
                    cause = None
                    if estimator.state in (frames.LINK_ACQUIRING, frames.LINK_ACQUIRED) and item["seq"] == latest:
                        result, cause = estimator.respond(u32(item["t1"]), u32(item["t2"]),
                                                          u32(item["t3"]), u32(item["arrival"]))
                        answered = True
                        link_counts[link]["accepted"] += result in (frames.SEED, frames.ACCEPTED, frames.RESEED)
                        link_counts[link]["outliers"] += result in (frames.OUTLIER, frames.RESEED)
                    else:
                        result = frames.UNEXPECTED
                        link_counts[link]["unexpected"] += 1
                    trace.append((self.ps(item["arrival"] + 5), frames.ExchangeRecord(
                        link, result, item["seq"], u32(item["t1"]), u32(item["arrival"]), estimator.estimate)))
                    if cause is not None:
                        state = frames.LINK_ACQUIRED if cause == frames.CAUSE_ACQUIRED else frames.LINK_ACQUIRING
                        trace.append((self.ps(item["arrival"] + 6), frames.EventRecord(
                            link, state, cause, position + 1, u32(item["arrival"] + 3))))
                position += 1
            link_counts[link]["good"] += position - base
            positions[link] = position

        egress = []
        released = 0
        first_take = enable_write + 17
        number = -((origin + params.deadline_offset + INSERT_BOUND - first_take) // period)
        while True:
            symbol = origin + number * period
            release = symbol + params.deadline_offset + RELEASE_LATENCY
            if self.takes_until is not None:
                if symbol + params.deadline_offset + INSERT_BOUND >= self.takes_until:
                    break
            elif self.end_at is not None:
                if release >= end:
                    break
            elif release + period > end:
                break
            if self.release_off_at is not None and release >= self.release_off_at:
                break
            released += 1
            for link in range(8):
                symbol_list = lists.get(symbol, {}).get(link, SymbolList())
                start_ps = self.ps(release) + EGRESS_LATENCY_PS
                headers = lane_headers(link, u32(symbol), deadline(u32(symbol), params), symbol_list)
                if (link, number) in self.sending:
                    headers = self.sending[(link, number)](headers)
                for header in headers:
                    length = int.from_bytes(header[6:8], "big")
                    if header[4] & frames.FLAG_MISSING:
                        marked = "control" if header[4] & frames.FLAG_CONTROL else "data"
                        link_counts[link][marked + " marks"] += 1
                    egress.append({"side": "left" if link < 4 else "right", "lane": link % 4,
                                   "link": link, "start_ps": start_ps, "header": header.hex(),
                                   "payload_bytes": length, "payload_ok": True, "crc_ok": True,
                                   "violations": []})
                    start_ps += -(-(40 + length) * TICK // 3)
            number += 1
        egress.sort(key=lambda line: line["start_ps"])

        registers = {"STATUS": 0}
        for link, estimator in enumerate(estimators):
            registers["LINK_ESTIMATE[%d]" % link] = u32(estimator.estimate)
            registers["LINK_STATE[%d]" % link] = estimator.state
            counts = link_counts[link]
            values = {0: counts["good"], 1: counts["fcs"], 3: counts["stored"], 4: counts["late"],
                      5: counts["early"], 6: counts["expired"], 7: counts["dropped"],
                      8: counts["accepted"], 9: counts["unexpected"], 10: counts["outliers"],
                      14: counts["control marks"] + counts["data marks"]}
            for k in range(16):
                registers["LINK_COUNT[%d][%d]" % (link, k)] = values.get(k, 0)
            names = ("control stored", "control late", "control early", "control expired",
                     "control refused", "control marks", "data refused", "data marks")
            for k, name in enumerate(names):
                registers["CLASS_COUNT[%d][%d]" % (link, k)] = counts[name]
        global_counts = {0: reasons[frames.NO_SPACE], 1: reasons[frames.OVER_QUOTA],
                         2: reasons[frames.TABLE_CONFLICT], 4: reasons[frames.LANE_BUDGET],
                         5: reasons[frames.NO_DESCRIPTOR], 14: released}
        for k in range(16):
            registers["COUNT[%d]" % k] = global_counts.get(k, 0)

        events = [{"time_ps": self.ps(enable_write), "kind": "register_write", "name": "CONTROL",
                   "value": 0xFF01}]
        if self.disable_at is not None:
            events.append({"time_ps": self.ps(self.disable_at - 5), "kind": "register_write",
                           "name": "CONTROL", "value": 0x0001})
        if self.release_off_at is not None:
            events.append({"time_ps": self.ps(self.release_off_at), "kind": "register_write",
                           "name": "CONTROL", "value": 0xFF00})
        for link, (down, up) in sorted(self.carrier.items()):
            events += [{"time_ps": self.ps(down), "kind": "carrier", "link": link, "up": False},
                       {"time_ps": self.ps(up), "kind": "carrier", "link": link, "up": True}]
        for link, (down, up) in sorted(self.rx_reset.items()):
            events.append({"time_ps": self.ps(down), "kind": "reset", "domain": "rx%d" % link,
                           "end_ps": self.ps(up)})
        events.sort(key=lambda event: event["time_ps"])
        config = {
            "case": "synthetic", "tick_ps": TICK,
            "timebase": [{"time_ps": self.origin_ps, "air_time": u32(self.start)}],
            "registers": self.registers,
            "links": [{"link": link, "delay_ps": self.delays[link] * TICK, "ppm": 0, "respond": True}
                      for link in range(8)],
            "expect_no_drop": self.expect_no_drop,
            "events": events,
            "end_ps": self.ps(end),
        }
        stimulus.sort(key=lambda line: line["start_ps"])
        requests.sort(key=lambda entry: entry[0])
        trace.sort(key=lambda entry: entry[0])
        os.makedirs(path, exist_ok=True)
        write_json(os.path.join(path, "config.json"), config)
        write_lines(os.path.join(path, "stimulus.jsonl"), stimulus)
        write_lines(os.path.join(path, "requests.jsonl"), [
            {"link": link, "exchange_seq": request["seq"], "t1": u32(request["t1"]), "fcs_ok": True,
             "time_ps": time_ps} for time_ps, link, request in requests])
        write_lines(os.path.join(path, "trace.jsonl"), [
            {"record": "%032x" % frames.encode_record(record), "time_ps": time_ps}
            for time_ps, record in trace])
        write_lines(os.path.join(path, "egress.jsonl"), egress)
        write_json(os.path.join(path, "registers_end.json"), {"time_ps": self.ps(end), "registers": registers})
        return {"reasons": reasons, "link_counts": link_counts, "estimators": estimators, "lists": lists,
                "positions": positions, "requests": requests_per_link, "end": end}

    @staticmethod
    def _header(item):
        if item["kind"] == "fragment":
            return frames.fragment_header(item["seq"], u32(item["symbol"]), item["length"],
                                          item["index"], item["count"], item["control"], item["other"])
        return frames.response_header(item["seq"], u32(item["t1"]), u32(item["t2"]), u32(item["t3"]))

    def _frame_line(self, link, kind, header, item):
        line = {"link": link, "kind": kind, "fcs_ok": item.get("fcs_ok", True), "ethertype": frames.ETHERTYPE,
                "header": header.hex(), "start_ps": item["start_ps"], "end_ps": item["end_ps"]}
        if kind == "fragment":
            line["frame_bytes"] = 14 + 32 + item["length"] + 4
            line.update(seq=item["seq"], symbol_time=u32(item["symbol"]), length=item["length"],
                        frag_index=item["index"], frag_count=item["count"])
            if self.class_keys:
                line.update(control=item.get("control", False), other_count=item.get("other", 0))
        else:
            line["frame_bytes"] = frames.EXCHANGE_FRAME
            line.update(exchange_seq=item["seq"], t1=u32(item["t1"]), t2=u32(item["t2"]), t3=u32(item["t3"]))
        return line


def write_json(path, data):
    with open(path, "w", encoding="utf-8") as handle:
        json.dump(data, handle)
        handle.write("\n")


def write_lines(path, lines):
    with open(path, "w", encoding="utf-8") as handle:
        for line in lines:
            handle.write(json.dumps(line) + "\n")


def read_lines(path):
    with open(path, encoding="utf-8") as handle:
        return [json.loads(line) for line in handle]


# two runs recorded one after the other, as across an air_time load or a core reset
class JoinedRun:
    def __init__(self, first, follow, counters_kept=False):
        self.first = first
        # follow(result of the first run) gives the second builder, the time
        # base entry at which it starts, events between the runs and lines
        # added to the joined files by file name
        self.follow = follow
        self.counters_kept = counters_kept

    def build(self, path):
        with mutants.suspended():
            first_path = os.path.join(path, "first")
            second_path = os.path.join(path, "second")
            result = self.first.build(first_path)
            second, entry, events, extra = self.follow(result)
            second.build(second_path)
            self._join(path, first_path, second_path, entry, events, extra)
            shutil.rmtree(first_path)
            shutil.rmtree(second_path)

    def _join(self, path, first_path, second_path, entry, events, extra):
        def load_json(folder, name):
            with open(os.path.join(folder, name), encoding="utf-8") as handle:
                return json.load(handle)

        config = load_json(first_path, "config.json")
        later = load_json(second_path, "config.json")
        config["timebase"].append({"time_ps": entry[0], "air_time": u32(entry[1])})
        config["events"] = sorted(config["events"] + list(events) + later["events"],
                                  key=lambda event: event["time_ps"])
        config["end_ps"] = later["end_ps"]
        write_json(os.path.join(path, "config.json"), config)

        order = {"stimulus.jsonl": "start_ps", "requests.jsonl": "time_ps", "trace.jsonl": "time_ps",
                 "egress.jsonl": "start_ps"}
        for name, key in order.items():
            lines = (read_lines(os.path.join(first_path, name)) + read_lines(os.path.join(second_path, name))
                     + extra.get(name, []))
            write_lines(os.path.join(path, name), sorted(lines, key=lambda line: line[key]))

        registers = load_json(second_path, "registers_end.json")
        if self.counters_kept:
            earlier = load_json(first_path, "registers_end.json")["registers"]
            for name, value in registers["registers"].items():
                if name.startswith(("LINK_COUNT", "COUNT", "CLASS_COUNT")):
                    registers["registers"][name] = value + earlier[name]
        write_json(os.path.join(path, "registers_end.json"), registers)
