#!/usr/bin/env bash
# usage: run_host_case.sh BINARY CASE OUT [SEED]
# The script always succeeds, so that make collects every case before judging.
set -u
binary=$1
name=$2
out=$3
seed=${4:-1}
script=tests/cases/$name.fhs
# a copy of the tool with a planted fault can stand in for it
tool=${FH_HOST_TOOL:-host/fh-host}

# the case's expectations, from the comment lines at the head of its script
setting() {
  sed -n "s,^# $1: *,,p" "$script" 2>/dev/null | head -n 1
}

rm -rf "$out"
mkdir -p "$out/run" "$out/pipes"
reasons=()
start=$(date +%s)

board=$(setting board)
board=${board:-tests/cases/host_board.json}
limit=$(setting limit)
limit=${limit:-1500}
plusargs=$(setting plusargs)
want_output=$(setting expect-output)
want_key=$(setting expect-key)
want_check=$(setting expect-check)
want_compare=$(setting expect-compare)
want_wrap=$(setting expect-wrap)

bench_status=NONE
session=NONE
if [ ! -f "$script" ]; then
  reasons+=("no session script $script")
elif [ ! -x "$binary" ]; then
  reasons+=("$binary was not built")
elif [ ! -x "$tool" ]; then
  reasons+=("no host tool $tool")
elif ! mkfifo "$out/pipes/to_bench" "$out/pipes/to_host"; then
  reasons+=("mkfifo failed")
else
  timeout "$limit" "$binary" +case="$name" +run_dir="$out/run" +host_pipes="$out/pipes" \
    +usb_seed="$seed" $plusargs > "$out/sim.log" 2>&1 &
  bench=$!
  timeout "$limit" "$tool" --transport "sim:$out/pipes" --transcript "$out/transcript.txt" run "$script" \
    --set board="$board" --set capture="$out/capture" --set state="$out/status.json" > "$out/tool.log" 2>&1 &
  tool_pid=$!

  # once one side has ended, the other gets a minute to follow, because a
  # side that never opened its pipes leaves the other blocked in its open
  ended=""
  while kill -0 "$bench" 2> /dev/null && kill -0 "$tool_pid" 2> /dev/null; do sleep 1; done
  for second in $(seq 60); do
    kill -0 "$bench" 2> /dev/null || kill -0 "$tool_pid" 2> /dev/null || break
    sleep 1
  done
  for pid in "$bench" "$tool_pid"; do
    if kill -0 "$pid" 2> /dev/null; then kill "$pid"; ended="a side was stopped after the other ended"; fi
  done
  wait "$bench"
  bench_exit=$?
  wait "$tool_pid"
  session=$?
  [ -n "$ended" ] && reasons+=("$ended")
  if grep -q "^fh_tb: PASS" "$out/sim.log" && [ "$bench_exit" -eq 0 ]; then bench_status=PASS; else bench_status=FAIL; fi
fi
middle=$(date +%s)

# answer key, from the bench's run folder alone
key=NONE
if [ "$bench_status" != NONE ]; then
  PYTHONPATH=model timeout 900 python3 -m fhmodel.check "$out/run" --verdicts "$out/key_verdicts.jsonl" \
    > "$out/check.log" 2>&1
  case $? in
    0) key=PASS ;;
    1) key=MISMATCH ;;
    2) key=UNUSABLE ;;
    *) key=ERROR ;;
  esac
fi

# the tool's own judge of its capture
check=NONE
if [ -d "$out/capture" ]; then
  timeout 900 "$tool" trace check "$out/capture" --stamps "$out/run/stamps.jsonl" \
    --verdicts "$out/tool_verdicts.jsonl" > "$out/trace_check.log" 2>&1
  case $? in
    0) check=PASS ;;
    1) check=MISMATCH ;;
    2) check=BADINPUT ;;
    *) check=ERROR ;;
  esac
fi

# an undetermined verdict of the tool must be one that the records leave open
compare=NONE
if [ -f "$out/tool_verdicts.jsonl" ] && [ -f "$out/key_verdicts.jsonl" ]; then
  python3 tb/top/compare_verdicts.py "$out/tool_verdicts.jsonl" "$out/key_verdicts.jsonl" \
    --records "$out/run/trace.jsonl" --stamps "$out/run/stamps.jsonl" --capture "$out/capture" > "$out/compare.log" 2>&1
  case $? in
    0) compare=AGREE ;;
    1) compare=DISAGREE ;;
    *) compare=ERROR ;;
  esac
fi
finish=$(date +%s)

# judgement against the expectations
[ "$bench_status" = PASS ] || reasons+=("bench $bench_status")
[ "$session" = 0 ] || reasons+=("session exit $session")
if [ -n "$want_output" ] && ! grep -Eq -- "$want_output" "$out/tool.log" 2> /dev/null; then
  reasons+=("tool output lacks: $want_output")
fi
expect() {
  local what=$1 want=$2 got=$3
  case $want in
    none|"") ;;
    pass) [ "$got" = PASS ] || reasons+=("$what $got, expected PASS") ;;
    mismatch) [ "$got" = MISMATCH ] || reasons+=("$what $got, expected MISMATCH") ;;
    *) reasons+=("unknown expectation $what: $want") ;;
  esac
}
expect key "$want_key" "$key"
expect check "$want_check" "$check"
case $want_compare in
  none|"") ;;
  agree)
    if [ "$compare" != AGREE ]; then
      reasons+=("compare $compare")
    elif [ "$want_key" = mismatch ] && ! grep -Eq "^AGREE .* [1-9][0-9]* mismatching" "$out/compare.log"; then
      reasons+=("the verdicts agree on no mismatching record")
    fi ;;
  *) reasons+=("unknown expectation compare: $want_compare") ;;
esac

# the capture must run from below the 20-bit wrap of W to above it, and end
# at a quiet point with its accounting identity closed
case $want_wrap in
  no|"") ;;
  yes)
    wrap=$(python3 -c '
import json, sys
try:
    capture = json.load(open(sys.argv[1]))
    start, end, accounting = capture["write_start"], capture["write_end"], capture["accounting"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit("no capture.json to show the wrap: %s" % error)
if not start < 1 << 20 <= end:
    sys.exit("the capture ran from W %s to %s, not across the wrap at 1048576" % (start, end))
if capture["ended"] != "quiet" or not accounting.get("end_checked") or not accounting.get("closed"):
    sys.exit("the capture did not close its identity at a quiet end")
print("W %d to %d" % (start, end))
' "$out/capture/capture.json" 2>&1) || reasons+=("$wrap") ;;
  *) reasons+=("unknown expectation wrap: $want_wrap") ;;
esac

status=PASS
[ ${#reasons[@]} -eq 0 ] || status=FAIL
detail=$(printf '%s; ' "${reasons[@]}")
summary=$(grep -E "^(AGREE|DISAGREE)" "$out/compare.log" 2> /dev/null | head -n 1)
printf '%s %s bench=%s session=%s key=%s check=%s compare=%s sim_s=%d check_s=%d %s%s\n' "$name" "$status" \
  "$bench_status" "$session" "$key" "$check" "$compare" $((middle - start)) $((finish - middle)) \
  "${summary:+$summary; }" "${detail%; }" > "$out/result"
cat "$out/result"
