#!/usr/bin/env python3
"""The ECO'd top must be the signed-off frozen top, unchanged.

Stands in for the sign-off frozen check of the ECO'd top, which that check
cannot make when the layout equals its start. The DEF that the ECO'd top's
sign-off read, and the file itself, must match by SHA-256 the DEF that the
frozen top's sign-off read, and the frozen run must have passed.
"""
import hashlib
import json
import sys
from pathlib import Path


def fail(message):
    print(f"ECO TOP FAIL {message}")
    sys.exit(1)


def read_report(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def input_hash(report, path, name):
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or name not in inputs:
        fail(f"{path} lists no input {name}")
    return inputs[name]


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_eco_top.py FROZEN_REPORT FROZEN_DEF ECO_REPORT ECO_DEF")
    frozen_report_path, frozen_def, eco_report_path, eco_def = sys.argv[1:]
    frozen_report = read_report(frozen_report_path)
    eco_report = read_report(eco_report_path)

    if frozen_report.get("verdict") != "PASS":
        fail(f"the frozen top's sign-off ({frozen_report_path}) ended in {frozen_report.get('verdict')}")
    signed = input_hash(frozen_report, frozen_report_path, frozen_def)
    read = input_hash(eco_report, eco_report_path, eco_def)
    try:
        present = hashlib.sha256(Path(eco_def).read_bytes()).hexdigest()
    except OSError as error:
        fail(f"cannot read {eco_def}: {error.strerror}")

    for label, value in (("the ECO'd top's sign-off read", read), ("the file holds", present)):
        if value != signed:
            fail(f"{label} {eco_def} as {value[:12]}, the frozen top's sign-off read {frozen_def} as {signed[:12]}")
    print(f"ECO TOP PASS {eco_def} is the signed-off frozen top ({signed[:12]})")


if __name__ == "__main__":
    main()
