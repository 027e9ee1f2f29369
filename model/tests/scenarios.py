from fhmodel import frames
from fhmodel.judge import INSERT_BOUND, PARAMETER_REGISTERS, RESET_VALUES
from fhmodel.timing import u32

from .runbuilder import BYTE_PS, TICK, JoinedRun, RunBuilder

WRAP_START = (1 << 32) - 6000


def basic(start_air=0x1000):
    return RunBuilder(start_air=start_air)


def rich(start_air=0x1000):
    # every judgement outcome, lane budget, missing marks and estimator updates
    builder = RunBuilder(start_air=start_air, symbols=4)
    builder.registers["LANE_BUDGET"] = 3 * 1064 + 40
    delays = builder.delays
    window = [delay + 34 for delay in delays]
    plan = builder.plan
    # link 0 late in symbol 1, a fourth fragment over the lane budget in symbol 3
    plan[(0, 1)] = [(-900, 0, 3), (-450, 1, 3), (150, 2, 3)]
    plan[(0, 3)] = [(-1350, 0, 4), (-900, 1, 4), (-450, 2, 4), (0, 3, 4)]
    # link 1 early but held
    plan[(1, 1)] = [(-1500, 0, 3), (-450, 1, 3), (0, 2, 3)]
    # link 2 expired in symbol 2
    plan[(2, 2)] = [(-900, 0, 3), (-450, 1, 3), (1400, 2, 3)]
    plan[(2, 3)] = [(0, 0, 2), (450, 1, 2)]
    # link 3 beyond the hold limit by one tick
    plan[(3, 1)] = [(-1200, 0, 1)]
    plan[(3, 2)] = [(1500 - 4001 - window[3], 0, 2), (-450, 1, 2)]
    # link 4 exactly at the hold limit
    plan[(4, 1)] = [(-1200, 0, 1)]
    plan[(4, 2)] = [(1500 - 4000 - window[4], 0, 2), (-450, 1, 2)]
    # link 5 both window edges exactly, then one tick outside
    plan[(5, 1)] = [(-1400, 0, 2), (100, 1, 2)]
    plan[(5, 2)] = [(-1401, 0, 2), (101, 1, 2)]
    # link 6 with a short list and an empty one
    plan[(6, 1)] = [(-900, 0, 3), (-450, 1, 3)]
    plan[(6, 2)] = []
    # link 7 at the deadline, then one tick after it
    plan[(7, 1)] = [(-900, 0, 2), (1500 - window[7], 1, 2)]
    plan[(7, 2)] = [(1501 - window[7], 0, 1)]
    plan[(7, 3)] = [(0, 0, 2), (450, 1, 2)]
    # estimator rounding of the update, an ignored outlier and a lost response
    builder.jitter[(0, 3)] = 3
    builder.jitter[(1, 0)] = 200
    builder.jitter[(1, 4)] = -101
    builder.jitter[(2, 5)] = 100
    builder.silent.add((3, 6))
    return builder


def loss(start_air=0x1000):
    # link 6 is lost by outliers and link 2 by missed responses, and both acquire again
    builder = RunBuilder(start_air=start_air, symbols=4)
    builder.registers["ESTIMATOR"] = 0x2220
    for number in (2, 3):
        builder.jitter[(6, number)] = 150
    builder.jitter[(2, 4)] = 3
    builder.silent.update({(2, 6), (2, 7)})
    return builder


def wrap():
    return rich(start_air=WRAP_START)


def carrier(start_air=0x1000):
    # link 3 loses its carrier during symbol 2 and acquires again
    builder = RunBuilder(start_air=start_air, symbols=5)
    builder.carrier[3] = (start_air + 8200, start_air + 9500)
    return builder


def drops(start_air=0x1000):
    # the store and sorter refuse three fragments, which a case allowing drops accepts
    builder = RunBuilder(start_air=start_air, symbols=4)
    builder.expect_no_drop = False
    builder.drops = {(1, 1004): 11, (2, 2007): 12, (5, 5001): 10}
    return builder


def rx_reset(start_air=0x1000):
    # the receive domain of link 4 is reset in mid-frame during symbol 2
    builder = RunBuilder(start_air=start_air, symbols=5)
    builder.rx_reset[4] = (start_air + 8300, start_air + 8400)
    return builder


JUMP = 2000 * 65536


def air_load(start_air=0x1000):
    # Every link is disabled after symbol 4 and air_time is loaded 60 ticks
    # after that symbol's take, before its release, so its lanes send it in
    # the old time base after the load. Traffic resumes in the new base.
    first = RunBuilder(start_air=start_air, symbols=4)
    period = first.registers["SYMBOL_PERIOD"]
    offset = first.registers["DEADLINE_OFFSET"]
    last = start_air + 3000 + 4 * period
    first.disable_at = last + 800
    load = last + offset + INSERT_BOUND + 60
    first.takes_until = load
    # requests sent before the disable, the same count on every link
    requests = -(-(first.disable_at - start_air - 37) // first.registers["EXCHANGE_PERIOD"])

    def follow(result):
        second = RunBuilder(start_air=start_air + JUMP, symbols=3)
        second.registers = dict(first.registers)
        second.origin_ps = first.ps(load) + 100 * TICK
        second.frame_base = dict(result["positions"])
        second.first_exchange = requests
        entry = (first.ps(load), second.start - 100)
        events = [{"time_ps": first.ps(last + 700), "kind": "register_write", "name": "AIR_TIME_LOAD",
                   "value": u32(second.start - 100)},
                  {"time_ps": first.ps(last + 720), "kind": "register_write", "name": "CONTROL",
                   "value": 0xFF05}]
        return second, entry, events, {}

    return JoinedRun(first, follow, counters_kept=True)


RESET_PS = 2_000_000
# a fragment of a disabled link judged with the reset value of DEADLINE_OFFSET
RESET_FRAGMENT = {"link": 0, "seq": 777, "symbol_time": 0x2000, "arrival": 1000}


def core_reset(start_air=0x1000):
    # The core alone is reset after a run. air_time restarts at zero, the
    # parameters are written again and the links acquire from frame count 0,
    # except link 0, which reads one fragment while it is disabled.
    first = RunBuilder(start_air=start_air, symbols=4)

    def follow(result):
        reset_ps = first.ps(result["end"])
        restart_ps = reset_ps + RESET_PS
        second = RunBuilder(start_air=start_air, symbols=4)
        second.origin_ps = restart_ps + start_air * TICK
        second.frame_base = {RESET_FRAGMENT["link"]: 1}
        events = [{"time_ps": reset_ps, "kind": "reset", "domain": "core", "end_ps": restart_ps}]
        for number, name in enumerate(PARAMETER_REGISTERS):
            events.append({"time_ps": restart_ps + 40_000_000 + number * 500_000, "kind": "register_write",
                           "name": name, "value": first.registers[name]})
        arrival = RESET_FRAGMENT["arrival"]
        end_ps = restart_ps + arrival * TICK + 500
        item = {"seq": RESET_FRAGMENT["seq"], "symbol": RESET_FRAGMENT["symbol_time"], "length": 1024,
                "index": 0, "count": 1, "end_ps": end_ps, "start_ps": end_ps - (1074 + 8) * BYTE_PS}
        header = frames.fragment_header(item["seq"], item["symbol"], 1024, 0, 1)
        record = frames.FragmentRecord(0, False, False, False, False, frames.DISABLED, 0, item["seq"],
                                       arrival, u32(item["symbol"] + RESET_VALUES["DEADLINE_OFFSET"]))
        extra = {"stimulus.jsonl": [first._frame_line(0, "fragment", header, item)],
                 "trace.jsonl": [{"record": "%032x" % frames.encode_record(record),
                                  "time_ps": end_ps + 60 * TICK}]}
        return second, (restart_ps, 0), events, extra

    return JoinedRun(first, follow)


BURST_STEP = 510
# sequence number of link 1's control fragment of symbol 3
REFUSED_CONTROL = 1006


def classes(start_air=0x1000):
    # Control fragments beside data. Link 0 sends the lane budget case of
    # nine data fragments (count 10) and one control fragment (count 2), data
    # first and then control first. Link 1 loses its only control fragment
    # by an FCS error, by expiry and by a refusal. Link 2 has a symbol
    # without control, an empty list and a control-only symbol, and link 3
    # a control fragment between data and an expected count above 15.
    builder = RunBuilder(start_air=start_air, symbols=3)
    builder.registers.update(SYMBOL_PERIOD=6000, WINDOW_EARLY=5000, HOLD_LIMIT=8000)
    builder.expect_no_drop = False
    window = [delay + 34 for delay in builder.delays]
    burst = [-BURST_STEP * step for step in range(9, -1, -1)]
    plan = builder.plan
    plan[(0, 1)] = [(burst[i], i, 10, False, 2) for i in range(9)] + [(burst[9], 0, 2, True, 10)]
    plan[(0, 2)] = [(burst[0], 0, 2, True, 10)] + [(burst[i + 1], i, 10, False, 2) for i in range(9)]
    plan[(1, 1)] = [(-900, 0, 1, True, 2, False), (-450, 0, 2, False, 1), (0, 1, 2, False, 1)]
    plan[(1, 2)] = [(-900, 0, 2, False, 1), (-450, 1, 2, False, 1), (1600 - window[1], 0, 1, True, 2)]
    plan[(1, 3)] = [(-900, 0, 1, True, 2), (-450, 0, 2, False, 1), (0, 1, 2, False, 1)]
    builder.drops = {(1, REFUSED_CONTROL): frames.NO_DESCRIPTOR}
    plan[(2, 1)] = [(-450, 0, 2), (0, 1, 2)]
    plan[(2, 2)] = []
    plan[(2, 3)] = [(0, 0, 1, True, 0)]
    plan[(3, 1)] = [(-900, 0, 2, False, 1), (-450, 0, 1, True, 2), (0, 1, 2, False, 1)]
    plan[(3, 2)] = [(0, 0, 1, False, 20)]
    return builder
