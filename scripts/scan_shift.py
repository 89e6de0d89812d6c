#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# NETLIST READER
class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}        # name -> (direction, msb, lsb)
        self.ranges = {}       # bus name -> (msb, lsb)
        self.instances = {}    # name -> (master, {pin: [bit nets, msb first]})
        self.assigns = []      # (target bit, source bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    inside = False

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(token):
        found = take()
        if found != token:
            sys.exit(f"FAIL {path}: expected '{token}', found '{found}' near token {position}")

    def expression():
        if tokens[position] == ")":
            return []
        token = take()
        if token == "{":
            result = []
            while True:
                result += expression()
                token = take()
                if token == "}":
                    return result
                if token != ",":
                    sys.exit(f"FAIL {path}: bad concatenation near token {position}")
        if "'" in token:
            width, value = token.split("'")
            width = int(width)
            digits = value[1:].replace("_", "")
            if value[0] in "bB":
                digits = digits.rjust(width, "0")
            else:
                number = int(digits, {"d": 10, "h": 16, "o": 8}[value[0].lower()])
                digits = format(number, "b").rjust(width, "0")
            return [f"1'b{digit}" for digit in digits[-width:]]
        name = plain(token)
        if tokens[position] == "[":
            take()
            high = int(take())
            if tokens[position] == ":":
                take()
                low = int(take())
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        return netlist.bits(name)

    while position < len(tokens):
        token = take()
        if token == "module":
            name = plain(take())
            inside = name == top
            if inside:
                netlist.name = name
            while take() != ";":
                pass
            continue
        if token == "endmodule":
            inside = False
            continue
        if not inside:
            continue
        if token in ("input", "output", "inout", "wire"):
            msb = lsb = None
            if tokens[position] == "[":
                take()
                msb = int(take())
                expect(":")
                lsb = int(take())
                expect("]")
            while True:
                name = plain(take())
                if msb is not None:
                    netlist.ranges[name] = (msb, lsb)
                if token != "wire":
                    netlist.ports[name] = (token, msb, lsb)
                if take() == ";":
                    break
            continue
        if token == "assign":
            target = expression()
            expect("=")
            source = expression()
            expect(";")
            netlist.assigns += list(zip(target, source))
            continue
        master = plain(token)
        if tokens[position] == "#":
            depth = 0
            while True:
                token = take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        instance = plain(take())
        expect("(")
        pins = {}
        while tokens[position] != ")":
            expect(".")
            pin = plain(take())
            expect("(")
            pins[pin] = expression()
            expect(")")
            if tokens[position] == ",":
                take()
        expect(")")
        expect(";")
        netlist.instances[instance] = (master, pins)
    if netlist.name is None:
        sys.exit(f"FAIL {path}: no module {top}")
    return netlist


# CELL MODELS
def read_models(patterns):
    outputs = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            text = open(path).read()
            for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
                names = set()
                for declaration in re.findall(r"\boutput\b([^;]*);", match.group(3)):
                    names.update(re.findall(r"\w+", re.sub(r"\[.*?\]|\breg\b", " ", declaration)))
                outputs[match.group(1)] = names
    return outputs


def kit_name(master):
    return KIT_SUFFIX.sub("_ASAP7_75t_R", master)


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.driver = {}
        self.loads = {}
        self.blocks = set()
        for name, (direction, msb, lsb) in netlist.ports.items():
            for bit in netlist.bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for target, source in netlist.assigns:
            self.driver[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))
        for instance, (master, pins) in netlist.instances.items():
            known = kit_name(master) in outputs
            if not known and "scan_in" in pins and "scan_out" in pins:
                self.blocks.add(instance)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if known:
                        is_output = pin in outputs[kit_name(master)]
                    else:
                        is_output = pin == "scan_out"
                    if is_output:
                        self.driver[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def net(self, instance, pin):
        pins = self.netlist.instances[instance][1]
        if pin in pins:
            nets = pins[pin]
            return nets[0] if len(nets) == 1 else None
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in pins:
            nets = pins[match.group(1)]
            return nets[len(nets) - 1 - int(match.group(2))]
        return None

    # Scan inputs, scan outputs and tile chain inputs reached from a net through
    # buffers and inverters, with the inverters passed on the way.
    def reach(self, start):
        found = []
        queue = [(start, 0)]
        seen = {start}
        while queue:
            net, inverters = queue.pop()
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverters))
                    continue
                if instance == "assign":
                    following = pin
                    count = inverters
                else:
                    master = self.master(instance)
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", instance, inverters))
                        continue
                    if instance in self.blocks and pin.startswith("scan_in["):
                        found.append(("block", (instance, pin), inverters))
                        continue
                    if BUFFER.match(master):
                        count = inverters
                    elif INVERTER.match(master):
                        count = inverters + 1
                    else:
                        continue
                    following = self.net(instance, "Y")
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append((following, count))
        return found

    # Input ports that reach a cell's inputs through buffers and inverters alone.
    def source_ports(self, instance):
        master, pins = self.netlist.instances[instance]
        ports = set()
        for pin, nets in pins.items():
            if pin in self.outputs.get(kit_name(master), ()):
                continue
            net = nets[0] if len(nets) == 1 else None
            while net is not None:
                driver = self.driver.get(net)
                if driver is None:
                    break
                if driver[0] == "port":
                    ports.add(net)
                    break
                if driver[0] == "assign":
                    net = driver[1]
                    continue
                if not (BUFFER.match(self.master(driver[0])) or INVERTER.match(self.master(driver[0]))):
                    break
                net = self.net(driver[0], "A")
        return sorted(ports)

    # The clock root is the first net behind the flop's clock pin that no buffer,
    # inverter or clock gate drives.
    def clock_root(self, net, memo):
        path = []
        while net not in memo:
            path.append(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                memo[net] = net
                break
            instance, pin = driver
            if instance == "assign":
                net = pin
                continue
            master = self.master(instance)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net(instance, "A")
            elif CLOCK_GATE.match(master):
                net = self.net(instance, "CLK")
            else:
                memo[net] = f"{net} from {instance} ({' '.join(self.source_ports(instance))})"
                break
            if net is None or net in path:
                memo[path[-1]] = path[-1]
                break
        root = memo[net]
        for step in path:
            memo[step] = root
        return root


def port_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


# CHAIN TRACE
# A chain that cannot be followed to a scan output comes back with complete set to
# False and the flops found so far.
def trace(graph, start, failures):
    chain = {"scan_in": start, "flops": [], "inversions": 0, "block": None, "scan_out": None,
             "complete": False}
    net = start
    visited = set()
    while True:
        found = graph.reach(net)
        if not found:
            if chain["flops"]:
                failures.append(f"chain from {start} stops after {len(chain['flops'])} flops: "
                                f"QN of {chain['flops'][-1]} (net {net}) reaches no scan input and no scan_out")
            else:
                failures.append(f"chain from {start} reaches no scan input and no scan_out")
            return chain
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            failures.append(f"chain from {start} forks at net {net}: {names}")
            return chain
        kind, target, inverters = found[0]
        chain["inversions"] += inverters
        if kind == "port":
            chain["scan_out"] = target
            chain["complete"] = True
            return chain
        if kind == "block":
            if chain["flops"] or chain["block"]:
                failures.append(f"chain from {start} enters {target[0]} after flops or another tile")
                return chain
            chain["block"] = target
            net = graph.net(target[0], target[1].replace("scan_in", "scan_out"))
            if net is None:
                failures.append(f"{target[0]} has no net on {target[1].replace('scan_in', 'scan_out')}")
                return chain
            continue
        if target in visited:
            failures.append(f"chain from {start} loops back to {target}")
            return chain
        visited.add(target)
        chain["flops"].append(target)
        chain["inversions"] += 1
        net = graph.net(target, "QN")
        if net is None:
            failures.append(f"chain from {start}: flop {target} has no QN net")
            return chain


# BENCH
BENCH = """`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int LONGEST = {longest};
  localparam int FLUSH = LONGEST + 16;
  localparam int LOAD = LONGEST;
  localparam int PAUSE = 20;
  localparam int CYCLES = FLUSH + LOAD + LONGEST;
  localparam int PORT [CHAINS] = '{{{ports}}};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int INVERSIONS [CHAINS] = '{{{inversions}}};

  logic scan_clock = 1'b0;
  logic [{width}:0] scan_in = '0;
  wire [{width}:0] scan_out;
  bit stream [CHAINS][CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  int loaded [CHAINS];
  longint unsigned state [CHAINS];

  {top} dut (
{connections}
  );

  // PATTERNS
  // One xorshift stream a chain, seeded by its port, so runs repeat exactly.
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 64'h9E3779B97F4A7C15 ^ (64'd1 << PORT[c]);
      for (int t = 0; t < CYCLES; t++) begin
        state[c] ^= state[c] << 13;
        state[c] ^= state[c] >> 7;
        state[c] ^= state[c] << 17;
        stream[c][t] = state[c][0];
      end
    end
  end

  // SHIFT
  // Flush, load and unload run as one stream. Every bit that has had time to pass its
  // chain is compared, and the clock stops for a while between load and unload.
  initial begin
    bit expected;
    bit failed;
    #10;
    for (int t = 0; t < CYCLES; t++) begin
      if (t == FLUSH + LOAD) begin
        repeat (PAUSE) begin
          scan_in = $urandom;
          #10;
        end
      end
      for (int c = 0; c < CHAINS; c++) scan_in[PORT[c]] = stream[c][t];
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c]) begin
          expected = stream[c][t - LENGTH[c]] ^ INVERSIONS[c] % 2;
          checked[c]++;
          if (t >= FLUSH + LOAD && t < FLUSH + LOAD + LENGTH[c]) loaded[c]++;
          if (scan_out[PORT[c]] !== expected) begin
            if (errors[c] < 5)
              $display("MISMATCH scan_out[%0d] at cycle %0d: %b, expected %b",
                       PORT[c], t, scan_out[PORT[c]], expected);
            errors[c]++;
          end
        end
      end
      #1 scan_clock = 1'b1;
      #5 scan_clock = 1'b0;
    end

    // REPORT
    failed = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0 || loaded[c] != LENGTH[c]) failed = 1'b1;
      $display("chain scan_in[%0d] -> scan_out[%0d]: %0d flops, %0d inversions, %0d bits checked, %0d of the load, %0d errors: %s",
               PORT[c], PORT[c], LENGTH[c], INVERSIONS[c], checked[c], loaded[c], errors[c],
               (errors[c] == 0 && loaded[c] == LENGTH[c]) ? "PASS" : "FAIL");
    end
    if (failed) $error("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
"""


def write_bench(path, netlist, chains, clock, holds):
    lines = []
    for name, (direction, msb, lsb) in netlist.ports.items():
        if name == "scan_in":
            value = "scan_in"
        elif name == "scan_out":
            value = "scan_out"
        elif name == clock:
            value = "scan_clock"
        elif direction != "input":
            value = ""
        elif name in holds:
            value = f"1'b{holds[name]}"
        else:
            value = "'0"
        lines.append(f"    .{name}({value})")
    width = netlist.ranges["scan_in"][0]
    text = BENCH.format(
        chains=len(chains),
        longest=max(len(chain["flops"]) for chain in chains),
        ports=", ".join(str(port_index(chain["scan_in"])) for chain in chains),
        lengths=", ".join(str(len(chain["flops"])) for chain in chains),
        inversions=", ".join(str(chain["inversions"]) for chain in chains),
        width=width, top=netlist.name, connections=",\n".join(lines))
    open(path, "w").write(text)


# STUBS AND SIMULATION NETLIST
# The models hold RVT cells only, and LVT and SLVT cells have the same function, so the
# simulation copy of the netlist names every cell by its RVT twin.
def write_simulation_files(out, netlist_path, netlist, outputs, models):
    text = open(netlist_path).read()
    open(os.path.join(out, "netlist.v"), "w").write(
        re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text))
    widths = {}
    for master, pins in netlist.instances.values():
        if kit_name(master) in outputs:
            continue
        for pin, nets in pins.items():
            widths.setdefault(master, {})[pin] = max(len(nets), widths.get(master, {}).get(pin, 0))
    with open(os.path.join(out, "stubs.v"), "w") as stubs:
        for master in sorted(widths):
            pins = widths[master]
            stubs.write(f"module {master} ({', '.join(pins)});\n")
            for pin, width in pins.items():
                stubs.write(f"  input {'[%d:0] ' % (width - 1) if width > 1 else ''}{pin};\n")
            stubs.write("endmodule\n\n")
    files = [path for pattern in models for path in sorted(glob.glob(pattern))]
    files += [os.path.join(out, name) for name in ("stubs.v", "netlist.v", "scan_shift_tb.sv")]
    open(os.path.join(out, "files.f"), "w").write("\n".join(files) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift bench.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", action="append", required=True, help="glob of cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", required=True, help="port that carries the scan clock")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the run")
    parser.add_argument("--limit", type=int, help="longest chain of flops allowed")
    parser.add_argument("--exempt", action="append", default=[], help="flops kept off the chains")
    parser.add_argument("--no-end", action="append", default=[], help="flops that may not end a chain")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, args.top)
    outputs = read_models(args.models)
    graph = Graph(netlist, outputs)
    failures = []

    # FLOPS
    scan_flops = set()
    for instance, (master, pins) in netlist.instances.items():
        exempt = any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.exempt)
        if SCAN_FLOP.match(master):
            scan_flops.add(instance)
        elif PLAIN_FLOP.match(master) and not exempt:
            failures.append(f"flop {instance} ({master}) is no scan flop")

    # CHAINS
    chains = []
    partial = set()
    for bit in sorted(netlist.bits("scan_in"), key=port_index):
        chain = trace(graph, bit, failures)
        if not chain["complete"]:
            partial.update(chain["flops"])
            continue
        chains.append(chain)
        if port_index(chain["scan_out"]) != port_index(bit):
            failures.append(f"chain from {bit} ends on {chain['scan_out']}")
        if chain["block"]:
            instance, pin = chain["block"]
            number = re.search(r"(\d+)$", instance)
            if number is None:
                failures.append(f"{bit} passes through {instance}, whose name carries no tile number")
                continue
            chain_count = len(netlist.instances[instance][1]["scan_in"])
            expected = chain_count * int(number.group(1)) + port_index(pin)
            if port_index(bit) != expected or port_index(chain["scan_out"]) != expected:
                failures.append(f"{bit} passes through {instance}.{pin}, which belongs to scan_in[{expected}]")
            continue
        if args.limit and len(chain["flops"]) > args.limit:
            failures.append(f"chain from {bit} has {len(chain['flops'])} flops, more than {args.limit}")
        if chain["flops"] and any(fnmatch.fnmatchcase(chain["flops"][-1], pattern) for pattern in args.no_end):
            failures.append(f"chain from {bit} ends on {chain['flops'][-1]}")

    # CLOCK DOMAINS
    memo = {}
    for chain in chains:
        roots = {}
        for flop in chain["flops"]:
            root = graph.clock_root(graph.net(flop, "CLK"), memo)
            roots[root] = roots.get(root, 0) + 1
        chain["roots"] = roots
        if len(roots) > 1:
            detail = ", ".join(f"{count} on {root}" for root, count in sorted(roots.items()))
            failures.append(f"chain from {chain['scan_in']} crosses clock domains: {detail}")

    # UNCHAINED FLOPS
    # A flop whose SI is tied or undriven is named, since that is where a chain was cut.
    chained = {flop for chain in chains for flop in chain["flops"]}
    unchained = sorted(scan_flops - chained - partial)
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no traced chain")
    for flop in unchained:
        net = graph.net(flop, "SI")
        if net is None:
            failures.append(f"SI of {flop} is open")
        elif net.startswith("1'b"):
            failures.append(f"SI of {flop} is tied to {net}")
        elif net not in graph.driver:
            failures.append(f"SI of {flop} is on net {net}, which nothing drives")

    # REPORT
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.rpt"), "w") as report:
        report.write(f"{'chain':<14} {'scan_out':<14} {'flops':>6} {'inversions':>10}  clock root\n")
        for chain in chains:
            if chain["block"]:
                length, root = "-", f"through {chain['block'][0]}.{chain['block'][1]}"
            else:
                length = str(len(chain["flops"]))
                root = ", ".join(chain["roots"]) or "-"
            report.write(f"{chain['scan_in']:<14} {chain['scan_out']:<14} {length:>6} "
                         f"{chain['inversions']:>10}  {root}\n")
    with open(os.path.join(args.out, "chain_order.txt"), "w") as order:
        for chain in chains:
            order.write(f"# {chain['scan_in']} -> {chain['scan_out']}\n")
            order.write("".join(f"{flop}\n" for flop in chain["flops"]))
    print(open(os.path.join(args.out, "chains.rpt")).read(), end="")
    print(f"{len(scan_flops)} scan flops, {len(chained)} on {len(chains)} traced chains")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    # SIMULATION FILES
    own = [chain for chain in chains if not chain["block"] and chain["flops"]]
    if not own:
        print(f"FAIL {args.netlist} has no chain of its own flops to shift")
        return 1
    holds = dict(item.split("=") for item in args.hold)
    write_bench(os.path.join(args.out, "scan_shift_tb.sv"), netlist, own, args.clock, holds)
    write_simulation_files(args.out, args.netlist, netlist, outputs, args.models)
    print(f"bench for {len(own)} chains written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
