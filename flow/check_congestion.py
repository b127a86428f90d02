#!/usr/bin/env python3
"""Fail when a global route's congestion report lists any gcell edge over its capacity."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="database that the global route wrote")
    parser.add_argument("report", help="congestion report of the last global route")
    args = parser.parse_args()

    # The router writes its report only where an edge is over capacity, and the flow clears old reports
    # before the stage, so a finished route without a report has none.
    if not Path(args.routed).exists():
        sys.exit(f"congestion: no routed database {args.routed}, so the global route is unjudged")
    path = Path(args.report)
    if not path.exists():
        print(f"congestion: no report beside {Path(args.routed).name}, so no gcell edge is over capacity")
        return
    text = path.read_text()
    overflows = [int(tracks) for tracks in re.findall(r"congestion:(\d+)", text)]
    if text.count("violation type") != len(overflows):
        sys.exit(f"congestion: {path} has entries without an overflow figure")
    print(f"congestion: {sum(overflows)} tracks over capacity on {len(overflows)} gcell edges ({path.name})")
    if overflows:
        sys.exit(1)


if __name__ == "__main__":
    main()
