#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL, by eqcheck
# Usage: equivalence.sh WORK_DIR NETLIST HINTS_DIR
# Reads DESIGN_NAME, VERILOG_FILES and SLOW_LIB_FILES from the environment.
# The scan chains are held: scan_en is 0, and scan_out is taken off both sides.
set -euo pipefail

work=$1
netlist=$(realpath "$2")
hints=$(realpath "$3")

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cd "$work"

read -r -a libs <<< "$SLOW_LIB_FILES"
read -r -a sources <<< "$VERILOG_FILES"
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

"${GATESYN:-gatesyn}" ref --top "$DESIGN_NAME" "${lib_args[@]}" --remove-port scan_out \
  --findings in/ref.findings -o in/ref.v "${sources[@]}" > ref.log 2>&1 \
  || { tail -20 ref.log; echo "equivalence: the reference could not be written"; exit 1; }

# The same port comes off a copy of the netlist
sed -e 's/^\(\s*\)output \(\[[0-9:]*\] \)\?scan_out;/\1wire \2scan_out;/' \
    -e '/^module /,/);/s/\bscan_out\b,\?\s*//' "$netlist" > in/netlist.v
if grep -q "output.*scan_out" in/netlist.v; then
  echo "equivalence: scan_out is still an output of the netlist copy"
  exit 1
fi
cp -r "$hints" in/hints

lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/hints']
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
EOF

# Only exit 0 is a pass: 1 is a difference, 2 and up no answer
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (eqcheck exit $status, see $work/run.log)"
  exit 1
fi
echo "equivalence: PASS"
