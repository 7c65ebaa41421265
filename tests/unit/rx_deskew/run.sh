#!/usr/bin/env bash
# usage: run.sh [--seed N] [--depth 3|6|both] [--simulator verilator|fourstate|both] [--rtl FILE]
# --rtl takes lle_rx_deskew from FILE instead of rtl/, for a run that must fail
# JOBS sets the threads of the build, BUILD_DIR moves it
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/rx_deskew"
seed=1
depths=both
simulators=both
deskew="$root/rtl/lle_rx_deskew.sv"
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift ;;
    --depth) depths=$2; shift ;;
    --simulator) simulators=$2; shift ;;
    --rtl) deskew=$(realpath "$2"); shift ;;
    -h|--help) sed -n 2,4p "$0"; exit 0 ;;
    *) echo "usage: $0 [--seed N] [--depth 3|6|both] [--simulator verilator|fourstate|both] [--rtl FILE]" >&2; exit 2 ;;
  esac
  shift
done

sources=("$root/rtl/lle_pkg.sv" "$deskew" "$here/rx_deskew_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "rx_deskew: missing $file" >&2; exit 1; }
done

build=${BUILD_DIR:-$root/build/unit/rx_deskew}
mkdir -p "$build"

case $depths in both) depth_list=(3 6) ;; *) depth_list=("$depths") ;; esac

failed=0
check() {
  local name=$1 status=$2 log=$3
  { grep -E "^rx_deskew: edge|%Error" "$log" | head -n 20; grep "^rx_deskew: " "$log" | grep -v "^rx_deskew: edge"; } |
    sed "s/^/  [$name] /" || true
  if [ "$status" -ne 0 ] || ! grep -qx "rx_deskew: PASS" "$log"; then
    echo "rx_deskew $name: FAIL (seed $seed, log $log)"
    failed=1
  else
    echo "rx_deskew $name: PASS (seed $seed)"
  fi
}

for depth in "${depth_list[@]}"; do
  if [ "$simulators" = verilator ] || [ "$simulators" = both ]; then
    obj=$build/verilator.$depth
    status=0
    verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal --top-module rx_deskew_tb -GDEPTH="$depth" \
      --Mdir "$obj" --build-jobs "${JOBS:-4}" -o rx_deskew_tb "${sources[@]}" > "$build/verilator.$depth.build.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ]; then
      tail -n 20 "$build/verilator.$depth.build.log"
      echo "rx_deskew verilator depth $depth: build FAIL"
      failed=1
    else
      log=$build/verilator.$depth.$seed.log
      "$obj/rx_deskew_tb" "+verilator+seed+$seed" "+seed=$seed" > "$log" 2>&1 || status=$?
      check "verilator depth $depth" "$status" "$log"
    fi
  fi

  if [ "$simulators" = fourstate ] || [ "$simulators" = both ]; then
    log=$build/fourstate.$depth.$seed.log
    status=0
    TIMESCALE=1ns/1ps "$root/tools/simulate.sh" rx_deskew_tb "$seed" -GDEPTH="$depth" "${sources[@]}" > "$log" 2>&1 || status=$?
    check "fourstate depth $depth" "$status" "$log"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "rx_deskew run: FAIL"
  exit 1
fi
echo "rx_deskew run: PASS"
