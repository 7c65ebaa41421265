#!/usr/bin/env bash
# usage: run.sh [--simulator verilator|fourstate|both] [--kit]
# checks the cell models in tests/models; --kit takes the kit's own models instead, for a run that must fail
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
simulators=both
kit=no
while [ $# -gt 0 ]; do
  case "$1" in
    --simulator) simulators=$2; shift ;;
    --kit) kit=yes ;;
    -h|--help) sed -n 2,3p "$0"; exit 0 ;;
    *) echo "usage: see $0 --help" >&2; exit 2 ;;
  esac
  shift
done

build=${BUILD_DIR:-$root/build/models}$([ "$kit" = yes ] && echo /kit || true)
mkdir -p "$build"

if [ "$kit" = yes ]; then
  cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
  sources=("$cells"/asap7sc7p5t_*.v)
else
  sources=("$here"/*.v)
fi
sources+=("$here/cells_tb.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "cells run: FAIL, $file is missing"
    exit 1
  fi
done

failed=0
check() {
  local simulator=$1 log=$2 status=$3
  grep "^cells: " "$log" | head -n 20 | sed "s/^/  [$simulator] /" || true
  if [ "$status" -ne 0 ] || ! grep -qx "cells: PASS" "$log"; then
    echo "cells $simulator: FAIL (log $log)"
    failed=1
  else
    echo "cells $simulator: PASS"
  fi
}

if [ "$simulators" = verilator ] || [ "$simulators" = both ]; then
  status=0
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -j 4 --top-module cells_tb -Mdir "$build/verilator" "${sources[@]}" > "$build/verilator.build.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    tail -n 20 "$build/verilator.build.log"
    echo "cells verilator build: FAIL (log $build/verilator.build.log)"
    failed=1
  else
    # registers start at zero, at one and at random
    for fill in 0 1 2; do
      status=0
      "$build/verilator/Vcells_tb" "+verilator+rand+reset+$fill" +verilator+seed+1 > "$build/verilator.$fill.log" 2>&1 || status=$?
      check "verilator fill $fill" "$build/verilator.$fill.log" "$status"
    done
  fi
fi

if [ "$simulators" = fourstate ] || [ "$simulators" = both ]; then
  status=0
  TIMESCALE=1ns/1ps "$root/tools/simulate.sh" cells_tb 1 "${sources[@]}" > "$build/fourstate.log" 2>&1 || status=$?
  check fourstate "$build/fourstate.log" "$status"
fi

if [ "$failed" -ne 0 ]; then
  echo "cells run: FAIL"
  exit 1
fi
echo "cells run: PASS"
