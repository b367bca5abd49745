#!/usr/bin/env python3
"""Stamp inputs against what each flow stage reads.

Every flow stage reruns when the content stamp that it depends on changes (flow/stamp.sh).
This check reads the make files, finds each stage (a file target whose recipe runs a
repository script) and the stamps among its prerequisites, and collects the repository files
that the stage's scripts read: the scripts on the recipe lines, and, followed through every
sourced file, each repository path that a script names outside its comments (source lines,
read_sdc, open, exec, -script). It fails when a stage runs a repository script without a stamp,
when a file that the stage reads is not among its stamps' inputs, when a stamp input does not
exist, or when a make file, a script or a stamp rule cannot be read.

Files of the process kit are outside the stamps: the flow reads them from $PDK_ROOT, whose
content the machine fixes, and the SRAM views derived from them are stamped by views.sha.

Usage: scripts/stamp_inputs.py [MAKEFILE ...]   (default: Makefile and the files it includes)
"""
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
STAMP_TOOL = "flow/stamp.sh"
# A path inside the repository as a script writes it: a top folder of the project, then a
# name with no variable in it.
# Build files that stand for kit-derived inputs: a script that uses one of these variables
# (defined in flow/settings.tcl) reads the run-time SRAM views, so its stage needs their stamp.
DERIVED = [(re.compile(r"\$(sram_libs|sram_lefs|view_dir)\b"), "build/flow/views.sha")]
PATH_RE = re.compile(r"(?<![\w/$.-])((?:flow|constraints|scripts|signoff|rtl|tests|model)/[\w./-]+|design\.json)")


def fail(message):
    print(f"stamp_inputs: FAIL: {message}")
    sys.exit(1)


def tracked_files():
    try:
        out = subprocess.run(["git", "ls-files"], cwd=ROOT, check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git ls-files did not run: {error}")
    files = set(out.split())
    if not files:
        fail("git ls-files listed nothing")
    return files


def logical_lines(path):
    """Lines of a make file with continuations joined, each with its recipe flag."""
    try:
        with open(path) as handle:
            raw = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read make file {path}: {error}")
    lines, current = [], ""
    for line in raw:
        if current:
            current += " " + line.strip()
        else:
            current = line
        if current.endswith("\\"):
            current = current[:-1].rstrip()
            continue
        lines.append(current)
        current = ""
    if current:
        lines.append(current)
    return lines


def expand(text, variables, depth=0):
    if depth > 20:
        fail(f"variable expansion does not end in: {text}")

    def one(match):
        name = match.group(1)
        # A list that make computes by a shell command stays a name: its files are not the
        # scripts' own, and the stamp hashes what the command gives.
        if name not in variables or variables[name].lstrip().startswith("$(shell"):
            return match.group(0)
        return expand(variables[name], variables, depth + 1)

    return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", one, text)


def read_make(makefiles):
    variables, rules, seen = {}, [], set()
    queue = list(makefiles)
    while queue:
        path = queue.pop(0)
        if path in seen:
            continue
        seen.add(path)
        rule = None
        for line in logical_lines(os.path.join(ROOT, path)):
            if line.startswith("\t"):
                if rule is not None:
                    rule["recipe"].append(line.strip())
                continue
            rule = None
            stripped = line.split("#", 1)[0].rstrip()
            if not stripped.strip():
                continue
            include = re.match(r"^-?include\s+(\S+)$", stripped)
            if include:
                name = expand(include.group(1), variables)
                if os.path.exists(os.path.join(ROOT, name)):
                    queue.append(name)
                elif not include.group(0).startswith("-"):
                    fail(f"{path} includes {name}, which is missing")
                continue
            assign = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\s*(:=|\?=|=|\+=)\s*(.*)$", stripped)
            if assign:
                name, op, value = assign.groups()
                if op == "+=":
                    variables[name] = variables.get(name, "") + " " + value
                elif op != "?=" or name not in variables:
                    variables[name] = value
                continue
            target = re.match(r"^([^:=]+?)\s*:(?!=)\s*(.*)$", stripped)
            if target:
                rule = {"file": path, "targets": target.group(1).split(), "prereqs": target.group(2).split(), "recipe": []}
                rules.append(rule)
    if not rules:
        fail("no rule found in " + ", ".join(makefiles))
    for rule in rules:
        rule["targets"] = expand(" ".join(rule["targets"]), variables).split()
        rule["prereqs"] = expand(" ".join(rule["prereqs"]), variables).split()
        rule["recipe"] = [expand(line, variables) for line in rule["recipe"]]
    return rules, variables


def script_references(path, tracked, trail=()):
    """Repository files that a script names outside its comments, followed through each one."""
    if path in trail:
        return set()
    try:
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read script {path}: {error}")
    found = set()
    for line in text.split("\n"):
        code = line.strip()
        if not code or code.startswith("#"):
            continue
        for name in PATH_RE.findall(code):
            name = name.rstrip(".")
            if name in tracked and name != path:
                found.add(name)
    result = set(found)
    for name in found:
        if re.search(r"\.(tcl|py|sh)$", name):
            result |= script_references(name, tracked, trail + (path,))
    return result


def uses(path, pattern):
    with open(os.path.join(ROOT, path)) as handle:
        return any(pattern.search(line) for line in handle if not line.strip().startswith("#"))


def main(argv):
    makefiles = argv[1:] or ["Makefile"]
    tracked = tracked_files()
    rules, _ = read_make(makefiles)
    phony = set()
    for rule in rules:
        if ".PHONY" in rule["targets"]:
            phony.update(rule["prereqs"])

    # Stamps: the files after '--' on the stamp tool's recipe line
    stamps = {}
    for rule in rules:
        for line in rule["recipe"]:
            words = line.lstrip("@").split()
            if STAMP_TOOL in words:
                if "--" not in words:
                    fail(f"stamp rule {rule['targets']} in {rule['file']} has no '--': {line}")
                for target in rule["targets"]:
                    stamps[target] = words[words.index("--") + 1:]
    if not stamps:
        fail("no stamp rule found")

    problems, stages = [], 0
    for rule in rules:
        targets = [t for t in rule["targets"] if t not in phony and not t.startswith(".")]
        if not targets or any(t in stamps for t in targets):
            continue
        scripts = set()
        for line in rule["recipe"]:
            for word in re.split(r"[\s;|&<>()]+", line):
                if word in tracked and re.search(r"\.(tcl|py|sh)$", word) and word != STAMP_TOOL:
                    scripts.add(word)
        if not scripts:
            continue
        stages += 1
        name = " ".join(targets)
        own_stamps = [p for p in rule["prereqs"] if p in stamps]
        if not own_stamps:
            problems.append(f"stage {name} runs {' '.join(sorted(scripts))} without a content stamp")
            continue
        listed = set()
        for stamp in own_stamps:
            listed.update(stamps[stamp])
        needed = set(scripts)
        for script in scripts:
            needed |= script_references(script, tracked)
        for pattern, stamp_file in DERIVED:
            if stamp_file in own_stamps:
                continue
            users = sorted(n for n in needed if n != "flow/settings.tcl" and uses(n, pattern))
            if users and stamp_file not in listed:
                needed.add(stamp_file)
        for missing in sorted(needed - listed):
            problems.append(f"stage {name}: {missing} is read but not in {' '.join(own_stamps)}")
        for stamp in own_stamps:
            for item in stamps[stamp]:
                if not item.startswith("build/") and "$" not in item and item not in tracked:
                    problems.append(f"stamp {stamp} lists {item}, which is not a repository file")
        print(f"stage {name}: {len(needed)} repository files read, all in {' '.join(own_stamps)}"
              if not needed - listed else f"stage {name}: {len(needed - listed)} file(s) missing")
    if stages == 0:
        fail("no stage found")
    for problem in problems:
        print(f"stamp_inputs: {problem}")
    if problems:
        fail(f"{len(problems)} problem(s) in {stages} stages")
    print(f"stamp_inputs: PASS, {stages} stages, {len(stamps)} stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
