"""The floorplan check on a small partition layout made here, and on copies with one fault each."""

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "checks", "floorplan_check.py")
DBU = 1000

INPUTS = [("rst_n", 1), ("scan_en", 1), ("scan_in", 4), ("slot", 2), ("disp_valid", 1),
          ("disp_kind", 2), ("disp_pixel", 2), ("disp_last", 1), ("disp_tag", 6), ("disp_row", 8),
          ("disp_cov", 4), ("disp_data", 64), ("tile_rd_data", 64)]
OUTPUTS = [("scan_out", 4), ("tile_wr_valid", 1), ("tile_wr_row", 8), ("tile_wr_data", 64),
           ("done_valid", 1), ("done_tag", 6)]

SETTINGS = {"core_utilization": 54, "macro_halo": 2.0, "min_routing_layer": "M2",
            "max_routing_layer": "M5", "row_height": 0.27}


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def layout(move_pin=None, flip_macro=False, cell_in_halo=False, long_chain=False, lift_pin=False):
    """A partition-like DEF: one register-file macro on the west edge, four
    scan chains and enough buffers for 54% utilization."""
    width, rows = 30.0, 134
    height = rows * 0.27
    die = (0.0, 0.0, width + 2.0, height + 2.0)
    core = (1.0, 1.0)
    components = []
    nets = []

    macro_x, macro_y = core
    components.append(("u_regfile", "fakeregfile_128x64", macro_x, macro_y, "N" if flip_macro else "FN"))
    halo_edge = macro_x + 8.36 + SETTINGS["macro_halo"]

    # Scan chains of three flops each, with a buffer after the second flop
    per_chain = 1101 if long_chain else 3
    x, row = halo_edge + 0.5, 0
    for chain in range(4):
        previous = ("PIN", f"scan_in[{chain}]")
        for flop in range(per_chain):
            name = f"u_chain{chain}_{flop}"
            components.append((name, "SDFHx1_ASAP7_75t_R", x, core[1] + row * 0.27, "N"))
            nets.append((f"n_{name}_si", [previous, (name, "SI")]))
            previous = (name, "QN")
            x += 1.35
            if x > core[0] + width - 1.5:
                x, row = halo_edge + 0.5, row + 1
            if flop == 1:
                buffer = f"u_chain{chain}_buf"
                components.append((buffer, "BUFx2_ASAP7_75t_R", x, core[1] + row * 0.27, "N"))
                nets.append((f"n_{buffer}", [previous, (buffer, "A")]))
                previous = (buffer, "Y")
                x += 0.27
        nets.append((f"n_chain{chain}_out", [previous, ("PIN", f"scan_out[{chain}]")]))

    # Logic stand-in up to 54% of the core
    used = 8.36 * 33.6 + sum(1.35 if c[1].startswith("SDF") else 0.27 for c in components[1:]) * 0.27
    target = 0.54 * width * height
    count = int((target - used) / (1.62 * 0.27))
    row += 1
    x = halo_edge + 0.5
    for k in range(max(count, 0)):
        if x > core[0] + width - 1.7:
            x, row = halo_edge + 0.5, row + 1
        components.append((f"u_logic{k}", "BUFx24_ASAP7_75t_R", x, core[1] + row * 0.27, "N"))
        x += 1.62
    if cell_in_halo:
        components.append(("u_intruder", "BUFx2_ASAP7_75t_R", macro_x + 8.36 + 0.5, core[1] + 5 * 0.27, "N"))

    # Every signal pin on the east edge, the clock at its middle
    pins = []
    names = [(n, "INPUT") for name, w in INPUTS for n in bits(name, w)]
    names += [(n, "OUTPUT") for name, w in OUTPUTS for n in bits(name, w)]
    pitch = (die[3] - 4.0) / len(names)
    for k, (name, direction) in enumerate(names):
        pins.append((name, direction, die[2], 1.0 + k * pitch, "M5"))
    pins.append(("clk", "INPUT", die[2], die[3] / 2 + pitch / 2, "M5"))
    if move_pin:
        pins = [(n, d, die[2] / 2, die[3], l) if n == move_pin else (n, d, x, y, l) for n, d, x, y, l in pins]
    if lift_pin:
        pins = [(n, d, x, y, "M6") if n == lift_pin else (n, d, x, y, l) for n, d, x, y, l in pins]

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN rop_blend ;",
             f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( 0 0 ) ( {int(die[2] * DBU)} {int(die[3] * DBU)} ) ;"]
    for r in range(rows):
        lines.append(f"ROW ROW_{r} asap7sc7p5t {int(core[0] * DBU)} {int((core[1] + r * 0.27) * DBU)} "
                     f"{'FS' if r % 2 else 'N'} DO {int(width / 0.054)} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, cx, cy, orient in components:
        lines.append(f"- {name} {master} + PLACED ( {round(cx * DBU)} {round(cy * DBU)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, px, py, layer in pins:
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT + LAYER {layer} "
                     f"( -12 -12 ) ( 12 12 ) + PLACED ( {round(px * DBU)} {round(py * DBU)} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets:
        text = " ".join(f"( {a} {b} )" for a, b in connections)
        lines.append(f"- {name} {text} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def run_check(tmp_path, **fault):
    def_file = tmp_path / "rop_blend.def"
    def_file.write_text(layout(**fault))
    settings = tmp_path / "settings.json"
    settings.write_text(json.dumps(SETTINGS))
    result = subprocess.run([sys.executable, CHECK, "rop_blend", "--def", str(def_file), "--settings", str(settings)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def failed_items(output):
    return {line.split()[1] for line in output.splitlines() if line.startswith("FAIL ")}


def test_clean_layout_passes(tmp_path):
    code, output = run_check(tmp_path)
    assert code == 0, output


@pytest.mark.parametrize("fault, item", [
    ({"move_pin": "disp_data[7]"}, "pin_sides"),
    ({"move_pin": "clk"}, "clock_pin"),
    ({"flip_macro": True}, "orientation"),
    ({"cell_in_halo": True}, "keepout"),
    ({"long_chain": True}, "scan_chains"),
    ({"lift_pin": "done_valid"}, "layers"),
])
def test_fault_fails(tmp_path, fault, item):
    code, output = run_check(tmp_path, **fault)
    assert code == 1, output
    assert item in failed_items(output), output
