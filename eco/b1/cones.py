#!/usr/bin/env python3
"""Registers whose fan-in changed between two synthesised netlists, and their new cones."""
import argparse
import gzip
import hashlib
import random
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


def read_functions(paths):
    """Output pin functions of each cell, as Python expressions over its input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            cell = pin = None
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = (text.replace(" ", ""), compile(text, cell, "eval"))
    return functions


def simulate(netlist, functions, leaf_values, width):
    """Values of every net over WIDTH random patterns: register outputs and ports take the
    values that LEAF_VALUES gives their names (the same in both netlists)."""
    mask = (1 << width) - 1
    values = {}
    def leaf(key):
        if key not in leaf_values:
            leaf_values[key] = random.getrandbits(width)
        return leaf_values[key]
    for start in list(netlist.driver) + list(netlist.ports):
        stack = [start]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            source = netlist.driver.get(top)
            if source is None:
                if re.match(r"^\d+'[bh]", top):
                    values[top] = mask if top.endswith("1") else 0
                else:
                    values[top] = leaf("port:" + top)
                stack.pop()
                continue
            name, pin = source
            cell, pins = netlist.instances[name]
            if netlist.is_register(name):
                values[top] = leaf(f"reg:{netlist.names.get(name, name)}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            function = functions.get(cell, {}).get(pin)
            if function is None:
                sys.exit(f"cones: no function for {cell}/{pin} in the libraries")
            values[top] = eval(function[1], {}, {p: values[n] for p, n in inputs.items()}) & mask
            stack.pop()
    return values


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

    def cone(self, net, cuts=None):
        """Combinational cells behind a net, and the leaves where it stops: register outputs,
        ports, and the nets in CUTS."""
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
            if cuts is not None and current in cuts:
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
                        only=None, internal=None):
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
    for point, net in (internal or {}).items():
        outputs[escaped(point)] = net_name(net)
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


def unproven_points(old, new, work, liberty, old_names, new_names, only, stem,
                    old_internal=None, new_internal=None):
    """Points whose function of register outputs and ports yosys's equiv_simple does not
    prove equal in the two netlists: register inputs and output ports named in ONLY, and
    internal nets given in pairs by name."""
    old_inputs, old_outputs = write_combinational(old, f"{work}/{stem}_old.v", "cmp_old", "o_", old_names,
                                                  only=only, internal=old_internal)
    new_inputs, new_outputs = write_combinational(new, f"{work}/{stem}_new.v", "cmp_new", "n_", new_names,
                                                  only=only, internal=new_internal)
    write_combinational(old, f"{work}/{stem}_old.v", "cmp_old", "o_", old_names, new_inputs, new_outputs, only,
                        old_internal)
    write_combinational(new, f"{work}/{stem}_new.v", "cmp_new", "n_", new_names, old_inputs, old_outputs, only,
                        new_internal)
    with open(f"{work}/{stem}.ys", "w") as channel:
        for path in liberty:
            channel.write(f"read_liberty -ignore_miss_func -overwrite {path}\n")
        channel.write(f"read_verilog {stem}_old.v {stem}_new.v\nhierarchy -check\nflatten\nopt_clean\n"
                      "equiv_make cmp_old cmp_new equiv\nhierarchy -top equiv\n"
                      "equiv_struct\nequiv_simple\nequiv_status\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{stem}.log", f"{stem}.ys"], cwd=work,
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.exit(f"cones: yosys failed ({result.returncode}): {result.stderr[-2000:]}")
    log = open(f"{work}/{stem}.log").read()
    status = log[log.rindex("Executing EQUIV_STATUS"):]
    total = re.search(r"Found (\d+) \$equiv cells", status)
    unproven = re.findall(r"Unproven \$equiv \S+ (\S+)_gold \S+_gate", status)
    summary = re.search(r"Found a total of (\d+) unproven \$equiv cells", status)
    if not total or (unproven and (not summary or int(summary.group(1)) != len(unproven))):
        sys.exit("cones: equiv_status printed no total, or a total that its list does not give")
    if not unproven and "Equivalence successfully proven!" not in status:
        sys.exit("cones: equiv_status reported neither unproven points nor a proof")
    return {point.lstrip("\\") for point in unproven}, int(total.group(1))


def changed_points(old, new, work, liberty):
    """Register inputs whose function of register outputs and ports differs. Inputs whose
    structure is the same in both netlists are equal and are left out of the proof."""
    old_names, new_names = gate_names(old, new)
    only = different_points(old, new, old_names, new_names)
    unproven, _ = unproven_points(old, new, work, liberty, old_names, new_names, only, "compare")
    return unproven, old_names, new_names


class Base:
    """The base database's nets, as base_nets.tcl writes them: driver, its cell and loads by
    net, with the backslashes of escaped names taken out, and each net's own name in the
    database."""
    def __init__(self, path):
        self.stored = {}
        self.driver = {}
        self.cell = {}
        self.loads = {}
        self.net_of = {}
        for line in open(path):
            fields = line.split()
            if len(fields) < 3:
                sys.exit(f"cones: unreadable line in {path}: {line.strip()}")
            net = fields[0].replace("\\", "")
            self.stored[net] = fields[0]
            self.driver[net] = fields[1].replace("\\", "")
            self.cell[net] = fields[2]
            self.loads[net] = [load.replace("\\", "") for load in fields[3:]]
            for load in self.loads[net]:
                self.net_of[load] = net

    def has(self, net, driver):
        return self.driver.get(net) == driver

    def carries(self, pin, net):
        """Whether PIN (instance/pin) is on NET, or behind buffers that repair put on it."""
        current = self.net_of.get(pin)
        for _ in range(64):
            if current is None:
                return False
            if current == net:
                return True
            if not self.cell.get(current, "").startswith("BUF"):
                return False
            current = self.net_of.get(self.driver[current] + "/A")
        return False


def prove_pairs(old, new, work, liberty, old_names, new_names, pairs):
    """Pairs {point: (new net, old net)} whose two nets equiv_simple proves equal."""
    if not pairs:
        return set()
    unproven, total = unproven_points(old, new, work, liberty, old_names, new_names, set(), "cuts",
                                      {point: old_net for point, (_, old_net) in pairs.items()},
                                      {point: new_net for point, (new_net, _) in pairs.items()})
    # equiv_struct merges pairs whose two nets are the same signals as another's, and the
    # status then names one of them, so each pair goes by its signal pair.
    log = open(f"{work}/cuts.log").read()
    signals = {point: (gold, gate) for point, gold, gate in
               re.findall(r"Presumably equivalent wires: (c:\d+)_gold \((\S+)\), c:\d+_gate \((\S+)\)", log)}
    if set(signals) != set(pairs) or total > len(pairs):
        sys.exit(f"cones: equiv_make matched {len(signals)} of {len(pairs)} pairs into {total} $equiv cells")
    status = log[log.rindex("Executing EQUIV_STATUS"):]
    failed = set(re.findall(r"Unproven \$equiv \S+ (\S+) (\S+)", status))
    if len(failed) != len(unproven):
        sys.exit("cones: unreadable unproven cells in the status of the pair proof")
    return {point for point in pairs
            if signals[point] not in failed and (f"\\{point}_gold", f"\\{point}_gate") not in failed}


class Planner:
    """How each changed register input is made from the base.

    A cone stops at a cut point, a net that carries a base net's function where the
    database still has that net at its driver (timing repair resizes, swaps and buffers but
    keeps each driver on its own net). Where the new input's gate has the function of the
    base's gate, and the database has that gate driving this input alone, the base gate
    stays and only its inputs that differ are rewired, down the cone as far as that holds.
    Candidates come from simulating both netlists on the same random patterns, and each
    one is proven by equiv_simple before it is used."""

    def __init__(self, old, new, base, liberty):
        self.old, self.new, self.base = old, new, base
        self.functions = read_functions(liberty)
        random.seed(1)
        width = 1024
        leaf_values = {}
        self.old_values = simulate(old, self.functions, leaf_values, width)
        self.new_values = simulate(new, self.functions, leaf_values, width)
        self.constants = {0, (1 << width) - 1}
        self.by_value = {}
        for net in sorted(self.old_values):
            source = old.driver.get(net)
            if source is None or old.is_register(source[0]) or self.old_values[net] in self.constants:
                continue
            if base.has(net, source[0]):
                self.by_value.setdefault(self.old_values[net], net)

    def gate_function(self, netlist, name):
        cell, pins = netlist.instances[name]
        outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        if len(outputs) != 1 or cell not in self.functions:
            return None
        return (outputs[0], self.functions[cell].get(outputs[0], (None,))[0],
                tuple(sorted(pin for pin in pins if pin not in OUTPUT_PINS)))

    def reuse(self, new_net, old_net, load):
        """Steps that make NEW_NET on the base gate behind OLD_NET, which must drive LOAD
        alone in the database: ('keep', new, old) for inputs to prove equal, ('rewire',
        gate, pin, new) for the others. None where the base gate cannot be kept."""
        new_source = self.new.driver.get(new_net)
        old_source = self.old.driver.get(old_net)
        if new_source is None or old_source is None:
            return None
        if self.new.is_register(new_source[0]) or self.old.is_register(old_source[0]):
            return None
        new_function = self.gate_function(self.new, new_source[0])
        if new_function is None or new_function != self.gate_function(self.old, old_source[0]):
            return None
        gate = old_source[0]
        if not self.base.has(old_net, gate) or self.base.loads.get(old_net) != [load]:
            return None
        old_pins = self.old.instances[gate][1]
        steps = []
        for pin, new_input in sorted(self.new.instances[new_source[0]][1].items()):
            if pin in OUTPUT_PINS:
                continue
            old_input = old_pins[pin]
            # A net that is constant over the patterns (an equality compare, say) tells
            # nothing, so it is made again rather than proven.
            # Repair may have swapped the gate's inputs, so a kept input must still carry its
            # net, directly or through buffers.
            value = self.new_values.get(new_input)
            if value == self.old_values.get(old_input) and value not in self.constants:
                if not self.base.carries(f"{gate}/{pin}", old_input):
                    return None
                steps.append(("keep", new_input, old_input))
                continue
            deeper = self.reuse(new_input, old_input, f"{gate}/{pin}")
            steps.extend(deeper if deeper is not None else [("rewire", gate, pin, new_input)])
        return steps

    def cut_candidates(self, nets):
        return {net: self.by_value[self.new_values[net]] for net in sorted(nets)
                if self.new_values.get(net) in self.by_value}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the base's synthesised netlist")
    parser.add_argument("--new", required=True, help="the new RTL's synthesised netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the comparison")
    parser.add_argument("--liberty", nargs="+", required=True, help="combinational cell libraries")
    parser.add_argument("--base-nets", help="the base database's nets with their drivers and loads "
                        "(base_nets.tcl), for cut points and kept gates")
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

    # register inputs to make: (register, pin, new net)
    inputs = []
    for name in sorted(changed | set(added)):
        for pin, net in sorted(new.instances[name][1].items()):
            if pin not in OUTPUT_PINS and pin != "CLK":
                inputs.append((name, pin, net))

    # kept gates and cut points, proven together
    plans = {}
    cuts = None
    if args.base_nets:
        planner = Planner(old, new, Base(args.base_nets), args.liberty)
        for name, pin, net in inputs:
            if name not in added:
                steps = planner.reuse(net, old.instances[name][1][pin], f"{name}/{pin}")
                if steps is not None:
                    plans[(name, pin)] = steps
        cone_nets = set()
        for name, pin, net in inputs:
            cells, _ = new.cone(net)
            cone_nets |= {n for cell in cells for p, n in new.instances[cell][1].items() if p in OUTPUT_PINS}
        pairs = {}
        for key, steps in sorted(plans.items()):
            for step in steps:
                if step[0] == "keep":
                    pairs[f"c:{len(pairs)}"] = (step[1], step[2])
        for net, base_net in planner.cut_candidates(cone_nets).items():
            pairs[f"c:{len(pairs)}"] = (net, base_net)
        proven = {pairs[point] for point in prove_pairs(old, new, args.work, args.liberty, old_gates, new_gates, pairs)}
        cuts = {net: planner.base.stored[base_net] for net, base_net in pairs.values()
                if (net, base_net) in proven and net in cone_nets}
        for key in list(plans):
            if any(step[0] == "keep" and (step[1], step[2]) not in proven for step in plans[key]):
                del plans[key]
        print(f"cones: {len(pairs)} pairs to prove, {len(proven)} proven; {len(cuts)} cut points, "
              f"{len(plans)} register inputs kept on their base gates")

    lines = []
    patch_cells = set()
    leaves = set()
    rewires = []
    for name, pin, net in inputs:
        cell, pins = new.instances[name]
        if name in added and pin == "D":
            gate = new_clock.get(name)
            sinks = clock_groups(old).get(next((g for g, n in old_gates.items() if n == new_gates.get(gate)), None), [])
            reference = sinks[0] if sinks else ""
            if not reference:
                sys.exit(f"cones: new register {name} has no clock gate of the base")
            lines.append(f"register {name} {cell} {reference} {pins['QN']}")
        if (name, pin) in plans:
            targets = [step[3] for step in plans[(name, pin)] if step[0] == "rewire"]
            rewires.extend(step[1:] for step in plans[(name, pin)] if step[0] == "rewire")
        else:
            lines.append(f"connect {name} {pin} {net}")
            targets = [net]
        for target in targets:
            cells, cone_leaves = new.cone(target, cuts)
            patch_cells |= cells
            leaves |= cone_leaves
    for gate, pin, net in rewires:
        lines.append(f"rewire {gate} {pin} {net}")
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
        elif not new.is_register(source[0]):
            lines.append(f"leaf {net} net {cuts[net]}")
        else:
            lines.append(f"leaf {net} register {source[0]} {source[1]}")
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    reused = sum(1 for net in leaves if net in new.driver and not new.is_register(new.driver[net][0]))
    print(f"cones: {len(changed) - len(set(added) & changed)} registers changed, {len(added)} added; "
          f"{len(patch_cells)} cells in their cones, {len(leaves)} leaves, {reused} of them base nets; "
          f"{len(rewires)} base gate inputs rewired")


if __name__ == "__main__":
    main()
