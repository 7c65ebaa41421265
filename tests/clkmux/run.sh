#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=1
plain=0
mux=$root/rtl/lle_clkmux.sv
while [ $# -gt 0 ]; do
  case "$1" in
    --plain) plain=1 ;;
    --seed) seed=$2; shift ;;
    --rtl) mux=$(realpath "$2"); shift ;;
    *) echo "usage: $0 [--plain] [--seed N] [--rtl FILE]" >&2; exit 2 ;;
  esac
  shift
done

# kit cell models, read in place
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sources=(
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)
# the plain stand-in has no synchronizers, and a run on it must fail, as must one on a
# mutant given by --rtl
defines=()
if [ "$plain" = 1 ]; then
  sources+=("$root/tests/cases/plain_clkmux.sv")
  defines+=(-D PLAIN_CLKMUX)
else
  sources+=("$mux")
fi
sources+=("$root/tests/clkmux/clkmux_tb.sv")

log=$(mktemp)
trap 'rm -f "$log"' EXIT
status=0
"$root/tools/simulate.sh" clkmux_tb "$seed" "${defines[@]}" "${sources[@]}" 2>&1 | tee "$log" || status=$?

# a run passes only with a zero exit and the bench's own PASS line
if [ "$status" -ne 0 ] || ! grep -qx "clkmux: PASS" "$log"; then
  echo "clkmux run: FAIL (seed $seed)"
  exit 1
fi
echo "clkmux run: PASS (seed $seed)"
