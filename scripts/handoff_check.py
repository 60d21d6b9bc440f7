#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

# The sign-off configurations name the build folder's files build/..., whatever folder BUILD is here.
SIGNOFF_BUILD = "build"


class Report:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            report = json.load(handle)
        self.name = report["name"]
        self.inputs = report["inputs"]
        parasitics = report["checks"].get("parasitics", {}).get("items", [])
        self.parasitics = {item["name"]: item["status"] for item in parasitics}
        self.mtime = os.stat(path).st_mtime_ns


class Check:
    def __init__(self, build):
        self.build = os.path.abspath(build)
        self.reports = {}
        self.lines = 0
        self.failed = 0

    def report(self, path):
        if path not in self.reports:
            try:
                self.reports[path] = Report(path)
            except (OSError, ValueError, KeyError, TypeError) as error:
                self.reports[path] = None
                self.result(path, f"no usable sign-off report ({error})")
        return self.reports[path]

    def result(self, path, failure, passed=""):
        self.lines += 1
        if failure:
            self.failed += 1
            print(f"FAIL  {path}  {failure}")
        else:
            print(f"ok    {path}  {passed}")
        return not failure

    def in_build(self, path):
        return os.path.commonpath([os.path.abspath(path), self.build]) == self.build

    def signoff_name(self, path):
        if self.in_build(path):
            return os.path.join(SIGNOFF_BUILD, os.path.relpath(os.path.abspath(path), self.build))
        return os.path.relpath(path)

    # Sources are held to their content only, since a checkout gives them new times.
    def read(self, report, path):
        if report is None:
            return self.result(path, "no sign-off report to hold it to")
        if not os.path.isfile(path):
            return self.result(path, "missing")
        expected = report.inputs.get(self.signoff_name(path))
        if expected is None:
            return self.result(path, f"not read by sign-off of {report.name}")
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        if digest != expected:
            return self.result(path, f"not the file that sign-off of {report.name} read (sha256 differs)")
        if self.in_build(path) and os.stat(path).st_mtime_ns > report.mtime:
            return self.result(path, f"written again after sign-off of {report.name}")
        return self.result(path, "", f"as read by sign-off of {report.name}")

    def read_everywhere(self, report, path):
        self.read(report, path)
        for other in self.reports.values():
            if other not in (None, report) and self.signoff_name(path) in other.inputs:
                self.read(other, path)

    # Sign-off reads the DEF, not the netlist. The final stage writes the netlist from the same database
    # right after the DEF, so the netlist must be no older than that DEF and no newer than the report.
    def netlist(self, report, definition, path):
        if not self.read(report, definition):
            return self.result(path, "not from the DEF that sign-off read")
        if not os.path.isfile(path):
            return self.result(path, "missing")
        mtime = os.stat(path).st_mtime_ns
        if mtime < os.stat(definition).st_mtime_ns:
            return self.result(path, f"older than the DEF that sign-off of {report.name} read")
        if mtime > report.mtime:
            return self.result(path, f"written again after sign-off of {report.name}")
        return self.result(path, "", f"written with the DEF that sign-off of {report.name} read")

    def parasitics(self, report, path):
        if report is None:
            return self.result(path, "no sign-off report to hold it to")
        corner = os.path.basename(path).removesuffix(".spef")
        status = report.parasitics.get(corner)
        if status is None:
            return self.result(path, f"no {corner} parasitics in sign-off of {report.name}")
        if status != "pass":
            return self.result(path, f"{corner} parasitics {status} in sign-off of {report.name}")
        if not os.path.isfile(path):
            return self.result(path, "missing")
        if os.stat(path).st_mtime_ns > report.mtime:
            return self.result(path, f"written again after sign-off of {report.name}")
        return self.result(path, "", f"extracted by sign-off of {report.name}")


def main():
    parser = argparse.ArgumentParser(description="Hold each handed-off file to the sign-off run that read or wrote it.")
    parser.add_argument("--build", required=True, help="the build folder")
    parser.add_argument("--read", nargs="+", action="append", default=[], metavar=("REPORT", "FILE"),
                        help="files that the sign-off run of REPORT read")
    parser.add_argument("--netlist", nargs=3, action="append", default=[], metavar=("REPORT", "DEF", "NETLIST"),
                        help="a netlist written with the DEF that the sign-off run of REPORT read")
    parser.add_argument("--parasitics", nargs="+", action="append", default=[], metavar=("REPORT", "SPEF"),
                        help="SPEF files (named CORNER.spef) that the sign-off run of REPORT extracted")
    arguments = parser.parse_args()

    check = Check(arguments.build)
    for report_path, *_ in arguments.read + arguments.netlist + arguments.parasitics:
        check.report(report_path)
    for report_path, *paths in arguments.read:
        for path in paths:
            check.read_everywhere(check.report(report_path), path)
    for report_path, definition, path in arguments.netlist:
        check.netlist(check.report(report_path), definition, path)
    for report_path, *paths in arguments.parasitics:
        for path in paths:
            check.parasitics(check.report(report_path), path)

    if check.lines == 0:
        print("handoff check: no file to check")
        return 1
    print(f"handoff check: {check.lines - check.failed} of {check.lines} passed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
