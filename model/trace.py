#!/usr/bin/env python3
"""Counterexample printer for rumur logs"""

import re
import sys

RULE = re.compile(r'^Rule "(.*)"(.*) fired\.$')
FIELD = re.compile(r"^([A-Za-z_][\w\[\].]*):(.*)$")


def read_trace(lines):
    steps = []
    error = None
    for line in lines:
        line = line.rstrip("\n")
        if error is None and ("Assertion failed" in line or "failed" in line and "invariant" in line
                              or "deadlock" in line.lower() or "liveness" in line and "failed" in line
                              or "read of undefined" in line):
            error = line.strip()
        match = RULE.match(line)
        if match:
            steps.append([match.group(1) + match.group(2), {}])
            continue
        match = FIELD.match(line)
        if match and steps:
            steps[-1][1][match.group(1)] = match.group(2)
    return error, steps


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: trace.py LOG [FIELD_PREFIX ...]")
    prefixes = sys.argv[2:]
    with open(sys.argv[1]) as log:
        error, steps = read_trace(log)
    if error is None:
        print("no counterexample in", sys.argv[1])
        return
    print(error)

    # Print one line a step, with the fields that changed
    for number, (rule, fields) in enumerate(steps, 1):
        shown = [f"{name}={value}" for name, value in fields.items()
                 if value != "Undefined" and (not prefixes or name.startswith(tuple(prefixes)))]
        print(f"{number:3d} {rule}")
        if shown:
            print("      " + " ".join(shown))


if __name__ == "__main__":
    main()
