#!/usr/bin/env python3
"""Standard-cell power at full load and at idle from the sign-off power runs of both levels."""
import argparse
import csv
import json
import sys


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    return report["figures"]


def figure(path, name):
    value = figures(path).get(name)
    if value is None:
        raise KeyError(f"{path}: no figure {name}")
    return float(value)


# Power of an instance list by kind: standard cells, SRAM macros, and hardened blocks (counted apart).
def split_mw(path, macro_prefix, block, column):
    cells = 0.0
    macros = 0.0
    rows = 0
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            if row["cell"] == block:
                continue
            if row["cell"].startswith(macro_prefix):
                macros += float(row[column])
            else:
                cells += float(row[column])
    if rows == 0:
        raise ValueError(f"{path}: no instances")
    return cells * 1e3, macros * 1e3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--top-load", required=True, help="report.json of the top's full-load run")
    parser.add_argument("--top-idle", required=True, help="report.json of the top's idle run")
    parser.add_argument("--part-load", required=True, help="report.json of the partition's full-load run")
    parser.add_argument("--part-instances", required=True, help="instances.tsv of that run")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_")
    parser.add_argument("--block", default="deint_part")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--binds", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        count = args.partitions
        for path in (args.top_load, args.top_idle, args.part_load):
            figure(path, "power_mw")
        top_dir = {path: path.rsplit("/", 1)[0] + "/power/instances.tsv" for path in (args.top_load, args.top_idle)}
        top_load_cells, top_load_srams = split_mw(top_dir[args.top_load], args.macro_prefix, args.block, "total_w")
        top_idle_cells, top_idle_srams = split_mw(top_dir[args.top_idle], args.macro_prefix, args.block, "total_w")
        part_load_cells, part_load_srams = split_mw(args.part_instances, args.macro_prefix, args.block, "total_w")

        # A partition at idle has its clock stopped by its regional gate and draws only leakage.
        part_idle_cells, part_idle_srams = split_mw(args.part_instances, args.macro_prefix, args.block, "leakage_w")

        load_cells = top_load_cells + count * part_load_cells
        idle_cells = top_idle_cells + count * part_idle_cells
        load_srams = top_load_srams + count * part_load_srams
        idle_srams = top_idle_srams + count * part_idle_srams
        ratio = 100.0 * idle_cells / load_cells
    except (OSError, ValueError, KeyError) as error:
        print(f"power figures: {error}", file=sys.stderr)
        return 1

    verdict = "PASS" if ratio <= args.limit_pct else "FAIL"
    if not args.binds:
        verdict = "REPORTED"
    lines.append(f"Sign-off power figures, corner {args.corner}")
    lines.append(f"top full load:  {args.top_load}")
    lines.append(f"top idle:       {args.top_idle}")
    lines.append(f"partition load: {args.part_load}")
    lines.append(f"partition idle: leakage in {args.part_instances} (clock stopped by its regional gate)")
    lines.append("")
    lines.append(f"{'item':34s} {'full load mW':>13s} {'idle mW':>10s}")
    lines.append(f"{'top standard cells':34s} {top_load_cells:13.3f} {top_idle_cells:10.3f}")
    lines.append(f"{'partition standard cells, each':34s} {part_load_cells:13.3f} {part_idle_cells:10.3f}")
    lines.append(f"{'standard cells, whole block':34s} {load_cells:13.3f} {idle_cells:10.3f}")
    lines.append(f"{'SRAM macros, top (ping-pong)':34s} {top_load_srams:13.3f} {top_idle_srams:10.3f}")
    lines.append(f"{'SRAM macros, partition, each':34s} {part_load_srams:13.3f} {part_idle_srams:10.3f}")
    lines.append(f"{'SRAM macros, whole block':34s} {load_srams:13.3f} {idle_srams:10.3f}")
    lines.append("")
    lines.append(f"idle / full load, standard cells: {ratio:.2f} %  limit {args.limit_pct:g} %  {verdict}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict != "FAIL" else 1


if __name__ == "__main__":
    sys.exit(main())
