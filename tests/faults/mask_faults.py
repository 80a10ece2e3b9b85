#!/usr/bin/env python3
# Run from the project root: python3 tests/faults/mask_faults.py [-j 4] [--bench-only] [--only NAME,...] [--control]
import argparse
import glob
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

MASK = "rtl/top/rop_write_mask.sv"
WRAPPER = "rtl/top/rop_sram_2p_128x64_mask.sv"
TILES = "rtl/top/rop_tile_buffer.sv"
SLICE = "rtl/top/rop_slice.sv"

FP16_LINES = """        channel_mask = {{16{!write_disable[3]}}, {16{!write_disable[2]}},
                        {16{!write_disable[1]}}, {16{!write_disable[0]}}};"""

UNORM8_ITEM = """      FORMAT_UNORM8: begin
        channel_mask = {32'hFFFF_FFFF,
                        {8{!write_disable[3]}}, {8{!write_disable[2]}},
                        {8{!write_disable[1]}}, {8{!write_disable[0]}}};
      end
"""

UNORM10_ITEM = """      FORMAT_UNORM10: begin
        channel_mask = {32'hFFFF_FFFF,
                        {2{!write_disable[3]}}, {10{!write_disable[2]}},
                        {10{!write_disable[1]}}, {10{!write_disable[0]}}};
      end
"""

COPY_BLOCK = """  always_ff @(posedge clk) begin
    if (reset) begin
      format        <= 2'd0;
      write_disable <= 4'd0;
    end else if (state_apply && (state_index == STATE_INDEX_CTRL)) begin
      format        <= state_format;
      write_disable <= state_write_disable;
    end
  end
"""


def late_copy(edges, reset_delay):
    """The copy block with the load passed through a delay line of the given depth."""
    clear = "    if (reset)\n      load_delay <= '0;\n    else\n  " if reset_delay else ""
    return f"""  logic [{edges - 1}:0] load_delay;
  logic [{edges - 1}:0][1:0] format_delay;
  logic [{edges - 1}:0][3:0] disable_delay;

  always_ff @(posedge clk) begin
{clear}    load_delay <= {{load_delay[{edges - 2}:0], state_apply && (state_index == STATE_INDEX_CTRL)}};
    format_delay  <= {{format_delay[{edges - 2}:0], state_format}};
    disable_delay <= {{disable_delay[{edges - 2}:0], state_write_disable}};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      format        <= 2'd0;
      write_disable <= 4'd0;
    end else if (load_delay[{edges - 1}]) begin
      format        <= format_delay[{edges - 1}];
      write_disable <= disable_delay[{edges - 1}];
    end
  end
"""


# Faults: (name, part, [(file, anchor, old, new)], reason when unobservable at the ports).
# The anchor must occur exactly once, and old is replaced at its first occurrence from the anchor on.
FAULTS = [
    ("decode_fp16_bit20_high", "decode",
     [(MASK, FP16_LINES, "{16{!write_disable[1]}}", "{{11{!write_disable[1]}}, 1'b1, {4{!write_disable[1]}}}")], None),
    ("decode_unorm8_bit3_low", "decode",
     [(MASK, UNORM8_ITEM, "{8{!write_disable[0]}}", "{{4{!write_disable[0]}}, 1'b0, {3{!write_disable[0]}}}")], None),
    ("decode_unorm10_alpha_from_blue", "decode",
     [(MASK, UNORM10_ITEM, "{2{!write_disable[3]}}", "{2{!write_disable[2]}}")], None),
    ("decode_unorm10_upper_half_low", "decode",
     [(MASK, UNORM10_ITEM, "32'hFFFF_FFFF", "32'h0000_0000")], None),
    ("swap_fp16_green_blue", "decode",
     [(MASK, FP16_LINES, FP16_LINES,
       FP16_LINES.replace("[2]", "[x]").replace("[1]", "[2]").replace("[x]", "[1]"))], None),
    ("swap_unorm8_red_alpha", "decode",
     [(MASK, UNORM8_ITEM, UNORM8_ITEM,
       UNORM8_ITEM.replace("[3]", "[x]").replace("[0]", "[3]").replace("[x]", "[0]"))], None),
    ("case_unorm8_dropped", "decode", [(MASK, UNORM8_ITEM, UNORM8_ITEM, "")], None),
    ("case_unorm10_dropped", "decode", [(MASK, UNORM10_ITEM, UNORM10_ITEM, "")], None),
    ("clear_gating_removed", "clear gating",
     [(MASK, "assign write_mask", "clear_valid ? {64{1'b1}} : channel_mask", "channel_mask")], None),
    ("clear_gating_late", "clear gating",
     [(MASK, "assign write_mask", "assign write_mask = clear_valid",
       "logic clear_late;\n  always_ff @(posedge clk) clear_late <= clear_valid;\n"
       "  assign write_mask = clear_late")], None),
    ("copy_loads_any_index", "copy load",
     [(MASK, COPY_BLOCK, "state_apply && (state_index == STATE_INDEX_CTRL)", "state_apply")], None),
    ("copy_index_two_bits", "copy load",
     [(MASK, COPY_BLOCK, "(state_index == STATE_INDEX_CTRL)", "(state_index[1:0] == 2'd0)")], None),
    ("copy_disable_reset_lost", "copy reset",
     [(MASK, COPY_BLOCK, "      write_disable <= 4'd0;\n", "")], None),
    ("copy_format_reset_lost", "copy reset",
     [(MASK, COPY_BLOCK, "      format        <= 2'd0;\n", "")],
     "Reset clears the field, so the mask is all ones whatever the format copy holds, and every CTRL "
     "word loads the format and the field together."),
    ("copy_late_13_reset", "copy timing",
     [(MASK, COPY_BLOCK, COPY_BLOCK, late_copy(13, True))],
     "A later quad issues at least five edges after the apply and writes nine edges after that, so "
     "the first write under the new word comes 14 edges after the apply. A reset in between clears "
     "the delay line along with the copy."),
    ("copy_late_14_reset", "copy timing",
     [(MASK, COPY_BLOCK, COPY_BLOCK, late_copy(14, True))], None),
    ("copy_late_13_no_reset", "copy timing",
     [(MASK, COPY_BLOCK, COPY_BLOCK, late_copy(13, False))], None),
    ("copy_early_at_arrival", "copy timing",
     [(SLICE, "rop_write_mask u_write_mask", "(state_apply)",
       "(u_ingress.packet_waiting & (u_ingress.port_kind == 2'd2))")], None),
    ("hookup_format_bits", "hookup",
     [(SLICE, "rop_write_mask u_write_mask", "config_word[9:8]", "config_word[10:9]")], None),
    ("hookup_disable_bits", "hookup",
     [(SLICE, "rop_write_mask u_write_mask", "config_word[18:15]", "config_word[19:16]")], None),
    ("wrapper_mask_tied_high", "wrapper",
     [(WRAPPER, "fakeregfile_128x64 u_macro", "(wr_mask)", "({64{1'b1}})")], None),
    ("wrapper_mask_bit47_inverted", "wrapper",
     [(WRAPPER, "fakeregfile_128x64 u_macro", "(wr_mask)",
       "({wr_mask[63:48], !wr_mask[47], wr_mask[46:0]})")], None),
    ("wrapper_mask_on_data", "wrapper",
     [(WRAPPER, "fakeregfile_128x64 u_macro", "(wr_data)", "(wr_data & wr_mask)"),
      (WRAPPER, "fakeregfile_128x64 u_macro", "(wr_mask)", "({64{1'b1}})")], None),
    ("tiles_bank_2_high_unmasked", "tile buffer",
     [(TILES, "rop_sram_2p_128x64_mask u_bank_2_high", "(write_mask)", "({64{1'b1}})")], None),
    ("tiles_mask_port_32_bits", "tile buffer",
     [(TILES, "  input  logic [63:0]      write_mask", "[63:0]", "[31:0]")], None),
]

CONTROL = ("control_no_change", "control", [], None)


def plant(edits, rtl):
    for file, anchor, old, new in edits:
        path = os.path.join(rtl, os.path.relpath(file, "rtl"))
        with open(path) as handle:
            text = handle.read()
        if text.count(anchor) != 1:
            raise SystemExit(f"{file}: anchor found {text.count(anchor)} times: {anchor.splitlines()[0]!r}")
        start = text.index(anchor)
        at = text.find(old, start)
        if at < 0:
            raise SystemExit(f"{file}: {old.splitlines()[0]!r} not found after its anchor")
        with open(path, "w") as handle:
            handle.write(text[:at] + new + text[at + len(old):])


def sources(rtl):
    # the order of tests/run_bench.sh, with the copy's rtl/ in place of the project's
    groups = [("common", "*.sv"), ("macros", "*.v"), None, ("blend", "*_pkg.sv"), ("blend", "*.sv"),
              ("top", "*_pkg.sv"), ("top", "*.sv")]
    files = []
    for group in groups:
        if group is None:
            files.append(os.path.join(ROOT, "sim/ICGx1_ASAP7_75t_R.v"))
            continue
        for path in sorted(glob.glob(os.path.join(rtl, group[0], group[1]))):
            if path not in files:
                files.append(path)
    files += sorted(glob.glob(os.path.join(ROOT, "tb/*.sv")))
    return files


def bench_verdict(log, code):
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    # the simulator's own report lines start with "- "
    own = [line for line in lines if not line.startswith("- ")]
    bad = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    if code == 0 and own and own[-1] == "BENCH PASS" and not bad:
        return "pass", ""
    if code == 124:
        return "fail", "timed out"
    return "fail", (bad[0] if bad else f"exit {code}").strip()


def run_fault(fault, out, runs, cores, unit):
    name, part, edits, reason = fault
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    plant(edits, rtl)

    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(cores), "--top-module", "rop_slice_tb",
         "--Mdir", os.path.join(folder, "obj"), "-o", "rop_slice_tb"] + sources(rtl),
        cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(build.stdout)
    if build.returncode != 0:
        return {"name": name, "part": part, "reason": reason, "build": False, "runs": {}, "unit": None}

    results = {}
    for run in runs:
        log = os.path.join(folder, run.replace("=", "_").replace(" +", ",").lstrip("+") + ".log")
        with open(log, "w") as handle:
            try:
                code = subprocess.run(
                    ["timeout", "120", os.path.join(folder, "obj", "rop_slice_tb")] + run.split()
                    + ["+period_ns=1.111"], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
            except OSError as error:
                handle.write(f"{error}\n")
                code = 127
        results[run] = bench_verdict(log, code)
    outcome = {"name": name, "part": part, "reason": reason, "build": True, "runs": results, "unit": None}
    if unit:
        outcome["unit"] = run_unit(folder, rtl)
    return outcome


def run_unit(folder, rtl):
    unit = os.path.join(folder, "unit")
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "1", "--top-module", "rop_write_mask_tb",
         "--Mdir", unit, "-o", "rop_write_mask_tb", os.path.join(rtl, "top/rop_pkg.sv"),
         os.path.join(rtl, "top/rop_write_mask.sv"), os.path.join(ROOT, "tests/unit/top/rop_write_mask_tb.sv")],
        cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if build.returncode != 0:
        return ("error", "unit bench does not build")
    log = os.path.join(folder, "unit.log")
    with open(log, "w") as handle:
        code = subprocess.run(["timeout", "60", os.path.join(unit, "rop_write_mask_tb")], cwd=ROOT,
                              stdout=handle, stderr=subprocess.STDOUT).returncode
    return bench_verdict(log, code)


def main():
    parser = argparse.ArgumentParser(description="Plants faults in copies of the mask logic and runs the bench on each.")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="cores in all")
    parser.add_argument("--out", default="build/verif13/faults")
    parser.add_argument("--runs", default="+test=write_disable", help="bench runs, with commas between them")
    parser.add_argument("--bench-only", action="store_true", help="skip the unit bench tests/unit/top/rop_write_mask_tb.sv")
    parser.add_argument("--only", default="", help="faults to plant, with commas between them")
    parser.add_argument("--control", action="store_true", help="plant the unchanged control alone, which must survive")
    args = parser.parse_args()

    runs = [run.strip() for run in args.runs.split(",") if run.strip()]
    if args.control:
        faults = [CONTROL]
    elif args.only:
        wanted = args.only.split(",")
        faults = [fault for fault in FAULTS if fault[0] in wanted]
        unknown = set(wanted) - {fault[0] for fault in faults}
        if unknown:
            raise SystemExit("unknown faults: " + " ".join(sorted(unknown)))
    else:
        faults = FAULTS

    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    start = time.time()

    # The unchanged RTL must pass first, or no verdict below means anything.
    baseline = run_fault(("baseline", "none", [], None), out, runs, args.jobs, not args.bench_only)
    failed_runs = [run for run, (verdict, _) in baseline["runs"].items() if verdict != "pass"]
    if baseline["unit"] is not None and baseline["unit"][0] != "pass":
        failed_runs.append("unit")
    if not baseline["build"] or failed_runs:
        print("baseline: unchanged RTL does not build or pass " + " ".join(failed_runs or ["(build)"]))
        return 2
    checks = runs + (["unit"] if not args.bench_only else [])
    print(f"baseline passes {', '.join(checks)} ({time.time() - start:.0f} s)")

    # Share the cores among builds that run side by side
    workers = max(1, min(len(faults), args.jobs // 2))
    per_build = max(1, args.jobs // workers)
    with ThreadPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(lambda fault: run_fault(fault, out, runs, per_build, not args.bench_only), faults))

    survivors = 0
    wrong_reasons = 0
    broken = 0
    print(f"{'fault':32} {'part':12} {'bench':7} {'unit':7} verdict")
    for result in results:
        if not result["build"]:
            broken += 1
            print(f"{result['name']:32} {result['part']:12} {'-':7} {'-':7} ERROR: copy does not build, see build.log")
            continue
        failing = [run for run, (verdict, _) in result["runs"].items() if verdict == "fail"]
        bench = "fails" if failing else "passes"
        unit = "-" if result["unit"] is None else ("fails" if result["unit"][0] == "fail" else "passes")
        if result["unit"] is not None and result["unit"][0] == "error":
            broken += 1
            print(f"{result['name']:32} {result['part']:12} {bench:7} {'-':7} ERROR: unit bench does not build")
            continue

        # A listed fault is judged on the bench alone, since its reason is about the ports
        if result["reason"] is not None:
            if failing:
                verdict = "CAUGHT, but listed as unobservable"
                wrong_reasons += 1
            else:
                verdict = "survives, listed: " + result["reason"]
        elif failing or unit == "fails":
            verdict = "caught"
        else:
            verdict = "SURVIVES"
            survivors += 1
        print(f"{result['name']:32} {result['part']:12} {bench:7} {unit:7} {verdict}")
        for run in failing:
            print(f"{'':54} {run}: {result['runs'][run][1][:100]}")
        if unit == "fails":
            print(f"{'':54} unit: {result['unit'][1][:100]}")

    print(f"{len(results)} faults, {survivors} survive unlisted, {wrong_reasons} listed but caught, "
          f"{broken} do not build ({time.time() - start:.0f} s)")
    return 1 if survivors or wrong_reasons or broken else 0


if __name__ == "__main__":
    sys.exit(main())
