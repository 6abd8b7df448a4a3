#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handoff_rc.py : corner scaling of the hand-off SPEFs
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

SCALES = {"slow": 1.12, "typical": 1.0, "fast": 0.88}
HEADER = re.compile(r"^\*(DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW)\b")


def read_spef(path):
    unit = None
    body = []
    for line in path.read_text().splitlines():
        match = re.match(r"^\*C_UNIT\s+(\S+)\s+(\S+)", line)
        if match:
            if unit is not None:
                raise ValueError(f"{path}: more than one *C_UNIT line")
            unit = (float(match.group(1)), match.group(2))
        elif not HEADER.match(line):
            body.append(line)
    if unit is None:
        raise ValueError(f"{path}: no *C_UNIT line")
    return unit, body


def main(argv=None):
    parser = argparse.ArgumentParser(description="check the corner scaling of hand-off SPEFs")
    parser.add_argument("folder", help="hand-off folder with DESIGN_slow.spef, DESIGN_typical.spef, DESIGN_fast.spef")
    parser.add_argument("--design", default="otdoa_rx")
    args = parser.parse_args(argv)

    folder = Path(args.folder)
    try:
        files = {corner: read_spef(folder / f"{args.design}_{corner}.spef") for corner in SCALES}
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    failures = 0
    (nominal, unit), body = files["typical"]
    for corner, scale in SCALES.items():
        (value, corner_unit), corner_body = files[corner]
        ratio = value / nominal
        good = abs(ratio - scale) < 1e-9 and corner_unit == unit and corner_body == body
        failures += not good
        print(f"{'pass' if good else 'FAIL'} {corner:8s} *C_UNIT {value:g} {corner_unit}, "
              f"{ratio:.4f} times typical (expected {scale}), "
              f"{'same' if corner_body == body else 'different'} values otherwise")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
