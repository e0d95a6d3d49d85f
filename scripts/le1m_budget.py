#!/usr/bin/env python3
"""Cell count of a synthesized module against its budget."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from le1m_netlist import EditError, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--what", default="module", help="name for the report")
    arguments = parser.parse_args()

    try:
        module = read_netlist(arguments.netlist, arguments.top)
    except (EditError, OSError) as error:
        print(f"budget: FAIL, {error}")
        return 1
    cells = len(module.instances)
    registers = sum(instance.master.startswith("DFF") for instance in module.instances.values())
    if cells == 0:
        print(f"budget: FAIL, {arguments.netlist} holds no cells")
        return 1
    print(f"{arguments.what}: {cells:,} cells ({registers:,} registers) of a budget of {arguments.budget:,}")
    if cells > arguments.budget:
        print(f"budget: FAIL, {cells - arguments.budget:,} cells over")
        return 1
    print("budget: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
