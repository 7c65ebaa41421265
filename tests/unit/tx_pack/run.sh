#!/usr/bin/env bash
# usage: run.sh [--seed N] [--simulator fourstate|verilator|both] [--pack FILE] [--fifo FILE] [--rate-sync]
# --pack and --fifo take another lle_tx_pack or lle_rsp_cdc, for a run that must fail
# --rate-sync passes the rate through two transmit flops, for a packer that expects a synchronized select
# JOBS sets the threads of the build, BUILD_DIR moves it
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=1
simulators=both
rate_sync=0
pack=$root/rtl/lle_tx_pack.sv
fifo=$root/rtl/lle_rsp_cdc.sv
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift ;;
    --simulator) simulators=$2; shift ;;
    --pack) pack=$2; shift ;;
    --fifo) fifo=$2; shift ;;
    --rate-sync) rate_sync=1 ;;
    *) echo "usage: $0 [--seed N] [--simulator fourstate|verilator|both] [--pack FILE] [--fifo FILE] [--rate-sync]" >&2; exit 2 ;;
  esac
  shift
done

build=${BUILD_DIR:-$root/build/unit/tx_pack}
mkdir -p "$build"
sources=(
  "$root/rtl/lle_pkg.sv"
  "$root/rtl/lle_sync.sv"
  "$fifo"
  "$pack"
  "$root/tests/unit/tx_pack/tx_pack_tb.sv"
)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "tx_pack run: FAIL, $file is missing"
    exit 1
  fi
done

# transmit half period in ps against a core half period of 444 ps, TX_CFG fields, and
# whether core_ready passes a core register and a synchronizer
configs=(
  "full 443 16 64 0"
  "half 889 16 64 0"
  "full_slow 446 5 16 0"
  "full_out_of_range 441 1 8 1"
  "half_short 887 2 255 1"
  "full_odd 445 7 200 1"
)

failed=0
check_log() {
  local name=$1 status=$2 log=$3
  if [ "$status" -ne 0 ] || ! grep -qx "tx_pack: PASS" "$log"; then
    echo "tx_pack $name: FAIL (seed $seed, log $log)"
    failed=1
  else
    echo "tx_pack $name: PASS (seed $seed)"
  fi
}

run_configs() {
  local simulator=$1
  local config name tx_half burst_max align ready_sync status log
  for config in "${configs[@]}"; do
    read -r name tx_half burst_max align ready_sync <<<"$config"
    log=$build/$simulator.$name.$seed.log
    args=("+seed=$seed" "+tx_half=$tx_half" "+burst_max=$burst_max" "+align=$align" "+ready_sync=$ready_sync" "+rate_sync=$rate_sync")
    status=0
    if [ "$simulator" = fourstate ]; then
      TIMESCALE=1ps/1ps "$root/tools/simulate.sh" tx_pack_tb "$seed" "${args[@]}" "${sources[@]}" >"$log" 2>&1 || status=$?
    else
      "$build/verilator/Vtx_pack_tb" "+verilator+seed+$seed" "${args[@]}" >"$log" 2>&1 || status=$?
    fi
    grep -E "^tx_pack: " "$log" | sed "s/^/  [$simulator $name] /" || true
    check_log "$simulator $name" "$status" "$log"
  done
}

if [ "$simulators" = fourstate ] || [ "$simulators" = both ]; then
  run_configs fourstate
fi

if [ "$simulators" = verilator ] || [ "$simulators" = both ]; then
  status=0
  verilator --binary --timing --assert --timescale 1ps/1ps -j "${JOBS:-4}" --top-module tx_pack_tb \
    -Mdir "$build/verilator" "${sources[@]}" >"$build/verilator.build.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    echo "tx_pack verilator build: FAIL (log $build/verilator.build.log)"
    failed=1
  else
    run_configs verilator
  fi
fi

if [ "$failed" -ne 0 ]; then
  echo "tx_pack run: FAIL"
  exit 1
fi
echo "tx_pack run: PASS"
