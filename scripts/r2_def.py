"""Components, nets and core of a DEF, for the power re-spin's own checks."""

import re
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path, nets=True):
        self.path = Path(path)
        if not self.path.is_file():
            raise DefError(f"missing {self.path}")
        self.components = {}
        self.nets = {}
        self.units = None
        rows = []
        section = None
        net_name = None
        net_text = []
        collecting = False
        with self.path.open() as lines:
            for line in lines:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(line.split()[3])
                    elif line.startswith("ROW "):
                        match = ROW.match(line)
                        if not match:
                            raise DefError(f"{self.path}: cannot read '{line.strip()}'")
                        rows.append(tuple(int(value) for value in match.groups()))
                    elif line.startswith("COMPONENTS "):
                        section = "components"
                    elif nets and line.startswith("NETS "):
                        section = "nets"
                    continue
                if line.startswith("END "):
                    if net_name is not None:
                        raise DefError(f"{self.path}: net {net_name} has no end")
                    section = None
                    continue
                if section == "components":
                    if line.lstrip().startswith("-"):
                        match = COMPONENT.match(line)
                        if not match:
                            raise DefError(f"{self.path}: cannot read '{line.strip()}'")
                        name, cell, x, y = match.groups()
                        position = (int(x), int(y)) if x is not None else None
                        self.components[plain(name)] = (cell, position)
                    continue
                # A net's connections come before its first '+' and may span
                # lines. Routing follows and ends at the ';'.
                if net_name is None:
                    if not line.lstrip().startswith("-"):
                        continue
                    words = line.split()
                    net_name = plain(words[1])
                    net_text = [line.split(words[1], 1)[1]]
                    collecting = True
                elif collecting:
                    net_text.append(line)
                if collecting and ("+" in net_text[-1] or ";" in net_text[-1]):
                    text = "".join(net_text)
                    head = re.split(r"\s\+\s|;", text, maxsplit=1)[0]
                    self.nets[net_name] = [(plain(instance), pin) for instance, pin in CONNECTION.findall(head)]
                    collecting = False
                if line.rstrip().endswith(";"):
                    net_name = None
        if not self.components:
            raise DefError(f"{self.path}: no COMPONENTS section")
        if nets and not self.nets:
            raise DefError(f"{self.path}: no NETS section")
        if not rows or self.units is None:
            raise DefError(f"{self.path}: no rows or no units")
        self.core_x = (min(row[0] for row in rows), max(row[0] + row[2] * row[4] for row in rows))
        self.pin_net = {}
        for name, connections in self.nets.items():
            for connection in connections:
                self.pin_net[connection] = name

    def cell(self, instance):
        return self.components.get(instance, (None, None))[0]
