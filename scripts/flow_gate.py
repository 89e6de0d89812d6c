#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("ss", "ff")


def read_pending(path):
    keys = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise SystemExit(f"FAIL {path}:{number} has a key without a reason")
        keys.append(fields[0])
    return keys


def read_figures(path, pattern):
    text = Path(path).read_text()
    figures = {}
    for line in text.splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(pattern, line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


# A row keyed "flow-gate/ITEM" lists a miss of the flow's own reading alone, where
# sign-off meets the same item and would fail a row under its own key.
GATE_PREFIX = "flow-gate/"


def listed(item, keys):
    found = []
    for key in keys:
        pattern = key[len(GATE_PREFIX):] if key.startswith(GATE_PREFIX) else key
        if fnmatch.fnmatchcase(item, pattern):
            found.append(key)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", action="append", required=True)
    args = parser.parse_args()

    keys = read_pending(args.pending)
    faults = 0
    for level in args.level:
        reports = Path(args.build) / level / "reports"
        checks = []

        # ROUTER MARKERS
        summary = reports / "eco_summary.rpt"
        if not summary.exists():
            print(f"FAIL {level}: {summary} is missing")
            faults += 1
            continue
        figures = read_figures(summary, r"(router_markers)\s+(\d+)")
        if "router_markers" not in figures:
            print(f"FAIL {level}: no router_markers line in {summary}")
            faults += 1
            continue
        checks.append((f"{level}:routing", figures["router_markers"], "router markers", 0))

        # SLACK
        for mode in MODES:
            for corner in CORNERS:
                path = reports / f"eco_{mode}_{corner}_timing.rpt"
                if not path.exists():
                    print(f"FAIL {level}: {path} is missing")
                    faults += 1
                    continue
                figures = read_figures(path, r"(wns|tns|hold_wns|hold_tns)\s+(-?[0-9.]+)")
                if set(figures) != {"wns", "tns", "hold_wns", "hold_tns"}:
                    print(f"FAIL {level}: {path} lacks a figure or has a line that is not one")
                    faults += 1
                    continue
                checks.append((f"{level}:slack:setup/{mode}/{corner}", -figures["wns"],
                               f"setup {figures['wns']:.1f} ps", 0))
                checks.append((f"{level}:slack:hold/{mode}/{corner}", -figures["hold_wns"],
                               f"hold {figures['hold_wns']:.1f} ps", 0))

        for item, excess, text, limit in checks:
            if excess <= limit:
                print(f"PASS   {item}: {text}")
            elif listed(item, keys):
                print(f"LISTED {item}: {text} (signoff/pending {', '.join(listed(item, keys))})")
            else:
                print(f"FAIL   {item}: {text}, not listed in signoff/pending")
                faults += 1

    if faults:
        print(f"FLOW GATE FAIL: {faults} miss(es)")
        return 1
    print("FLOW GATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
