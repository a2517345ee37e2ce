#!/bin/bash
# ==============================================================================
# equivalence.sh
# Placed netlist against the RTL with eqcheck
# ==============================================================================

set -euo pipefail

netlist=$1

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real build folder with its inputs one level down.
work=$(realpath "$(dirname "$netlist")")/equivalence
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp -r "$(realpath "$SYNTH_DIR")/hints" "$work/hints"

# reference without the scan outputs, which the RTL ties low
libs=()
for lib in $LIB_FILES; do
    libs+=(--lib "$lib")
done
parameters=()
if [ -n "$LANES" ]; then
    parameters+=(-G "LANES=$LANES")
fi
gatesyn ref --top "$DESIGN_NAME" "${parameters[@]}" "${libs[@]}" --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/$DESIGN_NAME.v" $RTL_FILES > "$work/ref.log" 2>&1

# netlist copy with scan_out turned into a wire
python3 tools/drop_output.py scan_out < "$netlist" > "$work/net/$DESIGN_NAME.v"

quoted_libs=$(printf "'%s', " $LIB_FILES)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/$DESIGN_NAME.v', 'ref/$DESIGN_NAME.v.boxes']
  - ['net/$DESIGN_NAME.v', 'ref/$DESIGN_NAME.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'axi_aclk']
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0}
hints: ['hints']
threads: $NUM_CORES
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a proof; 2 means no answer and fails too.
cd "$work"
eqcheck --config job.yaml
