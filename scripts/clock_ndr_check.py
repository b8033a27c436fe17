#!/usr/bin/env python3
"""Clock non-default rule through global route.

Reads the global-route log of flow/global_route.tcl and passes only when the clock tree gave
its rule to at least one net, every such net still has it after the repairs, and the router
never took a rule off a net (GRT-0273). A missing log or count line fails.
"""
import re
import sys

COUNT = re.compile(r"^clock NDR: (\d+) nets with a non-default rule before global route, (\d+) after$")


def check(path):
    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        return [f"cannot read {path}: {error}"]
    problems = []
    counts = [COUNT.match(line) for line in lines]
    counts = [match for match in counts if match]
    if len(counts) != 1:
        problems.append(f"{len(counts)} count lines in the log, expected 1")
    else:
        before, after = int(counts[0].group(1)), int(counts[0].group(2))
        if before == 0:
            problems.append("no net had a non-default rule before global route")
        if after != before:
            problems.append(f"{before} nets with the rule before global route, {after} after")
    lost = [line.split("lost on ", 1)[1] for line in lines if line.startswith("clock NDR: lost on ")]
    if lost:
        problems.append(f"rule lost on {len(lost)} nets: {' '.join(lost[:10])}")
    removed = [line for line in lines if "GRT-0273" in line]
    if removed:
        problems.append(f"{len(removed)} GRT-0273 lines (rule taken off by the router)")
    if counts and not problems:
        print(f"clock_ndr: {counts[0].group(1)} clock nets keep their non-default rule through global route")
    return problems


def main():
    if len(sys.argv) != 2:
        print("usage: clock_ndr_check.py GLOBAL_ROUTE_LOG")
        return 2
    problems = check(sys.argv[1])
    if problems:
        print("clock_ndr: FAIL (" + "; ".join(problems) + ")")
        return 1
    print("clock_ndr: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
