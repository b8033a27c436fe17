#!/usr/bin/env python3
"""Clock non-default rule through global route.

Reads the global-route log of flow/global_route.tcl and passes only when the clock tree gave
its rule to at least one net and every such net still has it after the repairs. The logs of
the later stages that route globally again (the route stage's antenna repair, the ECO's
incremental routes) are read too: in none of them may the router take a rule off a net
(GRT-0273). A missing log or count line fails.
"""
import re
import sys

COUNT = re.compile(r"^clock NDR: (\d+) nets with a non-default rule before global route, (\d+) after$")


def read_lines(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read().splitlines()


def removals(path, lines):
    found = [line for line in lines if "GRT-0273" in line]
    if found:
        return [f"{len(found)} GRT-0273 lines in {path} (rule taken off by the router)"]
    return []


def check(path, later):
    try:
        lines = read_lines(path)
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
    problems += removals(path, lines)
    for other in later:
        try:
            problems += removals(other, read_lines(other))
        except OSError as error:
            problems.append(f"cannot read {other}: {error}")
    if counts and not problems:
        after = " and no later global route took one off" if later else ""
        print(f"clock_ndr: {counts[0].group(1)} clock nets keep their non-default rule through global route{after}")
    return problems


def main():
    if len(sys.argv) < 2:
        print("usage: clock_ndr_check.py GLOBAL_ROUTE_LOG [LATER_STAGE_LOG...]")
        return 2
    problems = check(sys.argv[1], sys.argv[2:])
    if problems:
        print("clock_ndr: FAIL (" + "; ".join(problems) + ")")
        return 1
    print("clock_ndr: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
