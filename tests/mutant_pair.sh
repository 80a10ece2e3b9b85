#!/usr/bin/env bash
# Compares the partition's ports with a mutated copy on random streams:
# tests/mutant_pair.sh PATCH|none [SEEDS]
# Each stream kind runs from seeds 1 to SEEDS (20 by default), in PAIR_DIR (build/mutant_pair).
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=$1
seeds=${2:-20}
name=$(basename "$patch_file" .patch)
work=${PAIR_DIR:-build/mutant_pair}/$name
rm -rf "$work"
mkdir -p "$work/mutant"

# Mutated copy, its modules renamed so that both designs build together
cp -r rtl "$work/mutant/"
if [ "$patch_file" != none ]; then
  patch --quiet -p1 -d "$work/mutant" < "$patch_file"
fi
modules="rop_blend blend_port blend_state blend_ucode blend_regfile blend_thread blend_fma blend_minmax blend_rcp blend_pack blend_writeback"
pattern=$(echo "$modules" | tr ' ' '|')
sources=(rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v rtl/common/rop_clock_gate.sv
         rtl/common/rop_sram_1p_256x64.sv rtl/common/rop_sram_2p_128x64.sv rtl/blend/blend_pkg.sv)
for module in $modules; do
  sed -i -E "s/\b($pattern)\b/m_\1/g" "$work/mutant/rtl/blend/$module.sv"
  sources+=("rtl/blend/$module.sv" "$work/mutant/rtl/blend/$module.sv")
done

# Programs with and without dependent instructions, loaded one after another
python3 - "$work" <<'EOF'
import sys
sys.path.insert(0, "model")
from rop_model import asm

programs = [
    "mul r0, dst, 1-src.a\nfma out, src, src.a, r0",
    "mul r1, src, dst\nmul r2, src, c0\nfma out, r2, one, r1",
    "mul r0, src, dst\nmul r7, dst, c0\nfma out, r0, r7, src",
    "mul r1, src, dst\nfma r1, r1, src, dst\nfma r1, r1, src, dst\nfma out, r1, one, src",
    "mul r3, src, c0\nmul r4, dst, c0\nfma r5, r3, r4, src\nfma out, r5, one, r3",
    "fma out, src, one, dst",
]
lines = []
starts = []
for text in programs:
    starts.append(len(lines))
    for _, word in sorted(asm.assemble(text)["words"]):
        lines.append("%02x%016x" % (len(lines), word))
open(sys.argv[1] + "/microcode.hex", "w").write("\n".join(lines) + "\n")
open(sys.argv[1] + "/starts.hex", "w").write("\n".join("%02x" % start for start in starts) + "\n")
EOF

# Assertions are left out, as the mutant draw simulates, since some streams break the protocol
verilator --binary --timing --no-assert -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module mutant_pair_tb \
    --Mdir "$work/obj" -o pair "${sources[@]}" tests/mutant_pair_tb.sv > "$work/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$work/build.log"; exit 1; }

declare -A streams=(
  [full]="+pixels=4"
  [partial]="+pixels=3"
  [single]="+pixels=1"
  [state]="+pixels=4 +state_percent=20"
)
broken=0
for stream in full partial single state; do
  differing=0
  first=""
  for seed in $(seq 1 "$seeds"); do
    # shellcheck disable=SC2086
    output=$(cd "$work" && timeout 60 obj/pair +seed="$seed" +programs=6 ${streams[$stream]} 2>&1 || true)
    if ! grep -q '^PAIR ' <<< "$output"; then
      echo "$stream seed $seed did not finish"
      broken=$((broken + 1))
      continue
    fi
    line=$(grep -m 1 '^DIFFER' <<< "$output" || true)
    if [ -n "$line" ]; then
      differing=$((differing + 1))
      [ -n "$first" ] || first="seed $seed, $line"
    fi
  done
  printf '%-8s %2d of %d seeds differ  %s\n' "$stream" "$differing" "$seeds" "$first"
done
[ $broken -eq 0 ]
