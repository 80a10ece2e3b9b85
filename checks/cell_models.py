#!/usr/bin/env python3
"""Simulation models of the kit's cells in every Vt, for gate-level runs."""

import argparse
import glob
import os
import re
import sys

PHYSICAL_CELLS = [f"{cell}_ASAP7_75t_{flavor}"
                  for cell in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
                  for flavor in ("R", "L", "SL")]
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/cells")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sources = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        print(f"FAIL  no cell models under {flow_home}/platforms/asap7/verilog/stdcell", file=sys.stderr)
        return 2

    # The kit has RVT models only. LVT and SLVT cells behave alike, so they get
    # the same models under their own names, less the primitives they share.
    os.makedirs(args.out, exist_ok=True)
    files = list(sources)
    for flavor in ("L", "SL"):
        path = os.path.join(args.out, f"cells_{flavor}VT.v")
        with open(path, "w") as handle:
            for source in sources:
                with open(source) as model:
                    text = PRIMITIVE.sub("", model.read())
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
        files.append(path)

    path = os.path.join(args.out, "physical_cells.v")
    with open(path, "w") as handle:
        for name in PHYSICAL_CELLS:
            handle.write(f"module {name};\nendmodule\n")
    files.append(path)

    list_path = os.path.join(args.out, "models.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    print(list_path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
