#!/usr/bin/env bash
# usage: run_case.sh BINARY CASE OUT [expected failure message] [plusargs]
# The script always succeeds, so that make collects every case before judging.
set -u
binary=$1
name=$2
out=$3
expect=${4:-}
plusargs=${5:-}

rm -rf "$out"
mkdir -p "$out/run"
start=$(date +%s)
if [ -x "$binary" ]; then
  timeout 3600 "$binary" +case="$name" +run_dir="$out/run" $plusargs > "$out/sim.log" 2>&1
  sim_exit=$?
else
  echo "fh_tb: FAIL, $binary was not built" > "$out/sim.log"
  sim_exit=127
fi
middle=$(date +%s)

if grep -q "^fh_tb: PASS" "$out/sim.log" && [ "$sim_exit" -eq 0 ]; then
  sim=PASS
else
  sim=FAIL
fi

PYTHONPATH=model timeout 900 python3 -m fhmodel.check "$out/run" > "$out/check.log" 2>&1
check_exit=$?
case $check_exit in
  0) check=PASS ;;
  1) check=MISMATCH ;;
  2) check=UNUSABLE ;;
  *) check=ERROR ;;
esac
finish=$(date +%s)
summary=$(grep -E "^(fragments judged|symbols released|MISMATCH|FAIL)" "$out/check.log" | head -n 3 | tr '\n' ';')

if [ -z "$expect" ]; then
  if [ "$sim" = PASS ] && [ "$check" = PASS ]; then status=PASS; else status=FAIL; fi
else
  # a self-test passes when the bench or the model reports the planted fault
  if { [ "$sim" = FAIL ] || [ "$check" != PASS ]; } \
     && grep -q -- "$expect" "$out/sim.log" "$out/check.log"; then status=PASS; else status=FAIL; fi
fi

printf '%s %s sim=%s check=%s sim_s=%d check_s=%d %s\n' "$name" "$status" "$sim" "$check" \
  $((middle - start)) $((finish - middle)) "$summary" > "$out/result"
cat "$out/result"
