#!/usr/bin/env python3
"""Traces the scan chains of a netlist from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys

from netlist import BUFFER, Netlist, NetlistError

SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_")
LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_")


def port_bits(netlist, name):
    port = netlist.ports.get(name)
    if port is None:
        raise NetlistError(f"{netlist.top} has no port {name}")
    return port["bits"]


def next_steps(netlist, loads, bit):
    for name, pin in loads.get(bit, []):
        kind = netlist.cells[name]["type"]
        if SCAN_FLOP.match(kind) and pin == "SI":
            yield (name, "QN", 1, 1)
        elif BUFFER.match(kind) and pin == "A":
            yield (name, "Y", 0, 1 if INVERTER.match(kind) else 0)
        elif LATCH.match(kind) and pin == "D":
            yield (name, "Q", 0, 0)


def continues(netlist, loads, outputs, chain, step, depth=0):
    # a buffer or latch carries the chain only if it leads to a scan input or the chain's end
    bit = netlist.cells[step[0]]["connections"][step[1]][0]
    if outputs.get(bit) == chain:
        return True
    if depth > 64:
        return False
    return any(following[2] or continues(netlist, loads, outputs, chain, following, depth + 1)
               for following in next_steps(netlist, loads, bit))


def trace(netlist, loads, outputs, start, chain):
    # Each step goes from a net to the one load that carries the chain on: a scan flop's SI,
    # a buffer or inverter, a lockup latch or the chain's own output port.
    length = 0
    inversions = 0
    bit = start
    visited = set()
    while True:
        if bit in visited:
            raise NetlistError(f"chain {chain} loops at net {netlist.net(bit)}")
        visited.add(bit)
        if outputs.get(bit) == chain:
            return length, inversions % 2
        steps = [step for step in next_steps(netlist, loads, bit)
                 if step[2] or continues(netlist, loads, outputs, chain, step)]
        if len(steps) != 1:
            where = f"net {netlist.net(bit)} after {length} flops"
            if not steps:
                raise NetlistError(f"chain {chain} ends at {where}")
            raise NetlistError(f"chain {chain} forks at {where}: " + ", ".join(step[0] for step in steps))
        name, pin, flops, inverted = steps[0]
        length += flops
        inversions += inverted
        bit = netlist.cells[name]["connections"][pin][0]


# inputs held high during shift, all others low
HELD_HIGH = re.compile(r"^(scan_en|test_mode|\w+_rst_n|\w+ready)$")


def write_wrapper(netlist, count, path):
    # The bench drives the clock and the chains through a fixed wrapper of the level's top.
    connections = [".core_clk(core_clk)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for name, port in sorted(netlist.ports.items()):
        if name in ("core_clk", "scan_in", "scan_out") or port["direction"] != "input":
            continue
        width = len(port["bits"])
        value = "1" if HELD_HIGH.match(name) else "0"
        connections.append(f".{name}({{{width}{{1'b{value}}}}})")
    with open(path, "w") as handle:
        handle.write(f"module scan_shift_dut (\n  input core_clk,\n  input [{count - 1}:0] scan_in,\n"
                     f"  output [{count - 1}:0] scan_out\n);\n\n")
        handle.write(f"  {netlist.top} dut (\n    " + ",\n    ".join(connections) + "\n  );\n\nendmodule\n")


def chains(paths, top, count, workdir=None, wrapper=None):
    netlist = Netlist(paths, top=top, workdir=workdir)
    if "core_clk" not in netlist.ports:
        raise NetlistError(f"{netlist.top} has no port core_clk")
    if wrapper:
        write_wrapper(netlist, count, wrapper)
    loads = {}
    for name, cell in netlist.cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((name, pin))
    inputs = port_bits(netlist, "scan_in")
    outputs = {bit: index for index, bit in enumerate(port_bits(netlist, "scan_out"))}
    if len(inputs) != count or len(outputs) != count:
        raise NetlistError(f"scan_in and scan_out must have {count} bits")
    found = []
    for chain in range(count):
        found.append(trace(netlist, loads, outputs, inputs[chain], chain))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="gtpu_top")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--workdir", default=None)
    parser.add_argument("--wrapper", default=None)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    try:
        for chain, (length, inverted) in enumerate(chains(arguments.netlists, arguments.top, arguments.chains,
                                                          arguments.workdir, arguments.wrapper)):
            print(f"CHAIN {chain} {length} {inverted}")
    except NetlistError as error:
        print(f"FAIL scan: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
