#!/usr/bin/env python3
"""Registers whose fan-in changed between two synthesised netlists, and their new cones."""
import argparse
import hashlib
import json
import re
import subprocess
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL)")


def read_netlist(path, top):
    """Instances of the top module: name -> (cell, {pin: net}); ports -> direction."""
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"cones: no module {top} in {path}")
    body = re.sub(r"\(\*.*?\*\)", "", match.group(1), flags=re.S)
    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            declaration = re.match(r"^\w+\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not declaration:
                sys.exit(f"cones: unparsed port in {path}: {statement}")
            msb, lsb, name = declaration.groups()
            name = name.lstrip("\\")
            if msb is None:
                ports[name] = head
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = head
            continue
        if head in ("wire", "reg"):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((left.strip(), right.strip()))
            continue
        cell_match = re.match(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not cell_match:
            if statement.startswith(("(", ")")):
                continue
            sys.exit(f"cones: unparsed statement in {path}: {statement[:120]}")
        cell, name, connections = cell_match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            pins[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, ports, assigns


def bit_names(net):
    return net.strip()


class Netlist:
    def __init__(self, path, top):
        self.instances, self.ports, assigns = read_netlist(path, top)
        if assigns:
            sys.exit(f"cones: {path} has assign statements, which this reader does not handle")
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)
        self.memo = {}
        self.names = {}

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def signature(self, net):
        """Structure behind a net, down to registers, ports and constants."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                if re.match(r"^\d+'[bh]", top):
                    self.memo[top] = "const:" + top
                else:
                    self.memo[top] = "port:" + top
                stack.pop()
                continue
            name, pin = source
            cell, pins = self.instances[name]
            if self.is_register(name):
                self.memo[top] = f"reg:{self.names.get(name, name)}/{pin}"
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if p not in OUTPUT_PINS)
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            text = cell + "/" + pin + "(" + ",".join(p + "=" + self.memo[n] for p, n in inputs) + ")"
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def register_signature(self, name):
        cell, pins = self.instances[name]
        parts = [cell]
        for pin in sorted(pins):
            if pin in OUTPUT_PINS:
                continue
            parts.append(pin + "=" + self.signature(pins[pin]))
        return "|".join(parts)

    def cone(self, net):
        """Combinational cells behind a net, and the leaves where it stops."""
        cells = set()
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or self.is_register(source[0]):
                leaves.add(current)
                continue
            name, _ = source
            cells.add(name)
            cell, pins = self.instances[name]
            for pin, input_net in pins.items():
                if pin not in OUTPUT_PINS:
                    stack.append(input_net)
        return cells, leaves


def escaped(text):
    return "\\" + text.replace("\\", "") + " "


def clock_groups(netlist):
    """Registers behind each clock gate: gate name -> sorted sinks."""
    groups = {}
    for name, (cell, pins) in netlist.instances.items():
        if not netlist.is_register(name) or cell.startswith("ICG"):
            continue
        source = netlist.driver.get(pins.get("CLK", ""))
        if source and netlist.instances[source[0]][0].startswith("ICG"):
            groups.setdefault(source[0], []).append(name)
    return {gate: sorted(sinks) for gate, sinks in groups.items()}


def write_combinational(netlist, path, module, prefix, gate_names, extra_inputs=(), extra_outputs=(),
                        only=None):
    """The logic between registers as one module: register outputs and input ports come in,
    register inputs and output ports go out, so that two netlists compare point by point."""
    inputs = set()
    outputs = {}
    lines = []
    def net_name(net):
        if re.match(r"^\d+'[bh]", net):
            return net
        source = netlist.driver.get(net)
        if source is None:
            port = escaped("p:" + net)
            inputs.add(port)
            return port
        name, pin = source
        if netlist.is_register(name):
            port = escaped("r:" + gate_names.get(name, name) + "/" + pin)
            inputs.add(port)
            return port
        return escaped(prefix + net)
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if netlist.is_register(name):
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin == "CLK":
                    continue
                point = "d:" + gate_names.get(name, name) + "/" + pin
                if only is None or point in only:
                    outputs[escaped(point)] = net_name(net)
            continue
        connections = ", ".join(f".{pin}({net_name(net) if pin not in OUTPUT_PINS else escaped(prefix + net)})"
                                for pin, net in sorted(pins.items()))
        lines.append(f"  {cell} {escaped(prefix + 'cell:' + name)}({connections});")
    for port, direction in netlist.ports.items():
        if direction == "output":
            if only is None or "o:" + port in only:
                outputs[escaped("o:" + port)] = net_name(port)
    inputs |= set(extra_inputs)
    outputs.update({port: "1'bx" for port in extra_outputs if port not in outputs})
    with open(path, "w") as channel:
        channel.write(f"module {module} (\n")
        channel.write(",\n".join([f"  input {p}" for p in sorted(inputs)] + [f"  output {p}" for p in sorted(outputs)]))
        channel.write("\n);\n")
        wires = set()
        for line in lines:
            wires.update(re.findall(r"(\\" + re.escape(prefix) + r"(?!cell:)\S+ )", line))
        for wire in sorted(wires):
            channel.write(f"  wire {wire};\n")
        channel.write("\n".join(lines) + "\n")
        for port, net in sorted(outputs.items()):
            channel.write(f"  assign {port} = {net};\n")
        channel.write("endmodule\n")
    return inputs, set(outputs)


def gate_names(old, new):
    """Clock gates named by the first register of the base's group that they drive."""
    old_groups = clock_groups(old)
    new_groups = clock_groups(new)
    old_names = {gate: "gate:" + sinks[0] for gate, sinks in old_groups.items()}
    new_names = {}
    for gate, sinks in new_groups.items():
        best = max(old_groups, key=lambda other: len(set(old_groups[other]) & set(sinks)))
        if not set(old_groups[best]) & set(sinks):
            sys.exit(f"cones: clock gate {gate} of the new netlist matches no gate of the base")
        new_names[gate] = old_names[best]
    if len(set(new_names.values())) != len(new_names):
        sys.exit("cones: two clock gates of the new netlist match one gate of the base")
    return old_names, new_names


def structure(netlist, names):
    """Each register input and output port with the structure behind it."""
    points = {}
    for name, (cell, pins) in netlist.instances.items():
        if netlist.is_register(name):
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and pin != "CLK":
                    points["d:" + names.get(name, name) + "/" + pin] = netlist.signature(net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            points["o:" + port] = netlist.signature(port)
    return points


def different_points(old, new, old_names, new_names):
    """Points whose structure differs; the others are equal without a proof. Leaves are
    named alike in both netlists, with clock gates by their group."""
    for netlist, names in ((old, old_names), (new, new_names)):
        netlist.memo = {}
        netlist.names = names
    old_points = structure(old, old_names)
    new_points = structure(new, new_names)
    return {point for point in set(old_points) | set(new_points)
            if old_points.get(point) != new_points.get(point)}


def changed_points(old, new, work, liberty):
    """Register inputs whose function of register outputs and ports differs, by yosys's
    equiv_simple. Inputs whose structure is the same in both netlists are equal and are
    left out of the proof."""
    old_names, new_names = gate_names(old, new)
    only = different_points(old, new, old_names, new_names)
    old_inputs, old_outputs = write_combinational(old, f"{work}/old.v", "cmp_old", "o_", old_names, only=only)
    new_inputs, new_outputs = write_combinational(new, f"{work}/new.v", "cmp_new", "n_", new_names, only=only)
    write_combinational(old, f"{work}/old.v", "cmp_old", "o_", old_names, new_inputs, new_outputs, only)
    write_combinational(new, f"{work}/new.v", "cmp_new", "n_", new_names, old_inputs, old_outputs, only)
    with open(f"{work}/compare.ys", "w") as channel:
        for path in liberty:
            channel.write(f"read_liberty -ignore_miss_func -overwrite {path}\n")
        channel.write("read_verilog old.v new.v\nhierarchy -check\nflatten\nopt_clean\n"
                      "equiv_make cmp_old cmp_new equiv\nhierarchy -top equiv\n"
                      "equiv_struct\nequiv_simple\nequiv_status\n")
    result = subprocess.run(["yosys", "-q", "-l", "compare.log", "compare.ys"], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.exit(f"cones: yosys failed ({result.returncode}): {result.stderr[-2000:]}")
    log = open(f"{work}/compare.log").read()
    status = log[log.rindex("Executing EQUIV_STATUS"):]
    total = re.search(r"Found (\d+) \$equiv cells", status)
    unproven = re.findall(r"Unproven \$equiv \S+ (\S+)_gold \S+_gate", status)
    summary = re.search(r"Found a total of (\d+) unproven \$equiv cells", status)
    if not total or (unproven and (not summary or int(summary.group(1)) != len(unproven))):
        sys.exit("cones: equiv_status printed no total, or a total that its list does not give")
    if not unproven and "Equivalence successfully proven!" not in status:
        sys.exit("cones: equiv_status reported neither unproven points nor a proof")
    return {point.lstrip("\\") for point in unproven}, old_names, new_names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the base's synthesised netlist")
    parser.add_argument("--new", required=True, help="the new RTL's synthesised netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the comparison")
    parser.add_argument("--liberty", nargs="+", required=True, help="combinational cell libraries")
    parser.add_argument("--out", required=True, help="patch list")
    args = parser.parse_args()

    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)
    old_registers = {n for n in old.instances if old.is_register(n) and not old.instances[n][0].startswith("ICG")}
    new_registers = {n for n in new.instances if new.is_register(n) and not new.instances[n][0].startswith("ICG")}
    if old_registers - new_registers:
        sys.exit(f"cones: registers removed by the change are not handled: {sorted(old_registers - new_registers)[:5]}")
    points, old_gates, new_gates = changed_points(old, new, args.work, args.liberty)

    gate_points = sorted(p for p in points if p.startswith("d:gate:"))
    if gate_points:
        sys.exit(f"cones: clock gate enables changed, which the patch does not handle: {gate_points[:5]}")
    added = sorted(new_registers - old_registers)
    changed = set()
    for point in points:
        name = point[2:].rsplit("/", 1)[0]
        if name not in new_registers:
            sys.exit(f"cones: unproven point {point} is no register input")
        changed.add(name)
    # a register that moved to another clock gate is changed too
    old_clock = {sink: gate for gate, sinks in clock_groups(old).items() for sink in sinks}
    new_clock = {sink: gate for gate, sinks in clock_groups(new).items() for sink in sinks}
    for name in new_registers & old_registers:
        if old_gates.get(old_clock.get(name)) != new_gates.get(new_clock.get(name)):
            sys.exit(f"cones: register {name} changed clock gate, which the patch does not handle")

    lines = []
    patch_cells = set()
    leaves = set()
    for name in sorted(changed | set(added)):
        cell, pins = new.instances[name]
        if name in added:
            gate = new_clock.get(name)
            sinks = clock_groups(old).get(next((g for g, n in old_gates.items() if n == new_gates.get(gate)), None), [])
            reference = sinks[0] if sinks else ""
            if not reference:
                sys.exit(f"cones: new register {name} has no clock gate of the base")
            lines.append(f"register {name} {cell} {reference} {pins['QN']}")
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            lines.append(f"connect {name} {pin} {net}")
            cells, cone_leaves = new.cone(net)
            patch_cells |= cells
            leaves |= cone_leaves
    for name in sorted(patch_cells):
        cell, pins = new.instances[name]
        connections = " ".join(f"{pin} {net}" for pin, net in sorted(pins.items()))
        lines.append(f"cell {name} {cell} {connections}")
    for net in sorted(leaves):
        if re.match(r"^\d+'[bh]", net):
            sys.exit(f"cones: constant {net} in a cone, which the patch does not handle")
        source = new.driver.get(net)
        if source is None:
            lines.append(f"leaf {net} port {net}")
        elif source[0] in added:
            continue
        else:
            lines.append(f"leaf {net} register {source[0]} {source[1]}")
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"cones: {len(changed) - len(set(added) & changed)} registers changed, {len(added)} added; "
          f"{len(patch_cells)} cells in their cones, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
