#!/usr/bin/env bash
set -euo pipefail

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below
work=$(realpath -m "$EQUIVALENCE_DIR")
rm -rf "$work"
mkdir -p "$work/in/lib"

for required in "$EQUIVALENCE_NETLIST" "$EQUIVALENCE_STAGES"; do
    if [ ! -e "$required" ]; then
        echo "equivalence: $required is missing"
        exit 1
    fi
done

# libraries, unpacked for the checker
libraries=()
library_options=()
for lib in $EQUIVALENCE_LIBS; do
    library_options+=(--lib "$lib")
    name=$(basename "$lib" .gz)
    case "$lib" in
        *.gz) gzip -dc "$lib" > "$work/in/lib/$name" ;;
        *) cp "$lib" "$work/in/lib/$name" ;;
    esac
    libraries+=("'in/lib/$name'")
done

# reference from the RTL without the scan outputs, which only the stitched netlist drives
gatesyn ref --top "$EQUIVALENCE_TOP" "${library_options[@]}" --remove-port scan_out \
    --findings "$work/reference_findings.txt" -o "$work/in/reference.v" $EQUIVALENCE_RTL

# where the reference holds x or undriven nets, the checker may take any value for them
golden_x=free
if grep -Eq "^(x|undriven|full_case|parallel_case)\b" "$work/reference_findings.txt"; then
    golden_x=dont_care
    echo "equivalence: golden_x dont_care, for these findings of the reference:"
    grep -E "^(x|undriven|full_case|parallel_case)\b" "$work/reference_findings.txt"
fi

# netlist copy with scan_out turned into an inner wire
python3 - "$EQUIVALENCE_NETLIST" "$work/in/netlist.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b", "", text[:header_end], count=1)
body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text[header_end:], count=1)
if header == text[:header_end] or count != 1:
    sys.exit("equivalence: scan_out not found in the netlist's ports")
open(sys.argv[2], "w").write(header + body)
EOF

cp -r "$EQUIVALENCE_STAGES" "$work/in/stages"

# two clocks, so the pulse rules are off and crossings go unchecked; scan_en is held at 0, the
# functional mode. Without a reset the checker relates no registers, so both resets are held for
# four ticks, long enough for their synchronizers.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQUIVALENCE_TOP'
verilog_design2_top: '$EQUIVALENCE_TOP'
liberty_files: [$(IFS=,; echo "${libraries[*]}")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIVALENCE_BUDGET
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "equivalence: eqcheck exit $status (0 equivalent, 1 not equivalent, 2 no answer, 3 to 5 refused or not run)"
exit $status
