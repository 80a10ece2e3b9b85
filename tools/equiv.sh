#!/usr/bin/env bash
# Equivalence of one stage's netlist with the RTL: tools/equiv.sh BUILD_DIR STAGE
# (LEVEL, RTL_FILES, EQUIV_LIBS and THREADS come from the Makefile)
set -euo pipefail

build=$1
stage=$2

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down
work=$(realpath "$build")/equiv
rm -rf "$work"
mkdir -p "$work/in"

gatesyn ref --top "$LEVEL" $(printf -- '--lib %s ' $EQUIV_LIBS) --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES

# The scan outputs come off the netlist too: the port becomes a plain wire
python3 - "$build/$stage.v" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\()([^;]*)\);", lambda m: m.group(1) + re.sub(r"\s*scan_out\s*,|,\s*scan_out\b", "", m.group(2)) + ");", text, count=1)
text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF
cp -r "$build/synth_stages" "$work/in/stages"

libs=$(printf "'%s', " $EQUIV_LIBS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$LEVEL'
verilog_design2_top: '$LEVEL'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 900
threads: $THREADS
report_json: 'report.json'
EOF

cd "$work"
eqcheck --config job.yaml
