#!/usr/bin/env bash
set -euo pipefail

for name in DESIGN_TOP RTL_FILES LIBERTY_FILES NETLIST STAGES_DIR EQUIV_DIR; do
  if [ -z "${!name:-}" ]; then
    echo "prove: $name is not set" >&2
    exit 1
  fi
done
SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}
THREADS=${THREADS:-4}
job_template=tools/equiv/$DESIGN_TOP.job

if [ ! -f "$STAGES_DIR/hints.lec" ]; then
  echo "prove: no synthesis stages in $STAGES_DIR" >&2
  exit 1
fi

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
work=$(realpath -m "$EQUIV_DIR")
mkdir -p "$work"
rm -rf "$work/in" "$work/report.json" "$work/check.log"
mkdir "$work/in"
cp "$NETLIST" "$work/in/net.v"
cp -r "$STAGES_DIR" "$work/in/stages"

# reference from the RTL, without the scan outputs
reference_options=(--top "$DESIGN_TOP" --threads "$THREADS")
for parameter in ${RTL_PARAMS:-}; do
  reference_options+=(-G "$parameter")
done
liberty=()
for file in $LIBERTY_FILES; do
  reference_options+=(--lib "$(realpath "$file")")
  liberty+=("'$(realpath "$file")'")
done
# a netlist whose scan chains are not stitched keeps its scan outputs
for port in ${SCAN_OUTPUTS:-}; do
  reference_options+=(--remove-port "$port")
done
"$SYNTH" ref "${reference_options[@]}" --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $RTL_FILES > "$work/reference.log" 2>&1 || {
  tail -20 "$work/reference.log"
  exit 1
}
echo "reference: open values that golden_x: dont_care lets pass"
grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/ref.findings" || echo "  none"

liberty_list=$(IFS=,; echo "[${liberty[*]}]")
sed -e "s|@LIBERTY@|$liberty_list|" -e "s|@THREADS@|$THREADS|" "$job_template" > "$work/job.yaml"

cd "$work"
set +e
"$EQUIV" --config job.yaml 2>&1 | tee run.log
status=${PIPESTATUS[0]}
set -e
echo "prove: $DESIGN_TOP exit $status, see $work/report.json"
exit "$status"
