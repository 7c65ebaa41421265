#!/usr/bin/env bash
# usage: run.sh [--seed N] [--rate full|half|both] [--test fifo|pulse|config|all] [--trials N]
#   [--simulator verilator|fourstate|both] [--no-jitter|--capture-only] [--no-assertions]
#   [--rtl FILE]... [--mutant NAME]; run.sh --mutants [...] passes when every mutant fails
# --rtl and --mutant give a run that must fail, and --no-assertions leaves the design's out
# JOBS sets the threads of the build, BUILD_DIR moves it
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
seed=1
rates=both
tests=all
trials=""
simulators=verilator
jitter=yes
assertions=yes
mutant=""
all_mutants=no
passed_on=()
declare -A replace=()
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed=$2; shift ;;
    --rate) rates=$2; shift ;;
    --test) tests=$2; shift ;;
    --trials) trials=$2; shift ;;
    --simulator) simulators=$2; shift ;;
    --no-jitter) jitter=no ;;
    --capture-only) jitter=capture; passed_on+=(--capture-only) ;;
    --no-assertions) assertions=no; passed_on+=(--no-assertions) ;;
    --rtl) replace[$(basename "$2")]=$(realpath "$2"); passed_on+=(--rtl "$(realpath "$2")"); shift ;;
    --mutant) mutant=$2; shift ;;
    --mutants) all_mutants=yes ;;
    -h|--help) sed -n 2,5p "$0"; exit 0 ;;
    *) echo "usage: see $0 --help" >&2; exit 2 ;;
  esac
  shift
done

# each mutant undoes one part of the reset scheme (mutants.txt), and is shown by one test
mutant_names=(rx_read_early tx_write_early req_writer_own_reset rsp_reader_own_reset credit_own_reset
  req_read_unmasked rsp_read_unmasked cfg_direct)
declare -A mutant_test=(
  [rx_read_early]=fifo [tx_write_early]=fifo [req_writer_own_reset]=fifo [rsp_reader_own_reset]=fifo
  [credit_own_reset]=fifo [req_read_unmasked]=fifo [rsp_read_unmasked]=fifo [cfg_direct]=config
)

if [ "$all_mutants" = yes ]; then
  status=0
  for name in "${mutant_names[@]}"; do
    log=${BUILD_DIR:-$root/build/unit/cdc_reset}/mutant.$name.log
    mkdir -p "$(dirname "$log")"
    # a mutant counts as caught only by a failed check, never by a failed build
    if "$0" --seed "$seed" --test "${mutant_test[$name]}" --mutant "$name" ${passed_on[@]+"${passed_on[@]}"} > "$log" 2>&1; then
      echo "cdc_reset mutant $name: MISSED (log $log)"
      status=1
    elif ! grep -q -E 'cdc_reset: FAIL at|Assertion failed' "$log"; then
      echo "cdc_reset mutant $name: FAIL, the run did not get to its checks (log $log)"
      status=1
    else
      echo "cdc_reset mutant $name: caught, $(grep -m 1 -E 'cdc_reset: FAIL at|Assertion failed' "$log" | sed 's/^ *//' | cut -c1-220)"
    fi
  done
  [ "$status" -eq 0 ] && echo "cdc_reset mutants: PASS" || echo "cdc_reset mutants: FAIL"
  exit $status
fi

build=${BUILD_DIR:-$root/build/unit/cdc_reset}${mutant:+/$mutant}
mkdir -p "$build"

# a mutant is made on copies, and each of its edits must change its file
if [ -n "$mutant" ]; then
  made=$(python3 "$here/make_mutant.py" "$root/rtl" "$build" "$mutant" "$here/mutants.txt") \
    || { echo "cdc_reset run: FAIL, mutant $mutant cannot be made"; exit 1; }
  for file in $made; do
    replace[$file]=$build/$file
  done
fi
if [ "$jitter" != no ]; then
  replace[lle_sync.sv]=$here/lle_sync_jitter.sv
fi

# the partition's files in their listed order, with the replacements
mapfile -t listed < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/designs/lle_port.json")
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
  echo "cdc_reset run: FAIL, no design file is named ${!replace[*]}"
  exit 1
fi
sources+=("$root"/tests/models/*.v "$here/cdc_reset_tb.sv")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "cdc_reset run: FAIL, $file is missing"
    exit 1
  fi
done

case $rates in both) rate_list=(full half) ;; *) rate_list=("$rates") ;; esac
case $tests in all) test_list=(fifo config pulse) ;; *) test_list=("$tests") ;; esac

failed=0
run_all() {
  local simulator=$1 test rate log status args
  for test in "${test_list[@]}"; do
    for rate in "${rate_list[@]}"; do
      log=$build/$simulator.$test.$rate.$seed.log
      args=("+seed=$seed" "+test=$test" "+half=$([ "$rate" = half ] && echo 1 || echo 0)")
      [ -n "$trials" ] && args+=("+trials=$trials")
      [ "$jitter" != no ] && args+=("+sync_jitter=$seed" "+sync_report")
      [ "$jitter" = capture ] && args+=("+sync_capture_only")
      [ "$assertions" = no ] && args+=("+no_assertions")
      status=0
      if [ "$simulator" = fourstate ]; then
        TIMESCALE=1ps/1ps "$root/tools/simulate.sh" cdc_reset_tb "$seed" "${args[@]}" "${sources[@]}" > "$log" 2>&1 || status=$?
      else
        "$build/verilator/Vcdc_reset_tb" "${args[@]}" > "$log" 2>&1 || status=$?
      fi
      grep -E "^cdc_reset: |Assertion failed" "$log" | head -n 12 | sed "s/^/  [$simulator $test $rate] /" || true
      if [ "$status" -ne 0 ] || ! grep -qx "cdc_reset: PASS" "$log"; then
        echo "cdc_reset $simulator $test $rate: FAIL (seed $seed, log $log)"
        failed=1
      else
        echo "cdc_reset $simulator $test $rate: PASS (seed $seed)"
      fi
    done
  done
}

if [ "$simulators" = verilator ] || [ "$simulators" = both ]; then
  status=0
  verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -j "${JOBS:-4}" --top-module cdc_reset_tb -Mdir "$build/verilator" "${sources[@]}" > "$build/verilator.build.log" 2>&1 || status=$?
  if [ "$status" -ne 0 ]; then
    tail -n 20 "$build/verilator.build.log"
    echo "cdc_reset verilator build: FAIL (log $build/verilator.build.log)"
    failed=1
  else
    run_all verilator
  fi
fi
if [ "$simulators" = fourstate ] || [ "$simulators" = both ]; then
  run_all fourstate
fi

if [ "$failed" -ne 0 ]; then
  echo "cdc_reset run: FAIL"
  exit 1
fi
echo "cdc_reset run: PASS"
