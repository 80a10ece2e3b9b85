"""The hand-off's clock latency budget: the converter, the read-back and the make recipe, on good and bad tables."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "checks")
CONVERTER = os.path.join(ROOT, "flow", "handoff_clocks.py")

sys.path.insert(0, os.path.join(ROOT, "checks"))
import handoff_check  # noqa: E402
from handoff_clocks import COLUMNS, read_table  # noqa: E402

LATE_PIN = "u_blend_sw/u_regfile.u_copy_b.u_macro/rclk"


def case(name):
    return os.path.join(CASES, f"clock_latency_{name}.rst")


def wide_skew(tmp_path):
    """The good table with one tile bank's skew at 112 ps and still marked met."""
    with open(case("good")) as handle:
        text = handle.read()
    row = "u_tile_buffer.u_bank_0_high.u_macro/rclk   412             62           met"
    assert row in text
    path = tmp_path / "clock_latency_wide_skew.rst"
    path.write_text(text.replace(row, row.replace("62           met", "112          met")))
    return str(path)


def write_tsv(rows, path):
    """The TSV as the converter lays it out, written whatever the budget says."""
    lines = ["\t".join(COLUMNS)] + ["\t".join(row[key] for key in COLUMNS) for row in rows]
    path.write_text("\n".join(lines) + "\n")


def convert(table, tmp_path):
    out = tmp_path / "clock_latency.tsv"
    result = subprocess.run([sys.executable, CONVERTER, table, "--out", str(out)],
                            capture_output=True, text=True, timeout=60)
    return result, out


# Converter
def test_converter_passes_good_table(tmp_path):
    result, out = convert(case("good"), tmp_path)
    assert result.returncode == 0, result.stdout
    assert "4 partitions, 5 SRAM clock pins" in result.stdout
    lines = out.read_text().splitlines()
    assert lines[0].split("\t") == COLUMNS
    assert len(lines) == 1 + 2 * (4 + 5)
    assert all(line.endswith("\tmet") for line in lines[1:])


@pytest.mark.parametrize("name, faults", [
    ("missed", [f"FAULT sram {LATE_PIN} SS: budget 'missed', not met",
                f"FAULT sram {LATE_PIN} SS: latency 612 ps over 600 ps"]),
    ("edited", [f"FAULT sram {LATE_PIN} SS: latency 612 ps over 600 ps"]),
])
def test_converter_fails_over_budget(tmp_path, name, faults):
    result, out = convert(case(name), tmp_path)
    assert result.returncode == 1
    assert [line for line in result.stdout.splitlines() if line.startswith("FAULT")] == faults
    assert "is over budget, no TSV written" in result.stdout
    assert not out.exists()


def test_converter_fails_wide_skew(tmp_path):
    result, out = convert(wide_skew(tmp_path), tmp_path)
    assert result.returncode == 1
    assert "u_tile_buffer.u_bank_0_high.u_macro/rclk SS: skew 112 ps over 100 ps" in result.stdout
    assert not out.exists()


# Read-back of the shipped table and its TSV
def budget_faults(folder):
    faults = handoff_check.Faults()
    handoff_check.check_clock_budget(str(folder), faults)
    return faults


def folder_with(tmp_path, table, tsv_from):
    folder = tmp_path / "handoff"
    folder.mkdir()
    with open(table) as handle:
        (folder / "clock_latency.rst").write_text(handle.read())
    write_tsv(read_table(tsv_from), folder / "clock_latency.tsv")
    return folder


def test_readback_passes_good_table(tmp_path):
    assert budget_faults(folder_with(tmp_path, case("good"), case("good"))) == []


@pytest.mark.parametrize("name", ["missed", "edited"])
def test_readback_fails_over_budget(tmp_path, name):
    faults = budget_faults(folder_with(tmp_path, case(name), case(name)))
    for view in ("clock_latency.rst", "clock_latency.tsv"):
        assert f"{view} sram {LATE_PIN} SS: latency 612 ps over 600 ps" in faults
    assert (f"clock_latency.rst sram {LATE_PIN} SS: budget 'missed', not met" in faults) == (name == "missed")


def test_readback_fails_tsv_alone_over_budget(tmp_path):
    faults = budget_faults(folder_with(tmp_path, case("good"), case("edited")))
    assert faults == [f"clock_latency.tsv sram {LATE_PIN} SS: latency 612 ps over 600 ps",
                      "clock_latency.tsv differs from clock_latency.rst"]


def test_readback_fails_wide_skew(tmp_path):
    table = wide_skew(tmp_path)
    faults = budget_faults(folder_with(tmp_path, table, table))
    assert "clock_latency.rst sram u_tile_buffer.u_bank_0_high.u_macro/rclk SS: skew 112 ps over 100 ps" in faults


def test_readback_fails_without_table(tmp_path):
    folder = folder_with(tmp_path, case("good"), case("good"))
    (folder / "clock_latency.rst").unlink()
    faults = budget_faults(folder)
    assert any(fault.startswith("clock_latency.rst cannot be read") for fault in faults)
    assert "clock_latency.rst holds no rows" in faults


# The clock step of make handoff, with check-clocks replaced by a stand-in
# that prints a verdict, writes a case table and exits with a given status
def clock_recipe():
    with open(os.path.join(ROOT, "flow", "handoff.mk")) as handle:
        text = handle.read()
    start = text.index("# Clock latency on exactly")
    recipe = text[start:text.index("\n# Scan chains", start)]
    assert "check-clocks" in recipe and "flow/handoff_clocks.py" in recipe
    return recipe


def run_recipe(tmp_path, table, verdict, status):
    work, new = tmp_path / "work", tmp_path / "new"
    standin = tmp_path / "standin.mk"
    standin.write_text(
        f"MAKE := $(MAKE) -f {standin}\n"
        f"PYTHON_EXE := {sys.executable}\n"
        f"HANDOFF_WORK := {work}\n"
        f"HANDOFF_NEW := {new}\n\n"
        "check-clocks:\n"
        f"\t@echo 'CLOCK CHECK PASS SS'; echo '{verdict}'; cp {table} $(CLOCK_TABLE); exit {status}\n\n"
        "clocks:\n"
        "\tmkdir -p $(HANDOFF_WORK) $(HANDOFF_NEW)\n"
        + clock_recipe() + "\n")
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "--no-print-directory", "-f", str(standin), "clocks"], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=120)
    return result, new / "clock_latency.tsv"


def test_recipe_passes_good_table(tmp_path):
    result, tsv = run_recipe(tmp_path, case("good"), "CLOCK TABLE PASS 4 partitions, 5 SRAM clock pins, 0 over budget", 0)
    assert result.returncode == 0, result.stdout + result.stderr
    assert tsv.exists()


# The first two cases hold each gate of the recipe alone, with a table the
# converter would pass
@pytest.mark.parametrize("name, verdict, status, text", [
    ("good", "CLOCK TABLE PASS 4 partitions, 5 SRAM clock pins, 0 over budget", 1, "CLOCK TABLE PASS"),
    ("good", "CLOCK TABLE FAIL 4 partitions, 5 SRAM clock pins, 1 over budget", 0, "CLOCK TABLE FAIL"),
    ("missed", "CLOCK TABLE FAIL 4 partitions, 5 SRAM clock pins, 1 over budget", 1, "CLOCK TABLE FAIL"),
    ("missed", "CLOCK TABLE FAIL 4 partitions, 5 SRAM clock pins, 1 over budget", 0, "CLOCK TABLE FAIL"),
    ("edited", "CLOCK TABLE PASS 4 partitions, 5 SRAM clock pins, 0 over budget", 0, "latency 612 ps over 600 ps"),
])
def test_recipe_fails(tmp_path, name, verdict, status, text):
    result, tsv = run_recipe(tmp_path, case(name), verdict, status)
    assert result.returncode != 0
    assert text in result.stdout
    assert not tsv.exists()
