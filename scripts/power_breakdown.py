#!/usr/bin/env python3
"""Breaks a sign-off power run of the top down by clock group and unit.

Reads the per-instance table of a sign-off power run (power/instances.tsv) and the netlist that the run was made
on, follows each clock from its scan clock mux through buffers, delay cells and gates, and sums each instance's
internal and switching power into the group of the clock branch that it sits on. Leakage is summed apart. Filler,
decap and antenna cells may be missing from the netlist; any other instance must be in it.
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_INPUTS = {"A", "CLK", "A0", "A1"}
FLOP = re.compile(r"^sg13g2_(s?dfr|dll|dlh)")
FILLER = re.compile(r"^sg13g2_(decap|fill|antenna)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")

# Units of the top, by instance prefix; the rest counts as "other"
UNITS = ["u_link_core", "u_registers", "u_register_port", "u_scheduler", "u_eq_path", "u_distributor",
         "u_merge_a", "u_merge_b", "u_pingpong", "u_reset_sync", "u_clock_mux", "u_gate", "spare_"]


def read_netlist(path):
    cells = {}
    pins = {}
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not statement and not re.match(r"^\s*sg13g2_|^\s*RM_IHPSG13|^\s*deint_part\b", line):
                continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            match = INSTANCE.match(statement)
            statement = ""
            if not match:
                continue
            master, name, body = match.groups()
            name = name.strip().lstrip("\\")
            cells[name] = master
            pins[name] = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
    if not cells:
        sys.exit(f"power_breakdown: no instance read from {path}")
    return cells, pins


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit):
            return unit.rstrip("_")
    return "other"


def classify(cells, pins):
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    # Branch names of the clock cells that the clock script places, by prefix
    def branch_of(name, inherited):
        for prefix, branch in (("clock_trunk_", "core trunk, mux to tap"), ("clock_arm_", "core H arms"),
                               ("clock_delay_partition", "partition delay stages (behind the gates)"),
                               ("clock_delay_ungated", "ungated root delay stages"),
                               ("clock_ungated", "ungated root buffer"),
                               ("clock_delay_local", "local gate delay stages"),
                               ("clock_local_", "local gate chains"),
                               ("clock_eq_trunk", "eq_clk chain to its gate"),
                               ("clock_delay_eq", "eq_clk ungated root delay stages"),
                               ("clock_eq_ungated", "eq_clk ungated root buffer"),
                               ("clock_delay_scan", "scan clock delay cells (shift only)")):
            if name.startswith(prefix):
                return branch
        return inherited

    group = {}
    roots = []
    for name, master in cells.items():
        if name.startswith("u_clock_mux_") and "X" in pins[name]:
            domain = name.split(".")[0][len("u_clock_mux_"):]
            group[name] = f"{domain}_clk mux"
            roots.append((pins[name]["X"], domain, None))
    for net, domain, tree in roots:
        stack = [(net, tree)]
        while stack:
            net, tree = stack.pop()
            for name, pin in loads.get(net, []):
                if name in group:
                    continue
                master = cells[name]
                connections = pins[name]
                if FLOP.match(master) and pin == "CLK":
                    group[name] = f"{domain}: {tree or 'root'} flops"
                    continue
                if master.startswith("sg13g2_slgcp") and pin == "CLK":
                    gate = name[:-len(".u_cell")] if name.endswith(".u_cell") else name
                    group[name] = f"{domain}: gate {gate}"
                    stack.append((connections["GCLK"], f"behind {gate}"))
                    continue
                output = connections.get("X") or connections.get("Y")
                if pin in CLOCK_INPUTS and output and not FLOP.match(master):
                    branch = branch_of(name, None)
                    if branch:
                        group[name] = f"{domain}: {branch}"
                        next_tree = {"ungated root buffer": "ungated tree",
                                     "eq_clk ungated root buffer": "ungated tree"}.get(branch, tree)
                    else:
                        group[name] = f"{domain}: {tree or 'root'} tree buffers"
                        next_tree = tree
                    stack.append((output, next_tree))
                    continue
                if cells[name] == "deint_part" or cells[name].startswith("RM_IHPSG13"):
                    group[name] = f"{domain}: {tree or 'root'} macros"
                    continue
    for name in cells:
        if name in group:
            continue
        master = cells[name]
        if FLOP.match(master):
            group[name] = "flops off every clock tree (spares)"
        elif FILLER.match(master):
            group[name] = "fillers, decaps, antenna"
        else:
            group[name] = "logic"
    return group


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", action="append", required=True, help="LABEL=power/instances.tsv")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells, pins = read_netlist(arguments.netlist)
    group = classify(cells, pins)
    runs = []
    for item in arguments.instances:
        label, path = item.split("=", 1)
        table = collections.defaultdict(float)
        units = collections.defaultdict(float)
        counts = collections.Counter()
        leakage = 0.0
        total = 0.0
        seen = 0
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                sys.exit(f"power_breakdown: unexpected header in {path}: {header}")
            for line in handle:
                name, master, internal, switching, leak, whole = line.rstrip("\n").split("\t")
                name = name.lstrip("\\")
                dynamic = float(internal) + float(switching)
                total += float(whole)
                leakage += float(leak)
                key = group.get(name)
                if key is None and FILLER.match(master):
                    key = "fillers, decaps, antenna"
                elif key is None:
                    sys.exit(f"power_breakdown: {name} of {path} is not in {arguments.netlist}")
                else:
                    seen += 1
                table[key] += dynamic
                counts[key] += 1
                if key.endswith("flops") or key == "logic":
                    units[(key, unit_of(name))] += dynamic
        if seen != len(cells):
            sys.exit(f"power_breakdown: {path} lists {seen} instances, the netlist {len(cells)}")
        runs.append((label, table, units, counts, leakage, total))

    labels = [run[0] for run in runs]
    with open(arguments.out, "w") as out:
        out.write(f"Power by clock group, internal and switching (mW); leakage apart. Netlist {arguments.netlist}\n")
        for label, path in (item.split("=", 1) for item in arguments.instances):
            out.write(f"{label}: {path}\n")
        out.write("\n%-62s %9s" % ("group", "cells") + "".join(f" {label:>10}" for label in labels) + "\n")
        keys = sorted(set().union(*(run[1] for run in runs)), key=lambda key: -runs[0][1].get(key, 0.0))
        for key in keys:
            out.write("%-62s %9d" % (key, runs[0][3][key]) + "".join(f" {run[1].get(key, 0.0) * 1e3:10.4f}" for run in runs) + "\n")
        out.write("%-62s %9s" % ("leakage, every cell", "") + "".join(f" {run[4] * 1e3:10.4f}" for run in runs) + "\n")
        out.write("%-62s %9s" % ("total", "") + "".join(f" {run[5] * 1e3:10.4f}" for run in runs) + "\n")
        out.write("\nFlops and logic by unit\n")
        unit_keys = sorted(set().union(*(run[2] for run in runs)), key=lambda key: (key[0], -runs[0][2].get(key, 0.0)))
        for key in unit_keys:
            out.write("%-48s %-22s" % key + "".join(f" {run[2].get(key, 0.0) * 1e3:10.4f}" for run in runs) + "\n")


if __name__ == "__main__":
    main()
