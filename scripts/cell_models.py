#!/usr/bin/env python3
"""Write the kit's cell models for every Vt the netlists use."""

import argparse
import re
from pathlib import Path

KIT_MODELS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_SUFFIXES = ["R", "L", "SL"]
# Cells with supply pins only, which the kit models leave out
PHYSICAL = ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx2b",
            "DECAPx4", "DECAPx6", "DECAPx10"]


def kit_files():
    files = []
    for group in GROUPS:
        found = sorted(KIT_MODELS.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if not found:
            raise SystemExit(f"cell models: no {group} model in {KIT_MODELS}")
        files.append(found[-1])
    return files


# The kit ships RVT models only. The LVT and SLVT cells behave the same, so
# each gets a copy with its suffix. The primitives are guarded by ifdefs in
# the kit files, so the copies may repeat them.
def write_models(out_dir):
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for suffix in VT_SUFFIXES:
        text = "\n".join(path.read_text() for path in kit_files())
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
        text += "".join(f"\nmodule {cell}_ASAP7_75t_{suffix} ();\nendmodule\n" for cell in PHYSICAL)
        path = out_dir / f"asap7_cells_{suffix}.v"
        path.write_text(text)
        written.append(path)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    for path in write_models(arguments.out_dir):
        print(path)


if __name__ == "__main__":
    main()
