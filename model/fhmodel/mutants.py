import os
import sys

NAMES = {
    "unsigned_compare": "time differences compared unsigned",
    "range_edge": "2^30 limit admits a difference of exactly 2^30",
    "schedule_unsigned": "schedule remainder taken on the unsigned difference",
    "slot_trunc": "symbol number rounded toward zero",
    "deadline_edge": "a fragment arriving at its deadline is expired",
    "late_edge": "a fragment arriving at the late edge is late",
    "early_edge": "a fragment arriving at the early edge is early",
    "hold_edge": "hold limit exclusive",
    "estimate_trunc": "window delay rounds the estimate toward zero",
    "not_acquired_stores": "a link that is acquiring stores fragments",
    "gain_trunc": "estimator update rounds toward zero",
    "outlier_edge": "a difference of exactly the outlier limit is an outlier",
    "reseed_ignore": "an outlier while acquiring is ignored",
    "acquire_seed": "the seed does not count toward acquisition",
    "loss_outlier": "outliers do not count as misses",
    "unexpected_seq": "a response with any sequence number is expected",
    "budget_reserve": "lane budget without the missing-mark reserve",
    "missing_short": "no missing mark for a short list",
    "missing_index": "missing mark index is the expected count",
    "order_unsigned": "release order by unsigned symbol time",
    "crc_span": "egress CRC includes the delimiter",
    "header_deadline": "egress header carries the symbol time as deadline",
    "payload_shift": "payload generator shifts by 12",
    "stamp_window": "arrival stamps are not bounded against the pins",
    "timing_skew": "lane start skew is not checked",
    "timing_offset": "release offset is not checked",
    "empty_pass": "a run with nothing compared passes",
    "event_count": "link events are applied one frame late",
    "s32_edge": "0x8000_0000 reads as positive",
    "range_one_sided": "2^30 limit checked ahead only",
    "timebase_round": "pin times round to the nearest tick",
    "window_first": "window tested before the deadline",
    "disabled_judged": "a disabled link's fragments are judged",
    "measurement_sign": "measurement adds the remote turnaround",
    "miss_keeps_seed": "a missed response while acquiring keeps the seed",
    "budget_before": "lane budget ignores the new fragment",
    "missing_full": "missing mark also for a full list",
    "crc_init": "CRC starts from zero",
    "payload_link": "payload ignores the link",
    "header_fields": "ingress fields read little-endian",
    "parser_length": "frame length not checked",
    "record_layout": "trace record fields misplaced",
    "loader_lenient": "bad files and lines are skipped",
    "records_optional": "frames may lack records and spare records pass",
    "estimate_unchecked": "exchange estimates are not compared",
    "egress_flags_masked": "egress flags are not compared",
    "lane_status_ignored": "payload, CRC and lane violations are ignored",
    "coverage_loose": "a symbol absent from a lane passes",
    "registers_unchecked": "final registers are not compared",
    "events_unchecked": "link events need no stimulus event",
    "drops_always": "resource drops accepted in every case",
    "load_ends_symbols": "an air_time load ends the symbols taken before it",
    "events_any_epoch": "link events applied by frame count across a flush",
    "rebase_exact": "a rebase may not move the release offset",
    "rebase_unbounded": "a rebase may move the release offset by any amount",
    "tx_reset_requests": "a request lost in a transmit reset is not counted",
    "list_bad_once": "an uncorrectable list entry refuses only the insertion that reads it first",
    "release_cut_whole": "a symbol cut by clearing release_enable must be sent whole or not at all",
    "release_cut_any": "any symbol not due, one cut by a side reset or the end of the run too, may end after any line",
    "reset_values_ignored": "parameter registers keep their values across a core reset",
    "control_type_other": "type 4 frames are header errors",
    "other_count_ignored": "header byte 22 is read as zero",
    "record_class_unchecked": "the class bit of a fragment record is not compared",
    "expected_unsaturated": "expected counts are kept without saturation",
    "expected_from_last": "every stored fragment sets the expected counts again",
    "class_limit_edge": "a class admits a fifteenth fragment",
    "reserve_single": "one mark reserve of 40 bytes for both classes",
    "control_reserve_absent": "data fragments keep no control reserve",
    "control_flag_absent": "egress headers and marks lack the control flag",
    "class_order": "data fragments are sent before control fragments",
    "control_mark_absent": "no control mark when no control fragment is stored",
    "mark_count_last": "a mark's count comes from the class's last fragment",
    "mark_index_both": "a mark's index counts the fragments of both classes",
    "empty_mark_absent": "an empty list sends no count-0 mark",
    "empty_mark_control": "the count-0 mark carries the control flag",
    "class_counters_unchecked": "class counters are not compared",
    "control_reserve_for_control": "control fragments keep the control reserve too",
    "class_keys_unchecked": "the class keys of a stimulus line are not compared with the header",
    "reason_unchecked": "a fragment record with an unknown reason is accepted",
    "egress_ignored": "egress events do not bound release",
    "setup_unchecked": "any parameter write before the first link enable is accepted",
    "cutoff_late": "the recovery cut-off starts and ends one frame late",
    "cutoff_end_ignored": "the rebuild end record does not end the cut-off",
    "cutoff_over_judge": "a recovery cut-off takes precedence over the judge's refusals",
    "cutoff_lists": "fragments cut off by a recovery join their lists",
    "outage_without_rebuild": "the outage bound leaves out the rebuild",
    "held_list_ignored": "a drain may end before a list held at its start is taken",
    "drain_limit_loose": "a failed drain is not timed against HOLD_LIMIT + RECOVERY_MARGIN",
    "failed_drain_accepted": "a failed drain passes when the case does not expect it",
    "recovery_any_state": "a recovery boundary may change the link state",
    "recovery_links_unpaired": "recovery boundaries are not compared across links",
    "recovery_unrequested": "a recovery needs no host start or leak event",
    "leak_kept": "resource drops after a leak stay allowed after the rebuild end",
    "cutoff_counter_unchecked": "RECOVERY_CUTOFF is not compared",
    "recovery_status_unchecked": "the recovery status, count and reclaimed registers are not compared",
}


_suspended = [0]


# test fixtures are built with the mutant off
class suspended:

    def __enter__(self):
        _suspended[0] += 1

    def __exit__(self, *exc):
        _suspended[0] -= 1


def active(name):
    if name not in NAMES:
        raise KeyError(name)
    return not _suspended[0] and os.environ.get("FHMODEL_MUTANT", "") == name


def _failures(start, top):
    import io
    import unittest

    suite = unittest.defaultTestLoader.discover(start, top_level_dir=top)
    every = set()
    stack = [suite]
    while stack:
        item = stack.pop()
        if isinstance(item, unittest.TestSuite):
            stack.extend(item)
        else:
            every.add(item.id())
    result = unittest.TextTestRunner(stream=io.StringIO(), verbosity=0).run(suite)
    # a failing subtest counts for the test that holds it
    broken = {getattr(test, "test_case", test).id() for test, _ in result.failures + result.errors}
    return broken, every


def main():
    top = os.path.normpath(os.path.join(os.path.dirname(__file__), ".."))
    start = os.path.join(top, "tests")
    os.environ.pop("FHMODEL_MUTANT", None)
    broken, every = _failures(start, top)
    if broken:
        print("the suite fails without a mutant: " + ", ".join(sorted(broken)))
        return 1

    killers = {test: [] for test in every}
    escaped = []
    for name in NAMES:
        os.environ["FHMODEL_MUTANT"] = name
        broken, _ = _failures(start, top)
        for test in broken:
            killers.setdefault(test, []).append(name)
        print("%-20s %3d failing  %s" % (name, len(broken), NAMES[name]))
        if not broken:
            escaped.append(name)
    os.environ.pop("FHMODEL_MUTANT", None)

    print()
    for test in sorted(killers):
        print("%-72s %s" % (test.replace("tests.", "", 1), " ".join(killers[test]) or "-"))
    never = sorted(test for test, names in killers.items() if not names)
    print()
    print("%d mutants, %d caught; %d tests, %d never fail"
          % (len(NAMES), len(NAMES) - len(escaped), len(killers), len(never)))
    if escaped:
        print("not caught: " + ", ".join(escaped))
    if never:
        print("never fail: " + ", ".join(never))
    return 1 if escaped or never else 0


if __name__ == "__main__":
    sys.exit(main())
