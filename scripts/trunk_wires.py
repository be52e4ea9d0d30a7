#!/usr/bin/env python3
"""Trunk wires that the timing ECO's routing moved, and whether their routed tracks are still free.

Usage: scripts/trunk_wires.py ROUTED_DEF ECO_DEF

Compares the wires of every net with a non-default rule in the routed DEF (before the ECO) with the ECO's DEF, and
for each net whose wire changed checks the routed wire's shapes against every other net's shapes in the ECO's DEF.
Each shape is a rectangle of its layer's width (the rule's width for a wide wire), and two shapes of different nets
on one layer conflict when they lie closer than the larger of their spacings. Prints one line per changed net:

  restore NET        the routed wire fits among the ECO's wires
  keep NET REASON    it does not, or a line could not be read

Exits 1 on a DEF without a NETS section or a wire line that it cannot parse, so that nothing is restored blindly.
"""

import re
import sys

# Widths and spacings in DEF units (nm), from the kit's technology LEF and the trunk rule (flow/mld/clock.tcl)
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
SPACING = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
WIDE_WIDTH = {"M6": 160, "M7": 160}
WIDE_SPACING = {"M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 72, "M7": 72}
# A via's metal on each layer is taken as a square a little wider than the layer's wire
VIA_MARGIN = 10

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def parse_def(path):
    """{net: (has_rule, [wire lines])} for every routed net."""
    nets = {}
    current = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            header = re.match(r"\s+- (\S+) ", line)
            if header:
                current = header.group(1)
                nets[current] = ["NONDEFAULTRULE" in line, []]
                if line.rstrip().endswith(";"):
                    current = None
                continue
            if current is None:
                continue
            if re.match(r"\s+(\+ ROUTED|NEW) ", line):
                nets[current][1].append(line.strip().rstrip(";").strip())
            elif "NONDEFAULTRULE" in line:
                nets[current][0] = True
            if line.rstrip().endswith(";"):
                current = None
    if not in_nets:
        sys.exit(f"trunk_wires: no NETS section in {path}")
    return nets


def shapes(lines, wide):
    """Rectangles (layer, x1, y1, x2, y2, spacing) of one net's wire lines."""
    result = []
    for line in lines:
        body = re.sub(r"^(\+ ROUTED|NEW)\s+", "", line)
        match = re.match(r"(\S+)\s+(TAPER\s+)?(.*)$", body)
        if not match:
            raise ValueError(line)
        layer, taper, rest = match.group(1), bool(match.group(2)), match.group(3)
        if layer not in WIDTH:
            raise ValueError(line)
        points = []
        end = 0
        for found in POINT.finditer(rest):
            x, y, ext = found.groups()
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y, None if ext is None else int(ext)))
            end = found.end()
        if not points:
            raise ValueError(line)
        tail = rest[end:].strip()
        rule_wide = wide and not taper
        width = WIDE_WIDTH.get(layer, WIDTH[layer]) if rule_wide else WIDTH[layer]
        spacing = WIDE_SPACING.get(layer, SPACING[layer]) if rule_wide else SPACING[layer]
        half = width // 2
        if tail.startswith("RECT"):
            numbers = [int(v) for v in re.findall(r"-?\d+", tail)]
            if len(numbers) != 4:
                raise ValueError(line)
            x, y = points[0][0], points[0][1]
            result.append((layer, x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3], spacing))
            continue
        if len(points) >= 2:
            (x1, y1, e1), (x2, y2, e2) = points[0], points[1]
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                result.append((layer, x1 - half, low, x1 + half, high, spacing))
            else:
                low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                result.append((layer, low, y1 - half, high, y1 + half, spacing))
        elif points[0][2] is not None:
            x, y, ext = points[0]
            result.append((layer, x - ext, y - half, x + ext, y + half, spacing))
        x, y = points[-1][0], points[-1][1]
        via = re.match(r"VIA(\d)(\d)", tail)
        if via:
            for name in (f"M{via.group(1)}", f"M{via.group(2)}"):
                if name in WIDTH:
                    size = WIDTH[name] // 2 + VIA_MARGIN
                    result.append((name, x - size, y - size, x + size, y + size, SPACING[name]))
        elif tail and not tail.startswith("RECT"):
            raise ValueError(line)
    return result


def gap(a, b):
    """Distance between two rectangles (0 when they touch or overlap)."""
    dx = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    dy = max(0, max(a[2], b[2]) - min(a[4], b[4]))
    return (dx * dx + dy * dy) ** 0.5


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    routed = parse_def(sys.argv[1])
    eco = parse_def(sys.argv[2])
    changed = [name for name, (wide, lines) in routed.items() if wide and name in eco and eco[name][1] != lines]
    if not changed:
        return
    # Grid of the routed wires' shapes, 5 um a cell
    cell = 5000
    grid = {}
    candidates = {}
    for name in changed:
        try:
            candidates[name] = shapes(routed[name][1], True)
        except ValueError as error:
            sys.exit(f"trunk_wires: unparsed wire line of {name}: {error}")
        for index, shape in enumerate(candidates[name]):
            for gx in range((shape[1] - 200) // cell, (shape[3] + 200) // cell + 1):
                for gy in range((shape[2] - 200) // cell, (shape[4] + 200) // cell + 1):
                    grid.setdefault((shape[0], gx, gy), []).append((name, index))
    conflicts = {name: None for name in changed}
    for other, (wide, lines) in eco.items():
        try:
            other_shapes = shapes(lines, wide)
        except ValueError as error:
            sys.exit(f"trunk_wires: unparsed wire line of {other}: {error}")
        for shape in other_shapes:
            seen = set()
            for gx in range(shape[1] // cell, shape[3] // cell + 1):
                for gy in range(shape[2] // cell, shape[4] // cell + 1):
                    for name, index in grid.get((shape[0], gx, gy), ()):
                        if name == other or conflicts[name] or (name, index) in seen:
                            continue
                        seen.add((name, index))
                        mine = candidates[name][index]
                        if gap(mine, shape) < max(mine[5], shape[5]):
                            conflicts[name] = f"{other} on {shape[0]} at {shape[1] / 1000:.3f} {shape[2] / 1000:.3f} um"
    for name in changed:
        if conflicts[name]:
            print(f"keep {name} {conflicts[name]}")
        else:
            print(f"restore {name}")


if __name__ == "__main__":
    main()
