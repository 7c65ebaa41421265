#!/usr/bin/env bash
# usage: run.sh [--seed N] [--rtl FILE]
# --rtl takes lle_rx_unpack from FILE instead of rtl/
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/rx_unpack"
seed=1
unpack="$root/rtl/lle_rx_unpack.sv"
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift ;;
    --rtl) unpack=$2; shift ;;
    *) echo "usage: $0 [--seed N] [--rtl FILE]" >&2; exit 2 ;;
  esac
  shift
done

sources=("$root/rtl/lle_pkg.sv" "$unpack" "$here/rx_unpack_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "rx_unpack: missing $file" >&2; exit 1; }
done

work=${BUILD_DIR:-$root/build/unit/rx_unpack}
mkdir -p "$work"

# a run passes only with a zero exit and the bench's own PASS line
check() {
  local name=$1 status=$2 log=$3
  if [ "$status" -ne 0 ] || ! grep -qx "rx_unpack: PASS" "$log"; then
    echo "rx_unpack $name: FAIL (seed $seed)"
    return 1
  fi
  echo "rx_unpack $name: PASS (seed $seed)"
}

# four-state simulator
status=0
TIMESCALE=1ns/1ps "$root/tools/simulate.sh" rx_unpack_tb "$seed" "${sources[@]}" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"
sim_status=0
check simulator "$status" "$work/sim.log" || sim_status=1

# verilator build of the same bench
status=0
verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal --top-module rx_unpack_tb --Mdir "$work/obj" \
  --build-jobs 4 -o rx_unpack_tb "${sources[@]}" > "$work/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  cat "$work/build.log"
  echo "rx_unpack verilator: build FAIL"
  exit 1
fi
"$work/obj/rx_unpack_tb" "+verilator+seed+$seed" "+seed=$seed" > "$work/verilator.log" 2>&1 \
  || status=$?
cat "$work/verilator.log"
check verilator "$status" "$work/verilator.log" || exit 1

exit "$sim_status"
