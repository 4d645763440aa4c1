#!/usr/bin/env python3
"""Share of SLVT cells among standard cells, one netlist or database per level."""

import argparse
import os
import re
import subprocess
import sys

from netlist import PHYSICAL_ONLY, STANDARD_CELL, Netlist, NetlistError

HERE = os.path.dirname(os.path.abspath(__file__))


def database_masters(path):
    if not os.path.isfile(path):
        raise NetlistError(f"missing database {path}")
    environment = dict(os.environ, CHECK_ODB=path)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                             os.path.join(HERE, "odb_masters.tcl")],
                            capture_output=True, text=True, env=environment, timeout=900)
    top = None
    masters = []
    for line in result.stdout.splitlines():
        if line.startswith("MASTER "):
            masters.append(line.split()[1])
        elif line.startswith("TOP "):
            top = line.split()[1]
    if result.returncode != 0 or top is None:
        raise NetlistError(f"openroad could not read {path}:\n{(result.stdout + result.stderr)[-2000:]}")
    masters = [name for name in masters if STANDARD_CELL.search(name) and not PHYSICAL_ONLY.match(name)]
    return top, masters


def netlist_masters(path, workdir):
    netlist = Netlist([path], workdir=workdir)
    return netlist.top, [cell["type"] for _, cell in netlist.standard_cells()]


def measure(path, limit, workdir):
    if path.endswith(".odb"):
        top, masters = database_masters(path)
    else:
        top, masters = netlist_masters(path, workdir)
    if not masters:
        print(f"FAIL slvt {top}: no standard cells in {path}")
        return False
    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    for name in masters:
        counts[STANDARD_CELL.search(name).group(1)] += 1
    share = 100.0 * counts["SL"] / len(masters)
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} slvt {top}: {counts['SL']} of {len(masters)} standard cells are SLVT "
          f"({share:.1f}%, limit at most {limit:g}%; LVT {counts['L']}, RVT {counts['R']})")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("--workdir", default=None)
    parser.add_argument("designs", nargs="+")
    arguments = parser.parse_args()

    passed = True
    for path in arguments.designs:
        try:
            passed &= measure(path, arguments.limit, arguments.workdir)
        except (NetlistError, subprocess.TimeoutExpired) as error:
            print(f"FAIL slvt {path}: {error}")
            passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
