#!/usr/bin/env python3
"""Clock and balance of the scan chains in a chain table."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import read_chains  # noqa: E402

REGISTER_CHAIN = 0
BALANCE = 0.05


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain table of the layout flow")
    parser.add_argument("--balance", type=float, default=BALANCE,
                        help="largest excess of the longest clk_core chain over their mean (default %(default)s)")
    arguments = parser.parse_args()

    if not Path(arguments.chains).is_file():
        print(f"chains: FAIL, missing {arguments.chains}")
        sys.exit(1)
    chains = read_chains(arguments.chains)
    core = {index: length for index, (clock, length) in chains.items() if clock == "clk_core"}
    mean = sum(core.values()) / len(core) if core else 0.0

    print(f"{'chain':>5}  {'clock':<8} {'flops':>5}  {'from mean':>9}")
    for index, (clock, length) in sorted(chains.items()):
        offset = f"{length / mean - 1:+9.1%}" if clock == "clk_core" else ""
        print(f"{index:>5}  {clock:<8} {length:>5}  {offset}".rstrip())

    problems = []
    registers = [index for index, (clock, _) in chains.items() if clock == "clk_reg"]
    if registers != [REGISTER_CHAIN]:
        problems.append(f"clk_reg chains are {registers or 'none'}, expected chain {REGISTER_CHAIN} alone")
    if len(core) != len(chains) - 1:
        problems.append(f"{len(core)} clk_core chains, expected {len(chains) - 1}")
    if core:
        longest = max(core, key=core.get)
        excess = core[longest] / mean - 1
        print(f"clk_core: {len(core)} chains, {sum(core.values())} flops, mean {mean:.1f}, "
              f"longest chain {longest} with {core[longest]} ({excess:+.1%}), shortest {min(core.values())}")
        if excess > arguments.balance:
            problems.append(f"chain {longest} is {excess:.1%} above the clk_core mean, more than {arguments.balance:.0%}")

    if problems:
        for problem in problems:
            print(f"chains: FAIL, {problem}")
        sys.exit(1)
    print(f"chains: pass, chain {REGISTER_CHAIN} alone on clk_reg ({chains[REGISTER_CHAIN][1]} flops), "
          f"clk_core chains within {arguments.balance:.0%} of their mean")


if __name__ == "__main__":
    main()
