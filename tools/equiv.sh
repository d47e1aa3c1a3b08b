#!/bin/bash
# Equivalence of the placed netlist with the RTL
set -euo pipefail

design=$1
flow_dir=$(realpath "$2")
work=$3
rtl_files=$4
lib_files=($5)
lanes=${MUL_LANES:-2}
netlist=$(realpath "${EQUIV_NETLIST:-$flow_dir/place.v}")
hints=$(realpath "${EQUIV_HINTS:-$flow_dir/synth/stages}")

# Inputs one folder below the real working folder, as the checker wants
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cd "$work"

libs=()
job_libs=""
for lib in "${lib_files[@]}"; do
    libs+=(--lib "$lib")
    job_libs+="${job_libs:+, }'$lib'"
done

# Write the reference without the scan outputs
echo "equiv: writing the reference"
gatesyn ref --top "$design" "${libs[@]}" -G "MUL_LANES=$lanes" --remove-port scan_out \
    -o in/ref.v $rtl_files > ref.log 2>&1 || { tail -20 ref.log; exit 1; }

# Take the scan outputs off a copy of the netlist
echo "equiv: preparing $netlist"
python3 - "$netlist" in/net.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r'(module\s+\w+\s*\()([^;]*?)(\);)', lambda m: m.group(1) + re.sub(r',?\s*scan_out\b', '', m.group(2)) + m.group(3), text, count=1)
text, outputs = re.subn(r'\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;', r'wire \1scan_out;', text)
if ports != 1 or outputs != 1:
    sys.exit("could not take scan_out off the netlist")
open(sys.argv[2], 'w').write(text)
PYTHON
cp -r "$hints" in/stages

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [$job_libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equiv: proving"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equiv: FAIL (exit $status)"
    exit 1
fi
echo "equiv: PASS"
