#!/usr/bin/env python3
"""Compares the wiring of two DEF files of one block, net by net."""

import argparse
import sys

SECTIONS = ("COMPONENTS", "SPECIALNETS", "NETS")


def read_sections(path):
    """Statements of each section as name -> normalised text."""
    sections = {name: {} for name in SECTIONS}
    current = None
    statement = []
    with open(path) as lines:
        for line in lines:
            tokens = line.split()
            if not tokens:
                continue
            if current is None:
                if tokens[0] in SECTIONS and len(tokens) >= 2 and tokens[-1] == ";":
                    current = sections[tokens[0]]
                continue
            if not statement and tokens[0] == "END":
                current = None
                continue
            statement.extend(tokens)
            if statement[-1] == ";":
                name = statement[1]
                if name in current:
                    sys.exit(f"{path}: {name} appears twice")
                current[name] = " ".join(statement)
                statement = []
    if current is not None or statement:
        sys.exit(f"{path}: a section does not end")
    return sections


def read_names(path):
    with open(path) as names:
        return {name.strip() for name in names if name.strip()}


def report(faults, show):
    for fault in faults[:show]:
        print(f"  {fault}")
    if len(faults) > show:
        print(f"  and {len(faults) - show} more")
    return 1 if faults else 0


def compare_only(before, after, names, show):
    """The listed nets' statements, wiring included, must be equal in both files."""
    faults = []
    for name in sorted(names):
        if name not in before or name not in after:
            faults.append(f"NETS {name}: missing")
        elif before[name] != after[name]:
            faults.append(f"NETS {name}: differs")
    print(f"routed wiring: {len(names)} nets compared; {len(faults)} differences")
    return report(faults, show)


def is_wired(text):
    return any(f" + {kind} " in text for kind in ("ROUTED", "FIXED", "COVER"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--routed", help="file of the nets that may change, one a line")
    parser.add_argument("--only", help="file of the nets whose statements must match, one a line")
    parser.add_argument("--unrouted", help="file of the nets to route that may still have no wiring")
    parser.add_argument("--show", type=int, default=20, help="differences listed")
    arguments = parser.parse_args()

    routed = read_names(arguments.routed) if arguments.routed else set()

    before = read_sections(arguments.before)
    after = read_sections(arguments.after)
    if arguments.only:
        return compare_only(before["NETS"], after["NETS"], read_names(arguments.only), arguments.show)
    faults = []
    for section in SECTIONS:
        old, new = before[section], after[section]
        for name in sorted(old.keys() - new.keys()):
            faults.append(f"{section} {name}: only in {arguments.before}")
        for name in sorted(new.keys() - old.keys()):
            faults.append(f"{section} {name}: only in {arguments.after}")
        for name in sorted(old.keys() & new.keys()):
            if section == "NETS" and name in routed:
                continue
            if old[name] != new[name]:
                faults.append(f"{section} {name}: changed")

    nets = before["NETS"].keys() & after["NETS"].keys()
    held = [name for name in nets if name not in routed and is_wired(before["NETS"][name])]
    allowed = read_names(arguments.unrouted) if arguments.unrouted else set()
    unrouted = sorted(name for name in (routed & nets) - allowed if not is_wired(after["NETS"][name]))
    missing = sorted(routed - nets)
    for name in unrouted:
        faults.append(f"NETS {name}: to be routed, and has no wiring")
    for name in missing:
        faults.append(f"NETS {name}: to be routed, and is in neither file")
    changed_routed = sum(1 for name in routed & nets if before["NETS"][name] != after["NETS"][name])

    print(f"held wiring: {len(held)} wired nets held, {len(before['SPECIALNETS'])} special nets and "
          f"{len(before['COMPONENTS'])} components compared; {changed_routed} of {len(routed)} "
          f"nets to route have new wiring; {len(faults)} differences")
    return report(faults, arguments.show)


if __name__ == "__main__":
    sys.exit(main())
