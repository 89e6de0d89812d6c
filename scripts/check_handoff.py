#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


def finish(name):
    if faults:
        print(f"{name}: {len(faults)} faults")
        sys.exit(1)
    print(f"{name}: pass")


# LEF ABSTRACT
# Only the statements that an abstract of a block may hold are accepted. Any other line
# inside the macro is a fault, so that nothing in the file goes unread.
MACRO_SKIP = ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE")
PIN_SKIP = ("SHAPE", "ANTENNA")


def read_lef(path, macro):
    size = None
    pins = {}
    obstructions = {}
    inside = False
    pin = None
    group = None
    layer = None
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if not inside:
                if words[:2] == ["MACRO", macro]:
                    inside = True
                continue
            key = words[0]
            if key == "END" and len(words) == 2 and words[1] == macro:
                inside = False
                continue
            if pin is None and group is None:
                if key == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
                elif key == "OBS":
                    group = "obs"
                elif key not in MACRO_SKIP:
                    fail(f"{path}:{number}: not understood: {line.strip()}")
                continue
            if group == "obs":
                if key == "END":
                    group = None
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
                else:
                    fail(f"{path}:{number}: not understood in OBS: {line.strip()}")
                continue
            if key == "END" and len(words) == 2 and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "PORT":
                group = "port"
            elif key == "END" and group == "port":
                group = None
            elif key == "LAYER" and group == "port":
                layer = words[1]
            elif key == "RECT" and group == "port":
                pin["rects"].append((layer, tuple(float(value) for value in words[1:5])))
            elif not key.startswith(PIN_SKIP):
                fail(f"{path}:{number}: not understood in pin {pin['name']}: {line.strip()}")
    if size is None:
        fail(f"{path}: no macro {macro} with a SIZE")
    return size, pins, obstructions


def read_routed(path):
    die = None
    pins = {}
    supply = {}
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            words = line.split()
            if words[0] == "die":
                die = tuple(float(value) for value in words[1:5])
            elif words[0] == "pin":
                name, direction, use, layer = words[1:5]
                pin = pins.setdefault(name, {"direction": direction, "use": use, "rects": []})
                pin["rects"].append((layer, tuple(float(value) for value in words[5:9])))
            elif words[0] == "supply":
                supply.setdefault(words[1], []).append((words[2], tuple(float(value) for value in words[3:7])))
            else:
                fail(f"{path}:{number}: not understood: {line.strip()}")
    return die, pins, supply


def layer_map(lyt):
    # The LEF/DEF reader's map of the kit gives each metal its GDS layer.
    text = open(lyt).read()
    start = text.index("<lefdef>")
    found = {}
    for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text[start:]):
        found[name] = (int(layer), int(datatype))
    return found


def region(boxes, dbu):
    import klayout.db as db
    result = db.Region()
    for x0, y0, x1, y1 in boxes:
        result.insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    result.merge()
    return result


def check_abstract(args):
    size, lef_pins, obstructions = read_lef(args.lef, args.level)
    die, routed_pins, supply = read_routed(args.routed)
    dbu = 0.0005

    # OUTLINE
    width, height = die[2] - die[0], die[3] - die[1]
    if size and (abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3):
        fail(f"size {size[0]} x {size[1]} in the abstract, {width:.3f} x {height:.3f} in the layout")

    # PIN NAMES, DIRECTIONS AND USES
    for name in sorted(set(routed_pins) - set(lef_pins)):
        fail(f"pin {name} of the layout is missing from the abstract")
    for name in sorted(set(lef_pins) - set(routed_pins)):
        fail(f"pin {name} of the abstract is not in the layout")
    shared = sorted(set(lef_pins) & set(routed_pins))
    for name in shared:
        lef, routed = lef_pins[name], routed_pins[name]
        if lef["direction"] != routed["direction"]:
            fail(f"pin {name}: direction {lef['direction']} in the abstract, {routed['direction']} in the layout")
        if lef["use"] != routed["use"]:
            fail(f"pin {name}: use {lef['use']} in the abstract, {routed['use']} in the layout")

    # PIN LAYERS AND SHAPES
    for name in shared:
        lef_layers = sorted({layer for layer, _ in lef_pins[name]["rects"]})
        routed_layers = sorted({layer for layer, _ in routed_pins[name]["rects"]})
        if lef_layers != routed_layers:
            fail(f"pin {name}: layer {' '.join(lef_layers)} in the abstract, {' '.join(routed_layers)} in the layout")
            continue
        for layer in lef_layers:
            lef = region([rect for each, rect in lef_pins[name]["rects"] if each == layer], dbu)
            routed = region([rect for each, rect in routed_pins[name]["rects"] if each == layer], dbu)
            if not (routed - lef).is_empty():
                fail(f"pin {name} on {layer}: the layout's pin reaches outside the abstract's")
            if not (lef - routed).is_empty():
                fail(f"pin {name} on {layer}: the abstract's pin reaches outside the layout's")
    print(f"pins: {len(shared)} compared by name, direction, use, layer and shape")

    # SUPPLY PINS
    # Every supply wire on the pin layer is a pin of its net, so the level above can
    # join the grid anywhere along it.
    for net in sorted(supply):
        layers = {layer for layer, _ in supply[net]}
        if net not in lef_pins:
            fail(f"supply {net} has wires on {' '.join(sorted(layers))} but no pin in the abstract")
            continue
        for layer in sorted(layers):
            wires = region([rect for each, rect in supply[net] if each == layer], dbu)
            pins = region([rect for each, rect in lef_pins[net]["rects"] if each == layer], dbu)
            if not (wires - pins).is_empty():
                fail(f"supply {net} on {layer}: routed wires outside the abstract's pins: {(wires - pins).count()}")
            if not (pins - wires).is_empty():
                fail(f"supply {net} on {layer}: the abstract's pin lies off the routed wires")
        print(f"supply {net}: {len(supply[net])} wires on {' '.join(sorted(layers))} against "
              f"{len(lef_pins[net]['rects'])} pin shapes")
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND") and name not in supply:
            fail(f"supply pin {name} of the abstract has no routed wire on {args.supply_layer}")
    if not any(pin["use"] in ("POWER", "GROUND") for pin in lef_pins.values()):
        fail("the abstract has no supply pin")

    if not args.gds:
        print("obstructions: not compared, no layout given")
        return

    # OBSTRUCTIONS
    # Metal of the routed layout on a covered layer must lie under an obstruction or a
    # pin of the abstract. An open layer may carry pins and nothing else, because the
    # level above routes over the block there.
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.level)
    if top is None:
        fail(f"{args.gds}: no cell {args.level}")
        return
    dbu = layout.dbu
    gds_layers = layer_map(args.lyt)
    for layer in args.cover + args.open:
        index = layout.find_layer(*gds_layers[layer])
        if index is None:
            fail(f"{args.gds}: no {layer} layer")
            continue
        metal = db.Region(top.begin_shapes_rec(index))
        metal.merge()
        pins = region([rect for pin in lef_pins.values() for each, rect in pin["rects"] if each == layer], dbu)
        blocked = region(obstructions.get(layer, []), dbu)
        if layer in args.open and not blocked.is_empty():
            fail(f"{layer}: the abstract obstructs {blocked.area() * dbu * dbu:.1f} um2 of a layer the level above routes on")
        uncovered = metal - pins - blocked
        if not uncovered.is_empty():
            box = uncovered.bbox()
            fail(f"{layer}: {uncovered.area() * dbu * dbu:.3f} um2 of metal in {uncovered.count()} pieces lies "
                 f"outside the abstract's obstructions and pins, within ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) "
                 f"({box.right * dbu:.3f} {box.top * dbu:.3f})")
        print(f"{layer}: metal {metal.area() * dbu * dbu:.1f} um2, obstructions {blocked.area() * dbu * dbu:.1f} um2, "
              f"uncovered {uncovered.area() * dbu * dbu:.3f} um2")


# LIBERTY VIEW
def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            name = token
            position += 1
            if tokens[position] == ":":
                statement = []
                position += 1
                while tokens[position] != ";":
                    statement.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                items.append((name, " ".join(statement), None))
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    items.append((name, arguments, group()))
                else:
                    if tokens[position] == ";":
                        position += 1
                    items.append((name, arguments, None))
            else:
                raise ValueError(f"{path}: unexpected token {tokens[position]!r} after {name}")
        return items

    return group()


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, value):
    # Index below and fraction towards the next point, extrapolating at either end.
    if len(axis) == 1:
        return 0, 0.0
    for low in range(len(axis) - 1):
        if value <= axis[low + 1] or low == len(axis) - 2:
            return low, (value - axis[low]) / (axis[low + 1] - axis[low])


def lookup(table, templates, point):
    values = table["values"]
    if table["template"] == "scalar":
        return values[0][0]
    template = templates[table["template"]]
    variables = template["variables"]
    if not variables:
        return values[0][0]
    # A table may give its own index in place of its template's.
    axes = table["index"] or template["index"]
    first, second = variables[0], variables[1] if len(variables) > 1 else None
    row, row_fraction = interpolate(axes[0], point[first])
    if second is None:
        line = values[0]
        return line[row] + row_fraction * (line[row + 1] - line[row]) if len(line) > 1 else line[0]
    column, column_fraction = interpolate(axes[1], point[second])

    def at(i, j):
        return values[min(i, len(values) - 1)][min(j, len(values[0]) - 1)]

    low = at(row, column) + column_fraction * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + column_fraction * (at(row + 1, column + 1) - at(row + 1, column))
    return low + row_fraction * (high - low)


def read_liberty(path, cell_name):
    library = parse_liberty(path)
    top = [body for name, _, body in library if name == "library"]
    if not top:
        fail(f"{path}: no library group")
        return {}, {}
    templates = {}
    cell = None
    for name, arguments, body in top[0]:
        if name == "lu_table_template":
            variables, index = [], []
            for key, value, _ in body:
                if key.startswith("variable_"):
                    variables.append(value)
            for key, value, _ in body:
                if key.startswith("index_"):
                    index.append(numbers(value[0]))
            templates[arguments[0]] = {"variables": variables, "index": index}
        if name == "cell" and arguments == [cell_name]:
            cell = body
    if cell is None:
        fail(f"{path}: no cell {cell_name}")
        return templates, {}
    pins = {}

    def collect(body):
        for name, arguments, inner in body:
            if name == "bus":
                collect(inner)
            if name != "pin":
                continue
            arcs = []
            for key, _, group in inner:
                if key != "timing":
                    continue
                arc = {"tables": {}}
                for item, value, table in group:
                    if table is None:
                        arc[item] = value
                    else:
                        rows = [numbers(line) for line in
                                next(v for k, v, _ in table if k == "values")]
                        index = [numbers(v[0]) for k, v, _ in table if k.startswith("index_")]
                        arc["tables"][item] = {"template": value[0], "values": rows, "index": index}
                arcs.append(arc)
            capacitance = next((float(value) for key, value, group in inner
                                if key == "capacitance" and group is None), 0.0)
            pins[arguments[0]] = {"arcs": arcs, "capacitance": capacitance}

    collect(cell)
    return templates, pins


def design_derates(sdc):
    # The derates that the constraints set on every cell, which the level above applies
    # to the view's delays.
    derates = {}
    with open(sdc) as fh:
        for line in fh:
            found = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", line)
            if found:
                derates[found.group(1)] = float(found.group(2))
    for kind in ("early", "late"):
        if kind not in derates:
            fail(f"{sdc}: no {kind} cell derate for the whole design")
    return derates


def check_liberty(args):
    templates, pins = read_liberty(args.liberty, args.level)
    derates = design_derates(args.sdc)
    if faults:
        finish("liberty")
    figures = {}
    periods = {}
    bounded = set()
    load = None
    with open(args.ports) as fh:
        for number, line in enumerate(fh, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "period":
                periods[words[1]] = float(words[2])
            elif len(words) == 2 and words[0] == "load":
                load = float(words[1])
            elif len(words) == 2 and words[0] == "bounded":
                bounded.add(words[1])
            elif len(words) == 4 and words[0] in ("setup", "hold", "late", "early"):
                figures[tuple(words[:3])] = float(words[3])
            else:
                fail(f"{args.ports}:{number}: not understood: {line.strip()}")
    if not periods or load is None:
        fail(f"{args.ports}: no clock period or load")
        finish("liberty")

    # MINIMUM PERIOD
    # Reported, not judged: a level whose setup is open shows it here, and its miss
    # stands in signoff/pending.
    for clock, period in sorted(periods.items()):
        minimum = [arc["tables"]["rise_constraint"]["values"][0][0]
                   for arc in pins.get(clock, {"arcs": []})["arcs"] if arc.get("timing_type") == "minimum_period"]
        if not minimum:
            print(f"{clock}: no minimum period in the view")
        else:
            state = "over the period, setup is open" if minimum[0] > period else "within the period"
            print(f"{clock}: minimum period {minimum[0]:.1f} ps in the view, period {period:.1f} ps, {state}")

    # ARCS OF THE VIEW
    # The tables are read at zero slew, as the layout was timed with no driving cell, and
    # outputs at the compared load plus the pin's own capacitance. The view leaves the
    # derates to the level above, so its output delays are scaled by those of the
    # constraints here.
    view = {}
    for pin, entry in pins.items():
        for arc in entry["arcs"]:
            kind = arc.get("timing_type")
            clock = arc.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                value = max(lookup(arc["tables"][table], templates, point)
                            for table in ("rise_constraint", "fall_constraint") if table in arc["tables"])
                view[(kind.split("_")[0], pin, clock)] = value
            elif kind == "rising_edge":
                point = {"input_net_transition": 0.0,
                         "total_output_net_capacitance": load + entry["capacitance"]}
                delays = [lookup(arc["tables"][table], templates, point)
                          for table in ("cell_rise", "cell_fall") if table in arc["tables"]]
                if "sdf_cond" in arc:
                    view[("early", pin, clock)] = min(delays) * derates["early"]
                else:
                    view[("late", pin, clock)] = max(delays) * derates["late"]

    # An input that the constraints bound by set_max_delay alone has no clock edge to
    # count its setup from, so its arcs are listed and not compared.
    for pin in sorted(bounded):
        arcs = sorted(key[0] for key in view if key[1] == pin)
        print(f"not compared: {pin}, bounded by set_max_delay ({' '.join(arcs) or 'no arc'} in the view)")
    view = {key: value for key, value in view.items() if key[1] not in bounded}

    for key in sorted(set(figures) - set(view)):
        fail(f"{key[0]} of {key[1]} on {key[2]}: the layout has a path, the view has no arc")
    for key in sorted(set(view) - set(figures)):
        fail(f"{key[0]} of {key[1]} on {key[2]}: the view has an arc, the layout has no path")
    worst = {}
    for key in sorted(set(view) & set(figures)):
        difference = view[key] - figures[key]
        if abs(difference) > abs(worst.get(key[0], (0.0, None))[0]):
            worst[key[0]] = (difference, key[1])
        if abs(difference) > args.tolerance:
            fail(f"{key[0]} of {key[1]} on {key[2]}: {view[key]:.1f} ps in the view, "
                 f"{figures[key]:.1f} ps in the layout")
    for kind in ("setup", "hold", "late", "early"):
        count = sum(1 for key in view if key[0] == kind and key in figures)
        difference, pin = worst.get(kind, (0.0, "-"))
        print(f"{kind}: {count} arcs compared, largest difference {difference:+.2f} ps at {pin}")


# MANIFEST
def check_view(kind, path, level):
    if kind == "gds":
        import klayout.db as db
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        return tops == [level], f"top cells {tops}"
    patterns = {
        "lef": rf"^MACRO {level}\s*$",
        "liberty": rf'^\s*cell \("?{level}"?\)',
        "netlist": rf"^module {level}\b",
        "spef": rf'^\*DESIGN "?{level}"?\s*$',
        "sdc": r"^create_clock ",
    }
    with open(path, errors="replace") as fh:
        head = fh.read(1 << 20) if kind == "spef" else fh.read()
    found = re.search(patterns[kind], head, flags=re.M)
    return found is not None, f"no line matching {patterns[kind]!r}"


def check_manifest(args):
    rows = []
    for entry in args.view:
        kind, name = entry.split("=", 1)
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{name}: missing or empty")
            continue
        good, reason = check_view(kind, path, args.level)
        if not good:
            fail(f"{name}: not a {kind} view of {args.level}: {reason}")
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as fh:
            for block in iter(lambda: fh.read(1 << 20), b""):
                digest.update(block)
        rows.append((kind, name, os.path.getsize(path), digest.hexdigest()))
    if faults:
        return
    with open(os.path.join(args.dir, "manifest.txt"), "w") as fh:
        fh.write(f"# hand-off views of {args.level}, written by scripts/check_handoff.py\n")
        for kind, name, size, digest in rows:
            fh.write(f"{kind:8} {name:28} {size:>12} {digest}\n")
    print(f"manifest: {len(rows)} views of {args.level}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    abstract = commands.add_parser("abstract")
    abstract.add_argument("--level", required=True)
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--routed", required=True)
    abstract.add_argument("--supply-layer", required=True)
    abstract.add_argument("--gds")
    abstract.add_argument("--lyt")
    abstract.add_argument("--cover", nargs="*", default=[])
    abstract.add_argument("--open", nargs="*", default=[])

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--level", required=True)
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--ports", required=True)
    liberty.add_argument("--sdc", required=True)
    liberty.add_argument("--tolerance", type=float, required=True)

    manifest = commands.add_parser("manifest")
    manifest.add_argument("--level", required=True)
    manifest.add_argument("--dir", required=True)
    manifest.add_argument("--view", action="append", required=True)

    args = parser.parse_args()
    {"abstract": check_abstract, "liberty": check_liberty, "manifest": check_manifest}[args.command](args)
    finish(args.command)


if __name__ == "__main__":
    main()
