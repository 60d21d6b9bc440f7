import argparse
import hashlib
import os
import re
import sys

CHECKS = [("slow_1p08V_125C", "setup"), ("fast_1p32V_m40C", "hold")]
MODES = ["func", "shift"]
STATES = ["before", "after"]
CLOCK_FIGURES = ["tap insertion", "junctions insertion", "junctions skew", "gates insertion", "gates skew",
                 "partitions insertion", "partitions skew"]

parser = argparse.ArgumentParser(description="Before and after table of the timing with fill")
parser.add_argument("--dir", required=True, help="folder of the fill timing runs")
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--top", required=True, help="the level whose clock trunk is reported")
parser.add_argument("--limit", type=float, default=0.0, help="least slack after fill, ns")
parser.add_argument("--out", required=True)
args = parser.parse_args()

problems = []


def read(path):
    if not os.path.isfile(path):
        problems.append(f"missing: {path}")
        return None
    with open(path) as handle:
        return handle.read()


def digest(path):
    if not os.path.isfile(path):
        problems.append(f"missing: {path}")
        return "missing"
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


# SESSION REPORTS
# Each holds a RESULTS section up to END, of slack, clock and arrival lines only.
def session(path):
    text = read(path)
    result = {"slack": [], "clock": {}}
    if text is None:
        return None
    lines = text.splitlines()
    if "RESULTS" not in lines or "END" not in lines:
        problems.append(f"no RESULTS section in {path}")
        return None
    for line in lines[lines.index("RESULTS") + 1:lines.index("END")]:
        fields = line.split()
        if fields[:1] == ["slack"] and len(fields) == 6:
            group, role, slack, endpoint, startpoint = fields[1:]
            result["slack"].append(dict(group=group, role=role, slack=float(slack), endpoint=endpoint,
                                        startpoint=startpoint))
        elif fields[:1] == ["clock"] and len(fields) == 4:
            result["clock"][f"{fields[1]} {fields[2]}"] = float(fields[3])
        elif fields[:1] == ["arrival"] and len(fields) == 4:
            continue
        else:
            problems.append(f"unparsed line in {path}: {line}")
    if not result["slack"]:
        problems.append(f"no slack lines in {path}")
        return None
    return result


# SPEF TOTALS
# Each net's total capacitance in pF, by name.
def net_capacitances(path):
    text = read(path)
    if text is None:
        return {}
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    scale = float(unit.group(1)) * {"PF": 1.0, "FF": 1e-3}[unit.group(2).upper()]
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", text, re.M))
    totals = {}
    for key, total in re.findall(r"^\*D_NET\s+(\S+)\s+(\S+)", text, re.M):
        totals[names.get(key, key)] = float(total) * scale
    if not totals:
        problems.append(f"no nets in {path}")
    return totals


lines = ["Timing with fill, written by scripts/fill_report.py", f"Least slack allowed after fill: {args.limit:.3f} ns", ""]

# PROBE
probe = read(os.path.join(args.dir, "probe", "probe.rpt"))
lines.append("PROBE: one Metal3 wire of 160 um, total capacitance without and with grounded fill")
if probe is not None:
    lines += probe.strip().splitlines()
    if "probe result PASS" not in probe:
        problems.append("the probe shows no capacitance from the fill")
lines.append("")

# SOURCES AND CAPACITANCE
lines.append("SOURCES (sha256, first 12 digits) AND FILL RECTANGLES ON THE GROUND NET")
capacitance_lines = ["", "NET CAPACITANCE",
                     f"{'level':<11} {'nets':>6} {'before_pF':>10} {'after_pF':>10} {'rise':>7}  largest rise on one net"]
for level in args.levels:
    folder = os.path.join(args.dir, level)
    extract = read(os.path.join(folder, "extract.rpt")) or ""
    counts = re.findall(r"^fill (\S+)\s+(\d+) shapes", extract, re.M)
    if not counts:
        problems.append(f"{level}: no fill counted in {folder}/extract.rpt")
    lines.append(f"{level:<11} 6_final.def {digest(os.path.join(folder, '6_final.def'))}  "
                 f"6_filled.gds {digest(os.path.join(folder, '6_filled.gds'))}")
    lines.append(f"{'':<11} " + ", ".join(f"{name} {count}" for name, count in counts))
    before = net_capacitances(os.path.join(folder, "nofill.spef"))
    after = net_capacitances(os.path.join(folder, "filled.spef"))
    if before and after:
        if set(before) != set(after):
            problems.append(f"{level}: the two extractions hold different nets")
        common = [name for name in before if name in after]
        total_before = sum(before[name] for name in common)
        total_after = sum(after[name] for name in common)
        net = max(common, key=lambda name: after[name] - before[name])
        capacitance_lines.append(
            f"{level:<11} {len(common):>6} {total_before:>10.3f} {total_after:>10.3f} "
            f"{100 * (total_after / total_before - 1):>6.2f}%  {net} "
            f"{1000 * before[net]:.1f} to {1000 * after[net]:.1f} fF")
lines += capacitance_lines

# SLACK
worst_lines = ["", "WORST SLACK BEFORE AND AFTER FILL (ns)",
               f"{'level':<11} {'mode':<6} {'corner':<16} {'check':<6} {'before':>7} {'after':>7} {'change':>7}  "
               "worst end point after fill (group, check)"]
group_lines = ["", "BY PATH GROUP (ns)",
               f"{'level':<11} {'mode':<6} {'check':<6} {'group':<13} {'before':>7} {'after':>7} {'change':>7}  "
               "end point after fill"]
clocks = {}
failing = 0
for level in args.levels:
    for mode in MODES:
        for corner, check in CHECKS:
            runs = {state: session(os.path.join(args.dir, level, f"{mode}_{corner}_{state}.rpt")) for state in STATES}
            if None in runs.values():
                worst_lines.append(f"{level:<11} {mode:<6} {corner:<16} {check:<6} missing")
                continue
            worst = {state: min(runs[state]["slack"], key=lambda row: row["slack"]) for state in STATES}
            change = worst["after"]["slack"] - worst["before"]["slack"]
            worst_lines.append(f"{level:<11} {mode:<6} {corner:<16} {check:<6} {worst['before']['slack']:>7.3f} "
                               f"{worst['after']['slack']:>7.3f} {change:>+7.3f}  {worst['after']['endpoint']} "
                               f"({worst['after']['group']}, {worst['after']['role']})")
            before_groups = {row["group"]: row for row in runs["before"]["slack"]}
            for row in sorted(runs["after"]["slack"], key=lambda row: row["group"]):
                old = before_groups.get(row["group"])
                before_text = f"{old['slack']:>7.3f}" if old else f"{'-':>7}"
                change_text = f"{row['slack'] - old['slack']:>+7.3f}" if old else f"{'-':>7}"
                group_lines.append(f"{level:<11} {mode:<6} {check:<6} {row['group']:<13} {before_text} "
                                   f"{row['slack']:>7.3f} {change_text}  {row['endpoint']}")
                if row["slack"] < args.limit:
                    failing += 1
                    problems.append(f"{level} {mode} {check} {row['group']}: slack {row['slack']:.3f} ns after fill, "
                                    f"below {args.limit:.3f} ns")
            if level == args.top and mode == "func":
                for state in STATES:
                    clocks[(corner, state)] = runs[state]["clock"]
                    if not runs[state]["clock"]:
                        problems.append(f"{level} func {corner} {state}: no clock figures")
lines += worst_lines + group_lines

# CORE_CLK TRUNK AND H
lines += ["", f"CORE_CLK TRUNK AND H, {args.top}, mode func (ns)",
          f"{'figure':<22} " + " ".join(f"{corner.split('_')[0] + ' ' + state:>12}" for corner, _ in CHECKS
                                       for state in STATES)]
for figure in CLOCK_FIGURES:
    values = []
    for corner, _ in CHECKS:
        for state in STATES:
            value = clocks.get((corner, state), {}).get(figure)
            if value is None:
                if clocks.get((corner, state)):
                    problems.append(f"{args.top} func {corner} {state}: no clock figure '{figure}'")
                values.append(f"{'missing':>12}")
            else:
                values.append(f"{value:>12.3f}")
    lines.append(f"{figure:<22} " + " ".join(values))

# RESULT
lines.append("")
if problems:
    lines += ["PROBLEMS"] + [f"  {problem}" for problem in problems]
    lines.append(f"RESULT FAIL ({len(problems)} problems, {failing} path groups below the limit)")
else:
    lines.append("RESULT PASS")
os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if problems else 0)
