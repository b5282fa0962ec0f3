#!/bin/bash
# Equivalence of a level's last netlist with its RTL: tools/equiv.sh LEVEL NETLIST
# Sources, black boxes and macro views come from EQUIV_FILES, EQUIV_BLACKBOXES and EQUIV_LIBS.
set -euo pipefail

level=$1
netlist=$(realpath "$2")
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real build
# folder with every input one folder below.
work=$(realpath -m build)/$level/equiv
rm -rf "$work"
mkdir -p "$work/in"

# slow corner of every threshold, as in synthesis, and the macros' views
libs=()
for vt in LVT SLVT RVT; do
    for name in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
        zcat "$nldm/asap7sc7p5t_$name.lib.gz" > "$work/in/$name.lib"
        libs+=("in/$name.lib")
    done
    cp "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$work/in/"
    libs+=("in/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
macro_libs=()
for lib in $EQUIV_LIBS; do
    cp "$lib" "$work/in/"
    macro_libs+=(--lib "$work/in/$(basename "$lib")")
    libs+=("in/$(basename "$lib")")
done

# Reference: the RTL with macros and partitions as boxes, and no scan outputs, which the RTL ties
# low and the layout drives from the chains.
boxes=()
for box in $EQUIV_BLACKBOXES; do
    boxes+=(--blackbox "$box")
done
gatesyn ref --top "$level" -I rtl/common "${macro_libs[@]}" "${boxes[@]}" --remove-port scan_out \
    --findings "$work/findings.txt" -o "$work/in/ref.v" $EQUIV_FILES

# Candidate: the netlist with its scan outputs turned into plain wires
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r"\s*\bscan_out\b\s*,?", " ", text[:header_end]).replace(" )", ")").replace(",)", ")")
body = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[header_end:], count=1)
open(sys.argv[2], "w").write(header + body)
EOF

# The stages of synthesis name the partitions but do not declare them, so the boxes' declarations
# go into each copy, or eqcheck leaves the stages out.
cp -r "build/$level/synth/hints" "$work/in/hints"
if [ -n "$EQUIV_BLACKBOXES" ]; then
    for stage in "$work"/in/hints/*.v; do
        cat "$work/in/ref.v.boxes" >> "$stage"
    done
fi
libs_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libs_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/hints']
budget_wall_s: 1800
threads: ${EQUIV_THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
