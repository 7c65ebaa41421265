#!/usr/bin/env bash
# usage: run.sh [--seed N] [--rate full|half|both] [--rtl FILE]...
# --rtl takes the place of the RTL file of the same name, for a run that must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=1
rates=both
declare -A replace=()
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift ;;
    --rate) rates=$2; shift ;;
    --rtl) replace[$(basename "$2")]=$(realpath "$2"); shift ;;
    *) echo "usage: $0 [--seed N] [--rate full|half|both] [--rtl FILE]..." >&2; exit 2 ;;
  esac
  shift
done

cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
build=${BUILD_DIR:-$root/build/xcheck}
mkdir -p "$build"

# the design's files in their listed order, the macro models, the kit's cell models
# (dff.v and empty.v in the same folder define some of the cells again and are left out)
mapfile -t listed < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
if [ ${#listed[@]} -eq 0 ]; then
  echo "xcheck run: FAIL, design.json lists no files"
  exit 1
fi
sources=()
for file in "${listed[@]}"; do
  name=$(basename "$file")
  if [ -n "${replace[$name]:-}" ]; then
    sources+=("${replace[$name]}")
    unset "replace[$name]"
  else
    sources+=("$root/$file")
  fi
done
if [ ${#replace[@]} -ne 0 ]; then
  echo "xcheck run: FAIL, no design file is named ${!replace[*]}"
  exit 1
fi
sources+=("$root"/models/fakeregfile_*.v "$cells"/asap7sc7p5t_*.v "$root/tests/xcheck/xcheck_tb.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "xcheck run: FAIL, $file is missing"
    exit 1
  fi
done

case "$rates" in
  both) rates=(full half) ;;
  full|half) rates=("$rates") ;;
  *) echo "unknown rate $rates" >&2; exit 2 ;;
esac

failed=0
for rate in "${rates[@]}"; do
  half=0
  [ "$rate" = half ] && half=1
  log=$build/xcheck.$rate.$seed.log
  status=0
  timeout 1800 "$root/tools/simulate.sh" xcheck_tb "$seed" "+half_rate=$half" "${sources[@]}" >"$log" 2>&1 || status=$?
  { grep -i "error" "$log" | head -n 8; grep "^xcheck: " "$log"; } | sed "s/^/  [$rate] /" || true
  # a run passes only with a zero exit and the bench's own PASS line
  if [ "$status" -ne 0 ] || ! grep -qx "xcheck: PASS" "$log"; then
    echo "xcheck $rate: FAIL (seed $seed, status $status, log $log)"
    failed=1
  else
    echo "xcheck $rate: PASS (seed $seed)"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "xcheck run: FAIL"
  exit 1
fi
echo "xcheck run: PASS"
