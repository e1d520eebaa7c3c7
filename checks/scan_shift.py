#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys

from netlist import MACRO_MODELS, NetlistError, bit_names, kit_model_paths, load, simulation_copy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAX_FLOPS = 700
PERIOD_NS = 10
COMPARE_CYCLES = 128
TIME_LIMIT_S = 1800
KEYWORDS = "module|endmodule|input|output|inout|wire|reg|logic|tri|supply0|supply1|assign|parameter|localparam"
INSTANCE = re.compile(rf"^[ \t]*(?!(?:{KEYWORDS})\b)(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DATA_PIN = re.compile(r"\.D\(\s*(?:\\\S+\s*|[^()\\\s]*)\s*\)")
OUTPUT_PIN = re.compile(r"\.QN\(\s*(\\\S+\s|[^()\\\s]+)\s*\)")


def cell_kind(cell):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if base.startswith(("SDFH", "SDFL")):
        return "flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    return "other"


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.block_chains = {}

    def ends(self, module, net):
        """Chain continuations reachable from a net through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in module.loads.get(net, []):
                if instance is None:
                    if pin.startswith("scan_out"):
                        found.append(("port", pin, inversions))
                    continue
                if instance.cell in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("block", (instance, pin), inversions))
                    continue
                kind = cell_kind(instance.cell)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif kind in ("buffer", "inverter") and pin == "A" and "Y" in instance.pins:
                    stack.append((instance.pins["Y"], inversions ^ (kind == "inverter")))
        return found

    def chain(self, module, port):
        """(flops, inversions, end port, [(path, instance)]) from an input port to a scan output."""
        net = module.net(port)
        length = 0
        inversions = 0
        flops = []
        where = port
        while True:
            ends = self.ends(module, net)
            if not ends:
                raise ChainError(f"{module.name}: the chain from {port} stops after {where}")
            if len(ends) > 1:
                names = ", ".join(end[1].name if end[0] == "flop" else str(end[1]) for end in ends[:4])
                raise ChainError(f"{module.name}: the chain from {port} forks after {where} ({names})")
            kind, target, inverted = ends[0]
            inversions += inverted
            if kind == "port":
                return length, inversions % 2, target, flops
            if kind == "flop":
                length += 1
                inversions += 1
                flops.append(((), target))
                net = target.pins.get("QN")
                where = target.name
                if net is None:
                    raise ChainError(f"{module.name}: the chain from {port} ends at the open output of {where}")
                if length > 100000:
                    raise ChainError(f"{module.name}: the chain from {port} loops")
                continue
            instance, pin = target
            inner = self.block(instance.cell, pin)
            length += inner[0]
            inversions += inner[1]
            flops += [((instance,) + path, flop) for path, flop in inner[3]]
            net = instance.pins.get(inner[2])
            where = f"{instance.name}/{inner[2]}"
            if net is None:
                raise ChainError(f"{module.name}: {where} is not connected")

    def block(self, name, port):
        key = (name, port)
        if key not in self.block_chains:
            self.block_chains[key] = self.chain(self.modules[name], port)
        return self.block_chains[key]

    def clock(self, top, path, flop):
        """The input port of the top that clocks a flop, through buffers, inverters and clock gates."""
        module = self.modules[path[-1].cell] if path else top
        scopes = [top] + [self.modules[instance.cell] for instance in path[:-1]]
        instances = list(path)
        net = flop.pins.get("CLK")
        hops = 0
        while True:
            hops += 1
            if net is None or hops > 1000:
                raise ChainError(f"the clock of {flop.name} cannot be traced")
            drivers = module.drivers.get(net, [])
            if len(drivers) != 1:
                raise ChainError(f"{module.name}: clock net {net} of {flop.name} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            if instance is None:
                if not instances:
                    return pin
                parent = instances.pop()
                module = scopes.pop()
                net = parent.pins.get(pin)
                continue
            kind = cell_kind(instance.cell)
            if kind in ("buffer", "inverter"):
                net = instance.pins.get("A")
            elif kind == "gate":
                net = instance.pins.get("CLK")
            else:
                raise ChainError(f"{module.name}: the clock of {flop.name} passes {instance.cell} {instance.name}")


def shift_cone(modules):
    """{module: ids of the instances that a shift can reach}: every scan flop, and the fan-in of its scan
    input, enable and clock and of each scan output, followed across block pins. A flop's data input is
    left out, so a flop whose enable is not held high shifts in an unknown value. Also {module: output
    bits that the cone needs}."""
    inputs = {}
    for name, module in modules.items():
        pins = {}
        for net, loads in module.loads.items():
            for instance, pin in loads:
                if instance is not None:
                    pins.setdefault(id(instance), []).append((pin, net))
        inputs[name] = pins
    wanted = {}
    for name, module in modules.items():
        wanted[name] = {bit for port, (_, msb, lsb) in module.ports.items() if port == "scan_out" for bit in bit_names(port, msb, lsb)}
    reached = {name: set() for name in modules}
    kept = {}
    changed = True
    while changed:
        changed = False
        for name, module in modules.items():
            keep = set()
            stack = [module.net(bit) for bit in wanted[name]]
            for instance in module.instances:
                if instance.cell in modules:
                    keep.add(id(instance))
                    stack += [instance.pins[bit] for bit in reached[instance.cell] if bit in instance.pins]
                elif cell_kind(instance.cell) == "flop":
                    keep.add(id(instance))
                    stack += [net for pin, net in inputs[name].get(id(instance), []) if pin != "D"]
            seen = set()
            found = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for instance, pin in module.drivers.get(net, []):
                    if instance is None:
                        found.add(pin)
                    elif instance.cell in modules:
                        if pin not in wanted[instance.cell]:
                            wanted[instance.cell].add(pin)
                            changed = True
                    elif id(instance) not in keep:
                        keep.add(id(instance))
                        stack += [net for _, net in inputs[name].get(id(instance), [])]
            if found != reached[name]:
                reached[name] = found
                changed = True
            kept[name] = keep
    return kept, wanted


def cone_copy(source, target, module, keep):
    """A copy of a one-module netlist with only the kept instances, and scan flops without data inputs."""
    with open(source) as stream:
        text = stream.read()
    if re.search(r"\bshift_delay_\d", text):
        raise NetlistError(f"{source} already uses the names shift_delay_N")
    pieces = []
    delays = []
    position = 0
    index = 0
    for match in INSTANCE.finditer(text):
        if index >= len(module.instances):
            raise NetlistError(f"{source}: more instance statements than the netlist reader found")
        instance = module.instances[index]
        index += 1
        if match.group(2).lstrip("\\") != instance.name:
            raise NetlistError(f"{source}: instance {match.group(2)} read in place of {instance.name}")
        end = text.find(");", match.end())
        if end < 0:
            raise NetlistError(f"{source}: instance {instance.name} has no end")
        end += 2
        pieces.append(text[position:match.start()])
        position = end
        if id(instance) not in keep:
            continue
        statement = text[match.start():end]
        if cell_kind(instance.cell) == "flop":
            statement = DATA_PIN.sub(".D()", statement, count=1)
            output = OUTPUT_PIN.search(statement)
            if output is not None:
                name = f"shift_delay_{len(delays)}"
                delays.append((name, output.group(1)))
                statement = statement[:output.start()] + f".QN({name})" + statement[output.end():]
        pieces.append(statement)
    if index != len(module.instances):
        raise NetlistError(f"{source}: {index} instance statements against {len(module.instances)} read")
    pieces.append(text[position:])
    text = "".join(pieces)

    # zero-delay cells race wherever a flop's clock passes more gates than the data from the flop
    # before it, so every scan flop drives its output 100 ps after the clock
    header = re.search(r"\bmodule\b[^;]*;", text)
    if header is None or "endmodule" not in text:
        raise NetlistError(f"{source}: no module statement")
    tail = text.rindex("endmodule")
    wires = "".join(f" wire {name};\n" for name, _ in delays)
    assigns = "".join(f" assign #0.1 {net} = {name};\n" for name, net in delays)
    text = "`timescale 1ns/1ps\n" + text[:header.end()] + "\n" + wires + text[header.end():tail] + assigns + text[tail:]
    with open(target, "w") as stream:
        stream.write(text)


def write_bench(path, top, module, chains, cycles):
    width = len(chains)
    clocks = [name for name in ("clk", "pclk") if name in module.ports]
    connections = [f"    .{name}(clk)" for name in clocks]
    connections += ["    .scan_en(1'b1)", "    .test_mode(1'b1)", "    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    separator = ",\n"
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{width - 1}:0] scan_in = {width}'d0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer trace;

  {top} dut (
{separator.join(connections)}
  );

  // new data at each falling edge, and the outputs sampled 1 ns ahead of the rising edge
  initial begin
    $readmemb("pattern.txt", pattern);
    trace = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{PERIOD_NS // 2 - 1};
      $fdisplay(trace, "%b", scan_out);
      #1 clk = 1'b1;
      #{PERIOD_NS // 2} clk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end

endmodule
"""
    with open(path, "w") as stream:
        stream.write(text)


def run(command, folder, log):
    with open(os.path.join(folder, log), "w") as stream:
        try:
            result = subprocess.run(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            return f"no end within {TIME_LIMIT_S} s", ""
    with open(os.path.join(folder, log)) as stream:
        return result.returncode, stream.read()


def delay_of(inputs, outputs, chain, cycles):
    """The one shift delay and polarity at which the output repeats the input, or None."""
    for delay in range(0, cycles - COMPARE_CYCLES + 1):
        for polarity in (0, 1):
            if all(outputs[t][chain] == str(inputs[t - delay][chain] ^ polarity) for t in range(delay, cycles)):
                return delay, polarity
    return None


def share(copies, chain_copies, jobs):
    """Block copies in at most jobs groups, with the copies that one chain passes in one group."""
    owner = {name: name for name in copies}

    def find(name):
        while owner[name] != name:
            name = owner[name]
        return name

    for passed in chain_copies:
        names = sorted(passed)
        for name in names[1:]:
            owner[find(name)] = find(names[0])
    together = {}
    for name in copies:
        together.setdefault(find(name), []).append(name)
    groups = [[] for _ in range(max(1, min(jobs, len(together))))]
    for index, members in enumerate(together.values()):
        groups[index % len(groups)] += members
    return groups


def simulate(folder, sources):
    """Compiles and runs one group's bench; a failure line, or None."""
    command = ["iverilog", "-g2012", "-o", "scan.vvp", "-s", "scan_shift_tb", "scan_shift_tb.v"]
    command += sources + kit_model_paths() + [os.path.join(ROOT, path) for path in MACRO_MODELS]
    status, _ = run(command, folder, "compile.log")
    if status != 0:
        return f"FAIL compile: iverilog gave {status}, see {folder}/compile.log"
    status, _ = run(["vvp", "-n", "scan.vvp"], folder, "simulate.log")
    if status != 0:
        return f"FAIL simulate: vvp gave {status}, see {folder}/simulate.log"
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist in Icarus.")
    parser.add_argument("level", help="top module of the netlist")
    parser.add_argument("netlist", help="placed or routed netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--jobs", type=int, default=1, help="simulations at once, each with a share of the block copies")
    args = parser.parse_args()

    print(f"{args.level}: {args.netlist}" + "".join(f" with {block}" for block in args.block))
    os.makedirs(args.out, exist_ok=True)
    try:
        modules = load([args.netlist] + args.block, args.level, ROOT)
        top = modules[args.level]
        if "scan_in" not in top.ports or "scan_out" not in top.ports:
            raise ChainError(f"{args.level} has no scan_in or scan_out port")
        _, msb, lsb = top.ports["scan_in"]
        width = 1 if msb is None else abs(msb - lsb) + 1
        tracer = Tracer(modules)
        chains = []
        chain_copies = []
        for index in range(width):
            port = "scan_in" if msb is None else f"scan_in[{index}]"
            length, polarity, end, flops = tracer.chain(top, port)
            clocks = sorted({tracer.clock(top, path, flop) for path, flop in flops})
            chains.append((port, length, polarity, end, clocks))
            chain_copies.append({path[0].name for path, _ in flops if path})
        scan_flops = sum(1 for instance in top.instances if cell_kind(instance.cell) == "flop")
        scan_flops += sum(
            sum(1 for inner in modules[instance.cell].instances if cell_kind(inner.cell) == "flop")
            for instance in top.instances if instance.cell in modules
        )
        kit_model_paths()
    except (NetlistError, ChainError) as error:
        print(f"FAIL trace: {error}")
        return 1

    failures = 0
    on_chains = sum(chain[1] for chain in chains)
    if on_chains != scan_flops:
        print(f"FAIL coverage: {on_chains} of {scan_flops} scan flops lie on a chain")
        failures += 1

    cycles = max(chain[1] for chain in chains) + COMPARE_CYCLES
    generator = random.Random(7)
    inputs = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]

    # each group simulates the top with its own share of the block copies, the others left out; a
    # block output that the cone needs beyond scan_out keeps every copy in one group
    copies = {instance.name: instance for instance in top.instances if instance.cell in modules}
    try:
        kept, wanted = shift_cone(modules)
        jobs = args.jobs
        if any(not bit.startswith("scan_out") for name in modules if name != args.level for bit in wanted[name]):
            jobs = 1
        groups = share(list(copies), chain_copies, jobs)
        paths = [args.netlist] + args.block
        defined = []
        for path in paths:
            with open(path) as stream:
                names = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", stream.read(), re.M)
            if len(names) != 1:
                raise NetlistError(f"{path} defines {len(names)} modules, and the cone copy takes exactly one a file")
            defined.append(names[0])
            module = modules[names[0]]
            print(f"{module.name}: {len(kept[module.name])} of {len(module.instances)} instances in the shift cone")
        if defined[0] != args.level:
            raise NetlistError(f"{args.netlist} defines {defined[0]}, not {args.level}")
        blocks = []
        for index, path in enumerate(args.block, 1):
            reduced = os.path.join(args.out, f"cone_{index}_{os.path.basename(path)}")
            cone_copy(path, reduced, modules[defined[index]], kept[defined[index]])
            copy = os.path.join(args.out, f"sim_{index}_{os.path.basename(path)}")
            simulation_copy(reduced, copy)
            blocks.append(os.path.abspath(copy))
        folders = []
        for number, members in enumerate(groups):
            folder = os.path.join(args.out, f"group_{number}")
            os.makedirs(folder, exist_ok=True)
            left_out = {id(instance) for name, instance in copies.items() if name not in members}
            reduced = os.path.join(folder, f"cone_0_{os.path.basename(args.netlist)}")
            cone_copy(args.netlist, reduced, top, kept[args.level] - left_out)
            copy = os.path.join(folder, f"sim_0_{os.path.basename(args.netlist)}")
            simulation_copy(reduced, copy)
            write_bench(os.path.join(folder, "scan_shift_tb.v"), args.level, top, chains, cycles)
            with open(os.path.join(folder, "pattern.txt"), "w") as stream:
                for row in inputs:
                    stream.write("".join(str(bit) for bit in reversed(row)) + "\n")
            folders.append((folder, [os.path.abspath(copy)] + blocks))
    except (NetlistError, OSError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    if len(groups) > 1:
        print(f"{args.level}: {len(groups)} simulations of {', '.join(str(len(members)) for members in groups)} block copies")

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(folders)) as pool:
        problems = list(pool.map(lambda job: simulate(*job), folders))
    if any(problems):
        for problem in problems:
            if problem:
                print(problem)
        return 1
    group_outputs = []
    for folder, _ in folders:
        with open(os.path.join(folder, "scan_out.txt")) as stream:
            outputs = [line.strip()[::-1] for line in stream if line.strip()]
        if len(outputs) != cycles or any(len(line) != len(chains) for line in outputs):
            print(f"FAIL simulate: {len(outputs)} of {cycles} output lines of {len(chains)} bits in {folder}")
            return 1
        group_outputs.append(outputs)
    home = {name: number for number, members in enumerate(groups) for name in members}
    outputs = [
        "".join(group_outputs[home[min(chain_copies[index])] if chain_copies[index] else 0][t][index] for index in range(len(chains)))
        for t in range(cycles)
    ]

    for index, (port, length, polarity, end, clocks) in enumerate(chains):
        wanted_end = port.replace("scan_in", "scan_out")
        seen = delay_of(inputs, outputs, index, cycles)
        shown = "not seen" if seen is None else f"seen after {seen[0]} cycles, {'inverted' if seen[1] else 'upright'}"
        faults = []
        if end != wanted_end:
            faults.append(f"ends on {end}")
        if length > MAX_FLOPS:
            faults.append(f"over {MAX_FLOPS} flops")
        if len(clocks) != 1:
            faults.append("mixes clocks")
        if seen != (length, polarity):
            faults.append("the simulation disagrees with the netlist")
        clock_text = " and ".join(clocks) or "none"
        print(f"{'FAIL' if faults else 'pass'} chain {port}: {length} flops, clock {clock_text}, "
              f"{'inverting' if polarity else 'upright'} by the netlist; {shown}" + (f" ({'; '.join(faults)})" if faults else ""))
        failures += bool(faults)

    longest = max(chain[1] for chain in chains)
    print(f"{args.level}: {len(chains)} chains, longest {longest} flops, " + (f"{failures} failed" if failures else "all passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
