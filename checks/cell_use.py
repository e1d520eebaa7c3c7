#!/usr/bin/env python3

import argparse
import os
import re
import sys

from netlist import NetlistError, load

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLVT_SHARE = 0.25
CLOCK_DRIVE = 2.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def drive(cell):
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*$", base_name(cell))
    if match is None:
        return 0.0
    return float(f"{match.group(1) or 0}.{match.group(2) or 0}")


def clock_role(cell):
    base = base_name(cell)
    if base.startswith("BUF"):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    return None


def clock_cells(module, modules, ports):
    """Every cell that a clock net passes from the named ports to the clock pins, and the loads that are no such cell."""
    passed = {}
    strays = []
    stack = [module.net(port) for port in ports]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in module.loads.get(net, []):
            if instance is None:
                continue
            role = clock_role(instance.cell)
            if instance.cell in modules or (pin in CLOCK_PINS and role != "gate"):
                continue
            if role in ("buffer", "inverter") and pin == "A":
                passed[instance.name] = instance.cell
                stack += [instance.pins[output] for output in ("Y",) if output in instance.pins]
            elif role == "gate" and pin == "CLK":
                passed[instance.name] = instance.cell
                stack += [instance.pins[output] for output in ("GCLK",) if output in instance.pins]
            else:
                strays.append(f"{instance.name}/{pin} ({instance.cell})")
    return passed, strays


def main():
    parser = argparse.ArgumentParser(description="SLVT share, clock-net cells and delay cells of a level.")
    parser.add_argument("level")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final netlist")
    parser.add_argument("--hold-prefix", required=True, help="instance name prefix that hold repair gives its cells")
    parser.add_argument("--clock", action="append", default=[], help="clock input port")
    parser.add_argument("--block-synth", action="append", default=[], help="a hardened block's synthesized netlist, read as its model")
    parser.add_argument("--block-final", action="append", default=[], help="a hardened block's final netlist, read as its model")
    args = parser.parse_args()

    print(f"{args.level}: {args.final}, synthesized {args.synth}")
    try:
        final = load([args.final] + args.block_final, args.level, ROOT)
        synthesized = load([args.synth] + args.block_synth, args.level, ROOT)
    except NetlistError as error:
        print(f"FAIL inputs: {error}")
        return 1
    top = final[args.level]
    failures = 0

    # threshold voltage mix
    cells = [instance for instance in top.instances
             if instance.cell not in final and re.search(r"_ASAP7_75t_(R|L|SL)$", instance.cell)
             and not base_name(instance.cell).startswith(PHYSICAL)]
    if not cells:
        print("FAIL slvt: no standard cell in the final netlist")
        return 1
    slvt = sum(1 for instance in cells if instance.cell.endswith("_SL"))
    share = slvt / len(cells)
    verdict = "pass" if share <= SLVT_SHARE else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} slvt: {slvt} of {len(cells)} cells ({100 * share:.1f}%), limit {100 * SLVT_SHARE:.0f}%")

    # clock nets
    ports = args.clock or [port for port in ("clk", "pclk") if port in top.ports]
    missing = [port for port in ports if port not in top.ports]
    if not ports or missing:
        print(f"FAIL clock: no clock port {' '.join(missing)} in {args.level}")
        return 1
    passed, strays = clock_cells(top, final, ports)
    weak = [f"{name} ({cell})" for name, cell in passed.items() if drive(cell) < CLOCK_DRIVE]
    verdict = "pass" if not weak and not strays else "FAIL"
    failures += verdict == "FAIL"
    kinds = sorted({base_name(cell) for cell in passed.values()})
    print(f"{verdict} clock: {len(passed)} cells on the nets of {' '.join(ports)} ({', '.join(kinds) or 'none'}), "
          f"{len(weak)} under x{CLOCK_DRIVE:.0f}, {len(strays)} loads that are no buffer, inverter, clock gate or clock pin"
          + (f"; {'; '.join((weak + strays)[:6])}" if weak or strays else ""))

    # delay cells
    early = [instance.name for instance in synthesized[args.level].instances if base_name(instance.cell).startswith("HB")]
    verdict = "pass" if not early else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} delay cells synthesized: {len(early)} HB cells in {args.synth}" + (f" ({', '.join(early[:5])})" if early else ""))
    delays = [instance.name for instance in top.instances if base_name(instance.cell).startswith("HB")]
    foreign = [name for name in delays if not name.startswith(args.hold_prefix)]
    verdict = "pass" if not foreign else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} delay cells final: {len(delays)} HB cells, {len(foreign)} not named {args.hold_prefix}* by hold repair"
          + (f" ({', '.join(foreign[:5])})" if foreign else ""))

    print(f"{args.level} cells: " + (f"{failures} failed" if failures else "all passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
