#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


# MASTERS BY FORMAT
def netlist_masters(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match.group(1) not in KEYWORDS:
            yield match.group(1)


def def_masters(path):
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                yield match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour.")
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    masters = def_masters(args.design) if args.design.endswith(".def") else netlist_masters(args.design)
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    others = {}
    for master in masters:
        match = FLAVOUR.search(master)
        if match and PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            others[master] = others.get(master, 0) + 1

    # REPORT
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL {args.level}: no standard cells in {args.design}")
        return 1
    print(f"{args.level}: {args.design}")
    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for key in ("R", "L", "SL"):
        print(f"{NAMES[key]:<8} {counts[key]:>8} {100.0 * counts[key] / total:>6.1f}%")
    print(f"{'total':<8} {total:>8}")
    aside = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
    print(f"not counted: {physical} tap, fill and decap cells; {aside or 'no macros or blocks'}")
    share = 100.0 * counts["SL"] / total
    if share > args.limit:
        print(f"FAIL {args.level}: SLVT share {share:.1f}% exceeds {args.limit:g}%")
        return 1
    print(f"PASS {args.level}: SLVT share {share:.1f}%, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
