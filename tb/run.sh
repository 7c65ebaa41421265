#!/usr/bin/env bash
# usage: tb/run.sh [--seed N] [--jobs N] [--hook] [RUN ...], all runs by default
# (backlog and cfgload run inside stalls and config, and alone by name)
# SIM_ARGS adds options to the hook's simulator, BUILD_DIR moves the build
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bench}
seed=1
jobs=4
hook=""
runs=()
all_runs=(workload mixed halfrate crc config stalls resets replay latency deskew scan spread)
period_ns=0.888889

while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --hook) hook=yes; shift ;;
    -h|--help) sed -n 2p "$0"; exit 0 ;;
    *) runs+=("$1"); shift ;;
  esac
done
[ ${#runs[@]} -eq 0 ] && runs=("${all_runs[@]}")

# the simulators' own closing lines and warnings are not the bench's
last_line() { grep -v '^- \|^[a-z]*: warning' "$1" | tail -n 1; }

mkdir -p "$build"
cd "$root"

# file list: package first, then the rest of the RTL, the macro models, the cell models, the bench
files=$build/files.f
{
  echo rtl/lle_pkg.sv
  for f in rtl/*.sv; do [ "$f" = rtl/lle_pkg.sv ] || echo "$f"; done
  ls models/*.v
  ls tests/models/*.v
  cat tb/lle_tb.f
} > "$files.new"
if ! cmp -s "$files.new" "$files"; then mv "$files.new" "$files"; else rm "$files.new"; fi

# --hook: the project's simulator hook in place of the build below
if [ "$hook" = yes ]; then
  status=0
  for run in "${runs[@]}"; do
    log=$build/$run.hook.log
    start=$(date +%s.%N)
    if TIMESCALE=1ns/1ps "$root/tools/simulate.sh" lle_tb "$seed" ${SIM_ARGS:-} -f "$files" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 \
       && [ "$(last_line "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      result=pass
    else
      result=FAIL
      status=1
    fi
    printf '%-10s %-5s %6.1f s  %s\n' "$run" "$result" "$(echo "$(date +%s.%N) - $start" | bc)" "$log"
  done
  exit $status
fi

# build when a source is newer than the binary
binary=$build/obj/lle_tb
if [ ! -x "$binary" ] || [ -n "$(find $(grep -v '^+' "$files") "$files" tb/*.svh tb/cover/*.svh -newer "$binary" 2>/dev/null | head -n 1)" ]; then
  echo "building $binary"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module lle_tb -f "$files" -Mdir "$build/obj" -o lle_tb -j "$jobs" > "$build/build.log" 2>&1 \
    || { tail -n 30 "$build/build.log"; echo "build failed, see $build/build.log"; exit 1; }
fi

status=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s.%N)
  if "$binary" "+test=$run" "+seed=$seed" "+period_ns=$period_ns" > "$log" 2>&1 \
     && [ "$(last_line "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  printf '%-10s %-5s %6.1f s  %s\n' "$run" "$result" "$(echo "$(date +%s.%N) - $start" | bc)" "$figures"
done
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
