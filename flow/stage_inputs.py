#!/usr/bin/env python3
# =============================================================================
# stage_inputs.py  Stage input lists against the files their hooks read
# =============================================================================

import argparse
import itertools
import os
import re
import shlex
import subprocess
import sys
import tempfile

ROOT = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# =============================================================================
# Hooks by stage
# =============================================================================

# ORFS sources PRE_<STEP>_TCL and POST_<STEP>_TCL from each step's script in
# $FLOW_HOME/scripts (source_step_tcl, util.tcl). The project's place stage
# runs synthesis, floorplan and placement.
STEP_STAGES = {
    "SYNTH":                "place",    # synth_odb.tcl
    "FLOORPLAN":            "place",    # floorplan.tcl
    "MACRO_PLACE":          "place",    # macro_place.tcl
    "TAPCELL":              "place",    # tapcell.tcl
    "PDN":                  "place",    # pdn.tcl
    "GLOBAL_PLACE_SKIP_IO": "place",    # global_place_skip_io.tcl
    "IO_PLACEMENT":         "place",    # io_placement.tcl
    "GLOBAL_PLACE":         "place",    # global_place.tcl
    "RESIZE":               "place",    # resize.tcl
    "DETAIL_PLACE":         "place",    # detail_place.tcl
    "CTS":                  "cts",      # cts.tcl
    "GLOBAL_ROUTE":         "grt",      # global_route.tcl
    "DETAIL_ROUTE":         "route",    # detail_route.tcl
    "FILLCELL":             "route",    # fillcell.tcl
    "DENSITY_FILL":         "finish",   # density_fill.tcl
    "FINAL_REPORT":         "finish",   # final_report.tcl
}

# The routed repair and the views are sessions of the project's own scripts
# (make run), which load the design through load.tcl or read_liberty.tcl.
LOADED = ("place", "cts", "grt", "route", "finish", "eco")
EVERY  = LOADED + ("views",)

# Other variables that name files, and where ORFS reads them
FILE_STAGES = {
    "DESIGN_CONFIG":         EVERY,                 # Makefile, in every session
    "VERILOG_FILES":         ("place",),            # synth_preamble.tcl
    "FOOTPRINT_TCL":         ("place",),            # floorplan.tcl
    "IO_CONSTRAINTS":        ("place",),            # floorplan.tcl
    "MACRO_PLACEMENT_TCL":   ("place",),            # macro_place_util.tcl
    "MACRO_PLACEMENT":       ("place",),            # macro_place_util.tcl
    "TAPCELL_TCL":           ("place",),            # tapcell.tcl
    "PDN_TCL":               ("place",),            # pdn.tcl
    "FASTROUTE_TCL":         ("place", "grt"),      # floorplan.tcl, global_route.tcl
    "ADDITIONAL_LEFS":       ("place", "finish"),   # load.tcl at 1_synth, klayout.lyt for the GDS
    "ADDITIONAL_GDS":        ("finish",),           # GDS merge
    "FILL_CONFIG":           ("finish",),           # density_fill.tcl
    "SDC_FILE":              LOADED,                # copied to 1_synth.sdc, which load.tcl reads again
    "LAYER_PARASITICS_FILE": LOADED,                # load.tcl
    "ADDITIONAL_LIBS":       EVERY,                 # read_liberty.tcl
    "SLOW_LIB_FILES":        EVERY,                 # read_liberty.tcl
    "FAST_LIB_FILES":        EVERY,                 # read_liberty.tcl
    "TYP_LIB_FILES":         ("eco", "views"),      # read_liberty.tcl, typical corner only
}

# Stages that only some levels have
OPTIONAL_STAGES = ("eco", "views")

TCL_VARIABLES = ("SDC_FILE", "LAYER_PARASITICS_FILE", "IO_CONSTRAINTS")
DATA_READERS = ("read_liberty", "read_lef", "read_def", "read_verilog", "read_spef", "read_db",
                "read_guides", "read_upf", "read_vcd", "read_saif")
BLOCK = "\0block"


class Unreadable(Exception):
    pass


def shown(path):
    return os.path.relpath(path, ROOT) if inside(path, ROOT) else path


def inside(path, folder):
    return path == folder or path.startswith(folder.rstrip(os.sep) + os.sep)


def stages_of(name):
    if name in FILE_STAGES:
        return FILE_STAGES[name]
    match = re.fullmatch(r"(?:PRE|POST)_(\w+)_TCL", name)
    if match and match.group(1) in STEP_STAGES:
        return (STEP_STAGES[match.group(1)],)
    return None


# =============================================================================
# Make
# =============================================================================

def make_environment():
    """The caller's environment without its make options, so that -n or a
    jobserver does not reach these sessions, but with its variable overrides,
    which the stages see as well."""
    environment = dict(os.environ)
    flags = environment.pop("MAKEFLAGS", "")
    environment.pop("MFLAGS", None)
    match = re.search(r"(?:^| )-- (.*)$", flags)
    if match:
        environment["MAKEFLAGS"] = "-- " + match.group(1)
    return environment


def run_make(arguments, environment):
    result = subprocess.run(arguments, cwd=ROOT, env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable(f"{shlex.join(arguments[:6])} ... failed:\n{result.stderr.strip()}")
    return result.stdout


def staged_calls(makefiles, environment):
    """Level, stage, input list and command variable of every staged recipe
    in make's own database."""
    database = run_make(["make", "-p", "--no-print-directory", *makefiles,
                         "--eval", "stage-inputs-none: ; @:", "stage-inputs-none"], environment)
    calls, problems = [], []
    origin = None
    for line in database.splitlines():
        header = re.match(r"#  recipe to execute \(from '(.+)', line (\d+)\):", line)
        if header:
            origin = f"{header.group(1)}:{header.group(2)}"
            continue
        start = line.find("$(call staged,")
        if start < 0 or not line.startswith("\t"):
            continue
        arguments = call_arguments(line, start + len("$(call staged,"))
        level = re.search(r"(?:^|/)flow/([^/]+)/flow\.mk:", origin or "")
        inputs = re.fullmatch(r"\$\((\w+)\)", arguments[3].strip()) if len(arguments) >= 6 else None
        command = re.match(r"\$\((\w+)\)", arguments[5].strip()) if len(arguments) >= 6 else None
        if not (level and inputs and command and re.fullmatch(r"\w+", arguments[1].strip())):
            problems.append(f"{origin}: staged call not read (its inputs must be one list variable): {line.strip()}")
            continue
        calls.append((level.group(1), arguments[1].strip(), inputs.group(1), command.group(1), origin))
    return calls, problems


def call_arguments(line, start):
    arguments, current, depth = [], "", 0
    for char in line[start:]:
        if char in "({":
            depth += 1
        elif char in ")}":
            if depth == 0:
                return arguments + [current]
            depth -= 1
        elif char == "," and depth == 0:
            arguments.append(current)
            current = ""
            continue
        current += char
    return []


def make_values(makefiles, names, environment):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "values")
        writes = "".join(f"$(file >>{path},{name}=$({name}))" for name in names)
        run_make(["make", "--no-print-directory", *makefiles,
                  "--eval", f"stage-inputs-dump: ; @:{writes}", "stage-inputs-dump"], environment)
        with open(path) as stream:
            return dict(line.split("=", 1) for line in stream.read().splitlines())


def orfs_session(command, environment):
    """The environment that the level's ORFS sessions give their scripts, and
    the names that the level's config.mk sets."""
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "environment")
        database = run_make(shlex.split(command) + ["-p", "--eval", f"stage-inputs-env: ; @env -0 > {path}",
                                                    "stage-inputs-env"], environment)
        with open(path) as stream:
            session = dict(entry.split("=", 1) for entry in stream.read().split("\0") if "=" in entry)
    config = os.path.normpath(session.get("DESIGN_CONFIG", ""))
    names = set()
    for match in re.finditer(r"^# makefile \(from '([^']+)', line \d+\)\n(?:define |override |export )*([^\s:+?!=]+)",
                             database, re.MULTILINE):
        if os.path.normpath(os.path.join(ROOT, match.group(1))) == config:
            names.add(match.group(2))
    return session, names


# =============================================================================
# Tcl scripts
# =============================================================================

# Enough of Tcl's syntax to find source, open and the read_* commands in any
# body, and the path that each reads. A path that cannot be worked out from
# literals, variables, the environment and a few file commands is reported,
# never passed over. The block's name is DESIGN_NAME, since ORFS loads the
# design's top block.

def match_brace(text, position, limit):
    depth = 0
    while position < limit:
        char = text[position]
        if char == "\\":
            position += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise Unreadable("unclosed brace")


def parse_script(text, position, limit, close=None):
    commands = []
    while position < limit:
        while position < limit and (text[position] in " \t\r\n;" or text.startswith("\\\n", position)):
            position += 2 if text[position] == "\\" else 1
        if position >= limit:
            break
        if close and text[position] == close:
            return commands, position + 1
        if text[position] == "#":
            while position < limit and text[position] != "\n":
                position += 2 if text[position] == "\\" else 1
            continue
        start, words = position, []
        while True:
            while position < limit and (text[position] in " \t\r" or text.startswith("\\\n", position)):
                position += 2 if text[position] == "\\" else 1
            if position >= limit or text[position] in "\n;" or (close and text[position] == close):
                break
            word, position = parse_word(text, position, limit, close)
            words.append(word)
        if words:
            commands.append((start, words))
    if close:
        raise Unreadable("unclosed bracket")
    return commands, position


def parse_word(text, position, limit, close):
    if text.startswith("{*}", position) and position + 3 < limit and text[position + 3] not in " \t\r\n;":
        position += 3
    if text[position] == "{":
        end = match_brace(text, position, limit)
        return [("brace", position + 1, end)], end + 1
    if text[position] == '"':
        parts, position = parse_parts(text, position + 1, limit, '"', None)
        return parts, position + 1
    return parse_parts(text, position, limit, None, close)


def parse_parts(text, position, limit, quote, close):
    parts, literal = [], ""
    while position < limit:
        char = text[position]
        if quote and char == quote:
            break
        if not quote and (char in " \t\r\n;" or (close and char == close)):
            break
        if char == "\\":
            if text.startswith("\\\n", position) and not quote:
                break
            literal += text[position + 1:position + 2]
            position += 2
            continue
        if char == "[":
            commands, position = parse_script(text, position + 1, limit, "]")
            parts += [("text", literal), ("command", commands)]
            literal = ""
            continue
        if char == "$":
            match = re.compile(r"\{([^}]*)\}|((?:::)?[A-Za-z0-9_]+(?:::[A-Za-z0-9_]+)*)").match(text, position + 1)
            if match:
                name = match.group(1) if match.group(1) is not None else match.group(2)
                position = match.end()
                index = None
                if match.group(2) and position < limit and text[position] == "(":
                    index, position = parse_parts(text, position + 1, limit, ")", None)
                    position += 1
                parts += [("text", literal), ("variable", name, index)]
                literal = ""
                continue
        literal += char
        position += 1
    if quote and position >= limit:
        raise Unreadable("unclosed quote")
    return parts + [("text", literal)], position


class Unresolved(Exception):
    pass


class Hooks:
    """Files that a level's hook scripts read, found by following them."""

    def __init__(self, session, work):
        self.session = session
        self.work = work
        self.reads = []
        self.problems = []
        self.environment_used = set()

    def follow(self, path):
        self.reads = []
        scope = {}
        self.script(path, scope, scope, [])
        return self.reads

    def script(self, path, scope, global_scope, stack):
        if path in stack:
            return
        if not os.path.isfile(path):
            self.problems.append(f"{shown(path)}: hook script not found")
            return
        with open(path, errors="replace") as stream:
            text = stream.read()
        try:
            commands, _ = parse_script(text, 0, len(text))
        except Unreadable as error:
            self.problems.append(f"{shown(path)}: not read ({error})")
            return
        context = {"path": path, "text": text, "stack": stack + [path]}
        self.walk(commands, scope, global_scope, context)

    def walk(self, commands, scope, global_scope, context):
        for start, words in commands:
            self.command(start, words, scope, global_scope, context)

    def command(self, start, words, scope, global_scope, context):
        name = self.literal(words[0], context)
        for word in words:
            for part in word:
                if part[0] == "command":
                    self.walk(part[1], scope, global_scope, context)

        # Bodies and variables
        if name == "proc" and len(words) == 4:
            local = {parameter.split()[0].strip("{}"): None
                     for parameter in re.findall(r"\{[^}]*\}|\S+", self.literal(words[2], context) or "")}
            self.body(words[3], local, global_scope, context)
            return
        if name == "foreach" and len(words) == 4:
            variable = self.literal(words[1], context)
            try:
                values = [item for value in self.values(words[2], scope, global_scope, context)
                          for item in value.split()]
            except Unresolved:
                values = None
            if variable and re.fullmatch(r"\w+", variable):
                self.assign(scope, variable, values)
            self.body(words[3], scope, global_scope, context)
            return
        if name == "set" and len(words) == 3:
            variable = self.literal(words[1], context)
            if variable and re.fullmatch(r"(?:::)?\w+", variable):
                try:
                    values = self.values(words[2], scope, global_scope, context)
                except Unresolved:
                    values = None
                self.assign(global_scope if variable.startswith("::") else scope, variable.lstrip(":"), values)
            return
        if name == "global":
            for word in words[1:]:
                variable = self.literal(word, context)
                if variable:
                    scope[variable] = global_scope.get(variable)
            return
        if name in ("append", "lappend", "incr", "unset") and len(words) > 1:
            variable = self.literal(words[1], context)
            if variable:
                scope[variable] = None

        # Readers
        if name in ("source", "read_sdc") + DATA_READERS and len(words) > 1:
            self.read(name, words[-1], start, scope, global_scope, context)
        elif name == "open" and len(words) > 1:
            mode = self.literal(words[2], context) if len(words) > 2 else "r"
            if mode is None or "r" in mode or not re.search(r"[wa]", mode):
                self.read(name, words[1], start, scope, global_scope, context)

        for word in words[1:]:
            self.body(word, scope, global_scope, context)

    def body(self, word, scope, global_scope, context):
        """A braced word read as a script, since it may be one. Data that is not
        a script is passed over unless it names a reader."""
        for part in word:
            if part[0] != "brace":
                continue
            text = context["text"]
            try:
                commands, _ = parse_script(text, part[1], part[2])
            except Unreadable as error:
                if re.search(r"(?:^|[\s;\[{])(?:source|open|read_\w+)\s", text[part[1]:part[2]]):
                    self.problem(context, part[1], f"not read ({error})")
                continue
            self.walk(commands, scope, global_scope, context)

    def assign(self, scope, variable, values):
        if variable in scope and scope[variable] is None:
            return
        if values is None:
            scope[variable] = None
        else:
            scope[variable] = sorted(set(scope.get(variable) or []) | set(values))

    def literal(self, word, context):
        if len(word) == 1 and word[0][0] == "brace":
            return context["text"][word[0][1]:word[0][2]]
        if all(part[0] == "text" for part in word):
            return "".join(part[1] for part in word)
        return None

    def values(self, word, scope, global_scope, context):
        choices = []
        for part in word:
            if part[0] == "text":
                choices.append([part[1]])
            elif part[0] == "brace":
                choices.append([context["text"][part[1]:part[2]]])
            elif part[0] == "variable":
                choices.append(self.variable(part, scope, global_scope, context))
            else:
                choices.append(self.evaluate(part[1], scope, global_scope, context))
        combined = [""]
        for choice in choices:
            combined = [left + right for left in combined for right in choice]
            if len(combined) > 256:
                raise Unresolved("too many values")
        return combined

    def variable(self, part, scope, global_scope, context):
        _, name, index = part
        if index is not None:
            if name.lstrip(":") != "env":
                raise Unresolved(f"array ${name}")
            keys = self.values(index, scope, global_scope, context)
            found = []
            for key in keys:
                if key not in self.session:
                    raise Unresolved(f"$::env({key}) is not set")
                self.environment_used.add(key)
                found.append(self.session[key])
            return found
        home = global_scope if name.startswith("::") else scope
        values = home.get(name.lstrip(":"))
        if values is None:
            raise Unresolved(f"${name} is not known")
        return values

    def evaluate(self, commands, scope, global_scope, context):
        if len(commands) != 1:
            raise Unresolved("more than one command in brackets")
        words = commands[0][1]
        first = self.values(words[0], scope, global_scope, context)
        arguments = [self.values(word, scope, global_scope, context) for word in words[1:]]
        if first == ["info"] and arguments == [["script"]]:
            return [context["path"]]
        if first == ["ord::get_db_block"] and not arguments:
            return [BLOCK]
        if first == [BLOCK] and arguments == [["getName"]]:
            return [self.session["DESIGN_NAME"]]
        if first == ["file"] and arguments:
            action, operands = arguments[0], arguments[1:]
            if action == ["join"] and operands:
                return [os.path.join(*choice) for choice in itertools.product(*operands)]
            if action == ["dirname"] and len(operands) == 1:
                return [os.path.dirname(value) for value in operands[0]]
            if action == ["tail"] and len(operands) == 1:
                return [os.path.basename(value) for value in operands[0]]
            if action == ["normalize"] and len(operands) == 1 and all(map(os.path.isabs, operands[0])):
                return [os.path.normpath(value) for value in operands[0]]
        shown_words = ["|".join(value).replace(BLOCK, "$block") for value in [first] + arguments]
        raise Unresolved(f"[{' '.join(shown_words)}]")

    def read(self, reader, word, start, scope, global_scope, context):
        try:
            values = [item for value in self.values(word, scope, global_scope, context) for item in value.split()]
        except Unresolved as reason:
            self.problem(context, start, f"{reader} reads a path that is not worked out ({reason})")
            return
        for value in values:
            if value == BLOCK or not os.path.isabs(value):
                self.problem(context, start, f"{reader} reads a relative path ({value.replace(BLOCK, '$block')})")
                continue
            path = os.path.normpath(value)
            if inside(path, self.work) or not inside(path, ROOT):
                continue
            self.reads.append(path)
            if reader in ("source", "read_sdc"):
                self.script(path, scope, global_scope, context["stack"])

    def problem(self, context, position, message):
        line = context["text"].count("\n", 0, position) + 1
        self.problems.append(f"{shown(context['path'])}:{line}: {message}")


# =============================================================================
# Check
# =============================================================================

def check(makefiles):
    environment = make_environment()
    calls, problems = staged_calls(makefiles, environment)
    levels = {}
    for level, stage, inputs, command, origin in calls:
        entry = levels.setdefault(level, {"stages": {}, "commands": set()})
        entry["stages"][stage] = inputs
        if command != "SUBMAKE":
            entry["commands"].add(command)
    if not levels:
        problems.append("no staged stage found in make's database")

    names = sorted({name for entry in levels.values() for name in entry["stages"].values()}
                   | {name for entry in levels.values() for name in entry["commands"]} | {"FLOW_HOME"})
    values = make_values(makefiles, names, environment)
    if values.get("FLOW_HOME"):
        environment["FLOW_HOME"] = values["FLOW_HOME"]

    missing = {}
    checked = 0
    for level, entry in sorted(levels.items()):
        if len(entry["commands"]) != 1:
            problems.append(f"{level}: the staged stages name {len(entry['commands'])} ORFS commands, not one")
            continue
        session, config_names = orfs_session(values[entry["commands"].pop()], environment)
        config = os.path.join(ROOT, "flow", level, "config.mk")
        if os.path.normpath(session.get("DESIGN_CONFIG", "")) != config:
            problems.append(f"{level}: the ORFS command does not read {shown(config)}")
            continue
        work = os.path.normpath(session.get("WORK_HOME", os.path.join(ROOT, "build", level)))
        hooks = Hooks(session, work)
        needs = {}
        unplaced = {}

        # Hook variables
        candidates = {name for name in session if name in config_names or stages_of(name)}
        for name in sorted(candidates):
            files = []
            for value in session[name].split():
                path = os.path.normpath(value)
                if os.path.isabs(value) and inside(path, ROOT) and not inside(path, work) and not os.path.isdir(path):
                    files.append(path)
            if not files:
                continue
            stages = stages_of(name)
            if stages is None:
                unplaced[name] = files
                continue
            reads = list(files)
            if name.endswith("_TCL") or name in TCL_VARIABLES:
                for path in files:
                    reads += hooks.follow(path)
            for stage in stages:
                if stage not in entry["stages"]:
                    if stage not in OPTIONAL_STAGES:
                        problems.append(f"{level}: {name} is read in the {stage} stage, which no staged target runs")
                    continue
                for path in reads:
                    needs.setdefault((stage, path), set()).add(name)

        for name, files in sorted(unplaced.items()):
            if name not in hooks.environment_used:
                problems.append(f"{level}: {name} names {shown(files[0])}, but it is neither an ORFS variable "
                                "placed in a stage here nor read by a hook")
        problems += [f"{level}: {problem}" for problem in dict.fromkeys(hooks.problems)]

        # Lists as make expands them
        for (stage, path), readers in sorted(needs.items()):
            listed = {os.path.normpath(os.path.join(ROOT, value)) for value in values[entry["stages"][stage]].split()}
            checked += 1
            if path not in listed:
                missing.setdefault((level, stage, path), (entry["stages"][stage], readers))

    for (level, stage, path), (inputs, readers) in sorted(missing.items()):
        problems.append(f"{level} {stage}: {shown(path)}, read through {', '.join(sorted(readers))}, "
                        f"is missing from {inputs}")
    return problems, checked, levels


def main():
    parser = argparse.ArgumentParser(description="Stage input lists against the files their hooks read")
    parser.add_argument("-f", "--makefile", action="append", default=[],
                        help="makefile read after the project's Makefile")
    args = parser.parse_args()
    makefiles = ["-f", "Makefile"]
    for path in args.makefile:
        makefiles += ["-f", os.path.abspath(path)]
    try:
        problems, checked, levels = check(makefiles)
    except (Unreadable, OSError) as error:
        problems, checked, levels = [str(error)], 0, {}
    for problem in problems:
        print(f"stage_inputs: {problem}")
    if problems:
        return 1
    stages = sum(len(entry["stages"]) for entry in levels.values())
    print(f"stage_inputs: every file that the hooks read is listed ({checked} entries over {stages} stages "
          f"of {len(levels)} levels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
