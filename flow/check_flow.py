#!/usr/bin/env python3
"""Fail the flow through global placement on the faults that CI stops for."""

import argparse
import re
import sys
from pathlib import Path

REQUIRED = {
    "illegal_macros": lambda value: value == 0,
    "unconnected_supplies": lambda value: value == 0,
    "placement_legal": lambda value: value == 1,
    "macros": lambda value: value == 18,
}


def read_summary(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
        elif line.strip():
            raise ValueError(f"{path}: unreadable line '{line}'")
    return figures


def read_patterns(path):
    patterns = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fault, expression = line.split("\t", 1)
        patterns.append((fault, re.compile(expression)))
    if not patterns:
        raise ValueError(f"{path}: no patterns")
    return patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--check-setup", required=True, help="the timer's setup check report")
    parser.add_argument("--patterns", required=True, help="fault name, a tab and a regular expression, a line each")
    parser.add_argument("--logs", nargs="*", default=[], help="log files or folders of logs")
    args = parser.parse_args()

    faults = []
    try:
        figures = read_summary(args.summary)
        patterns = read_patterns(args.patterns)
    except (OSError, ValueError) as error:
        print(f"flow check: {error}")
        sys.exit(1)

    for key, good in REQUIRED.items():
        if key not in figures:
            faults.append(f"the summary has no {key}")
        elif not good(figures[key]):
            faults.append(f"{key} is {figures[key]:g}")

    files = [Path(args.check_setup)]
    for entry in args.logs:
        path = Path(entry)
        if path.is_dir():
            files += sorted(path.glob("*.log"))
        else:
            files.append(path)
    for path in files:
        if not path.exists():
            faults.append(f"{path} is missing")
            continue
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            for fault, expression in patterns:
                if expression.search(line):
                    faults.append(f"{fault}: {path.name}:{number}: {line.strip()}")

    for fault in faults:
        print("FAIL", fault)
    if faults:
        print(f"flow check: {len(faults)} faults")
        sys.exit(1)
    print("flow check: pass ({})".format(", ".join(f"{k} {figures[k]:g}" for k in sorted(figures))))


if __name__ == "__main__":
    main()
