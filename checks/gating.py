#!/usr/bin/env python3
"""Share of flops behind clock gates, one netlist per level."""

import argparse
import sys

from netlist import BUFFER, CLOCK_GATE, FLOP, Netlist, NetlistError


def clock_source(netlist, bit):
    # walk back through clock buffers and inverters to the first other driver
    seen = set()
    while isinstance(bit, int) and bit not in seen:
        seen.add(bit)
        driver = netlist.drivers.get(bit)
        if driver is None:
            return "undriven"
        kind, name, pin = driver
        if kind == "port":
            return f"port {name}"
        cell = netlist.cells[name]
        if CLOCK_GATE.match(cell["type"]) and pin == "GCLK":
            return "gate"
        if BUFFER.match(cell["type"]):
            bit = cell["connections"]["A"][0]
            continue
        return f"{cell['type']} {name}"
    return "constant" if not isinstance(bit, int) else "loop"


def measure(path, limit, workdir):
    netlist = Netlist([path], workdir=workdir)
    flops = 0
    gated = 0
    free = {}
    for name, cell in netlist.cells.items():
        if not FLOP.match(cell["type"]):
            continue
        flops += 1
        clock = cell["connections"].get("CLK", ["x"])[0]
        source = clock_source(netlist, clock)
        if source == "gate":
            gated += 1
        else:
            free[source] = free.get(source, 0) + 1
    if flops == 0:
        print(f"FAIL gating {netlist.top}: no flops found in {path}")
        return False
    share = 100.0 * gated / flops
    verdict = "PASS" if share >= limit else "FAIL"
    print(f"{verdict} gating {netlist.top}: {gated} of {flops} flops behind clock gates "
          f"({share:.1f}%, limit at least {limit:g}%)")
    for source, count in sorted(free.items(), key=lambda item: -item[1])[:5]:
        print(f"  {count} ungated flops clocked from {source}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=90.0)
    parser.add_argument("--workdir", default=None)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    passed = True
    for path in arguments.netlists:
        try:
            passed &= measure(path, arguments.limit, arguments.workdir)
        except NetlistError as error:
            print(f"FAIL gating {path}: {error}")
            passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
