#!/usr/bin/env bash
# usage: tests/scan/run.sh [--def FILE | --netlist FILE] [--chain N] [--seed N]
# the partition's netlist must shift, and each broken copy of it must fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/scan_test}
input=(--def "$root/build/lle_port/placed.def")
chain=0
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --def|--netlist) input=("$1" "$(realpath "$2")"); shift ;;
    --chain) chain=$2; shift ;;
    --seed) seed=$2; shift ;;
    *) echo "usage: $0 [--def FILE | --netlist FILE] [--chain N] [--seed N]" >&2; exit 2 ;;
  esac
  shift
done
mkdir -p "$build"
passed=0
failed=0

# whole netlist: every chain passes
log=$build/whole.log
python3 "$root/scripts/scan_shift.py" --level lle_port "${input[@]}" --seed "$seed" --out "$build/whole" > "$log" 2>&1
status=$?
if [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -q "^scan shift lle_port: PASS"; then
  echo "scan test whole: PASS"
  passed=$((passed + 1))
else
  echo "scan test whole: FAIL (status $status, log $log)"
  tail -n 5 "$log" | sed 's/^/  | /'
  echo "0 passed, 1 failed"
  exit 1
fi
netlist=${input[1]}
[ "${input[0]}" = --def ] && netlist=$build/whole/lle_port.v

# broken copies: each must fail, for the reason that its break gives
for case in cut swap enable; do
  log=$build/$case.log
  if ! expect=$(python3 "$root/tests/scan/break_chain.py" --netlist "$netlist" --case "$case" --chain "$chain" \
      --out "$build/$case.v" 2> "$log"); then
    echo "scan test $case: FAIL, no broken copy made (log $log)"
    failed=$((failed + 1))
    continue
  fi
  reason=${expect#expect: }
  python3 "$root/scripts/scan_shift.py" --level lle_port --netlist "$build/$case.v" --seed "$seed" \
    --out "$build/$case" >> "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && tail -n 1 "$log" | grep -q "^scan shift lle_port: FAIL" \
     && grep -qF "$reason" "$log"; then
    echo "scan test $case: PASS (the run failed: $(grep -F -m 1 "$reason" "$log" | sed 's/^ *//'))"
    passed=$((passed + 1))
  else
    echo "scan test $case: FAIL (status $status, no line with '$reason', log $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
