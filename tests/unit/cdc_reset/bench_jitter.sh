#!/usr/bin/env bash
# usage: bench_jitter.sh [--seeds FIRST LAST] [--jobs N] [--no-jitter|--capture-only] [--rtl FILE]... [RUN ...]
# runs the testbench with lle_sync_jitter.sv in place of rtl/lle_sync.sv and +sync_jitter on
# every seed; --rtl takes the place of the RTL file of the same name, for a run that must fail,
# --capture-only leaves the resets on time and --no-jitter runs the same build without the plusarg
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
first=1
last=10
jobs=4
jitter=yes
runs=()
declare -A replace=([lle_sync.sv]=$here/lle_sync_jitter.sv)
while [ $# -gt 0 ]; do
  case "$1" in
    --seeds) first=$2; last=$3; shift 3 ;;
    --jobs) jobs=$2; shift 2 ;;
    --no-jitter) jitter=no; shift ;;
    --capture-only) jitter=capture; shift ;;
    --rtl) replace[$(basename "$2")]=$(realpath "$2"); shift 2 ;;
    -h|--help) sed -n 2,5p "$0"; exit 0 ;;
    *) runs+=("$1"); shift ;;
  esac
done
[ ${#runs[@]} -eq 0 ] && runs=(workload mixed halfrate crc config stalls resets replay latency deskew scan)

: "${FLOW_HOME:?FLOW_HOME must point at the flow with the asap7 platform}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
build=${BUILD_DIR:-$root/build/bench_jitter}
mkdir -p "$build"
cd "$root"

# the testbench's file list, with the replacements
files=$build/files.f
{
  echo rtl/lle_pkg.sv
  for f in rtl/*.sv; do
    [ "$f" = rtl/lle_pkg.sv ] && continue
    name=$(basename "$f")
    echo "${replace[$name]:-$f}"
  done
  ls models/*.v
  ls "$cells"/asap7sc7p5t_*.v
  cat tb/lle_tb.f
} > "$files"
for name in "${!replace[@]}"; do
  if [ ! -f "rtl/$name" ] || [ ! -f "${replace[$name]}" ]; then
    echo "bench_jitter: FAIL, no rtl/$name or ${replace[$name]}"
    exit 1
  fi
done

binary=$build/obj/lle_tb
rm -rf "$build/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module lle_tb -f "$files" -Mdir "$build/obj" -o lle_tb -j "$jobs" > "$build/build.log" 2>&1 \
  || { tail -n 30 "$build/build.log"; echo "bench_jitter: FAIL, build failed, see $build/build.log"; exit 1; }

# the simulator's own closing lines and warnings are not the bench's
last_line() { grep -v '^- \|^[a-z]*: warning' "$1" | tail -n 1; }

failed=0
count=0
for seed in $(seq "$first" "$last"); do
  for run in "${runs[@]}"; do
    log=$build/$run.$seed.log
    count=$((count + 1))
    args=("+test=$run" "+seed=$seed" "+period_ns=0.888889")
    [ "$jitter" != no ] && args+=("+sync_jitter=$seed")
    [ "$jitter" = capture ] && args+=("+sync_capture_only")
    if "$binary" "${args[@]}" > "$log" 2>&1 \
       && [ "$(last_line "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      :
    else
      failed=$((failed + 1))
      echo "bench_jitter: $run seed $seed FAIL, $log"
      grep -m 3 -E 'Error|FAIL|fail' "$log" | sed 's/^/  /' || true
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "bench_jitter: FAIL, $failed of $count runs"
  exit 1
fi
echo "bench_jitter: PASS, $count runs"
