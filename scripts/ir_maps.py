#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
import tomllib

NETS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def limits_of(config_path):
    config = load(config_path)
    if "include" not in config:
        fail(f"{config_path} names no limits file")
    return config, load(config["include"])


# FEED POINTS AND FIXED POWERS
def feeds(args):
    config, limits = limits_of(args.config)
    sources = config.get("power", {}).get("sources", {})
    os.makedirs(args.out, exist_ok=True)
    for net, volts in zip(NETS, (args.supply, 0.0)):
        points = sources.get(net)
        if not points:
            fail(f"no feed point for {net} in [power.sources] of {args.config}")
        with open(os.path.join(args.out, f"{net}.vsrc"), "w") as handle:
            for point in points:
                if len(point) != 3 or point[0] != "M9":
                    fail(f"{net} feed point {point} in {args.config} is not [\"M9\", x, y]")
                handle.write(f"{point[1]:.3f}, {point[2]:.3f}, {args.size:.3f}, {volts:.3f}\n")
        print(f"{net}: {len(points)} feed points")

    macros = limits.get("power", {}).get("macro_mw", {})
    if not macros:
        fail(f"no macro_mw in [power] of {config['include']}")
    with open(os.path.join(args.out, "macros.tsv"), "w") as handle:
        handle.write("master\twatts\n")
        for master, milliwatts in sorted(macros.items()):
            handle.write(f"{master}\t{milliwatts / 1e3:.6f}\n")
            print(f"{master}: {milliwatts} mW")


# SUMMARY
# A missing row of either net in any window fails the summary, and a drop over the limit
# is only reported. Every rail must stay within 3% at 1.25 times virus power, and a
# tile's figure also counts the top's drop where the tile stands.
REQUIRED_PCT = 3.0
REQUIRED_SCALE = 1.25


def read_rows(path, delimiter="\t"):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter=delimiter))


def draw(args, instance, window, net, die, limit_mv):
    stem = os.path.join(args.dir, window, f"{instance}_{net}")
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_map.py"),
               f"{stem}.csv", f"{stem}.png", "--die", *die.split(), "--range", "0", f"{limit_mv:.3f}",
               "--label", net]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        return f"no map of {net}: {result.stderr.strip() or result.stdout.strip()}"
    return None


def report(args):
    limit_pct = {level: limits_of(path)[1].get("limits", {}).get("ir_drop_pct")
                 for level, path in (("lane", args.lane_config), ("estampie", args.top_config))}
    for level, pct in limit_pct.items():
        if pct is None:
            fail(f"no ir_drop_pct in the limits of {level}")

    found = {}
    for window in args.window:
        for level in ("lane", "estampie"):
            path = os.path.join(args.dir, window, f"{level}_results.tsv")
            if not os.path.exists(path):
                continue
            for row in read_rows(path):
                found[(row["instance"], row["window"], row["net"])] = row

    # The top's drop where each tile stands, which adds to the tile's own.
    parent = {}
    for window in args.window:
        for net in NETS:
            path = os.path.join(args.dir, window, f"estampie_{net}.csv")
            if os.path.exists(path):
                for row in read_rows(path, ","):
                    if row["master"] == "lane":
                        parent[(row["instance"], window, net)] = float(row["drop_mv"])

    supply_mv = 1e3 * args.supply
    columns = ("instance", "window", "rail", "worst_mv", "worst_pct", "limit_mv", "limit_pct",
               "state", "x1.25_mv", "x1.25_pct", "bump_x1.25_pct", "required_pct", "state_x1.25",
               "x_um", "y_um", "cell", "power_mw", "top_at_tile_mv", "layout")
    lines = []
    missing = []
    for instance in args.instance:
        level = "estampie" if instance == "estampie" else "lane"
        limit = limit_pct[level]
        for window in args.window:
            rows = [found.get((instance, window, net)) for net in NETS]
            if None in rows:
                reason = args.reason.get(instance, "no result") if args.reason else "no result"
                missing.append(f"{instance} {window}: {reason}")
                lines.append(dict(instance=instance, window=window, rail="-", worst_mv="-",
                                  worst_pct="-", limit_mv=f"{supply_mv * limit / 100:.2f}",
                                  limit_pct=f"{limit:.2f}", state="missing",
                                  **{"x1.25_mv": "-", "x1.25_pct": "-", "bump_x1.25_pct": "-",
                                     "required_pct": f"{REQUIRED_PCT:.2f}", "state_x1.25": "missing"},
                                  x_um="-", y_um="-", cell="-", power_mw="-", top_at_tile_mv="-",
                                  layout="-"))
                continue
            if not args.no_maps:
                for net, row in zip(NETS, rows):
                    fault = draw(args, instance, window, net, row["die_um"], supply_mv * limit / 100)
                    if fault:
                        missing.append(f"{instance} {window}: {fault}")
            row = max(rows, key=lambda item: float(item["worst_mv"]))
            drop = float(row["worst_mv"])
            pct = 100 * drop / supply_mv
            above = parent.get((instance, window, row["net"]))
            scaled = REQUIRED_SCALE * drop
            from_bump = REQUIRED_SCALE * (drop + (above or 0.0))
            if level == "lane" and above is None:
                from_bump_text = "-"
                scaled_state = "no top"
            else:
                from_bump_text = f"{100 * from_bump / supply_mv:.3f}"
                scaled_state = "over" if 100 * from_bump / supply_mv > REQUIRED_PCT else "within"
            lines.append(dict(instance=instance, window=window, rail=row["net"],
                              worst_mv=f"{drop:.3f}", worst_pct=f"{pct:.3f}",
                              limit_mv=f"{supply_mv * limit / 100:.2f}", limit_pct=f"{limit:.2f}",
                              state="over" if pct > limit else "within",
                              **{"x1.25_mv": f"{scaled:.3f}", "x1.25_pct": f"{100 * scaled / supply_mv:.3f}",
                                 "bump_x1.25_pct": from_bump_text, "required_pct": f"{REQUIRED_PCT:.2f}",
                                 "state_x1.25": scaled_state},
                              x_um=f"{float(row['x_um']):.2f}", y_um=f"{float(row['y_um']):.2f}",
                              cell=row["cell"], power_mw=f"{float(row['power_mw']):.2f}",
                              top_at_tile_mv="-" if above is None else f"{above:.3f}",
                              layout=row["layout"]))

    with open(os.path.join(args.dir, "summary.tsv"), "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for line in lines:
            handle.write("\t".join(line[column] for column in columns) + "\n")
    widths = {column: max(len(column), *(len(line[column]) for line in lines)) for column in columns}
    text = ["  ".join(column.ljust(widths[column]) for column in columns)]
    text += ["  ".join(line[column].ljust(widths[column]) for column in columns) for line in lines]
    with open(os.path.join(args.dir, "summary.rpt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))

    for line in lines:
        if line["state"] == "over":
            print(f"OVER {line['instance']} {line['window']}: {line['worst_pct']}% on {line['rail']} "
                  f"against {line['limit_pct']}%")
    for line in lines:
        if line["state_x1.25"] == "over":
            print(f"OVER {line['instance']} {line['window']} at 1.25 times virus power: "
                  f"{line['bump_x1.25_pct']}% on {line['rail']} against {line['required_pct']}%")
    for item in missing:
        print(f"FAIL {item}")
    over = [line for line in lines if "over" in (line["state"], line["state_x1.25"])]
    if missing or over:
        print(f"IR MAPS FAIL: {len(over)} of {len(lines)} maps over a limit, {len(missing)} missing")
        sys.exit(1)
    print(f"IR MAPS PASS {len(lines)} maps")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("feeds", help="feed points and fixed macro powers of the top")
    command.add_argument("--config", required=True)
    command.add_argument("--supply", type=float, required=True)
    command.add_argument("--size", type=float, required=True, help="side of a feed square in um")
    command.add_argument("--out", required=True)
    command = commands.add_parser("report", help="maps and worst drop of every instance and window")
    command.add_argument("--dir", required=True)
    command.add_argument("--lane-config", required=True)
    command.add_argument("--top-config", required=True)
    command.add_argument("--supply", type=float, required=True)
    command.add_argument("--window", action="append", required=True)
    command.add_argument("--instance", action="append", required=True)
    command.add_argument("--no-maps", action="store_true", help="the table alone")
    command.add_argument("--reason", action="append", type=lambda text: text.split("=", 1),
                         help="INSTANCE=why its maps are missing")
    args = parser.parse_args()
    if args.command == "report" and args.reason:
        args.reason = dict(args.reason)
    {"feeds": feeds, "report": report}[args.command](args)


if __name__ == "__main__":
    main()
