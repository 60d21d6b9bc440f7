import argparse
import os
import re
import sys


def read_figures(log_name):
    figures = {}
    with open(log_name) as log:
        for line in log:
            match = re.match(r"FIGURE (\S+) (-?\d+)", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    return figures


def timescale_ns(text):
    match = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)", text)
    if not match:
        raise ValueError(f"unknown timescale {text!r}")
    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    return int(match.group(1)) * unit


# One dumped variable: the names of its bits at each place it is seen (least significant bit first), its
# value, and its counts in the open window.
class Signal:
    def __init__(self, names):
        self.aliases = [names]
        self.width = len(names)
        self.value = 0
        self.toggles = [0] * self.width
        self.high = [0] * self.width
        self.rise = [0] * self.width


def bit_names(path, partitions, reference, width):
    """Names of each bit, least significant first, in every spelling that synthesis may give them."""
    scopes = path[:]
    prefix = ""
    if scopes and scopes[0] in partitions:
        prefix = scopes.pop(0) + "/"
    match = re.match(r"(.*?)\s*\[(\d+):(\d+)\]$", reference)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        indices = list(range(low, high + 1)) if high >= low else list(range(low, high - 1, -1))
    else:
        name, indices = reference, [None] * width
    base = prefix + ".".join(scopes + [name])
    spellings = [[base if index is None else f"{base}[{index}]" for index in indices]]
    # An element of an array of two or more dimensions also appears with its last index merged into the
    # bit index, as a flat vector of the elements of that dimension.
    elements = re.match(r"(.*?)((?:\[\d+\])+)$", base)
    if elements and match:
        outer = re.findall(r"\[(\d+)\]", elements.group(2))
        if len(outer) >= 2:
            head = elements.group(1) + "".join(f"[{index}]" for index in outer[:-1])
            offset = int(outer[-1]) * width
            spellings.append([f"{head}[{offset + bit}]" for bit in range(width)])
    return spellings


def parse_header(vcd, scope, partitions):
    signals = {}
    path = []
    unit = 1.0
    wanted = scope.split(".")
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + next(vcd).strip()
            unit = timescale_ns(text.replace("$end", ""))
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            if path[: len(wanted)] != wanted:
                continue
            width = int(words[2])
            code = words[3]
            reference = " ".join(words[4:-1])
            spellings = bit_names(path[len(wanted):], partitions, reference, width)
            if len(spellings[0]) != width:
                continue
            # A code that appears twice is one signal seen at two places, such as a port and its net.
            if code not in signals:
                signals[code] = Signal(spellings.pop(0))
            signals[code].aliases.extend(spellings)
        elif words[0] == "$enddefinitions":
            return signals, unit
    raise ValueError("no $enddefinitions in the VCD")


def parse_value(text):
    digits = text.lower().replace("x", "0").replace("z", "0")
    return int(digits, 2) if digits else 0


def measure(vcd_name, scope, partitions, windows):
    """Counts each bit's transitions and high time in each window, given in the VCD's own time units."""
    with open(vcd_name) as vcd:
        signals, unit = parse_header(vcd, scope, partitions)
        ticks = [(name, round(start / unit), round(end / unit)) for name, start, end in windows]
        results = {}
        current = 0
        window = 0
        active = False
        values = list(signals.values())

        def open_window(time):
            for signal in values:
                signal.toggles = [0] * signal.width
                signal.high = [0] * signal.width
                signal.rise = [time] * signal.width

        def close_window(name, start, end):
            rows = []
            length = (end - start) * unit
            for signal in values:
                for bit in range(signal.width):
                    high = signal.high[bit]
                    if (signal.value >> bit) & 1:
                        high += end - signal.rise[bit]
                    for names in signal.aliases:
                        rows.append((names[bit], signal.toggles[bit] / length, high * unit / length))
            results[name] = rows

        def advance(time):
            nonlocal window, active
            while window < len(ticks):
                name, start, end = ticks[window]
                if not active and time >= start:
                    open_window(start)
                    active = True
                if active and time >= end:
                    close_window(name, start, end)
                    active = False
                    window += 1
                    continue
                break

        # Values inside $dumpvars and the like are states, not transitions.
        settling = False
        for line in vcd:
            if not line or line[0] in " \n":
                continue
            head = line[0]
            if head == "$":
                settling = line.startswith(("$dumpvars", "$dumpall", "$dumpon")) and "$end" not in line[5:]
                continue
            if head == "#":
                current = int(line[1:])
                advance(current)
                if window >= len(ticks):
                    break
                continue
            if head in "bB":
                text, code = line[1:].split()
                new = parse_value(text)
            elif head in "01xXzZ":
                code = line[1:].strip()
                new = 1 if head == "1" else 0
            else:
                continue
            signal = signals.get(code)
            if signal is None:
                continue
            changed = signal.value ^ new
            if settling:
                for bit in range(signal.width):
                    if (changed >> bit) & 1 and (new >> bit) & 1:
                        signal.rise[bit] = current
            elif active and changed:
                bit = 0
                while changed:
                    if changed & 1:
                        signal.toggles[bit] += 1
                        if (new >> bit) & 1:
                            signal.rise[bit] = current
                        else:
                            signal.high[bit] += current - signal.rise[bit]
                    changed >>= 1
                    bit += 1
            signal.value = new
        advance(sys.maxsize)
    missing = [name for name, _, _ in windows if name not in results]
    if missing:
        raise ValueError(f"the VCD ends before the window {', '.join(missing)} closes")
    return results


def main():
    parser = argparse.ArgumentParser(description="Switching activity of every dumped bit over windows of a VCD.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="simulation log with FIGURE lines for the windows")
    parser.add_argument("--scope", required=True, help="design instance in the VCD, dotted")
    parser.add_argument("--partitions", default="", help="instances kept as a level of hierarchy")
    parser.add_argument("--window", action="append", required=True, help="NAME=START_FIGURE:END_FIGURE")
    parser.add_argument("--out", required=True, help="folder for NAME.activity")
    arguments = parser.parse_args()

    figures = read_figures(arguments.log)
    windows = []
    for text in arguments.window:
        name, bounds = text.split("=")
        start, end = bounds.split(":")
        for figure in (start, end):
            if figure not in figures:
                sys.exit(f"the simulation log has no FIGURE {figure}")
        if figures[end] <= figures[start]:
            sys.exit(f"window {name} is empty")
        windows.append((name, float(figures[start]), float(figures[end])))
    windows.sort(key=lambda window: window[1])

    results = measure(arguments.vcd, arguments.scope, set(arguments.partitions.split()), windows)
    for name, start, end in windows:
        rows = results[name]
        with open(os.path.join(arguments.out, f"{name}.activity"), "w") as out:
            out.write(f"# window {name} {start:.0f} {end:.0f} ns, {len(rows)} bits, from {arguments.vcd}\n")
            for bit_name, density, duty in rows:
                out.write(f"{bit_name} {density:.6g} {duty:.6g}\n")
        print(f"{name}: {end - start:.0f} ns, {len(rows)} bits")


if __name__ == "__main__":
    main()
