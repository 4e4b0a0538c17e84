#!/usr/bin/env python3
"""Equivalence verdict"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="JSON report of the checker")
    parser.add_argument("--status", type=int, required=True, help="exit status of the checker")
    parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
    args = parser.parse_args()

    # Read the report, which a crash or a refused job may leave missing
    path = Path(args.report)
    if not path.is_file():
        print(f"equivalence: FAILED, {path} is missing (exit status {args.status})")
        sys.exit(1)
    report = json.loads(path.read_text())
    verdict = report.get("verdict", "none")
    comparison = report.get("comparison", {})
    compared = comparison.get("compare_points_compared", 0)
    differences = comparison.get("differences", [])
    wall = report.get("resources", {}).get("wall_s", 0.0)
    print(f"equivalence: {verdict} (exit status {args.status}) in {wall:.0f} s, "
          f"{compared} of {comparison.get('compare_points_comparable', 0)} compare points")
    for line in report.get("assumes", []):
        print(f"equivalence: assumes {line}")

    # Accept a proof only with every point compared
    if args.expect == "equivalent":
        passed = (args.status == 0 and report.get("exit_code") == 0 and verdict == "EQUIVALENT"
                  and compared > 0 and compared == comparison.get("compare_points_comparable"))
    else:
        passed = args.status == 1 and report.get("exit_code") == 1 and verdict == "NOT-EQUIVALENT"
    for difference in differences[:4]:
        print(f"equivalence: difference {json.dumps(difference)[:300]}")
    if report.get("why"):
        print(f"equivalence: {report['why']}")
    if not passed:
        print(f"equivalence: FAILED, the {'netlist' if args.expect == 'equivalent' else 'faulty netlist'} "
              f"was expected to be {args.expect}")
        sys.exit(1)
    print(f"equivalence: passed, {args.expect} as expected")


if __name__ == "__main__":
    main()
