#!/usr/bin/env bash
# the checks of every landing, each run to its end; the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s), log $log"
    tail -n 20 "$log" | sed 's/^/  | /'
  fi
}

# a sign-off run passes here only with its verdict line; PARTIAL is the best verdict of a partial run
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ "$status" -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$log"
}

# function: lock, design, bench, coverage and mutants on the RTL; the longest step, so it runs beside the rest
signoff run signoff/lle_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/so_function_top \
  > build/ci/so_function_top.txt 2>&1 &
function_top=$!
function_start=$SECONDS

step function_port signoff_step build/ci/so_function_port.txt signoff/lle_port.toml \
  --only lock,design,bench,coverage -j 4 --out build/ci/so_function_port

# own simulations
step unit_rx_unpack env BUILD_DIR=build/ci/rx_unpack tests/unit/rx_unpack/run.sh --seed 1
step unit_tx_pack env BUILD_DIR=build/ci/tx_pack tests/unit/tx_pack/run.sh --seed 1
step unit_rx_deskew env BUILD_DIR=build/ci/rx_deskew tests/unit/rx_deskew/run.sh --seed 1
step clkmux tests/clkmux/run.sh --seed 1
step xcheck env BUILD_DIR=build/ci/xcheck tests/xcheck/run.sh --seed 1
step cell_models env BUILD_DIR=build/ci/cell_models tests/models/run.sh
step random_start env BUILD_DIR=build/ci/random_start tests/xcheck/random_start.sh --jobs 4
step cdc_reset env BUILD_DIR=build/ci/cdc_reset tests/unit/cdc_reset/run.sh --seed 1 --simulator fourstate
step cdc_reset_mutants env BUILD_DIR=build/ci/cdc_reset_mutants tests/unit/cdc_reset/run.sh --seed 1 --mutants --simulator fourstate
step targets_test make targets-test TARGETS_DIR=build/ci/targets

# the partition's flow through global placement, with its own checks, and equivalence of its netlist
step flow_port make ci-flow
step scan_test make scan-test SCAN_STAGE=global SCAN_DIR=build/ci/scan
step equiv_port make equiv-port

# constraints and taps before routing: the partition's placed layout and the top's netlist
step early_port signoff_step build/ci/so_early_port.txt signoff/lle_port.toml \
  --early build/lle_port/global.def --out build/ci/so_early_port
step synth_top make views-port synth-top PORT_VIEW_STAGE=placed
step early_top signoff_step build/ci/so_early_top.txt signoff/lle_top.toml \
  --early build/lle_top/synth.v --out build/ci/so_early_top

function_status=0
wait "$function_top" || function_status=$?
if [ "$function_status" -eq 0 ] && grep -q "^SIGNOFF PARTIAL" build/ci/so_function_top.txt; then
  passed=$((passed + 1))
  echo "ci: PASS function_top ($((SECONDS - function_start)) s)"
else
  failed=$((failed + 1))
  failures+=(function_top)
  echo "ci: FAIL function_top ($((SECONDS - function_start)) s), log build/ci/so_function_top.txt"
  tail -n 30 build/ci/so_function_top.txt | sed 's/^/  | /'
fi

if [ "$failed" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
