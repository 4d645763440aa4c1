"""Reads a gate-level netlist through Yosys into a flat view of cells and nets."""

import glob
import json
import os
import re
import subprocess
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")

# the kit's releases that ORFS reads for each family
RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINVDC)\w*_ASAP7_75t_")


class NetlistError(Exception):
    pass


def liberty_files():
    # typical views only give pin directions here
    files = []
    for family, release in RELEASES.items():
        for vt in ("RVT", "LVT", "SLVT"):
            files += glob.glob(os.path.join(LIBRARY_DIR, f"asap7sc7p5t_{family}_{vt}_TT_nldm_{release}.lib*"))
    if len(files) != 15:
        raise NetlistError(f"ASAP7 Liberty files not found under {LIBRARY_DIR}")
    files += glob.glob(os.path.join(LIBRARY_DIR, "fakeram_*.lib"))
    files += glob.glob(os.path.join(LIBRARY_DIR, "fakeregfile_*.lib"))
    return sorted(files)


def yosys_json(paths, top=None, workdir=None):
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing netlist {path}")
    script = [f"read_liberty -lib {path}" for path in liberty_files()]
    for path in paths:
        script.append(f"read_verilog -sv {path}" if path.endswith(".sv") else f"read_verilog {path}")
    script.append(f"hierarchy -top {top}" if top else "hierarchy -auto-top")
    script.append("flatten -noscopeinfo")
    with tempfile.TemporaryDirectory(dir=workdir) as scratch:
        output = os.path.join(scratch, "netlist.json")
        script.append(f"write_json {output}")
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            messages = (result.stdout + result.stderr).strip()[-2000:]
            raise NetlistError("yosys could not read " + " ".join(paths) + ":\n" + messages)
        with open(output) as handle:
            return json.load(handle)


class Netlist:
    """One flattened module: cells with their pin bits, and the driver of every net bit."""

    def __init__(self, paths, top=None, workdir=None):
        data = yosys_json(paths, top, workdir)
        tops = [name for name, module in data["modules"].items()
                if module.get("attributes", {}).get("top") and not STANDARD_CELL.search(name)]
        if len(tops) != 1:
            raise NetlistError(f"expected one top module in {' '.join(paths)}, found {tops}")
        self.top = tops[0]
        module = data["modules"][self.top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.net_names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.net_names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.drivers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.drivers[bit] = ("port", name, None)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        self.drivers[bit] = ("cell", name, pin)

    def net(self, bit):
        return self.net_names.get(bit, f"bit {bit}")

    def standard_cells(self):
        for name, cell in self.cells.items():
            kind = cell["type"]
            if STANDARD_CELL.search(kind) and not PHYSICAL_ONLY.match(kind):
                yield name, cell
