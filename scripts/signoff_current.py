#!/usr/bin/env python3
"""Exit 0 when a sign-off report read the given files as they are now (by content), else 1."""
import hashlib
import json
import sys


def main():
    report_path, *files = sys.argv[1:]
    try:
        with open(report_path) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError):
        return 1
    for path in files:
        try:
            with open(path, "rb") as handle:
                digest = hashlib.sha256(handle.read()).hexdigest()
        except OSError:
            return 1
        if inputs.get(path) != digest:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
