"""The floorplan check on small partition layouts made here, and on copies with one fault each."""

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

SETTINGS = {"core_utilization": 54, "utilization_band": 3, "spare_cluster_range": "30 45",
            "scan_max_flops": 1100, "macro_halo": 2.0, "min_routing_layer": "M2",
            "max_routing_layer": "M5", "row_height": 0.27}


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def layout(move_pin=None, flip_macro=False, cell_in_halo=False, long_chain=False, lift_pin=False,
           chain_buffer="BUFx2_ASAP7_75t_R"):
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
                components.append((buffer, chain_buffer, x, core[1] + row * 0.27, "N"))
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


def test_clean_layout_fails_on_spares_alone(tmp_path):
    # This layout holds no spare cells, which a level must have
    code, output = run_check(tmp_path)
    assert code == 1, output
    assert failed_items(output) == {"spare_clusters", "spare_reach"}, output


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


# Repair may rebuffer a scan hop with a clock inverter, which is still a hop
def test_chain_through_clock_inverter_passes(tmp_path):
    code, output = run_check(tmp_path, chain_buffer="CKINVDCx20_ASAP7_75t_R")
    assert failed_items(output) == {"spare_clusters", "spare_reach"}, output


def test_chain_through_logic_fails(tmp_path):
    code, output = run_check(tmp_path, chain_buffer="AND2x2_ASAP7_75t_R")
    assert code == 1, output
    assert "scan_chains" in failed_items(output), output


# Spare cells

CASES = os.path.join(ROOT, "tests", "cases", "floorplan_spares")
ROW = 0.27
SITE = 0.054
SPARE_ROWS = [
    [("flop", "SDFHx1_ASAP7_75t_R", 1.35, ["D"]), ("tie", "TIELOx1_ASAP7_75t_R", 0.162, []),
     ("inv_0", "INVx2_ASAP7_75t_R", 0.216, ["A"]), ("inv_1", "INVx2_ASAP7_75t_R", 0.216, ["A"]),
     ("buf_0", "BUFx4f_ASAP7_75t_R", 0.432, ["A"]), ("buf_1", "BUFx4f_ASAP7_75t_R", 0.432, ["A"])],
    [("nand_0", "NAND2x1_ASAP7_75t_R", 0.324, ["A", "B"]), ("nand_1", "NAND2x1_ASAP7_75t_R", 0.324, ["A", "B"]),
     ("nor_0", "NOR2x1_ASAP7_75t_R", 0.324, ["A", "B"]), ("nor_1", "NOR2x1_ASAP7_75t_R", 0.324, ["A", "B"]),
     ("aoi", "AOI22x1_ASAP7_75t_R", 0.54, ["A1", "A2", "B1", "B2"]),
     ("oai", "OAI22x1_ASAP7_75t_R", 0.54, ["A1", "A2", "B1", "B2"])],
]


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def spare_layout(pitch=15.0, hole=False, drop_role=None, drive_net=None, tie_input=True, tie_suffix="low",
                 shared_tie=False, utilization=0.54):
    """A partition-sized DEF with a register-file macro on the west edge, spare
    clusters on a square grid, four scan chains through the spare flops and
    stand-in logic up to the given utilization."""
    width, rows = 105.0, 333
    height = rows * ROW
    core = (1.0, 1.0)
    die = (width + 2.0, height + 2.0)
    halo = 2.0
    macro = (core[0], core[1], core[0] + 8.36, core[1] + 33.6)
    blocked = (macro[0] - halo, macro[1] - halo, macro[2] + halo, macro[3] + halo)
    components = [("u_regfile", "fakeregfile_128x64", core[0], core[1], "FN")]
    nets = []

    # Clusters near each grid point clear of the macro
    clusters = []
    gy = core[1] + pitch / 2
    while gy < core[1] + height:
        gx = core[0] + pitch / 2
        while gx < core[0] + width:
            inside = gx - 1.404 < blocked[2] and gy - ROW < blocked[3]
            lost = hole and 45.0 < gx < 75.0 and 30.0 < gy < 60.0
            if not inside and not lost:
                clusters.append((snap(gx - 1.404 - core[0], SITE) + core[0], snap(gy - ROW - core[1], ROW) + core[1]))
            gx += pitch
        gy += pitch

    flops = []
    for number, (x, y) in enumerate(clusters):
        cluster = f"c{number:02d}"
        tie_net = []
        for level, cells in enumerate(SPARE_ROWS):
            cx = x
            for role, master, cell_width, inputs in cells:
                name = f"spare_{cluster}_{role}"
                if role != drop_role or number != 5:
                    components.append((name, master, cx, y + level * ROW, "FS" if level == 0 else "N"))
                    tie_net += [(name, pin) for pin in inputs] + ([(name, "L")] if role == "tie" else [])
                cx += cell_width
        if not tie_input and number == 7:
            tie_net.remove((f"spare_{cluster}_nor_1", "B"))
        if shared_tie and number == 6:
            tie_net.remove(("spare_c06_inv_0", "A"))
        if shared_tie and number == 5:
            tie_net.append(("spare_c06_inv_0", "A"))
        nets.append((f"spare_{cluster}_{tie_suffix}", tie_net))
        flops.append(f"spare_{cluster}_flop")

    # Four chains, each a functional flop, a quarter of the spare flops and a
    # second functional flop
    for chain in range(4):
        members = [f"u_chain{chain}_first"] + flops[chain::4] + [f"u_chain{chain}_last"]
        for k, name in enumerate((members[0], members[-1])):
            components.append((name, "SDFHx1_ASAP7_75t_R", snap(width - 10.0 - 2.0 * chain, SITE) + core[0],
                               core[1] + (10 + 250 * k + 2 * chain) * ROW, "N"))
        previous = ("PIN", f"scan_in[{chain}]")
        for name in members:
            nets.append((f"n_{name}_si", [previous, (name, "SI")]))
            previous = (name, "QN")
        nets.append((f"n_chain{chain}_out", [previous, ("PIN", f"scan_out[{chain}]")]))
    all_flops = [c[0] for c in components if c[1].startswith("SDF")]
    nets.append(("clk", [("PIN", "clk")] + [(name, "CLK") for name in all_flops]))
    nets.append(("scan_en", [("PIN", "scan_en")] + [(name, "SE") for name in all_flops]))
    nets.append(("d_tie", [(name, "D") for name in all_flops if name.startswith("u_chain")]))

    # Stand-in logic in the free quarters of each grid square, clear of the
    # clusters and the macro's halo
    core_area = width * height
    used = 8.36 * 33.6 + 8 * 1.35 * ROW
    count = round((utilization * core_area - used) / (7.02 * 5.4))
    slots = []
    for x in range(int(width // 7.56)):
        for y in range(int(height // 7.56)):
            sx, sy = core[0] + snap(x * 7.56, SITE), core[1] + snap(y * 7.56 + 0.54, ROW)
            clear = sx >= blocked[2] or sy >= blocked[3]
            if clear and sx + 7.02 <= core[0] + width and sy + 5.4 <= core[1] + height:
                slots.append((sx, sy))
    assert count <= len(slots)
    logic = [f"u_logic{k}" for k in range(count)]
    for name, (sx, sy) in zip(logic, slots):
        components.append((name, "LOGIC_STANDIN", sx, sy, "N"))
    nets.append(("rst_n", [("PIN", "rst_n")] + [(name, "A") for name in logic]))
    if drive_net:
        nets = [(n, c + [("spare_c05_nand_0", "Y")]) if n == drive_net else (n, c) for n, c in nets]

    # Signal pins along the east edge, the clock at its middle
    names = [("rst_n", "INPUT"), ("scan_en", "INPUT")]
    names += [(f"scan_in[{k}]", "INPUT") for k in range(4)] + [(f"scan_out[{k}]", "OUTPUT") for k in range(4)]
    pins = [(name, direction, die[0], 4.0 + 3.0 * k) for k, (name, direction) in enumerate(names)]
    pins.append(("clk", "INPUT", die[0], die[1] / 2))

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN rop_blend ;",
             f"UNITS DISTANCE MICRONS {DBU} ;",
             f"DIEAREA ( 0 0 ) ( {round(die[0] * DBU)} {round(die[1] * DBU)} ) ;"]
    for r in range(rows):
        lines.append(f"ROW ROW_{r} asap7sc7p5t {round(core[0] * DBU)} {round((core[1] + r * ROW) * DBU)} "
                     f"{'FS' if r % 2 else 'N'} DO {round(width / SITE)} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, cx, cy, orient in components:
        status = "FIXED" if name.startswith(("spare_", "u_regfile")) else "PLACED"
        lines.append(f"- {name} {master} + {status} ( {round(cx * DBU)} {round(cy * DBU)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, px, py in pins:
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT + LAYER M5 "
                     f"( -12 -12 ) ( 12 12 ) + PLACED ( {round(px * DBU)} {round(py * DBU)} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets:
        text = " ".join(f"( {a} {b} )" for a, b in connections)
        lines.append(f"- {name} {text} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def run_spare_check(tmp_path, **fault):
    def_file = tmp_path / "rop_blend.def"
    def_file.write_text(spare_layout(**fault))
    result = subprocess.run([sys.executable, CHECK, "rop_blend", "--def", str(def_file),
                             "--lef", os.path.join(CASES, "standin.lef"),
                             "--settings", os.path.join(CASES, "settings.json")],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def figure(output, item):
    for line in output.splitlines():
        if line.split()[1:2] == [item]:
            return line
    raise AssertionError(f"no {item} line in:\n{output}")


def test_spare_layout_passes(tmp_path):
    code, output = run_spare_check(tmp_path)
    assert code == 0, output
    assert "40 clusters" in figure(output, "spare_clusters"), output
    assert "with spares" in figure(output, "utilization"), output


@pytest.mark.parametrize("fault, item", [
    ({"drop_role": "aoi"}, "spare_clusters"),
    ({"drop_role": "tie"}, "spare_clusters"),
    ({"pitch": 17.0}, "spare_clusters"),
    ({"drive_net": "rst_n"}, "spare_nets"),
    ({"drive_net": "n_chain0_out"}, "spare_nets"),
    ({"tie_input": False}, "spare_nets"),
    ({"tie_suffix": "tie"}, "spare_clusters"),
    ({"shared_tie": True}, "spare_clusters"),
    ({"hole": True}, "spare_reach"),
])
def test_spare_fault_fails(tmp_path, fault, item):
    code, output = run_spare_check(tmp_path, **fault)
    assert code == 1, output
    assert item in failed_items(output), output


def test_utilization_left_without_spares(tmp_path):
    # Inside the band only when the spares are counted
    code, output = run_spare_check(tmp_path, utilization=0.508)
    assert code == 1, output
    line = figure(output, "utilization")
    assert line.startswith("FAIL"), output
    with_spares = float(line.split("% with spares")[0].split()[-1])
    assert with_spares >= 51.0, output


# Port registers held in the west strip

def strip_layout(register_x, status):
    rows = 20
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN rop_blend ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {40 * DBU} {8 * DBU} ) ;"]
    for r in range(rows):
        lines.append(f"ROW ROW_{r} asap7sc7p5t 1080 {1080 + r * 270} {'FS' if r % 2 else 'N'} DO 700 BY 1 STEP 54 0 ;")
    register_y = 1.08 + 4 * 0.27
    lines += ["COMPONENTS 1 ;",
              f"- u_kill.kill_valid_q$_DFF_P_ SDFHx1_ASAP7_75t_R + {status} ( {round(register_x * DBU)} "
              f"{round(register_y * DBU)} ) N ;",
              "END COMPONENTS", "PINS 1 ;",
              f"- kill_valid + NET kill_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) "
              f"+ PLACED ( 0 {round((register_y + 0.135) * DBU)} ) N ;",
              "END PINS", "NETS 0 ;", "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


@pytest.mark.parametrize("register_x, status, result", [
    (1.2, "FIXED", "PASS"),
    (20.0, "FIXED", "FAIL"),
    (1.2, "PLACED", "FAIL"),
])
def test_port_register_in_strip(tmp_path, register_x, status, result):
    def_file = tmp_path / "strip.def"
    def_file.write_text(strip_layout(register_x, status))
    settings = tmp_path / "settings.json"
    settings.write_text(json.dumps({**SETTINGS, "strip_registers": "kill_valid u_kill.kill_valid_q", "west_strip": 5.4}))
    output = subprocess.run([sys.executable, CHECK, "rop_blend", "--def", str(def_file), "--settings", str(settings)],
                            capture_output=True, text=True, cwd=ROOT).stdout
    lines = [line for line in output.splitlines() if line.split()[1:2] == ["port_regs"]]
    assert len(lines) == 1 and lines[0].startswith(result), output


def run_with_settings(tmp_path, settings):
    def_file = tmp_path / "rop_blend.def"
    def_file.write_text(spare_layout())
    settings_file = tmp_path / "settings.json"
    settings_file.write_text(json.dumps(settings))
    result = subprocess.run([sys.executable, CHECK, "rop_blend_compact", "--def", str(def_file),
                             "--lef", os.path.join(CASES, "standin.lef"), "--settings", str(settings_file)],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_target_follows_settings(tmp_path):
    # The same layout passes at 54% and fails against the compact outline's 66%
    with open(os.path.join(CASES, "settings.json")) as handle:
        settings = json.load(handle)
    code, output = run_with_settings(tmp_path, settings)
    assert code == 0, output
    code, output = run_with_settings(tmp_path, {**settings, "core_utilization": 66})
    assert code == 1, output
    assert failed_items(output) == {"utilization"}, output
    assert "target 66 +/- 3" in figure(output, "utilization"), output


@pytest.mark.parametrize("key", ["core_utilization", "utilization_band", "spare_cluster_range", "scan_max_flops"])
def test_missing_target_fails(tmp_path, key):
    with open(os.path.join(CASES, "settings.json")) as handle:
        settings = json.load(handle)
    del settings[key]
    code, output = run_with_settings(tmp_path, settings)
    assert code == 1, output
    assert f"sets no {key}" in output, output


def test_compact_settings_give_their_targets():
    # The compact partition's own band, read from the flow's Tcl
    output = subprocess.run([sys.executable, "-c",
                             "import sys; sys.path.insert(0, 'checks'); import floorplan_check as c; "
                             "print(c.read_settings('rop_blend_compact', ['core_utilization', 'utilization_band', "
                             "'die_size']))"], capture_output=True, text=True, cwd=ROOT, check=True).stdout
    assert "'core_utilization': '66'" in output and "'utilization_band': '3'" in output, output
    assert "104.544 79.92" in output, output


# The top's outline: aspect ratio, channel and spine

TOP_SETTINGS = {"aspect_ratio": 1.5, "max_channel": 12.0, "spine_width": 45.468}


def compact_partitions(channel=11.88, spine=45.468):
    west, width, height = 1.08 + 5.724, 104.544, 79.92
    east = west + width + spine
    north = 1.08 + height + channel
    return [(west, 1.08, west + width, 1.08 + height), (east, 1.08, east + width, 1.08 + height),
            (west, north, west + width, north + height), (east, north, east + width, north + height)]


def outline_faults(*args):
    sys.path.insert(0, os.path.join(ROOT, "checks"))
    import floorplan_check
    return floorplan_check.outline_faults(*args)


def test_compact_outline_passes():
    faults, aspect, channel, spine = outline_faults((0, 0, 262.44, 174.96), compact_partitions(), TOP_SETTINGS)
    assert not faults and abs(channel - 11.88) < 1e-6 and abs(spine - 45.468) < 1e-6


@pytest.mark.parametrize("die, partitions, fault", [
    ((0, 0, 262.116, 173.88), compact_partitions(channel=10.8), "aspect"),
    ((0, 0, 262.44, 174.96), compact_partitions(channel=12.96), "channel"),
    ((0, 0, 262.44, 174.96), compact_partitions(spine=45.036), "spine"),
])
def test_outline_fault_fails(die, partitions, fault):
    faults = outline_faults(die, partitions, TOP_SETTINGS)[0]
    assert any(item.startswith(fault) for item in faults), faults
