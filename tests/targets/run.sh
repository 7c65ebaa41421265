#!/usr/bin/env bash
# Runs each target script on small cases, good and bad, and checks its verdict and exit status.
# PNR_RUN is the router's batch command (make targets-test sets it from tools/tools.mk).
set -uo pipefail
cd "$(dirname "$0")/../.."

: "${PNR_RUN:?set PNR_RUN to the router batch command, as make targets-test does}"
: "${FLOW_HOME:?FLOW_HOME must point at the flow with the ASAP7 platform}"
work=${BUILD_DIR:-build/targets_test}
rm -rf "$work"
mkdir -p "$work"
python3 tests/targets/make_cases.py "$work" "$FLOW_HOME/platforms/asap7/lef" || exit 1

passed=0
failed=0

# expect NAME STATUS PATTERN COMMAND...: the command exits with STATUS and prints a line matching PATTERN
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$status" ] && grep -Eq "$pattern" "$log"; then
    passed=$((passed + 1))
    echo "ok   $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: exit $actual (expected $status), pattern '$pattern' $(grep -Eq "$pattern" "$log" && echo found || echo missing), log $log"
    grep -E "^(PASS|FAIL|error)" "$log" | sed 's/^/  | /'
  fi
}

tree() {
  env MODES=full CORNER=slow PORT_SDC="$work/lle_port.MODE.sdc" TOP_SDC="$work/lle_top.MODE.sdc" "$@" \
    $PNR_RUN scripts/clock_tree.tcl
}

flat() {
  env MODES=full CORNER=slow TOP_SDC="$work/lle_top.MODE.sdc" "$@" $PNR_RUN scripts/flat_timing.tcl
}

port_good=(PORT_NETLIST=$work/lle_port.v PORT_SPEF=$work/lle_port.spef)
port_skewed=(PORT_NETLIST=$work/lle_port_skewed.v PORT_SPEF=$work/lle_port.spef)
top_good=(TOP_NETLIST=$work/lle_top.v TOP_SPEF=$work/lle_top.spef)
top_slow=(TOP_NETLIST=$work/lle_top_slow.v TOP_SPEF=$work/lle_top.spef)

# clock trees
expect tree_port_good 0 "^PASS port skew" tree LEVEL=lle_port "${port_good[@]}"
expect tree_port_skewed 1 "^FAIL port skew" tree LEVEL=lle_port "${port_skewed[@]}"
expect tree_port_no_parasitics 1 "^FAIL clock_tree .* could not be measured" \
  tree LEVEL=lle_port PORT_NETLIST=$work/lle_port.v PORT_SPEF=$work/missing.spef
expect tree_top_good 0 "^PASS port insertion" tree LEVEL=lle_top PORT_LIB=$work/lle_port.slow.lib "${top_good[@]}"
expect tree_top_ideal_view 1 "^FAIL core skew .*not measured" \
  tree LEVEL=lle_top PORT_LIB=$work/lle_port_ideal.lib "${top_good[@]}"
expect tree_top_deep_view 1 "^FAIL port insertion" tree LEVEL=lle_top PORT_LIB=$work/lle_port_deep.lib "${top_good[@]}"
expect tree_top_sloped_view 0 "^PASS core skew" tree LEVEL=lle_top PORT_LIB=$work/lle_port_sloped.lib "${top_good[@]}"
expect tree_top_steep_view 1 "^FAIL core skew" tree LEVEL=lle_top PORT_LIB=$work/lle_port_steep.lib "${top_good[@]}"
expect tree_flat_good 0 "^PASS core skew" tree LEVEL=flat "${port_good[@]}" "${top_good[@]}"
expect tree_flat_skewed 1 "^FAIL port skew" tree LEVEL=flat "${port_skewed[@]}" "${top_good[@]}"

# flat timing
expect flat_good 0 "^PASS flat hold" flat "${port_good[@]}" "${top_good[@]}"
expect flat_slow_path 1 "^FAIL flat setup" flat "${port_good[@]}" "${top_slow[@]}"
expect flat_late_clock 1 "^FAIL flat hold" flat "${port_skewed[@]}" "${top_good[@]}"
expect flat_no_netlist 1 "could not be measured" flat PORT_NETLIST=$work/missing.v PORT_SPEF=$work/lle_port.spef \
  "${top_good[@]}"

# threshold share, utilization, channels
layouts() {
  python3 scripts/targets.py --port-floorplan "$work/port_floorplan.def" --port-lef "$work/lle_port.lef" "$@"
}
expect layout_good 0 "^PASS channels" layouts --port-def "$work/port_final.def" --top-def "$work/top.def"
expect layout_slvt 1 "^FAIL SLVT share" layouts --only slvt --port-def "$work/port_slvt.def" --top-def "$work/top.def"
expect layout_crowded 1 "^FAIL partition utilization" \
  layouts --only utilization --port-floorplan "$work/port_crowded.def" --port-def "$work/port_final.def"
expect layout_wide_channel 1 "^FAIL channels" layouts --only channels --top-def "$work/top_wide.def"
expect layout_missing 1 "^FAIL channels: could not be measured" layouts --only channels --top-def "$work/missing.def"

echo "targets tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
