#!/bin/bash
# Proves a netlist equal to the RTL in functional mode: scan held off, scan outputs left out of both sides.
# Usage: tools/equivalence.sh NETLIST STAGES_DIR OUT_DIR, with DESIGN and RTL_FILES from make.
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")

# The prover refuses a path through a link and inputs in its own folder.
mkdir -p "$3"
out=$(realpath "$3")
rm -rf "$out/in" "$out/lib"
mkdir -p "$out/in" "$out/lib"
cp -r "$stages" "$out/in/stages"

# LIBRARIES
lib_dir=$PLATFORM_DIR/lib/NLDM
for vt in LVT RVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        for file in "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_*.lib.gz; do
            zcat "$file" > "$out/lib/$(basename "$file" .gz)"
        done
    done
    cp "$lib_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib "$out/lib/"
done
cp "$lib_dir"/fakeregfile_64x64.lib "$out/lib/"

# REFERENCE
gatesyn ref --top "$DESIGN" \
    --lib "$out/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" --lib "$out/lib/fakeregfile_64x64.lib" \
    --remove-port scan_out --findings "$out/in/reference.findings" \
    -o "$out/in/reference.v" $RTL_FILES

# NETLIST WITHOUT SCAN OUTPUTS
python3 - "$netlist" "$out/in/netlist.v" <<'SCRIPT'
import re
import sys

text = open(sys.argv[1]).read()
text, ports = re.subn(r",\s*scan_out\);", ");", text, count=1)
text, declarations = re.subn(r"^(\s*)output \[7:0\] scan_out;", r"\1wire [7:0] scan_out;", text, count=1, flags=re.M)
if ports != 1 or declarations != 1:
    print("equivalence: scan_out not found as a port of the netlist", file=sys.stderr)
    sys.exit(3)
open(sys.argv[2], "w").write(text)
SCRIPT
if grep -q "output \[7:0\] scan_out;" "$out/in/netlist.v"; then
    echo "equivalence: scan_out is still a port of the netlist copy" >&2
    exit 3
fi

# JOB
libraries=$(cd "$out" && ls lib/*.lib | sed "s/.*/'&'/" | paste -sd, -)
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: $DESIGN
verilog_design2_top: $DESIGN
liberty_files: [$libraries]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_core, clk_reg]
constants: {scan_en: 0, scan_mode: 0}
reset: {rst_core_n: 0, rst_reg_n: 0}
reset_cycles: 4
control_rule: off
hints: ['in/stages']
report_json: report.json
log_file: equivalence.log
budget_wall_s: 600
threads: ${NUM_THREADS:-8}
JOB

cd "$out"
eqcheck --config job.yaml
