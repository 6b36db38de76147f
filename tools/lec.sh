#!/bin/bash
# Equivalence of a netlist with the RTL, scan held off.
# Arguments: build folder, netlist, synthesis stages folder, then the RTL files.
# CELL_LIBS and MACRO_LIBS (boxes) come from the environment, and so do
# LEC_TOP, LEC_CLOCKS and LEC_WORK for a level other than the partition,
# LEC_MERGE_GATE_CLONES for a netlist after the clock tree, and LEC_BUDGET
# (seconds).
set -euo pipefail

for file in "$2" "$3"; do
  test -e "$file" || { echo "$file is missing" >&2; exit 1; }
done
build=$(realpath "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
rtl=("$@")
top=${LEC_TOP:-${DESIGN:-refs_part}}
read -r -a clocks <<< "${LEC_CLOCKS:-core_clk}"

# eqcheck refuses symbolic links and inputs in its working folder
work=$build/${LEC_WORK:-lec}
rm -rf "$work"
mkdir -p "$work/in"

# libraries by absolute path, since the check runs in its own folder
libraries=()
for lib in $CELL_LIBS $MACRO_LIBS; do
  [[ $lib == /* ]] || lib=$(realpath "$lib")
  libraries+=("$lib")
done
lib_args=()
for lib in "${libraries[@]}"; do
  lib_args+=(--lib "$lib")
done

# reference without the scan outputs
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

# netlist copy without the scan outputs, whose nets stay as wires
sed -e '/^ *scan_out,$/d' -e 's/^ *output \(\[[0-9]*:0\] \)\{0,1\}scan_out;$/ wire \1scan_out;/' \
  -e 's/,\( *\)scan_out);/);/' "$netlist" > "$work/in/net.v"
if grep -q 'output.*scan_out' "$work/in/net.v"; then
  echo "scan_out is still a port of the netlist copy" >&2
  exit 1
fi

# The stitch feeds the scan inputs of a box (a partition) from a lockup latch
# at the end of a chain of this level. Those pins carry data only in shift,
# and the box's own check proves them unread with scan_en at 0, so the copy
# takes them from the ports that feed them in the RTL.
awk '
  FNR == NR {
    if ($0 ~ /^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ \($/) { split($0, word, " "); instance = word[2] }
    if (instance != "" && $0 ~ /^ *\.scan_in\(.*\),?$/) {
      value = $0; sub(/^ *\.scan_in\(/, "", value); sub(/\),?$/, "", value)
      source[instance] = value
    }
    if ($0 ~ /^ *\);$/) instance = ""
    next
  }
  $0 ~ /^ [A-Za-z_][A-Za-z0-9_]* +[^ ]+ \(/ { split($0, word, " "); instance = word[2] }
  skipping {
    if ($0 ~ /\}\)[,;)]*$/) { skipping = 0; rest = $0; sub(/.*\}\)/, ")", rest); print "    .scan_in(" source[instance] rest; count++ }
    next
  }
  (instance in source) && $0 ~ /^ *\.scan_in\(\{/ {
    if ($0 ~ /\}\)[,;)]*$/) { rest = $0; sub(/.*\}\)/, ")", rest); print "    .scan_in(" source[instance] rest; count++; next }
    skipping = 1
    next
  }
  { print }
  END { if (count) print "box scan inputs taken from the RTL ports: " count > "/dev/stderr" }
' "$work/in/ref.v" "$work/in/net.v" > "$work/in/net_boxes.v"
mv "$work/in/net_boxes.v" "$work/in/net.v"

# The clock tree builder copies clock gates (clone_N_ names) to split their
# loads, and the checker finds no relation for the copies' registers. Where
# LEC_MERGE_GATE_CLONES is set, each copy is checked to take the same enable,
# test enable and clock as its original, through buffers and inverters alone,
# and its loads move to the original's output. Any other copy stops the check.
if [[ -n ${LEC_MERGE_GATE_CLONES:-} ]]; then
  python3 "$(dirname "$(realpath "$0")")/merge_gate_clones.py" "$work/in/net.v" "$work/in/net_merged.v" \
    "${libraries[@]}" > "$work/merge.log" 2>&1 || { cat "$work/merge.log" >&2; exit 1; }
  cat "$work/merge.log"
  mv "$work/in/net_merged.v" "$work/in/net.v"
fi

# An x of the reference (reads past an end, undriven nets) may take any
# value in the netlist, so such findings need golden_x: dont_care.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "reference findings name x, so the check runs with golden_x: dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/ref.findings"
fi

libs=$(printf "'%s', " "${libraries[@]}")
clock_list=$(printf "'%s', " "${clocks[@]}")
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
clock: [${clock_list%, }]
constants: {scan_en: 0}
hints: ['$stages']
budget_wall_s: ${LEC_BUDGET:-1800}
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'lec.log'
JOB

# Several clocks need control_rule off, so pulses and crossings between
# them go unchecked.
if (( ${#clocks[@]} > 1 )); then
  echo "control_rule: off" >> "$work/job.yaml"
fi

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
