#!/bin/bash
# kudu_dde equivalence of the synthesized netlist with the RTL
# Usage: tools/equiv.sh BUILD_DIR THREADS RTL_FILES...
# EQUIV_NETLIST names the netlist (the synthesized one by default) and EQUIV_WORK its work folder.
set -euo pipefail

build_dir=$(realpath "$1")
threads=$2
shift 2
netlist=$(realpath "${EQUIV_NETLIST:-$build_dir/synth/kudu_dde.v}")
work=$build_dir/${EQUIV_WORK:-equiv}
rm -rf "$work"
mkdir -p "$work/in"

# Write the reference, with the macros and cells as boxes
echo "equivalence: writing the reference"
libs=()
for lib in $SLOW_LIB_FILES $MACRO_LIB_FILES; do
  libs+=(--lib "$lib")
done
gatesyn ref --top kudu_dde "${libs[@]}" --threads "$threads" -o "$work/in/ref.v" \
  --findings "$work/findings.txt" "$@" > "$work/ref.log" 2>&1

# Copy the netlist and its hints one folder below the job, which the checker needs
# In the layout's netlist scan_out is the end of a chain, which the RTL ties low, so the copy ties it low too. The
# shift simulation covers the chains.
if [ -n "${EQUIV_NETLIST:-}" ]; then
  python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
bits = re.findall(r"\.Y\(scan_out\[(\d+)\]\)", text)
if len(set(bits)) != 24:
    sys.exit(f"equivalence: {len(set(bits))} scan outputs found behind buffers, not 24")
text = re.sub(r"\.Y\(scan_out\[(\d+)\]\)", r".Y(scan_chain_end_\1)", text)
ties = "".join(f"  assign scan_out[{bit}] = 1'b0;\n" for bit in bits)
wires = "".join(f" wire scan_chain_end_{bit};\n" for bit in bits)
text = text.replace(" output [23:0] scan_out;\n", " output [23:0] scan_out;\n" + wires, 1)
text = re.sub(r"\nendmodule\s*$", "\n" + ties + "endmodule\n", text)
open(sys.argv[2], "w").write(text)
print(f"equivalence: {len(bits)} scan outputs tied low in the copy")
PY
else
  cp "$netlist" "$work/in/netlist.v"
fi
cp -r "$build_dir/synth/hints" "$work/in/hints"

# Fold the layout's clock gate copies onto their gates
# The checker finds no relation between the registers once a gate has copies, so each copy is checked to take its
# gate's clock and test enable, its registers are clocked from its gate, and both enables are compared at a port
# that the reference holds at zero.
if [ -n "${EQUIV_NETLIST:-}" ]; then
  python3 "$(dirname "$0")/../scripts/fold_gate_copies.py" "$work/in/netlist.v" "$work/in/ref.v"
fi

# Write the job
# The layout's netlist has scan flops and tap cells: scan is held off, and the taps, which have no pins, are dropped.
# With two clocks the pulse rule cannot hold, so it is off and crossings are left to sign-off.
# An x of the RTL is held as a free value, so that the netlist must match every value the RTL could take.
layout_keys=""
if [ -n "${EQUIV_NETLIST:-}" ]; then
  layout_keys=$'constants: {scan_en: 0, scan_mode: 0}\nignored_cells: [\'TAPCELL*\']\n'
fi
liberty=$(printf "'%s', " $SLOW_LIB_FILES $MACRO_LIB_FILES)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: kudu_dde
verilog_design2_top: kudu_dde
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, ring_clk]
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 8
${layout_keys}unset_registers: chosen_after_reset
clock_gates: as_enables
control_rule: off
hints: ['in/hints']
threads: $threads
budget_wall_s: 600
report_json: report.json
log_file: eqcheck.log
JOB

# Run the proof; only exit 0 passes
echo "equivalence: proving $netlist"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equivalence: exit $status"
exit $status
