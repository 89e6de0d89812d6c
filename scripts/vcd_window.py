#!/usr/bin/env python3
import argparse
import os
import re
import sys

UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")
SCALARS = frozenset("01xzXZ")
VECTORS = frozenset("bBrR")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    verdict = "no verdict"
    with open(path) as log:
        for line in log:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = int(match.group(2))
            elif line.startswith("BENCH FAIL") and not verdict.startswith("BENCH FAIL"):
                verdict = line.strip()
            elif line.startswith("BENCH PASS"):
                verdict = "BENCH PASS"
    return figures, verdict


# A window is one or more spans, each from one figure of the bench to another.
def parse_window(text):
    name, _, spans = text.partition("=")
    pairs = [span.split(":") for span in spans.split(",")] if spans else []
    if not name or not pairs or any(len(pair) != 2 or not all(pair) for pair in pairs):
        fail(f"window {text!r} is not NAME=FROM:TO[,FROM:TO]")
    return name, pairs


def read_header(dump):
    scopes = []
    declarations = {}   # scope -> $var lines
    codes = {}          # code -> scopes that declare it
    tick_ns = None
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + next(dump).strip()
            match = re.fullmatch(r"(\d+)\s*([a-z]+)", text.replace("$end", "").strip())
            if not match or match.group(2) not in UNITS_NS:
                fail(f"unreadable timescale {text!r}")
            tick_ns = int(match.group(1)) * UNITS_NS[match.group(2)]
            timescale = f"{match.group(1)} {match.group(2)}"
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            scope = ".".join(scopes)
            declarations.setdefault(scope, []).append(line)
            codes.setdefault(words[3], set()).add(scope)
        elif words[0] == "$enddefinitions":
            break
    if tick_ns is None:
        fail("the dump has no timescale")
    return declarations, codes, tick_ns, timescale


def write_header(handle, scope, declarations, timescale):
    levels = scope.split(".")
    handle.write(f"$timescale {timescale} $end\n")
    handle.writelines(f"$scope module {level} $end\n" for level in levels)
    handle.writelines(declarations)
    handle.writelines("$upscope $end\n" for _ in levels)
    handle.write("$enddefinitions $end\n")


class Window:
    """The spans of one window and the files of its scopes."""

    def __init__(self, name, spans, tick_ns, handles, scope_codes):
        self.name = name
        self.spans = [(round(start / tick_ns), round(end / tick_ns)) for start, end in spans]
        self.handles = handles          # one file a scope
        self.scope_codes = scope_codes  # the codes of each scope
        self.buffers = [[] for _ in handles]
        self.changes = [0] * len(handles)
        self.index = 0
        self.inside = False
        self.shift = -self.spans[0][0]
        self.written = None
        self.at_close = None

    def boundary(self):
        if self.index == len(self.spans):
            return None
        start, end = self.spans[self.index]
        return end if self.inside else start

    def stamp(self, time):
        if time != self.written:
            for buffer in self.buffers:
                buffer.append(f"#{time}\n")
            self.written = time

    def flush(self):
        for handle, buffer in zip(self.handles, self.buffers):
            handle.write("".join(buffer))
            buffer.clear()

    # The first span starts from every value. A later span writes only the values that
    # differ from the close of the one before, so each joint adds one edge at most.
    def open(self, values):
        self.stamp(self.spans[self.index][0] + self.shift)
        first = self.at_close is None
        for buffer, codes in zip(self.buffers, self.scope_codes):
            if first:
                buffer.append("$dumpvars\n")
            for code in codes:
                line = values.get(code)
                if line is not None and (first or self.at_close.get(code) != line):
                    buffer.append(line)
            if first:
                buffer.append("$end\n")
        self.inside = True

    def close(self, values):
        end = self.spans[self.index][1]
        self.stamp(end + self.shift)
        self.at_close = dict(values)
        self.inside = False
        self.flush()
        self.index += 1
        if self.index < len(self.spans):
            self.shift += end - self.spans[self.index][0]

    def advance(self, time, values):
        while self.boundary() is not None and time >= self.boundary():
            if self.inside:
                self.close(values)
            else:
                self.open(values)


def main():
    parser = argparse.ArgumentParser(description="Cut a value change dump into windows, a file per scope.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="simulation log with the FIGURE lines")
    parser.add_argument("--window", action="append", required=True, help="NAME=FROM:TO[,FROM:TO]")
    parser.add_argument("--scope", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures, verdict = read_figures(args.log)
    print(f"bench: {verdict}")

    # WINDOWS
    wanted = {}
    missing = {}
    for text in args.window:
        name, pairs = parse_window(text)
        absent = [figure for pair in pairs for figure in pair if figure not in figures]
        if absent:
            missing[name] = absent
            continue
        spans = [(figures[start], figures[end]) for start, end in pairs]
        ends = [time for span in spans for time in span]
        if any(later <= earlier for earlier, later in zip(ends, ends[1:])):
            fail(f"window {name}: spans {spans} are not in order")
        wanted[name] = spans

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "windows.tsv"), "w") as table:
        table.write("window\tstatus\tspans_ns\tlength_ns\tbench\n")
        for name, spans in wanted.items():
            text = ",".join(f"{start}:{end}" for start, end in spans)
            length = sum(end - start for start, end in spans)
            table.write(f"{name}\tcut\t{text}\t{length}\t{verdict}\n")
        for name, absent in missing.items():
            table.write(f"{name}\tmissing\tno figure {' '.join(absent)}\t0\t{verdict}\n")
            print(f"window {name}: no figure {', '.join(absent)} in {args.log}")
    if missing:
        fail(f"window {', '.join(missing)} cannot be cut: no figure in {args.log}")

    with open(args.vcd) as dump:
        declarations, codes, tick_ns, timescale = read_header(dump)
        for scope in args.scope:
            if scope not in declarations:
                fail(f"scope {scope} has no signals in {args.vcd}")
        owners = {}
        for code, scopes in codes.items():
            kept = [args.scope.index(scope) for scope in args.scope if scope in scopes]
            if kept:
                owners[code] = kept
        scope_codes = [[code for code, kept in owners.items() if index in kept]
                       for index in range(len(args.scope))]

        windows = []
        for name, spans in wanted.items():
            os.makedirs(os.path.join(args.out, name), exist_ok=True)
            handles = []
            for scope in args.scope:
                path = os.path.join(args.out, name, scope.split(".")[-1] + ".vcd")
                handles.append(open(path, "w", buffering=1 << 22))
                write_header(handles[-1], scope, declarations[scope], timescale)
            windows.append(Window(name, spans, tick_ns, handles, scope_codes))

        # VALUE CHANGES
        # The loop runs once a line of a dump of some 10^8 lines, so each kept signal maps
        # straight to the buffers of the windows that are open, and that map is rebuilt
        # only where a span opens or closes.
        values = {}
        time = 0
        boundary = min(window.boundary() for window in windows)
        active = []
        routes = dict.fromkeys(owners, ())
        counters = {}
        for line in dump:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if time >= boundary:
                    for window in windows:
                        window.advance(time, values)
                    active = [window for window in windows if window.inside]
                    routes = {code: tuple(window.buffers[index].append for window in active
                                          for index in kept)
                              for code, kept in owners.items()}
                    counters = {code: tuple((window.changes, index) for window in active
                                            for index in kept)
                                for code, kept in owners.items()}
                    following = [window.boundary() for window in windows
                                 if window.boundary() is not None]
                    boundary = min(following) if following else float("inf")
                for window in active:
                    window.flush()
                    window.stamp(time + window.shift)
                continue
            if head in SCALARS:
                code = line[1:-1]
            elif head in VECTORS:
                code = line[line.find(" ") + 1:-1]
                if " " not in line:
                    fail(f"unparsed line {line.strip()!r}")
            elif head == "$" or line == "\n":
                continue
            else:
                fail(f"unparsed line {line.strip()!r}")
            appends = routes.get(code)
            if appends is None:
                continue
            previous = values.get(code)
            values[code] = line
            if appends:
                # A line that restates a value, as a dump's own $dumpvars does, is no change.
                if previous is not None and previous != line:
                    for changes, index in counters[code]:
                        changes[index] += 1
                for append in appends:
                    append(line)

    for window in windows:
        window.flush()
        for handle in window.handles:
            handle.close()
        if window.index < len(window.spans):
            end = window.spans[-1][1]
            fail(f"window {window.name}: the dump ends at {time * tick_ns:.0f} ns, "
                 f"before the window's end at {end * tick_ns:.0f} ns")
        spans = ", ".join(f"{start} to {end} ns" for start, end in wanted[window.name])
        print(f"window {window.name}: {spans}")

    # VALUE CHANGES
    # A scope that does not switch in a window would map a grid that draws no current.
    quiet = []
    with open(os.path.join(args.out, "changes.tsv"), "w") as table:
        table.write("window\tscope\tchanges\n")
        for window in windows:
            for scope, count in zip(args.scope, window.changes):
                table.write(f"{window.name}\t{scope}\t{count}\n")
                if count == 0:
                    quiet.append(f"{scope} in {window.name}")
    if quiet:
        fail(f"no value change: {', '.join(quiet)}")


if __name__ == "__main__":
    main()
