#!/usr/bin/env python3
import sys
import tomllib


def sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    table = data.get("power", {}).get("sources")
    if not table:
        sys.exit(f"FAIL {path} has no [power.sources] table")
    return {net: sorted(tuple(point) for point in points) for net, points in table.items()}


config, written = sys.argv[1:3]
expected = sources(written)
found = sources(config)
faults = 0
for net in sorted(set(expected) | set(found)):
    if expected.get(net) != found.get(net):
        print(f"FAIL {net}: {len(found.get(net, []))} feed points in {config}, "
              f"{len(expected.get(net, []))} written by the floorplan in {written}")
        faults += 1
    else:
        print(f"PASS {net}: {len(found[net])} feed points match the floorplan")
sys.exit(1 if faults else 0)
