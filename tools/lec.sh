#!/bin/bash
# Equivalence of the placed refs_part netlist with the RTL, scan held off.
# Arguments: build folder, netlist, synthesis stages folder, then the RTL files.
# LIBS (cells) and MACRO_LIBS (SRAMs) come from the environment.
set -euo pipefail

build=$(realpath "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
rtl=("$@")
top=${DESIGN:-refs_part}

# eqcheck refuses symbolic links and inputs in its working folder
work=$build/lec
rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
for lib in $CELL_LIBS $MACRO_LIBS; do
  lib_args+=(--lib "$lib")
done

# reference without the scan outputs
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

# netlist copy without the scan outputs, whose nets stay as wires
sed -e '/^ *scan_out,$/d' -e 's/^ *output \[3:0\] scan_out;$/ wire [3:0] scan_out;/' \
  -e 's/,\( *\)scan_out);/);/' "$netlist" > "$work/in/net.v"
if grep -q 'output.*scan_out' "$work/in/net.v"; then
  echo "scan_out is still a port of the netlist copy" >&2
  exit 1
fi

# An x of the reference (reads past an end, undriven nets) may take any
# value in the netlist, so such findings need golden_x: dont_care.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "reference findings name x, so the check runs with golden_x: dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/ref.findings"
fi

libs=$(printf "'%s', " $CELL_LIBS $MACRO_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['$stages']
budget_wall_s: 1800
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'lec.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -20 run.log
case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL" ;;
  *) echo "equivalence: NO ANSWER (exit $status), counted as a failure" ;;
esac
exit $status
