#!/usr/bin/env python3
"""Add the static IR drop of both levels and judge the sum against 3% of the supply.

Sign-off judges each level's drop on its own (at most 5%). The floorplan shares 3% between the levels: 1.5% at the
top and 1.5% in the partition. A partition's registers see the top's drop at its supply pins plus its own, so the
sum of the two sign-off figures (ir_drop_pct in each run's report.json) must stay under 3%. Each level must also stay
within its own 1.5% share.

    ir_sum.py PARTITION_REPORT TOP_REPORT

A missing report, a run without the figure, or a figure that is not a number fails.
"""

import json
import math
import sys
from pathlib import Path

SUM_LIMIT_PCT = 3.0
SHARE_LIMIT_PCT = 1.5


def fail(message):
    print(f"ir_sum: FAIL {message}")
    sys.exit(1)


def figure(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        fail(f"cannot read {path}: {error}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value) or value < 0:
        fail(f"{path} has no ir_drop_pct figure (the run left out the ir check?)")
    return float(value), report.get("name", path.parent.name)


def main(arguments):
    if len(arguments) != 2:
        fail("usage: ir_sum.py PARTITION_REPORT TOP_REPORT")
    failures = []
    values = []
    for level, path in zip(("partition", "top"), arguments):
        value, name = figure(path)
        values.append(value)
        state = "pass" if value <= SHARE_LIMIT_PCT else "FAIL"
        if state == "FAIL":
            failures.append(f"{level} {value:.4f}% over its {SHARE_LIMIT_PCT}% share")
        print(f"ir_sum: {level} {name}: {value:.4f}% of the supply, share {SHARE_LIMIT_PCT}%: {state}")
    total = sum(values)
    state = "pass" if total <= SUM_LIMIT_PCT else "FAIL"
    if state == "FAIL":
        failures.append(f"sum {total:.4f}% over {SUM_LIMIT_PCT}%")
    print(f"ir_sum: both levels {total:.4f}% of the supply against {SUM_LIMIT_PCT}%: {state}")
    if failures:
        fail("; ".join(failures))
    print("ir_sum: PASS")


if __name__ == "__main__":
    main(sys.argv[1:])
