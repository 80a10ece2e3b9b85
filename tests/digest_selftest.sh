#!/bin/bash
# Base digest: must pass on its own build and fail on copies with one change

build=${1:-build/rop_slice}
work=${2:-build/digest_selftest}
python=${PYTHON_EXE:-python3}
digest="$python flow/base_digest.py"
mkdir -p "$work"
failed=0

# expect CASE STATUS TEXT COMMAND...: the command must exit with STATUS and print TEXT
expect() {
    local case=$1 status=$2 text=$3
    shift 3
    "$@" > "$work/$case.log" 2>&1
    local got=$?
    if [ "$got" != "$status" ]; then
        echo "FAIL $case: exit $got, expected $status (see $work/$case.log)"
        failed=1
    elif ! grep -qF -- "$text" "$work/$case.log"; then
        echo "FAIL $case: exit $got but no '$text' in $work/$case.log"
        failed=1
    else
        echo "ok   $case: exit $got, $(grep -F -- "$text" "$work/$case.log" | head -1 | cut -c1-150)"
    fi
}

# Tap nets: the D inputs of the write-mask flops
awk '/^NETS /,/^END NETS/' "$build/final.def" \
    | awk '/^    - / && /u_write_mask[^ ]* D \)/ {print $2}' > "$work/taps.txt"
if [ ! -s "$work/taps.txt" ]; then
    echo "FAIL setup: no write-mask flop nets in $build/final.def"
    exit 1
fi

expect record 0 "tap nets" \
    $digest record --gds "$build/final.gds" --def "$build/final.def" --taps "$work/taps.txt" --out "$work/digest.json"
[ "$failed" = 0 ] || exit 1

expect itself 0 "PASS" \
    $digest compare --gds "$build/final.gds" --def "$build/final.def" --digest "$work/digest.json"

# One logic cell moved right by one site
moved=$(awk '/^COMPONENTS /,/^END COMPONENTS/' "$build/final.def" \
    | awk '/^    - / && $3 !~ /FILLER|TAPCELL|DECAP/ && / PLACED / {print $2; exit}')
awk -v cell="$moved" '$1 == "-" && $2 == cell && !done {
        for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 54; break }
        $0 = "    " $0; done = 1
    } {print}' "$build/final.def" > "$work/moved.def"
expect moved_cell 1 "$moved" \
    $digest compare --gds "$build/final.gds" --def "$work/moved.def" --digest "$work/digest.json"

# One wire of a tap net moved
tap=$(head -1 "$work/taps.txt")
awk -v net="$tap" '$1 == "-" {inside = ($2 == net)} inside && $2 == "ROUTED" {
        $5 += 36
        $0 = "      " $0
        inside = 0
    } {print}' "$build/final.def" > "$work/tap_wire.def"
expect tap_wire 1 "tap net $tap wiring" \
    $digest compare --gds "$build/final.gds" --def "$work/tap_wire.def" --digest "$work/digest.json"
expect tap_wire_allowed 0 "DIFF allowed: tap net $tap wiring" \
    $digest compare --gds "$build/final.gds" --def "$work/tap_wire.def" --digest "$work/digest.json" --allow-metal

# One shape shifted by 1 nm, once on a base layer and once on M2
"$python" - "$build/final.gds" "$work" <<'EOF' > "$work/shapes.log" || { cat "$work/shapes.log"; exit 1; }
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
shift = db.Trans(db.Vector(4, 0))

gate = layout.find_layer(7, 0)
cell = next(cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.shapes(gate).is_empty())
shape = next(iter(cell.shapes(gate).each()))
shape.transform(shift)
layout.write(f"{sys.argv[2]}/base_shape.gds")
print(f"base: 7/0 shape of {cell.name}")
shape.transform(shift.inverted())

metal = layout.find_layer(20, 0)
shape = next(iter(top.shapes(metal).each()))
shape.transform(shift)
layout.write(f"{sys.argv[2]}/metal_shape.gds")
print(f"metal: 20/0 shape of {top.name}")
EOF
expect base_shape 1 "layer Gate drawing 7/0 [base]" \
    $digest compare --gds "$work/base_shape.gds" --def "$build/final.def" --digest "$work/digest.json"
expect metal_shape 1 "layer M2 drawing 20/0 [metal_fix]" \
    $digest compare --gds "$work/metal_shape.gds" --def "$build/final.def" --digest "$work/digest.json"
expect metal_allowed 0 "DIFF allowed: layer M2 drawing 20/0" \
    $digest compare --gds "$work/metal_shape.gds" --def "$build/final.def" --digest "$work/digest.json" --allow-metal
expect masks_metal 0 "changed masks: M2" \
    $digest masks --gds "$work/metal_shape.gds" --digest "$work/digest.json"
expect masks_base 1 "changed masks: Gate" \
    $digest masks --gds "$work/base_shape.gds" --digest "$work/digest.json"

# A DEF cut short can't be read
head -c 20000000 "$build/final.def" > "$work/short.def"
expect short_def 2 "error:" \
    $digest compare --gds "$build/final.gds" --def "$work/short.def" --digest "$work/digest.json"

if [ "$failed" != 0 ]; then
    echo "digest self-test FAILED"
    exit 1
fi
rm -f "$work/moved.def" "$work/tap_wire.def" "$work/short.def" "$work/base_shape.gds" "$work/metal_shape.gds"
echo "digest self-test passed"
