#!/usr/bin/env bash
# Equivalence of a mutated partition with its RTL at the partition's ports:
# tools/mutant_equiv.sh PATCH|none WORK_DIR [BUDGET_S]
set -euo pipefail

patch_file=$1
work=$(realpath -m "$2")
budget=${3:-1800}
threads=${THREADS:-4}
level=rop_blend
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# The SRAMs are built from their behavioural models on both sides, so that a
# mutant that only adds reads of a macro is judged by what the ports see and
# not by the macro's pins.
models=(rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v)
mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('designs/$level.json'))['files']))")
libs=()
for group in INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
             OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib; do
  libs+=("$lib_dir/asap7sc7p5t_$group")
done

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real work folder with its inputs one level down
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"
cp -r rtl "$work/mutant/"
if [ "$patch_file" != none ]; then
  patch --quiet -p1 -d "$work/mutant" < "$patch_file"
fi

# Reference from the RTL as it stands
gatesyn ref --top $level $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${models[@]}" "${sources[@]}" > "$work/ref.log" 2>&1

# Netlist of the mutant, registers kept under their RTL names
cat > "$work/synth.tcl" <<EOF
set_thread_count $threads
foreach file {${libs[*]}} {
    read_liberty \$file
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_memory_limit 16384
read_rtl -top $level $(printf "$work/mutant/%s " "${models[@]}" "${sources[@]}")
synthesize -effort low -stages $work/in/stages
write_netlist $work/mutant.v
EOF
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1

# The reference has no scan outputs, so the netlist loses them too
python3 - "$work/mutant.v" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\()([^;]*)\);", lambda m: m.group(1) + re.sub(r"\s*scan_out\s*,|,\s*scan_out\b", "", m.group(2)) + ");", text, count=1)
text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF
rm "$work/mutant.v"

# Both sides from the same reset, with the SRAM contents and other registers
# that no reset sets powering up alike
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: reset
reset: {rst_n: 0}
reset_cycles: 3
unset_registers: coupled
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m 1 "Verdict" run.log || tail -n 3 run.log
exit $status
