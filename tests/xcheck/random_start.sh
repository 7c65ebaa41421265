#!/usr/bin/env bash
# usage: random_start.sh [--starts N] [--jobs N] [--rtl FILE]... [RUN ...]
# runs the testbench from all ones and from N random register starts, every run by default;
# --rtl takes the place of the RTL file of the same name, for a run that must fail
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
starts=5
jobs=4
runs=()
declare -A replace=()
while [ $# -gt 0 ]; do
  case "$1" in
    --starts) starts=$2; shift ;;
    --jobs) jobs=$2; shift ;;
    --rtl) replace[$(basename "$2")]=$(realpath "$2"); shift ;;
    -h|--help) sed -n 2,4p "$0"; exit 0 ;;
    -*) echo "usage: $0 [--starts N] [--jobs N] [--rtl FILE]... [RUN ...]" >&2; exit 2 ;;
    *) runs+=("$1") ;;
  esac
  shift
done

build=${BUILD_DIR:-$root/build/random_start}
mkdir -p "$build"
cd "$root"

# the design's files in their listed order, the macro models, the cell models, the bench
read_design() {
  python3 - "$root/design.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print("top", bench["top"])
print("period", design["clocks"][0]["period_ns"])
for name in design["files"]:
    print("rtl", name)
for name in bench["inc"]:
    print("inc", name)
for name in bench["files"]:
    print("bench", name)
for entry in bench["plusargs"]:
    print("run", entry)
EOF
}

top=""
period=""
sources=()
bench_files=()
includes=()
listed_runs=()
while read -r kind value; do
  case "$kind" in
    top) top=$value ;;
    period) period=$value ;;
    rtl)
      name=$(basename "$value")
      if [ -n "${replace[$name]:-}" ]; then
        sources+=("${replace[$name]}")
        unset "replace[$name]"
      else
        sources+=("$root/$value")
      fi ;;
    inc) includes+=("+incdir+$root/$value") ;;
    bench) bench_files+=("$root/$value") ;;
    run) listed_runs+=("$value") ;;
  esac
done < <(read_design)

if [ -z "$top" ] || [ ${#sources[@]} -eq 0 ] || [ ${#listed_runs[@]} -eq 0 ]; then
  echo "random start: FAIL, design.json names no bench, RTL or runs"
  exit 1
fi
if [ ${#replace[@]} -ne 0 ]; then
  echo "random start: FAIL, no design file is named ${!replace[*]}"
  exit 1
fi
# a run named on the command line is +test=RUN
if [ ${#runs[@]} -eq 0 ]; then
  runs=("${listed_runs[@]}")
else
  runs=("${runs[@]/#/+test=}")
fi

sources+=("$root"/models/*.v "$root"/tests/models/*.v "${bench_files[@]}")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "random start: FAIL, $file is missing"
    exit 1
  fi
done

# build when the file list changes or a source is newer than the binary
files=$build/files.f
printf '%s\n' "${includes[@]}" "${sources[@]}" > "$files.new"
if ! cmp -s "$files.new" "$files"; then mv "$files.new" "$files"; else rm "$files.new"; fi
binary=$build/obj/$top
headers=()
for include in "${includes[@]}"; do
  headers+=("${include#+incdir+}"/*.svh)
done
if [ ! -x "$binary" ] || [ -n "$(find "${sources[@]}" "${headers[@]}" "$files" -newer "$binary" 2>/dev/null | head -n 1)" ]; then
  echo "building $binary"
  rm -rf "$build/obj"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "$top" -f "$files" -Mdir "$build/obj" -o "$top" -j "$jobs" > "$build/build.log" 2>&1 \
    || { tail -n 20 "$build/build.log"; echo "random start: FAIL, the bench does not build"; exit 1; }
fi

# the simulators' own closing lines and warnings are not the bench's
last_line() { grep -v '^- \|^[a-z]*: warning' "$1" | tail -n 1; }

start_names=(ones)
for ((seed = 1; seed <= starts; seed++)); do
  start_names+=("seed$seed")
done

passed=0
failed=0
for run in "${runs[@]}"; do
  for start in "${start_names[@]}"; do
    if [ "$start" = ones ]; then
      fill=(+verilator+rand+reset+1)
    else
      fill=(+verilator+rand+reset+2 "+verilator+seed+${start#seed}")
    fi
    name=${run//+test=/}
    name=${name//[^a-z0-9]/_}
    log=$build/$name.$start.log
    read -r -a plusargs <<< "$run"
    status=0
    timeout 300 "$binary" "${plusargs[@]}" "+period_ns=$period" "${fill[@]}" > "$log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && [ "$(last_line "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      first=$(grep -m 1 "BENCH FAIL\|%Error\|Assertion" "$log" | cut -c 1-160 || true)
      echo "FAIL $name from $start (status $status): ${first:-see $log}"
    fi
  done
done

echo "random start: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
