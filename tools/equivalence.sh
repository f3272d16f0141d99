#!/bin/bash
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder
work=$(readlink -f "$WORK")
rm -rf "$work"
mkdir -p "$work/in"

libraries=()
for lib in $LIB_FILES $MACRO_LIB_FILES; do
  libraries+=(--lib "$lib")
done
removed=()
for port in $REMOVED_OUTPUTS; do
  removed+=(--remove-port "$port")
done

gatesyn ref --top "$DESIGN" "${libraries[@]}" "${removed[@]}" --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
  $RTL_FILES > "$work/ref.log" 2>&1
python3 tools/drop_outputs.py "$NETLIST" "$work/in/net.v" $REMOVED_OUTPUTS
cp -r "$STAGES" "$work/in/stages"

quoted() {
  local first=1
  for word in "$@"; do
    [ $first = 1 ] || printf ', '
    printf "'%s'" "$word"
    first=0
  done
}
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$(quoted $LIB_FILES $MACRO_LIB_FILES)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $CLOCKS)]
constants: {$CONSTANTS}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $BUDGET_SECONDS
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
grep -m1 "Verdict" run.log | sed 's/.*Verdict/Verdict/'
