"""Checks that the release 1.5 sign-off configurations measure power on the workload of release 1.4."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# MD5 of release 1.4's copies of the files that the workload runs read
# (build/metal/src/tests/cases as generated for release 1.4)
REFERENCE = {
    "tile_workload.hex": "a26620deffb12c1b8696483b3e2163da",
    "cluster_workload_config.hex": "ae82dff6c451b40fa691aab5b7938031",
    "cluster_workload_in.hex": "3ef026ef1d7d5ff74d6300ad71d1b882",
    "cluster_workload_out.hex": "3de2a64bb638e535eb375f71bb83e97d",
    # The workload test also checks the SATURATE flags against this file, and
    # every cluster run loads the restart files. These three sums come from the
    # copies that make metal-src writes at the release 1.4 commit, c0369a7.
    "cluster_workload_saturate.hex": "ea299ac993dd0d8c01f557bc8afec12c",
    "cluster_restart_out.hex": "de72aa070ad9f0bcf394e7b43f4dcffd",
    "cluster_restart_config.hex": "39fbf4fdf1a8336acdcd8e33115c6368",
}

# Each 1.5 configuration and the 1.4 one of its level and grade
PAIRS = [
    ("signoff/vtc_tile_lp.toml", "signoff/vtc_tile_metal.toml"),
    ("signoff/vtc_tile_1500_lp.toml", "signoff/vtc_tile_1500_metal.toml"),
    ("signoff/vtc_cluster_lp.toml", "signoff/vtc_cluster_metal.toml"),
    ("signoff/vtc_cluster_1500_lp.toml", "signoff/vtc_cluster_1500_metal.toml"),
]

POWER_KEYS = {"mode", "corner", "workload", "from_ns", "to_ns", "sources", "volts", "macro_mw"}

# Bench entries that shape every run, the workload's included
BENCH_KEYS = ["top", "files", "inc", "defines", "timescale"]

READMEM = re.compile(r"\$readmem[hb]\s*\(")
OTHER_READS = re.compile(r"\$(fopen|fread|fscanf|fgets|fgetc|sscanf)\b|`include\b")
ROUTINE = re.compile(r"\b(task|function)\b(.*?)\bend(task|function)\b", re.DOTALL)
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


CONFIGS_READ = set()


class Unparsed(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = []

    def line(self, status, config, item, detail):
        print(f"{status:<4} {config} {item}: {detail}")
        if status == "FAIL":
            self.failures.append(f"{config} {item}")


def short(value, width=60):
    text = json.dumps(value)
    if isinstance(value, list) and len(text) > width:
        digest = hashlib.md5(text.encode()).hexdigest()[:8]
        return f"{len(value)} entries (md5 {digest})"
    return text


def md5_of(path):
    return hashlib.md5(path.read_bytes()).hexdigest()


# Configuration with its includes

def read_config(name, swapped, chain=()):
    if name in chain:
        raise Unparsed(f"{name} includes itself through {' -> '.join(chain)}")
    CONFIGS_READ.add(name)
    path = swapped.get(name, ROOT / name)
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise Unparsed(f"{path}: {error}") from error
    includes = data.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    files = []
    for include in includes:
        files += read_config(include, swapped, chain + (name,))
    files.append((name, data))
    return files


def flatten(table, prefix=""):
    leaves = {}
    for key, value in table.items():
        if isinstance(value, dict):
            leaves.update(flatten(value, f"{prefix}{key}."))
        else:
            leaves[f"{prefix}{key}"] = value
    return leaves


class Config:
    def __init__(self, name, swapped):
        self.name = name
        self.label = Path(name).stem
        self.power = {}
        self.power_from = {}
        self.design = None
        self.modes = None
        self.corners = None
        for source, data in read_config(name, swapped):
            if "design" in data:
                if self.design is not None:
                    raise Unparsed(f"{name}: design is set twice (again in {source})")
                self.design = data["design"]
            for key, value in flatten(data.get("power", {})).items():
                if key.split(".")[0] not in POWER_KEYS:
                    raise Unparsed(f"{source}: unknown key power.{key}")
                if key in self.power:
                    raise Unparsed(f"{name}: power.{key} is set in {self.power_from[key]} and again in {source}")
                self.power[key] = value
                self.power_from[key] = source
            # The first mode is the default one, so a list split over files has no sure order
            for attribute, key in (("modes", "mode"), ("corners", "corner")):
                if key in data:
                    if getattr(self, attribute) is not None:
                        raise Unparsed(f"{name}: [[{key}]] is given in more than one file")
                    setattr(self, attribute, data[key])
        if self.design is None:
            raise Unparsed(f"{name}: no design")
        if not self.modes:
            raise Unparsed(f"{name}: no [[mode]]")

    def power_mode(self):
        name = self.power.get("mode", self.modes[0]["name"])
        for mode in self.modes:
            if mode["name"] == name:
                return name, mode.get("sdc")
        raise Unparsed(f"{self.name}: power.mode {name} is no [[mode]]")


def read_design(path):
    try:
        design = json.loads((ROOT / path).read_text())
    except json.JSONDecodeError as error:
        raise Unparsed(f"{path}: {error}") from error
    if not isinstance(design.get("bench"), dict):
        raise Unparsed(f"{path}: no bench")
    if not design.get("clocks"):
        raise Unparsed(f"{path}: no clocks")
    return design


# The workload run, as sign-off picks it

def run_name(entry):
    return ",".join(token.lstrip("+") for token in entry.split())


def workload_run(bench, power):
    entries = bench.get("plusargs") or [""]
    chosen = power.get("workload")
    if chosen is None:
        for entry in entries:
            if "workload" in run_name(entry):
                return " ".join(entry.split())
        return " ".join(entries[0].split())

    tokens = chosen.split()
    names = [token for token in tokens if not token.startswith("+")]
    extra = [token for token in tokens if token.startswith("+")]
    if len(names) > 1:
        raise Unparsed(f"power.workload '{chosen}' names more than one run")
    if not names:
        return " ".join(extra)
    for entry in entries:
        if run_name(entry) == names[0]:
            return " ".join(entry.split() + extra)
    raise Unparsed(f"power.workload '{chosen}' names no run of the bench")


def plusarg(run, name):
    for token in run.split():
        if token.startswith(f"+{name}="):
            return token.split("=", 1)[1]
    return None


# Bench source

def strip_comments(text):
    out = []
    index = 0
    while index < len(text):
        if text[index] == '"':
            end = index + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            out.append(text[index:end + 1])
            index = end + 1
        elif text.startswith("//", index):
            end = text.find("\n", index)
            index = len(text) if end < 0 else end
        elif text.startswith("/*", index):
            end = text.find("*/", index)
            if end < 0:
                raise Unparsed("unclosed block comment")
            out.append("\n" * text.count("\n", index, end))
            index = end + 2
        else:
            out.append(text[index])
            index += 1
    return "".join(out)


def split_arguments(text, start):
    """Arguments of the call whose '(' is at start, and the index after its ')'."""
    depth = 0
    arguments = []
    current = ""
    index = start + 1
    in_string = False
    while index < len(text):
        char = text[index]
        if in_string:
            current += char
            if char == '"':
                in_string = False
        elif char == '"':
            in_string = True
            current += char
        elif char in "({[":
            depth += 1
            current += char
        elif char in ")}]" and depth > 0:
            depth -= 1
            current += char
        elif char == ")":
            arguments.append(current.strip())
            return arguments, index + 1
        elif char == "," and depth == 0:
            arguments.append(current.strip())
            current = ""
        else:
            current += char
        index += 1
    raise Unparsed("unclosed $readmem call")


def file_expression(text, test_variables, test):
    """The path that a $readmem file argument gives in the workload run, and whether it follows +test."""
    if re.fullmatch(r'"[^"]*"', text):
        return text[1:-1], False
    match = re.fullmatch(r"\{(.*)\}", text, re.DOTALL)
    if not match:
        raise Unparsed(f"file argument {text} is no string or concatenation")
    path = ""
    follows = False
    for part in match.group(1).split(","):
        part = part.strip()
        if re.fullmatch(r'"[^"]*"', part):
            path += part[1:-1]
        elif part in test_variables:
            if test is None:
                raise Unparsed(f"file argument {text} takes +test, which the workload run does not give")
            path += test
            follows = True
        else:
            raise Unparsed(f"file argument {text} has the part {part}, which is no +test value")
    return path, follows


class BenchSource:
    def __init__(self, path):
        self.path = path
        self.text = strip_comments((ROOT / path).read_text())
        other = OTHER_READS.search(self.text)
        if other:
            raise Unparsed(f"{path}: {other.group()} reads a file that this check does not follow")
        self.test_variables = set(re.findall(r'\$value\$plusargs\s*\(\s*"test=%s"\s*,\s*(\w+)\s*\)', self.text))
        self.routines = {}
        self.spans = []
        for match in ROUTINE.finditer(self.text):
            header = match.group(2).split(";")[0].split("(")[0]
            names = IDENTIFIER.findall(header)
            if not names:
                raise Unparsed(f"{path}: a {match.group(1)} without a name")
            self.routines[names[-1]] = match.group(2)
            self.spans.append((match.start(), match.end(), names[-1]))

    def routine_at(self, position):
        for start, end, name in self.spans:
            if start <= position < end:
                return name
        return None

    def outside(self):
        pieces = []
        last = 0
        for start, end, _ in self.spans:
            pieces.append(self.text[last:start])
            last = end
        pieces.append(self.text[last:])
        return "".join(pieces)

    def loads(self, test):
        found = []
        for match in READMEM.finditer(self.text):
            arguments, end = split_arguments(self.text, match.end() - 1)
            if len(arguments) < 2:
                raise Unparsed(f"{self.path}: $readmem with {len(arguments)} argument")
            path, follows = file_expression(arguments[0], self.test_variables, test)
            array = arguments[1].split(".")[-1].split("[")[0].strip()
            found.append({"path": path, "array": array, "follows": follows,
                          "routine": self.routine_at(match.start()), "span": (match.start(), end)})
        return found

    def reachable(self, test):
        """Routines that the workload run can call: its own test's and those called outside any routine."""
        outside = self.outside()
        dispatch = dict(re.findall(r'"(\w+)"\s*:\s*(\w+)\s*\(', outside))
        other_tests = {routine for name, routine in dispatch.items() if name != test}
        roots = {name for name in IDENTIFIER.findall(outside) if name in self.routines} - other_tests
        if test in dispatch:
            roots.add(dispatch[test])
        seen = set()
        waiting = list(roots)
        while waiting:
            name = waiting.pop()
            if name in seen:
                continue
            seen.add(name)
            waiting += [word for word in IDENTIFIER.findall(self.routines[name]) if word in self.routines]
        return seen, dispatch.get(test)

    def users(self, array, reachable, spans):
        """Where the workload run can use an array: reachable routines, or code outside any routine."""
        where = [name for name in sorted(reachable) if re.search(rf"\b{array}\b", self.routines[name])]
        outside = self.outside()
        for start, end in spans:
            outside = outside.replace(self.text[start:end], "")
        outside = re.sub(rf"^[^;\n]*\b{array}\s*\[[^;\n]*;", "", outside, flags=re.MULTILINE)
        if re.search(rf"\b{array}\b", outside):
            where.append("code outside any task")
        return where


# Checks

def check_bench(report, new, old, new_design, old_design):
    for key in BENCH_KEYS:
        mine = new_design["bench"].get(key)
        theirs = old_design["bench"].get(key)
        if mine == theirs:
            report.line("ok", new.label, f"bench.{key}", f"{short(mine)}, as in {old.label}")
        else:
            report.line("FAIL", new.label, f"bench.{key}", f"{short(mine)}, but {old.label} has {short(theirs)}")

    runs = []
    for config, design in ((new, new_design), (old, old_design)):
        run = workload_run(design["bench"], config.power)
        clock = design["clocks"][0]
        # Sign-off adds the first clock's period last, and the bench takes the first +period_ns it finds
        period = plusarg(run, "period_ns") or clock["period_ns"]
        runs.append((run, clock["port"], float(period)))
    if runs[0] == runs[1]:
        report.line("ok", new.label, "workload run",
                    f"'{runs[0][0]}', {runs[0][1]} at {runs[0][2]} ns, as in {old.label}")
    else:
        report.line("FAIL", new.label, "workload run",
                    f"'{runs[0][0]}', {runs[0][1]} at {runs[0][2]} ns, but {old.label} runs "
                    f"'{runs[1][0]}', {runs[1][1]} at {runs[1][2]} ns")
    return runs[0][0]


def check_stimulus(report, config, design, run, replaced, used_names):
    test = plusarg(run, "test")
    listed = {Path(path).name for path in design["bench"].get("data") or []}
    read = set()
    for bench_path in design["bench"]["files"]:
        source = BenchSource(bench_path)
        loads = source.loads(test)
        if not loads:
            continue
        reachable, root = source.reachable(test)
        spans = [load["span"] for load in loads]
        for load in loads:
            name = Path(load["path"]).name
            if load["routine"] and load["routine"] not in reachable:
                report.line("note", config.label, f"stimulus {name}",
                            f"loaded only in {load['routine']}, which the workload run does not call")
                continue
            if load["follows"]:
                why = f"the script of test {test}"
                used = True
            elif root is None:
                why = f"loaded by every run, and no routine of test {test} was found, so it counts as used"
                used = True
            else:
                where = source.users(load["array"], reachable, spans)
                used = bool(where)
                why = f"{load['array']} named in {', '.join(where)}" if used else None

            path = replaced.get(name, ROOT / load["path"])
            used_names.add(name)
            read.add(name)
            if not path.is_file():
                report.line("FAIL", config.label, f"stimulus {name}", f"{path} is missing")
                continue
            digest = md5_of(path)
            if name not in listed:
                report.line("note", config.label, f"stimulus {name}", "read by the bench but not listed in bench.data")
            if not used:
                report.line("note", config.label, f"stimulus {name}",
                            f"{digest}, loaded by every run but {load['array']} is not used by {root}, "
                            f"not compared")
            elif name not in REFERENCE:
                report.line("FAIL", config.label, f"stimulus {name}",
                            f"{digest}, no release 1.4 reference ({why})")
            elif digest != REFERENCE[name]:
                report.line("FAIL", config.label, f"stimulus {name}",
                            f"{digest} differs from release 1.4's copy {REFERENCE[name]} ({path})")
            else:
                report.line("ok", config.label, f"stimulus {name}", f"{digest}, as release 1.4's copy ({why})")
    if not read:
        report.line("FAIL", config.label, "stimulus", "the benches read no file")
    unread = sorted(listed - read)
    if unread:
        report.line("note", config.label, "bench.data",
                    f"{len(unread)} listed files are not read by the workload run")


def check_power(report, new, old):
    keys = sorted(set(new.power) | set(old.power))
    if not keys:
        report.line("ok", new.label, "power",
                    f"neither {new.label} nor {old.label} sets a [power] key, so sign-off's defaults apply to both")
    for key in keys:
        mine = new.power.get(key)
        theirs = old.power.get(key)
        if key not in new.power or key not in old.power:
            owner = new.label if key in new.power else old.label
            report.line("FAIL", new.label, f"power {key}", f"set only in {owner} ({short(mine or theirs)})")
        elif mine != theirs:
            report.line("FAIL", new.label, f"power {key}", f"{short(mine)}, but {old.label} has {short(theirs)}")
        else:
            report.line("ok", new.label, f"power {key}",
                        f"{short(mine)} from {new.power_from[key]}, as in {old.label} ({old.power_from[key]})")

    # What the defaults resolve to
    mine = new.power_mode()
    theirs = old.power_mode()
    status = "ok" if mine == theirs else "FAIL"
    report.line(status, new.label, "power mode in use", f"{mine[0]} {short(mine[1])}, {old.label} {theirs[0]} {short(theirs[1])}")
    status = "ok" if new.corners == old.corners else "FAIL"
    report.line(status, new.label, "corner list", f"{short(new.corners)}, {old.label} {short(old.corners)}")
    if "macro_mw" not in keys:
        report.line("note", new.label, "power macro_mw",
                    "not set, so each macro's power comes from its own sign-off report")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replace", action="append", default=[], metavar="NAME=PATH",
                        help="read this file wherever a bench reads the stimulus file NAME")
    parser.add_argument("--config", action="append", default=[], metavar="FILE=PATH",
                        help="read PATH in place of the configuration or included file FILE")
    args = parser.parse_args()

    report = Report()
    try:
        replaced = {}
        for value in args.replace:
            name, _, path = value.partition("=")
            if not path:
                raise Unparsed(f"--replace {value} is not NAME=PATH")
            replaced[name] = Path(path).resolve()
        swapped = {}
        for value in args.config:
            name, _, path = value.partition("=")
            if not path:
                raise Unparsed(f"--config {value} is not FILE=PATH")
            swapped[name] = Path(path).resolve()

        used_names = set()
        for new_name, old_name in PAIRS:
            new = Config(new_name, swapped)
            old = Config(old_name, swapped)
            new_design = read_design(new.design)
            old_design = read_design(old.design)
            print(f"{new.label} ({new.design}) against {old.label} ({old.design})")
            run = check_bench(report, new, old, new_design, old_design)
            check_stimulus(report, new, new_design, run, replaced, used_names)
            check_power(report, new, old)

        for name in sorted(set(replaced) - used_names):
            report.line("FAIL", "--replace", name, "no bench reads a file of this name")
        for name in sorted(set(swapped) - CONFIGS_READ):
            report.line("FAIL", "--config", name, "no configuration reads this file")
    except (Unparsed, OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print(f"WORKLOAD CHECK FAIL: {error}")
        return 1

    if report.failures:
        shown = "; ".join(report.failures[:6])
        more = f" and {len(report.failures) - 6} more" if len(report.failures) > 6 else ""
        print(f"WORKLOAD CHECK FAIL: {len(report.failures)} items ({shown}{more})")
        return 1
    print("WORKLOAD CHECK PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"WORKLOAD CHECK FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
