#!/usr/bin/env python3
"""Write the updated kit: Liberty without the banned cells, and the raised wire capacitance."""

import argparse
import gzip
import hashlib
import multiprocessing
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from count_banned import banned  # noqa: E402

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
VTS = ("LVT", "RVT", "SLVT")
CORNERS = ("SS", "TT", "FF")
MACRO_LIBERTY = "fakeram_256x128.lib"
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
RULE = ("every cell whose drive suffix has a fractional part (x, digits or none, p, digits) is banned "
        "in LVT, RVT and SLVT, as are SDFHx1 and SDFLx1, and FILLERxp5 stays because it has no drive")

# Capacitance factor by metal level, 1 above M7
CAPACITANCE_FACTOR = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}

# Routed wire length (um) on each layer in the frozen layout's 6_final.def,
# signal and clock nets apart. The set_wire_rc averages are scaled by the
# layers' factors weighted by length times the layer's own capacitance.
FROZEN_LENGTH = {
    "signal": {"M2": 69023.1, "M3": 102654.3, "M4": 104803.5, "M5": 61053.7, "M6": 78640.2, "M7": 24105.3},
    "clock": {"M2": 4274.2, "M3": 5817.7, "M4": 3334.1, "M5": 2582.3, "M6": 2760.9, "M7": 2010.6},
}


class KitError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    data = gzip.decompress(path.read_bytes()) if path.suffix == ".gz" else path.read_bytes()
    # Latin-1 maps every byte to one character, so the kept text is written back byte for byte.
    return data.decode("latin-1")


def layer_factor(name):
    match = re.fullmatch(r"M(\d+)", name)
    return CAPACITANCE_FACTOR.get(int(match.group(1)), 1.0) if match else 1.0


# Liberty
TOKEN = re.compile(r'(?P<string>"[^"\\]*(?:\\.[^"\\]*)*")|(?P<comment>/\*.*?\*/)'
                   r'|(?P<open>\{)|(?P<close>\})|(?P<bad>"|/\*)', re.S)
COMMENT = re.compile(r"/\*.*?\*/", re.S)
GROUP_HEAD = re.compile(r'(?:^|(?<=[\s;]))(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*$')
CELL_LINE = re.compile(r"^[ \t]*cell[ \t]*\(", re.M)


def cell_groups(text):
    """Return (name, start, end) of each cell group of the library, whole lines where they stand alone."""
    cells = []
    open_groups = []
    boundary = 0
    libraries = 0
    for token in TOKEN.finditer(text):
        kind = token.lastgroup
        if kind in ("string", "comment"):
            continue
        if kind == "bad":
            line = text.count("\n", 0, token.start()) + 1
            raise KitError(f"unterminated string or comment at line {line}")

        if kind == "open":
            if not open_groups:
                libraries += 1
                open_groups.append(None)
            elif len(open_groups) == 1:
                region = COMMENT.sub(lambda match: " " * len(match.group()), text[boundary:token.start()])
                head = GROUP_HEAD.search(region)
                if not head:
                    line = text.count("\n", 0, token.start()) + 1
                    raise KitError(f"group without a header at line {line}")
                if head.group(1) == "cell":
                    start = boundary + head.start(1)
                    line_start = text.rfind("\n", 0, start) + 1
                    if not text[line_start:start].strip():
                        start = line_start
                    open_groups.append((head.group(2).strip(), start))
                else:
                    open_groups.append(None)
            else:
                open_groups.append(None)
            boundary = token.end()
            continue

        if not open_groups:
            line = text.count("\n", 0, token.start()) + 1
            raise KitError(f"unmatched closing brace at line {line}")
        group = open_groups.pop()
        if group:
            end = token.end()
            line_end = text.find("\n", end)
            if line_end >= 0 and not text[end:line_end].strip():
                end = line_end + 1
            cells.append((group[0], group[1], end))
        boundary = token.end()

    if open_groups:
        raise KitError(f"{len(open_groups)} groups left open at the end")
    if libraries != 1:
        raise KitError(f"{libraries} library groups, expected one")

    # An independent count by line, to catch a cell group that the parse missed or nested
    listed = len(CELL_LINE.findall(text))
    if listed != len(cells):
        raise KitError(f"{len(cells)} cell groups parsed at library level, {listed} cell headers by line")
    return cells


def strip_liberty(job):
    source, target = job
    try:
        text = read_text(source)
        cells = cell_groups(text)
        removed = [cell for cell in cells if banned(cell[0])]
        pieces = []
        position = 0
        for _, start, end in removed:
            pieces.append(text[position:start])
            position = end
        pieces.append(text[position:])
        target.write_bytes("".join(pieces).encode("latin-1"))

        # The written file read back
        kept = cell_groups(target.read_bytes().decode("latin-1"))
        left = [name for name, _, _ in kept if banned(name)]
        if left:
            raise KitError(f"banned cells left: {' '.join(left)}")
        if len(kept) != len(cells) - len(removed):
            raise KitError(f"{len(kept)} cells written, expected {len(cells) - len(removed)}")
        return {"source": source.name, "target": target.name, "sha256": sha256(source), "cells": len(cells),
                "removed": [name for name, _, _ in removed], "error": None}
    except (KitError, OSError, EOFError, gzip.BadGzipFile) as error:
        return {"source": source.name, "target": target.name, "error": str(error)}


def liberty_jobs(platform, out):
    library_dir = platform / "lib" / "NLDM"
    jobs = []
    missing = []
    for group in GROUPS:
        for vt in VTS:
            for corner in CORNERS:
                pattern = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib"
                sources = sorted(library_dir.glob(pattern)) + sorted(library_dir.glob(pattern + ".gz"))
                if not sources:
                    missing.append(pattern + "[.gz]")
                for source in sources:
                    name = source.name.removesuffix(".gz")
                    jobs.append((source, out / "lib" / name))
    names = [target.name for _, target in jobs]
    if len(set(names)) != len(names):
        raise KitError("two source files give the same Liberty name")
    return jobs, missing


# The flow reads the first file that its glob finds, so where a group, Vt and
# corner has two versions, they must be the same once stripped.
def differing_versions(jobs):
    versions = {}
    for _, target in jobs:
        if target.is_file():
            versions.setdefault(target.name.split("_nldm_")[0], set()).add(sha256(target))
    return sorted(name for name, digests in versions.items() if len(digests) > 1)


# Extraction rules
METAL_HEAD = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b")
DIST_HEAD = re.compile(r"^DIST count (\d+) width \S+\s*$")


def scale_rules(text):
    """Scale the coupling and fringe columns of every capacitance table by its wire's layer factor."""
    lines = text.splitlines(keepends=True)
    layer = None
    resistance = False
    expected = None
    seen = 0
    tables = {}
    for index, line in enumerate(lines):
        words = line.split()

        if expected is not None:
            if words == ["END", "DIST"]:
                if seen != expected:
                    raise KitError(f"rules line {index + 1}: {seen} entries, count says {expected}")
                expected = None
                continue
            if len(words) != 4:
                raise KitError(f"rules line {index + 1}: expected 4 columns, got '{line.strip()}'")
            try:
                _, coupling, fringe, _ = [float(word) for word in words]
            except ValueError:
                raise KitError(f"rules line {index + 1}: not a number in '{line.strip()}'") from None
            seen += 1
            factor = CAPACITANCE_FACTOR.get(layer, 1.0)
            if resistance or factor == 1.0:
                continue
            coupling_text = f"{coupling * factor:.6g}" if coupling else words[1]
            fringe_text = f"{fringe * factor:.6g}" if fringe else words[2]
            lines[index] = f"{words[0]} {coupling_text} {fringe_text} {words[3]}\n"
            continue

        head = METAL_HEAD.match(line)
        if head:
            layer = int(head.group(1))
            resistance = head.group(2) == "RESOVER"
            continue
        if line.startswith("Metal "):
            raise KitError(f"rules line {index + 1}: unknown table '{line.strip()}'")
        dist = DIST_HEAD.match(line)
        if dist:
            if layer is None:
                raise KitError(f"rules line {index + 1}: table before any Metal header")
            expected = int(dist.group(1))
            seen = 0
            if not resistance and CAPACITANCE_FACTOR.get(layer, 1.0) != 1.0:
                tables[layer] = tables.get(layer, 0) + 1
        elif line.startswith("DIST") or words == ["END", "DIST"]:
            raise KitError(f"rules line {index + 1}: unexpected '{line.strip()}'")
    if expected is not None:
        raise KitError("rules end inside a table")
    if sorted(tables) != sorted(CAPACITANCE_FACTOR):
        raise KitError(f"capacitance tables found for levels {sorted(tables)} only")
    return "".join(lines), tables


# Wire RC for estimates
LAYER_RC = re.compile(r"^(set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)$", re.S)
WIRE_RC = re.compile(r"^(set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)$", re.S)


def wire_factors(layer_capacitance):
    factors = {}
    for use, lengths in FROZEN_LENGTH.items():
        weights = {layer: length * layer_capacitance[layer] for layer, length in lengths.items()}
        total = sum(weights.values())
        factors[use] = sum(weight * layer_factor(layer) for layer, weight in weights.items()) / total
    return factors


def scale_set_rc(text):
    lines = text.splitlines(keepends=True)
    layer_capacitance = {}
    for line in lines:
        match = LAYER_RC.match(line)
        if match:
            layer_capacitance[match.group(2)] = float(match.group(3))
    missing = [f"M{level}" for level in CAPACITANCE_FACTOR if f"M{level}" not in layer_capacitance]
    if missing:
        raise KitError(f"setRC.tcl has no capacitance for {' '.join(missing)}")
    factors = wire_factors(layer_capacitance)

    scaled = []
    for index, line in enumerate(lines):
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer and layer_factor(layer.group(2)) != 1.0:
            value = float(layer.group(3)) * layer_factor(layer.group(2))
            lines[index] = f"{layer.group(1)}{value:.5E}{layer.group(4)}"
            scaled.append(layer.group(2))
        elif wire:
            value = float(wire.group(3)) * factors[wire.group(2)]
            lines[index] = f"{wire.group(1)}{value:.5E}{wire.group(4)}"
            scaled.append(wire.group(2))
    if sorted(scaled) != sorted([f"M{level}" for level in CAPACITANCE_FACTOR] + ["signal", "clock"]):
        raise KitError(f"setRC.tcl lines scaled: {' '.join(scaled)}")
    header = (f"# Capacitance raised by the kit update, the wire averages by {factors['signal']:.4f} (signal) "
              f"and {factors['clock']:.4f} (clock)\n")
    return header + "".join(lines), factors


def vt_of(name):
    return VT_OF_SUFFIX[name.rsplit("_", 1)[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=Path, help="installed ASAP7 platform")
    parser.add_argument("--out", required=True, type=Path, help="folder of the updated kit")
    parser.add_argument("--jobs", type=int, default=4, help="Liberty files processed at once (at most 4)")
    options = parser.parse_args()

    platform = options.platform
    out = options.out
    (out / "lib").mkdir(parents=True, exist_ok=True)
    errors = []

    # Liberty
    jobs, missing = liberty_jobs(platform, out)
    errors += [f"missing Liberty file {pattern}" for pattern in missing]
    with multiprocessing.Pool(max(1, min(options.jobs, 4))) as pool:
        results = pool.map(strip_liberty, jobs, chunksize=1)
    errors += [f"{result['source']}: {result['error']}" for result in results if result["error"]]
    errors += [f"versions of {name} differ" for name in differing_versions(jobs)]
    results = [result for result in results if not result["error"]]

    macro = platform / "lib" / "NLDM" / MACRO_LIBERTY
    macro_hash = None
    if not macro.is_file():
        errors.append(f"missing Liberty file {MACRO_LIBERTY}")
    else:
        (out / "lib" / MACRO_LIBERTY).write_bytes(macro.read_bytes())
        macro_hash = sha256(macro)
        try:
            left = [name for name, _, _ in cell_groups(read_text(macro)) if banned(name)]
            if left:
                errors.append(f"{MACRO_LIBERTY}: banned cells {' '.join(left)}")
        except KitError as error:
            errors.append(f"{MACRO_LIBERTY}: {error}")

    written = sorted(path.name for path in (out / "lib").iterdir())
    expected = sorted([target.name for _, target in jobs] + [MACRO_LIBERTY])
    if written != expected:
        errors.append(f"lib/ holds {len(written)} files, expected {len(expected)}: "
                      f"{' '.join(sorted(set(written) ^ set(expected)))}")

    # Banned list
    by_vt = {vt: set() for vt in VTS}
    for result in results:
        for name in result["removed"]:
            by_vt[vt_of(name)].add(name)
    lines = [f"# Rule: {RULE}", ""]
    for vt in VTS:
        lines.append(f"{vt} {len(by_vt[vt])}")
        lines += sorted(by_vt[vt])
        lines.append("")
    lines.append(f"total {sum(len(names) for names in by_vt.values())}")
    lines += ["", "Cells removed from each Liberty file"]
    width = max(len(result["target"]) for result in results) if results else 0
    for result in sorted(results, key=lambda result: result["target"]):
        lines.append(f"{result['target']:<{width}}  {len(result['removed']):3d} of {result['cells']:3d}")
    (out / "banned.txt").write_text("\n".join(lines) + "\n")

    # Extraction rules and wire RC
    factors = {}
    tables = {}
    hashes = {}
    for name in ("rcx_patterns.rules", "setRC.tcl"):
        source = platform / name
        if not source.is_file():
            errors.append(f"missing {name}")
            continue
        hashes[name] = sha256(source)
        try:
            if name == "setRC.tcl":
                text, factors = scale_set_rc(source.read_text())
            else:
                text, tables = scale_rules(source.read_text())
            (out / name).write_text(text)
        except KitError as error:
            errors.append(f"{name}: {error}")

    # Summary
    summary = ["Updated ASAP7 kit", "", "Capacitance factors by layer (resistance unchanged)"]
    summary += [f"  M{level}  {factor:.2f}" for level, factor in sorted(CAPACITANCE_FACTOR.items())]
    summary += ["  M8, M9 and Pad  1.00", ""]
    if factors:
        summary += ["set_wire_rc capacitance factors, weighted by the frozen layout's routed length times "
                    "the layer's capacitance", f"  signal  {factors['signal']:.4f}",
                    f"  clock   {factors['clock']:.4f}", ""]
    if tables:
        summary += ["Capacitance tables scaled in rcx_patterns.rules (OVER, UNDER, OVERUNDER, DIAGUNDER; "
                    "RESOVER kept)"]
        summary += [f"  M{level}  {count}" for level, count in sorted(tables.items())]
        summary.append("")
    summary.append("Inputs (sha256)")
    inputs = {f"lib/NLDM/{result['source']}": result["sha256"] for result in results}
    if macro_hash:
        inputs[f"lib/NLDM/{MACRO_LIBERTY}"] = macro_hash
    inputs.update(hashes)
    summary += [f"  {digest}  {name}" for name, digest in sorted(inputs.items())]
    (out / "kit.txt").write_text("\n".join(summary) + "\n")

    for error in errors:
        print(f"kit_update: {error}", file=sys.stderr)
    total = sum(len(names) for names in by_vt.values())
    print(f"kit_update: {len(results)} Liberty files, {total} banned cells "
          f"({', '.join(f'{vt} {len(by_vt[vt])}' for vt in VTS)}), "
          f"{'FAIL' if errors else 'written'} in {out}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
