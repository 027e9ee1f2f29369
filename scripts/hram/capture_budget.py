#!/usr/bin/env python3
"""HyperRAM read capture budget of the pin and clock plan.

Replays the calibration of the specification on the budget's assumed delays
and prints the read margin at the chosen tap for tCKD across the data
sheet range, with the DQ lines at both ends of the skew to RWDS.
"""
import math
import sys

BIT = 5.0
SAMPLER = 0.4
FIXED = 5.8
SAMPLED = 32
PLACE = 64
RUN_MINIMUM = 2


def sample(arrival):
    # class and position of the sample edge that falls in the first byte
    edge = math.ceil(arrival / BIT - 1e-12)
    x = edge * BIT - arrival
    return SAMPLER <= x <= BIT - SAMPLER, edge % 2 == 0


def classify(tckd, tap_ns, tap, offsets, check_data):
    start = FIXED + tckd + tap * tap_ns
    good, normal = sample(start)
    if not good:
        return "edge"
    if check_data:
        for offset in offsets:
            line_good, line_normal = sample(start + offset)
            if not line_good or line_normal != normal:
                return "edge"
    return "normal" if normal else "swapped"


def runs(classes):
    found = []
    current = None
    first = 0
    for index, kind in enumerate(classes + ["end"]):
        if kind != current:
            if current in ("normal", "swapped"):
                found.append((current, first, index - 1))
            current = kind
            first = index
    return found


def choose(classes, rule):
    best = None
    for run in runs(classes):
        width = run[2] - run[1] + 1
        if best is None:
            best = run
            continue
        best_width = best[2] - best[1] + 1
        if width > best_width or (width == best_width and run[0] == "normal" and best[0] == "swapped"):
            best = run
    if best is None or best[2] - best[1] + 1 < RUN_MINIMUM:
        return None
    kind, low, high = best
    middle = 2 * (low + high)
    if rule == "middle":
        return kind, middle
    if low == 0 and high != SAMPLED - 1:
        return kind, max(0, 4 * high - PLACE)
    if high == SAMPLED - 1 and low != 0:
        return kind, min(4 * high, 4 * low + PLACE)
    return kind, middle


def margin(tckd, tap_ns, kind, tap, offsets):
    # worst distance of any line's sample edge from its byte edges, less the sampler
    start = FIXED + tckd + tap * tap_ns
    worst = None
    for offset in [0.0] + offsets:
        arrival = start + offset
        edges = [k * BIT - arrival for k in range(-4, 8) if (k % 2 == 0) == (kind == "normal")]
        x = min(edges, key=lambda value: abs(value - BIT / 2))
        value = min(x, BIT - x) - SAMPLER
        worst = value if worst is None else min(worst, value)
    return worst


def worst_case(tap_ns, skew, rule, check_data):
    offsets = [skew, -skew] if skew else []
    worst = (None, None)
    for step in range(451):
        tckd = 1.0 + step / 100
        classes = [classify(tckd, tap_ns, 4 * k, offsets, check_data) for k in range(SAMPLED)]
        chosen = choose(classes, rule)
        value = -BIT if chosen is None else margin(tckd, tap_ns, chosen[0], chosen[1], offsets)
        if worst[0] is None or value < worst[0]:
            worst = (value, tckd)
    return worst


def main():
    print("tap ps  skew ns  middle, RWDS only  placed, RWDS only  placed, pattern")
    for tap_ps in (20, 25, 30):
        for skew in (0.45, 0.75):
            cells = []
            for rule, check_data in (("middle", False), ("placed", False), ("placed", True)):
                value, tckd = worst_case(tap_ps / 1000, skew, rule, check_data)
                cells.append(f"{value:+.2f} at {tckd:.2f}")
            print(f"{tap_ps:6d}  {skew:7.2f}  " + "  ".join(f"{cell:>17}" for cell in cells))

    print()
    print("tCKD  s      runs seen with the pattern, 25 ps, 0.75 ns skew   chosen      early  late")
    for tckd in (1.0, 2.0, 2.65, 2.7, 3.0, 4.0, 5.5):
        offsets = [0.75, -0.75]
        classes = [classify(tckd, 0.025, 4 * k, offsets, True) for k in range(SAMPLED)]
        seen = ", ".join(f"{kind} {4 * low * 0.025:.2f} to {4 * high * 0.025:.2f}"
                         for kind, low, high in runs(classes))
        kind, tap = choose(classes, "placed")
        start = FIXED + tckd + tap * 0.025
        early = late = None
        for offset in [0.0] + offsets:
            edges = [k * BIT - start - offset for k in range(-4, 8) if (k % 2 == 0) == (kind == "normal")]
            x = min(edges, key=lambda value: abs(value - BIT / 2))
            early = x - SAMPLER if early is None else min(early, x - SAMPLER)
            late = BIT - x - SAMPLER if late is None else min(late, BIT - x - SAMPLER)
        print(f"{tckd:4.2f}  {FIXED + tckd:5.2f}  {seen:52s}  {kind:7s} {tap:3d}  {early:5.2f}  {late:5.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
