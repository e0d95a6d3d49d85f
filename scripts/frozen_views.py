#!/usr/bin/env python3
"""Write Liberty views of the banned cells that the frozen layout holds, for reading that layout under the updated kit."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_banned import banned, masters_of_def  # noqa: E402
from kit_update import KitError, cell_groups, read_text  # noqa: E402

VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARY_NAME = re.compile(r'library\s*\(\s*"?[^")]*"?\s*\)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen_def", help="final DEF of the frozen layout")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True, help="folder for frozen_views_CORNER.lib")
    options = parser.parse_args()

    masters = sorted({master for master in masters_of_def(Path(options.frozen_def).read_text()) if banned(master)})
    if not masters:
        print("the frozen layout holds no banned cell", file=sys.stderr)
        return 1

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for corner in ("SS", "TT", "FF"):
        head = None
        bodies = []
        for master in masters:
            vt = VT_OF_SUFFIX[master.rsplit("_", 1)[1]]
            sources = sorted((Path(options.platform) / "lib/NLDM").glob(f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*"))
            found = False
            for source in sources:
                text = read_text(source)
                for name, start, end in cell_groups(text):
                    if name == master:
                        if head is None:
                            first = min(group[1] for group in cell_groups(text))
                            head = LIBRARY_NAME.sub(f"library (oahu_frozen_views_{corner})", text[:first], count=1)
                        bodies.append(text[start:end])
                        found = True
                        break
                if found:
                    break
            if not found:
                raise KitError(f"no {corner} view of {master} in the platform")
        path = out / f"frozen_views_{corner}.lib"
        path.write_text(head + "".join(bodies) + "}\n")
        print(f"wrote {path}: {', '.join(masters)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
