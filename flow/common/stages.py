#!/usr/bin/env python3
"""Content stamps of the ORFS stages of one level.

A stage's stamp hashes what it reads: the ORFS variables that the stage can see, the project
files they name (and the files those source), and the results of the stage before it.
'prepare' touches the results of the longest prefix of stages whose stamps still match, in
stage order, so that make sees them as newer than a fresh checkout, and ages the results of
the first stage that changed, so that ORFS runs it even for an input that its own rules don't
track. 'record' writes a stage's stamp after ORFS has built it.
"""

import argparse
import hashlib
import os
import re
import sys

import yaml

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "finish"]

# results of each stage, and those that the next stage's stamp hashes
RESULTS = {
    "synth": ["clock_period.txt", "1_*"],
    "floorplan": ["2_*"],
    "place": ["3_*"],
    "cts": ["4_*"],
    "grt": ["5_1_*", "route.guide"],
    "route": ["5_2_*", "5_3_*", "5_route*"],
    "finish": ["6_*", "LOG:6_report.log"],
}
OUTPUTS = {
    "synth": ["1_synth.odb", "1_synth.sdc"],
    "floorplan": ["2_floorplan.odb", "2_floorplan.sdc"],
    "place": ["3_place.odb", "3_place.sdc"],
    "cts": ["4_cts.odb", "4_cts.sdc"],
    "grt": ["5_1_grt.odb", "5_1_grt.sdc"],
    "route": ["5_route.odb", "5_route.sdc"],
    "finish": ["6_final.odb", "6_final.gds", "6_final.v", "6_final.sdc"],
}

# variables.yaml names ORFS's own sub-stages
YAML_STAGES = {"synth": "synth", "floorplan": "floorplan", "place": "place", "cts": "cts",
               "grt": "grt", "route": "route", "final": "finish"}

# The project's own variables are seen by every stage. These prefixes say which stage reads
# them (none for the views, which come after the flow); any other one counts for synthesis,
# so that a change reruns everything.
OWN_PREFIXES = [("OUTLINE_", "floorplan"), ("LANE_CONTEXT_", "floorplan"), ("SCAN_", "place"),
                ("CTS_", "cts"), ("GRT_", "grt"), ("ROUTE_", "route"), ("FINISH_", "finish"), ("VIEWS_", None)]

# ORFS's derived lists of layouts, which variables.yaml gives no stage, are read only by the
# final merge
LATE = {"GDS_FILES": "finish", "GDSOAS_FILES": "finish", "ADDITIONAL_GDSOAS": "finish"}

# lists of result files and names of single runs, which change while the flow runs, and the
# checkout's own place, which the stamps leave out
VOLATILE = {"GTPU_ROOT", "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V", "RESULTS_ODB",
            "RUN_LOG_NAME_STEM", "ISSUE_VARIABLES", "ISSUE_VARIABLES_NAMES"}

SOURCE = re.compile(r"^\s*(?:source|read_sdc)\s+(?:-\S+\s+)*(\S+)", re.MULTILINE)


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Level:
    def __init__(self, arguments):
        self.root = os.path.realpath(arguments.root)
        self.work = os.path.realpath(arguments.work)
        self.places = [(os.path.abspath(arguments.work), "$WORK"), (self.work, "$WORK"),
                       (os.path.abspath(arguments.root), "$ROOT"), (self.root, "$ROOT")]
        self.results = arguments.results
        self.logs = arguments.logs
        self.stamps = os.path.join(self.work, "stamps")
        self.build = os.path.realpath(os.path.join(self.root, "build"))
        self.flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        self.variables = self.read_variables(arguments.vars)
        with open(os.path.join(self.flow_home, "scripts", "variables.yaml")) as handle:
            self.known = yaml.safe_load(handle)

    def read_variables(self, path):
        variables = {}
        with open(path) as handle:
            for line in handle:
                match = re.match(r'^export (\w+)="(.*)"$', line.rstrip("\n"))
                # Lower-case names are the project Makefile's own (lane_WORK and the like),
                # which make passes on to ORFS from its command line.
                if match and match.group(1) not in VOLATILE and match.group(1).isupper():
                    variables[match.group(1)] = match.group(2).replace("${FLOW_HOME}", self.flow_home)
        return variables

    def portable(self, value):
        # the stamp doesn't depend on where the checkout and the build folder are
        for place, name in self.places:
            value = value.replace(place, name)
        return value

    def stage_of(self, name):
        if name in LATE:
            return LATE[name]
        stages = self.known.get(name, {}).get("stages")
        if stages:
            mapped = [YAML_STAGES[stage] for stage in stages if stage in YAML_STAGES]
            if "All stages" in stages or not mapped:
                return "synth" if "All stages" in stages else None
            return min(mapped, key=STAGES.index)
        if name in self.known:
            return "synth"
        for prefix, stage in OWN_PREFIXES:
            if name.startswith(prefix):
                return stage
        return "synth"

    def result_files(self, stage):
        # the stage's files in the order they were written
        found = []
        for pattern in RESULTS[stage]:
            folder = self.results
            if pattern.startswith("LOG:"):
                folder, pattern = self.logs, pattern[4:]
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            if os.path.isdir(folder):
                found += [os.path.join(folder, name) for name in os.listdir(folder) if regex.match(name)]
        return sorted(set(found), key=lambda path: (os.path.getmtime(path), path))

    def file_entry(self, path):
        # Project files are hashed by content, since a checkout gives them new dates. Installed
        # files (platform, tools) keep their dates and are taken by size and date.
        # So are the other levels' results (the partitions' views at the top), which a rerun
        # rewrites with new dates and often the same content.
        real = os.path.realpath(path)
        if real.startswith(self.root + os.sep) and not real.startswith(self.work + os.sep):
            return f"file {os.path.relpath(real, self.root)} {sha(real)}"
        if real.startswith(self.build + os.sep):
            return f"file $BUILD/{os.path.relpath(real, self.build)} {sha(real)}"
        status = os.stat(real)
        return f"file {real} {status.st_size} {int(status.st_mtime)}"

    def named_files(self, value):
        files = []
        for token in value.split():
            path = token if os.path.isabs(token) else os.path.join(self.root, token)
            real = os.path.realpath(path)
            # a makefile's settings are taken one variable at a time
            if os.path.isfile(real) and not real.startswith(self.work + os.sep) and not real.endswith(".mk"):
                files.append(real)
        return files

    def sourced(self, path, seen):
        # Tcl and SDC files that a hook or constraint file sources, by project or absolute path
        if path in seen or not path.endswith((".tcl", ".sdc")):
            return
        seen.add(path)
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError:
            return
        for argument in SOURCE.findall(text):
            argument = argument.strip("\"{}")
            argument = re.sub(r"\$(::)?env\(GTPU_ROOT\)", self.root, argument)
            argument = re.sub(r"\$(::)?env\(FLOW_HOME\)", self.flow_home, argument)
            if "$" in argument or "[" in argument:
                continue
            candidate = argument if os.path.isabs(argument) else os.path.join(self.root, argument)
            if os.path.isfile(candidate):
                self.sourced(os.path.realpath(candidate), seen)

    def inputs(self, stage):
        lines = []
        files = set()
        for name in sorted(self.variables):
            if self.stage_of(name) != stage:
                continue
            value = self.variables[name]
            lines.append(f"var {name}={self.portable(value)}")
            for path in self.named_files(value):
                self.sourced(path, files)
                files.add(path)
        lines += sorted(self.file_entry(path) for path in files)
        index = STAGES.index(stage)
        if index > 0:
            for name in OUTPUTS[STAGES[index - 1]]:
                path = os.path.join(self.results, name)
                lines.append(f"result {name} {sha(path) if os.path.isfile(path) else 'missing'}")
        return lines

    def stamp_path(self, stage):
        return os.path.join(self.stamps, stage)

    def recorded(self, stage):
        try:
            with open(self.stamp_path(stage)) as handle:
                return handle.read().splitlines()
        except OSError:
            return None

    def built(self, stage):
        return all(os.path.isfile(os.path.join(self.results, name)) for name in OUTPUTS[stage])


def prepare(level, arguments):
    # the stages left to run, first changed one first
    changed = None
    for stage in STAGES:
        old = level.recorded(stage)
        if not level.built(stage) or old is None:
            changed = stage
            print(f"stage {stage}: {'not built' if not level.built(stage) else 'no stamp'}")
            break
        new = level.inputs(stage)
        if new != old:
            changed = stage
            differences = sorted(set(new) ^ set(old), key=lambda line: line.split()[:2])
            names = sorted({" ".join(line.split()[:2]).split("=")[0] for line in differences})
            print(f"stage {stage}: changed ({', '.join(names[:6])}{', ...' if len(names) > 6 else ''})")
            break
        for path in level.result_files(stage):
            os.utime(path)
        print(f"stage {stage}: unchanged")

    # ORFS reruns a stage whose results are older than the previous stage's
    if changed is not None:
        for path in level.result_files(changed):
            os.utime(path, (0, 0))
    wanted = STAGES[:STAGES.index(arguments.upto) + 1]
    todo = [stage for stage in wanted if changed is not None and STAGES.index(stage) >= STAGES.index(changed)]
    with open(os.path.join(level.stamps, "todo"), "w") as handle:
        handle.write(" ".join(todo) + "\n")


def record(level, arguments):
    with open(level.stamp_path(arguments.stage), "w") as handle:
        handle.write("\n".join(level.inputs(arguments.stage)) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--vars", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("upto", choices=STAGES)
    record_parser = commands.add_parser("record")
    record_parser.add_argument("stage", choices=STAGES)
    arguments = parser.parse_args()
    level = Level(arguments)
    os.makedirs(level.stamps, exist_ok=True)
    if arguments.command == "prepare":
        prepare(level, arguments)
    else:
        record(level, arguments)


if __name__ == "__main__":
    sys.exit(main())
