#!/usr/bin/env python3

import math

DATA_CARRIERS_MODE1 = 96
PARTITIONS = 4
CELLS_PER_WORD = 5
BANK_WORDS = 8192
REGION_WORDS = (4096, 2048, 2048)
LARGEST_CODE = (3, 2, 2)                # interleave code, slot 0 then slots 1 and 2


def interleave_length(code, mode):
    if code == 0:
        return 0
    return (1 << (code - 1)) << (3 - mode)


def slot_count(mode, slot, partition):
    data_carriers = DATA_CARRIERS_MODE1 << (mode - 1)
    length = interleave_length(LARGEST_CODE[slot], mode)
    cells = 0
    words = 0
    groups = set()
    longest = 0
    for carrier in range(partition, data_carriers, PARTITIONS):
        m = (5 * carrier) % 96
        delay = length * (95 - m)
        cells += delay
        words += math.ceil(delay / CELLS_PER_WORD)
        groups.add(m >> 2)
        longest = max(longest, delay)
    assert words <= REGION_WORDS[slot]
    return cells, words, len(groups), longest


def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(text) for text in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate([header] + rows):
        lines.append("  ".join(text.rjust(width) for text, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    header = ["mode", "partition", "I", "slot 0 cells", "slot 0 words", "slot 1 cells", "slot 1 words",
              "slot 2 cells", "slot 2 words", "words", "of 8,192", "pointers", "longest d"]
    rows = []
    for mode in (1, 2, 3):
        lengths = "/".join(str(interleave_length(code, mode)) for code in LARGEST_CODE[:2])
        for partition in range(PARTITIONS):
            counts = [slot_count(mode, slot, partition) for slot in range(3)]
            row = [str(mode), str(partition), lengths]
            for cells, words, _, _ in counts:
                row += [f"{cells:,}", f"{words:,}"]
            words = sum(count[1] for count in counts)
            pointers = sum(count[2] for count in counts)
            assert words <= BANK_WORDS
            assert pointers == 72
            row += [f"{words:,}", f"{100.0 * words / BANK_WORDS:.1f}%", str(pointers),
                    str(max(count[3] for count in counts))]
            rows.append(row)
    print(rst_table(header, rows))


if __name__ == "__main__":
    main()
