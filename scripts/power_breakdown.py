#!/usr/bin/env python3
"""Power by unit and cell group"""

# Reads the sign-off's per-instance power table and the netlist that it was
# computed on. Registers, clock gates and SRAMs keep their unit's name in the
# flat netlist. A combinational cell is charged to the unit whose registers,
# clock gates or SRAMs its fan-out reaches first, most of them where several
# units are reached. A buffer or inverter that drives clock pins, directly or
# through other such cells, belongs to the clock tree.

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram", "ASYNC")
CLOCK_PINS = {"CLK", "clk"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    cells = {}
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for match in instance.finditer(body):
        cell, name, pins = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if cell in ("wire", "input", "output", "assign", "module"):
            continue
        cells[name] = cell
        for pin, net in connection.findall(pins):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                drives[name].append(net)
            else:
                loads[net].append((name, pin))
    if not cells:
        sys.exit("power_breakdown: no instances read from %s" % path)
    return cells, drives, loads


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def group_of(name, cell, clock_buffer):
    if cell.startswith("fakeram"):
        return "SRAM"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(SEQUENTIAL):
        return "registers"
    if clock_buffer(name):
        return "clock buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="sign-off power table (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--macro-mw", type=float, default=0.0, help="macro power added from the limits")
    arguments = parser.parse_args()

    print("power_breakdown: reading %s" % arguments.netlist, file=sys.stderr)
    cells, drives, loads = read_netlist(arguments.netlist)
    sys.setrecursionlimit(1000000)
    reached = {}
    clocking = {}

    # Find the buffers and inverters of the clock tree
    def clock_buffer(name):
        if name in clocking:
            return clocking[name]
        clocking[name] = False
        if not cells[name].startswith(("BUF", "INV", "HB")):
            return False
        for net in drives.get(name, []):
            for load, pin in loads.get(net, []):
                if (pin in CLOCK_PINS and cells[load].startswith(SEQUENTIAL)) or clock_buffer(load):
                    clocking[name] = True
                    return True
        return False

    # Find the units that a cell's fan-out reaches
    def reach(name):
        if name in reached:
            return reached[name]
        reached[name] = collections.Counter()
        found = collections.Counter()
        for net in drives.get(name, []):
            for load, _ in loads.get(net, []):
                if cells[load].startswith(SEQUENTIAL):
                    found[unit_of(load)] += 1
                else:
                    for unit in reach(load):
                        found[unit] += 1
        reached[name] = found
        return found

    # Sum the table by unit and group
    print("power_breakdown: reading %s" % arguments.table, file=sys.stderr)
    power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    missing = 0
    with open(arguments.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("power_breakdown: unexpected table header %s" % header)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("power_breakdown: unparsed line %s" % line.strip())
            name, cell = fields[0], fields[1]
            internal, switching, leakage = (float(value) for value in fields[2:5])
            if internal + switching + leakage == 0.0:
                continue
            if name not in cells:
                missing += 1
                continue
            group = group_of(name, cell, clock_buffer)
            if group == "logic":
                found = reach(name)
                unit = found.most_common(1)[0][0] if found else "unreached"
            elif group == "clock buffers":
                unit = "clock tree"
            else:
                unit = unit_of(name)
            entry = power[(unit, group)]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
    if missing:
        sys.exit("power_breakdown: %d instances with power are not in the netlist" % missing)

    # Print the table
    total = sum(sum(entry[1:]) for entry in power.values())
    sram = sum(sum(entry[1:]) for key, entry in power.items() if key[1] == "SRAM")
    print("%-18s %-14s %8s %10s %10s %10s %10s" % ("unit", "group", "cells", "internal", "switching", "leakage",
                                                   "total mW"))
    for (unit, group), entry in sorted(power.items(), key=lambda item: -sum(item[1][1:])):
        print("%-18s %-14s %8d %10.3f %10.3f %10.3f %10.3f" % (unit, group, entry[0], entry[1] * 1e3,
                                                                entry[2] * 1e3, entry[3] * 1e3,
                                                                sum(entry[1:]) * 1e3))
    units = collections.defaultdict(float)
    groups = collections.defaultdict(float)
    for (unit, group), entry in power.items():
        if group != "SRAM":
            units[unit] += sum(entry[1:])
            groups[group] += sum(entry[1:])
    print()
    for unit, value in sorted(units.items(), key=lambda item: -item[1]):
        print("unit  %-18s %8.2f mW" % (unit, value * 1e3))
    for group, value in sorted(groups.items(), key=lambda item: -item[1]):
        print("group %-18s %8.2f mW" % (group, value * 1e3))
    print("table total %.2f mW, SRAM rows %.2f mW, logic %.2f mW, with the macro figures %.2f mW" %
          (total * 1e3, sram * 1e3, (total - sram) * 1e3, total * 1e3 + arguments.macro_mw))


if __name__ == "__main__":
    main()
