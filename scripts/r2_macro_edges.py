#!/usr/bin/env python3
"""Clock edges of each SRAM macro in a sign-off run's workload against its accesses."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_table  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CLOCK_PORT = "clk_core"
# The frame-buffer gates open on a superset of their accesses, known from
# flops, so these macros are held to the count of their gate's enable.
SUPERSET = ("u_frame_buffer.",)
# The counted run and the activity window may differ by a few cycles at the
# end of the run, never by more than this share.
WINDOW_SHARE = 0.01


class EdgeError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise EdgeError(f"missing {path}")
    return path


def read_accesses(path):
    hashes = {}
    rows = {}
    header = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if line.startswith("# rtl "):
            _, _, name, digest = line.split()
            hashes[name] = digest
        elif line.startswith("#") or not line.strip():
            continue
        elif header is None:
            header = line.split("\t")
            if header[:6] != ["wrapper", "macro", "cycles", "reads", "writes", "gate_open"]:
                raise EdgeError(f"{path}:{number}: header {header} is not that of the access count")
        else:
            words = line.split("\t")
            try:
                rows[words[0]] = (words[1], *(int(word) for word in words[2:6]))
            except (IndexError, ValueError):
                raise EdgeError(f"{path}:{number}: cannot read '{line}'")
    if not rows:
        raise EdgeError(f"{path}: no macro")
    return hashes, rows


# Toggle rate and duty as the activity file prints them, with the rate's
# text kept for its rounding.
def read_activity(path, names):
    found = {}
    with need(path).open() as lines:
        for line in lines:
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise EdgeError(f"{path}: cannot read '{line.strip()}'")
            name = match.group(1).replace("\\", "")
            if name in names:
                found[name] = match.group(2)
    missing = sorted(set(names) - set(found))
    if missing:
        raise EdgeError(f"{path}: no activity for {', '.join(missing)}")
    return found


# Half a unit in the last printed digit of a rate
def rounding(text):
    mantissa, _, exponent = text.lower().partition("e")
    digits = len(mantissa.split(".")[1]) if "." in mantissa else 0
    return 0.5 * 10.0 ** (int(exponent or 0) - digits)


def other_rtl(report, hashes):
    inputs = {}
    for name, digest in (report.get("inputs") or {}).items():
        if "/rtl/" in f"/{name}" and name.endswith(".sv"):
            inputs[Path(name).name] = digest
    return sorted(name for name, digest in hashes.items() if inputs.get(name) != digest)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a whole sign-off run")
    parser.add_argument("--accesses", required=True, help="table of scripts/r2_access_count.py")
    parser.add_argument("--other-rtl", action="store_true",
                        help="accept counts of RTL other than the run's, for a run of an earlier release")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    try:
        report = json.loads(need(run / "report.json").read_text())
        window_ns = (report.get("figures") or {}).get("workload_ns")
        if not window_ns:
            raise EdgeError(f"{run}/report.json has no workload_ns figure")
        macros = sorted(name for name, cell, *_ in power_table.read_instances(run) if cell == power_table.MACRO)
        if not macros:
            raise EdgeError(f"no {power_table.MACRO} in {run}/power/instances.tsv")
        hashes, counts = read_accesses(Path(arguments.accesses))
        rates = read_activity(run / "activity/activity.tcl", [f"{macro}.clk" for macro in macros] + [CLOCK_PORT])
    except (EdgeError, power_table.TableError) as error:
        print(f"macro edges: FAIL, {error}")
        sys.exit(1)

    wrappers = [macro.rsplit(".", 1)[0] for macro in macros]
    unknown = sorted(set(wrappers) ^ set(counts))
    if unknown:
        print(f"macro edges: FAIL, the run and the access count differ in their macros ({', '.join(unknown)})")
        sys.exit(1)

    # Edges in the activity window
    seconds = window_ns * 1e-9
    window_cycles = float(rates[CLOCK_PORT]) * seconds / 2
    counted_cycles = max(row[1] for row in counts.values())
    print(f"run {run} ({report.get('name')}), workload window {window_ns:.3f} ns, "
          f"{window_cycles:.1f} cycles of {CLOCK_PORT}")
    print(f"access count {arguments.accesses}, {counted_cycles} cycles")
    # A run of an earlier release has its own workload length, so its
    # counts are scaled to the window there
    scale = 1.0
    if arguments.other_rtl:
        scale = window_cycles / counted_cycles
        print(f"note: counts scaled by {scale:.4f} to the window of a run of other RTL")
    elif abs(window_cycles - counted_cycles) > WINDOW_SHARE * counted_cycles:
        print(f"macro edges: FAIL, the activity window holds {window_cycles:.0f} cycles and the counted run "
              f"{counted_cycles}")
        sys.exit(1)
    differing = other_rtl(report, hashes)
    if differing and not arguments.other_rtl:
        print(f"macro edges: FAIL, the access count is of other RTL than the run's ({len(differing)} of "
              f"{len(hashes)} files differ: {', '.join(differing[:4])})")
        sys.exit(1)
    if differing:
        print(f"note: counts of other RTL than the run's, {len(differing)} of {len(hashes)} files differ")

    print(f"\n{'macro':<6} {'edges':>9} {'accesses':>9} {'gate open':>9} {'allowed':>9} {'excess':>9} result")
    over = []
    total_edges = 0.0
    total_allowed = 0
    for macro, wrapper in zip(macros, wrappers):
        label, _, reads, writes, opened = counts[wrapper]
        text = rates[f"{macro}.clk"]
        edges = float(text) * seconds / 2
        margin = 1 + rounding(text) * seconds / 2
        accesses = reads + writes
        allowed = max(opened, accesses) if wrapper.startswith(SUPERSET) else accesses
        allowed = round(allowed * scale)
        excess = edges - allowed
        result = "FAIL" if excess > margin else "pass"
        if result == "FAIL":
            over.append(label)
        total_edges += edges
        total_allowed += allowed
        print(f"{label:<6} {edges:>9.1f} {accesses:>9} {opened:>9} {allowed:>9} {excess:>+9.1f} {result}")

    if over:
        print(f"macro edges: FAIL, {len(over)} of {len(macros)} macros have more edges than their stated enable "
              f"allows ({', '.join(over)})")
        sys.exit(1)
    print(f"macro edges: pass, {len(macros)} macros with {total_edges:.0f} edges against {total_allowed} allowed")


if __name__ == "__main__":
    main()
