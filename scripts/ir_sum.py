#!/usr/bin/env python3
import json
import math
import sys

LIMIT_PCT = 3.0
SHARES_PCT = {"rbd_top": 2.2, "rbd_slice": 0.8}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def drop_of(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(report, dict):
        fail(f"{path} is not a signoff report")
    name = report.get("top", report.get("name"))
    if name != level:
        fail(f"{path} is the report of {name}, not {level}")

    # The figure stands among the report's figures and under the ir check; both must agree.
    found = {}
    figures = report.get("figures")
    if isinstance(figures, dict) and "ir_drop_pct" in figures:
        found["figures"] = figures["ir_drop_pct"]
    ir_check = report.get("checks", {}).get("ir", {})
    if isinstance(ir_check, dict) and isinstance(ir_check.get("figures"), dict) and "ir_drop_pct" in ir_check["figures"]:
        value = ir_check["figures"]["ir_drop_pct"]
        # signoff 1.6 gives a check's figure as a record with its value.
        if isinstance(value, dict) and "value" in value:
            value = value["value"]
        found["checks.ir"] = value
    if not found:
        fail(f"{path} has no ir_drop_pct figure (ir not run: {'ir' in report.get('not_run', [])})")
    values = set()
    for where, value in found.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path}: ir_drop_pct under {where} is {value!r}, not a number")
        values.add(float(value))
    if len(values) > 1:
        fail(f"{path}: ir_drop_pct differs between {', '.join(found)}: {sorted(values)}")
    return values.pop(), ir_check.get("status", "unknown") if isinstance(ir_check, dict) else "unknown"


# A slice cell sees the top's drop to the slice pins and the slice's own, so the two add.
def main():
    if len(sys.argv) != 3:
        fail("usage: ir_sum.py REPORT_TOP REPORT_SLICE")
    total = 0.0
    for path, level in zip(sys.argv[1:], ("rbd_top", "rbd_slice")):
        drop, status = drop_of(path, level)
        total += drop
        print(f"{level} ir_drop_pct {drop:.3f} (share {SHARES_PCT[level]}%, signoff ir {status}) from {path}")
    print(f"sum ir_drop_pct {total:.3f}, limit {LIMIT_PCT}")
    if total > LIMIT_PCT:
        fail(f"IR drop of both levels {total:.3f}% is above {LIMIT_PCT}%")
    print(f"PASS IR drop of both levels {total:.3f}% within {LIMIT_PCT}%")


if __name__ == "__main__":
    main()
