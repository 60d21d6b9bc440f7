#!/usr/bin/env python3
"""Time of each step of the kit's density deck, from the time stamps of its log.

Each step ('Executing rule X', 'Computing ...', reading and derivations) lasts until the next of these
lines in the log. Prints one column per log given, in seconds; a run that has not ended shows its
running step until now, and the script then exits 1 ('not ended').

    python3 flow/common/density_times.py LOG [LOG ...]
"""
import re
import sys
from datetime import datetime, timezone

STAMP = re.compile(r"^(\d{4}-\d\d-\d\d \d\d:\d\d:\d\d) \+0000: Memory Usage \((\d+)K\) : (.*)$")


def steps(path):
    lines = []
    with open(path) as f:
        for line in f:
            m = STAMP.match(line.rstrip("\n"))
            if m:
                lines.append((datetime.strptime(m.group(1), "%Y-%m-%d %H:%M:%S"), int(m.group(2)), m.group(3)))
    if not lines:
        raise SystemExit(f"density_times: {path}: no time-stamped line")
    ended = any("completed in" in text for _, _, text in lines)
    out = {}
    phase = "read"
    start = lines[0][0]
    for when, _, text in lines:
        name = None
        if text.startswith("Executing rule "):
            name = text[len("Executing rule "):]
        elif text.startswith("Computing "):
            name = "area " + text.split()[1]
        elif text.startswith("Starting density IHP-SG13G2 derivations"):
            name = "derivations"
        elif "completed in" in text:
            name = "end"
        if name is None:
            continue
        out[phase] = out.get(phase, 0) + (when - start).total_seconds()
        phase, start = name, when
    if not ended:
        now = datetime.now(timezone.utc).replace(tzinfo=None)
        out[phase + " (running)"] = (now - start).total_seconds()
        out["total"] = (now - lines[0][0]).total_seconds()
    else:
        out["total"] = (lines[-1][0] - lines[0][0]).total_seconds()
    return out, ended, max(m for _, m, _ in lines)


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    results = [steps(p) for p in sys.argv[1:]]
    names = []
    for r, _, _ in results:
        for k in r:
            if k not in names and k != "end":
                names.append(k)
    names.remove("total")
    names.append("total")
    print(f"{'step':22s}" + "".join(f"{i + 1:>10d}" for i in range(len(results))))
    for n in names:
        print(f"{n:22s}" + "".join(f"{r.get(n, 0):10.0f}" for r, _, _ in results))
    print(f"{'peak memory (MB)':22s}" + "".join(f"{m / 1024:10.0f}" for _, _, m in results))
    for i, p in enumerate(sys.argv[1:]):
        print(f"{i + 1}: {p}")
    bad = [p for (r, ended, _), p in zip(results, sys.argv[1:]) if not ended]
    if bad:
        raise SystemExit("density_times: not ended: " + " ".join(bad))


if __name__ == "__main__":
    main()
