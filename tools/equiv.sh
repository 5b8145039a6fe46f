#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

work_dir=$1
netlist=$2
synth_dir=$3
shift 3
rtl_files=("$@")

# Run in the real folder with the inputs one folder below, as the checker asks
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/inputs" "$work_dir/passed"
mkdir -p "$work_dir/inputs"
mapfile -t libraries < "$synth_dir/liberty.txt"

# Add the SLVT twins of the synthesis libraries, which the layout's repair may use
for library in "${libraries[@]}"; do
    twin=${library/_LVT_/_SLVT_}
    if [ "$twin" != "$library" ] && [ -f "$twin" ]; then
        libraries+=("$twin")
    fi
done
echo "equivalence: $netlist against the RTL, in $work_dir"

# Write the RTL as the reference, without the scan outputs
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
gatesyn ref --top mcp -G "LANES=${EQUIV_LANES:-2}" -G "LEVEL=${EQUIV_LEVEL:-0}" "${library_options[@]}" --remove-port scan_out \
    --findings "$work_dir/inputs/findings.txt" -o "$work_dir/inputs/reference.v" "${rtl_files[@]}"

# Copy the netlist with the scan outputs made inner wires
python3 - "$netlist" "$work_dir/inputs/netlist.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r"\s*\bscan_out\b\s*,|,\s*\bscan_out\b", "", text[:header_end])
body = re.sub(r"^(\s*)output(\s+\[7:0\])?\s+scan_out;", r"\1wire\2 scan_out;", text[header_end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(header + body)
EOF

# Copy the synthesis stages as hints
cp -r "$synth_dir/stages" "$work_dir/inputs/stages"

# Write the job
library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work_dir/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'mcp'
verilog_design2_top: 'mcp'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
ignored_cells: ['TAPCELL_ASAP7_75t_L']
report_json: 'report.json'
log_file: 'equiv.log'
threads: 4
budget_wall_s: 1800
EOF

# Prove, and accept only a proof
cd "$work_dir"
if eqcheck --config job.yaml; then
    touch passed
    echo "equivalence: proved"
else
    status=$?
    echo "equivalence: no proof (exit $status), see $work_dir/equiv.log"
    exit 1
fi
