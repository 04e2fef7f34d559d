#!/usr/bin/env python3
# =============================================================================
# check_block.py    Shared flow resolved for a second block
# =============================================================================

# Run as: check_block.py WORK [--damage CASE]

import argparse
import importlib.util
import io
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tokenize
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASE = Path(__file__).resolve().parent / "second_block"

# Targets whose recipes, dry run, name every shared script and setting
GOALS = ["kit", "views", "report", "ci-flow", "early", "ci-signoff"]

# Port names that the flow itself gives the scan ports of every block
FLOW_PORTS = {"scan_en", "scan_in", "scan_out"}

# Linnet-ISF names that no value or shared script may hold, besides those
# read from its own files
FIXED_PATTERNS = [r"(?i)linnet", r"isf_", r"(?<!\w)u_[a-z]\w*"]

TOOLS = ["openroad", "yosys", "signoff", "verilator", "iverilog", "klayout"]


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Linnet-ISF names
# -----------------------------------------------------------------------------

def make_values(tree, env, names, extra=()):
    """Values of make variables in a tree, as make resolves them."""
    shown = " ".join(f"'{name}=$({name})'" for name in names)
    rule = f"block-values: ; @printf '%s\\n' {shown}"
    result = subprocess.run(["make", "-C", str(tree), "-s", "--no-print-directory", *extra, "--eval", rule,
                             "block-values"], env=env, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"make stopped in {tree}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    return values


def exported(tree, env, extra=()):
    """The environment that make gives every recipe in a tree."""
    result = subprocess.run(["make", "-C", str(tree), "-s", "--no-print-directory", *extra, "--eval",
                             "block-env: ; @env -0", "block-env"], env=env, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"make stopped in {tree}: {result.stderr.strip()}")
    return dict(entry.split("=", 1) for entry in result.stdout.split("\0") if "=" in entry)


def top_ports(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\);", text, flags=re.S)
    if header is None:
        raise Failure(f"no module {top} in {path}")
    return set(re.findall(r"\b(?:input|output|inout)\b[^,;]*?(\w+)\s*(?=,|$)", header.group(1), flags=re.M))


def linnet_names():
    """Names of the real block from its design.json, settings and top RTL, and
    its block folder."""
    design = json.loads((ROOT / "design.json").read_text())
    values = make_values(ROOT, dict(os.environ), ["DESIGN", "BLOCK_DIR", "SDC_FILE", "SIGNOFF_CONFIG",
                                                  "SCAN_CHAIN_CLOCKS", "RESET_PORTS", "KIT_MACROS"])
    words = {design["top"], design["bench"]["top"], values["DESIGN"]}
    words |= {Path(path).stem for path in design["files"]}
    words |= set(design["macros"]) | set(values["KIT_MACROS"].split())
    words |= {clock["port"] for clock in design["clocks"]} | set(values["SCAN_CHAIN_CLOCKS"].split())
    words |= set(values["RESET_PORTS"].split())
    top_file = next(path for path in design["files"] if Path(path).stem == design["top"])
    words |= top_ports(ROOT / top_file, design["top"]) - FLOW_PORTS
    paths = {values["BLOCK_DIR"], values["SDC_FILE"], values["SIGNOFF_CONFIG"],
             Path(values["SDC_FILE"]).stem, Path(values["SIGNOFF_CONFIG"]).stem}
    patterns = [re.compile(r"(?<!\w)" + re.escape(word) + r"(?![\w*])") for word in sorted(words) if word]
    patterns += [re.compile(re.escape(path)) for path in sorted(paths) if path]
    patterns += [re.compile(pattern) for pattern in FIXED_PATTERNS]
    return patterns, values["BLOCK_DIR"]


def found_names(patterns, text):
    hits = []
    for pattern in patterns:
        match = pattern.search(text)
        if match:
            hits.append(match.group(0))
    return hits


# -----------------------------------------------------------------------------
# Scratch tree
# -----------------------------------------------------------------------------

def make_tree(tree, real_block_dir):
    """The shared flow without the real block's files, and the case's files."""
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    shutil.copy(ROOT / "Makefile", tree)
    skipped = {ROOT / "flow" / "settings.mk", ROOT / "flow" / "settings", ROOT / real_block_dir}

    def ignore(folder, names):
        return {name for name in names
                if name == "__pycache__" or name.endswith(".pyc") or Path(folder) / name in skipped}

    shutil.copytree(ROOT / "flow", tree / "flow", ignore=ignore)
    shutil.copytree(ROOT / "scripts", tree / "scripts", ignore=ignore)
    shutil.copytree(CASE, tree, dirs_exist_ok=True, ignore=ignore)

    # A flow tool started by mistake stops the check
    (tree / "bin").mkdir()
    for tool in TOOLS:
        shim = tree / "bin" / tool
        shim.write_text(f"#!/bin/sh\necho 'check_block: {tool} was started' >&2\nexit 3\n")
        shim.chmod(0o755)


def environment(tree):
    if not os.path.isdir(os.environ.get("PDK_ROOT", "")):
        raise Failure("PDK_ROOT does not name the installed PDK")
    return {
        "PATH": f"{tree / 'bin'}:{os.environ['PATH']}",
        "HOME": os.environ.get("HOME", "/tmp"),
        "LANG": "C",
        "PDK_ROOT": os.environ["PDK_ROOT"],
    }


def code_text(path):
    """A script's text without its comments."""
    text = path.read_text(encoding="utf-8")
    if path.suffix == ".py":
        kept = []
        for token in tokenize.generate_tokens(io.StringIO(text).readline):
            if token.type != tokenize.COMMENT:
                kept.append(token)
        return tokenize.untokenize(kept)
    return "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))


# -----------------------------------------------------------------------------
# Resolution
# -----------------------------------------------------------------------------

def dry_run(tree, env, rtl_files):
    command = ["make", "-C", str(tree), "-n", "--no-print-directory", f"RTL_FILES={rtl_files}", *GOALS]
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    if result.returncode != 0 or result.stderr.strip():
        message = (result.stderr.strip() or result.stdout.strip()).splitlines()
        raise Failure(f"make -n stopped: {message[0] if message else f'exit {result.returncode}'}")
    return result.stdout


def recipe_parts(text):
    """Stamp commands as (files, scripts, settings), and the other scripts named."""
    stamps, scripts = [], set()
    for line in text.replace("\\\n", " ").splitlines():
        if "flow/stamp.py" in line:
            words = shlex.split(line.split("flow/stamp.py", 1)[1])
            part, files, scanned, settings = "files", [], [], []
            for word in words:
                if word in ("--scan", "--env", "--skip"):
                    part = word
                elif part == "--skip":
                    part = "files"
                elif part == "files":
                    files.append(word)
                elif part == "--scan":
                    scanned.append(word)
                else:
                    settings.append(word)
            stamps.append((files[1:], scanned, settings))
            continue
        scripts |= set(re.findall(r"(?<![\w/.])((?:flow|scripts)/[\w/]+\.(?:tcl|py))\b", line))
    return stamps, scripts


def loose_reads(paths):
    """Settings read by scripts that no stamp scans, by their plain forms."""
    names = set()
    for path in paths:
        text = path.read_text(encoding="utf-8")
        names |= set(re.findall(r"\$(?:::)?env\((\w+)\)", text))
        names |= set(re.findall(r"environ(?:\.get\(|\[)[\"'](\w+)[\"']", text))
        names |= set(re.findall(r"getenv\([\"'](\w+)[\"']", text))
    return names


def written_settings(paths):
    names = set()
    for path in paths:
        text = path.read_text(encoding="utf-8")
        names |= set(re.findall(r"\bset\s+(?:::)?env\((\w+)\)\s+\S", text))
        names |= set(re.findall(r"environ\[[\"'](\w+)[\"']\]\s*=[^=]", text))
    return names


def report(passed, label, text):
    line = f"{'PASS' if passed else 'FAIL'}  {label:22s}  {text}"
    print(line, flush=True)
    return passed, line


def check(work, damage):
    patterns, real_block_dir = linnet_names()
    tree = work / "tree"
    make_tree(tree, real_block_dir)
    if damage:
        damage(tree)
    env = environment(tree)
    design = json.loads((tree / "design.json").read_text())
    rtl_files = " ".join(design["files"])
    results = []

    # Block settings as make resolves them
    names = ["DESIGN", "BLOCK_DIR", "SDC_FILE", "SIGNOFF_CONFIG", "KIT_DIR", "KIT_MACROS", "BUILD"]
    values = make_values(tree, env, names, [f"RTL_FILES={rtl_files}"])
    block_dir = tree / values["BLOCK_DIR"]
    results.append(report(values["DESIGN"] == design["top"] and values["SDC_FILE"] == design["flow"]["sdc"][0]
                          and values["KIT_MACROS"].split() == design["macros"], "block settings",
                          f"DESIGN {values['DESIGN']}, SDC {values['SDC_FILE']}, macros {values['KIT_MACROS']}, "
                          f"config {values['SIGNOFF_CONFIG']}, block folder {values['BLOCK_DIR']}"))

    # Kit set-up from the installed PDK
    result = subprocess.run(["make", "-C", str(tree), "-s", "--no-print-directory", f"RTL_FILES={rtl_files}", "kit"],
                            env=env, capture_output=True, text=True)
    if result.returncode != 0:
        message = (result.stderr.strip() or result.stdout.strip()).splitlines()
        results.append(report(False, "kit", message[-1] if message else f"exit {result.returncode}"))
        return results
    kit = tree / values["KIT_DIR"]
    views = (kit / "views.tcl").read_text()
    cells = (kit / "cells.tcl").read_text()
    lefs = re.search(r"^set kit_macro_lefs\s+\{(.*)\}$", views, flags=re.M)
    kit_macros = [Path(path).stem for path in lefs.group(1).split()] if lefs else []
    reasons = [line.split(None, 1)[1].strip() for line in (block_dir / "dont_use.txt").read_text().splitlines()
               if line.strip() and not line.lstrip().startswith("#")]
    missing = [reason for reason in reasons if reason not in cells]
    hits = found_names(patterns, views + cells)
    results.append(report(kit_macros == design["macros"] and not missing and not hits, "kit",
                          f"macros {' '.join(kit_macros) or 'none'}, {len(reasons) - len(missing)} of "
                          f"{len(reasons)} block don't-use reasons, Linnet-ISF names: {' '.join(hits) or 'none'}"))

    # Recipes of the flow, dry run
    recipes = dry_run(tree, env, rtl_files)
    hits = found_names(patterns, recipes)
    results.append(report(not hits, "recipes",
                          f"{len(recipes.splitlines())} lines of make -n {' '.join(GOALS)}, "
                          f"Linnet-ISF names: {' '.join(hits) or 'none'}"))
    stamps, named = recipe_parts(recipes)
    config_used = re.search(r"\bsignoff run " + re.escape(values["SIGNOFF_CONFIG"]) + r"\s", recipes) is not None
    results.append(report(config_used, "sign-off config", f"signoff run reads {values['SIGNOFF_CONFIG']}"
                          if config_used else f"no signoff run of {values['SIGNOFF_CONFIG']}"))

    # Stage inputs: files named in the stamp rules, and the scripts with every
    # file they source or read as SDC
    build = values["BUILD"]
    inputs, absent, scanned, recipe_settings = set(), [], set(), set()
    for files, scripts, settings in stamps:
        for path in files:
            if path.startswith((build + "/", values["KIT_DIR"] + "/")):
                continue
            inputs.add(path)
            if not (Path(path) if os.path.isabs(path) else tree / path).is_file():
                absent.append(path)
        scanned |= set(scripts)
        recipe_settings |= set(settings)
    results.append(report(not absent, "stamp inputs",
                          f"{len(inputs)} files outside the build, missing: {' '.join(sorted(set(absent))) or 'none'}"))

    spec = importlib.util.spec_from_file_location("tree_stamp", tree / "flow" / "stamp.py")
    stamp = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(stamp)
    recipe_env = exported(tree, env, [f"RTL_FILES={rtl_files}"])
    current = os.getcwd()
    saved = dict(os.environ)
    try:
        os.chdir(tree)
        os.environ.clear()
        os.environ.update(recipe_env)
        reads, seen = stamp.scan(sorted(scanned))
    except (stamp.ScanError, SyntaxError, UnicodeDecodeError) as error:
        results.append(report(False, "scripts", f"scan stopped: {error}"))
        return results
    finally:
        os.environ.clear()
        os.environ.update(saved)
        os.chdir(current)
    own = [path for path in seen if (tree / path).resolve().is_relative_to(block_dir.resolve())
           or path == values["SDC_FILE"]]
    own_inputs = [path for path in inputs if (tree / path).resolve().is_relative_to(block_dir.resolve())]
    unread = sorted(str(path.relative_to(tree)) for path in block_dir.iterdir()
                    if path.is_file() and str(path.relative_to(tree)) not in seen
                    and str(path.relative_to(tree)) not in inputs)
    sdc_read = values["SDC_FILE"] in seen
    results.append(report(sdc_read and not unread, "block files",
                          f"{len(own) + len(own_inputs)} read through the shared flow "
                          f"({' '.join(sorted(own + own_inputs))}), "
                          f"block files read by none: {' '.join(unread) or 'none'}"))

    # Scripts that the recipes run without a stamp (hand-off views, checks
    # and reports) are read for their settings in the plain forms only.
    unstamped = sorted(path for path in named if os.path.normpath(path) not in seen)
    absent = [path for path in unstamped if not (tree / path).is_file()]
    if absent:
        results.append(report(False, "scripts", f"recipes run missing scripts: {' '.join(absent)}"))
        return results
    reads |= loose_reads([tree / path for path in unstamped])

    # Names in the shared scripts
    shared = [path for path in seen if path not in own] + unstamped
    shared += [str(path.relative_to(tree)) for path in sorted((tree / "scripts" / "kit").glob("*.py"))]
    shared += [str(path.relative_to(tree)) for path in sorted((tree / "flow" / "tech").glob("*.mk"))]
    shared += ["Makefile"]
    found = {}
    for path in sorted(set(shared)):
        hits = found_names(patterns, code_text(tree / path))
        if hits:
            found[path] = hits
    results.append(report(not found, "shared scripts",
                          f"{len(set(shared))} scripts without comments, Linnet-ISF names: "
                          + (", ".join(f"{path} ({' '.join(hits)})" for path, hits in sorted(found.items()))
                             or "none")))

    # Settings that the shared scripts and recipes read, as exported to them
    settings = {name: recipe_env.get(name) for name in sorted(reads | recipe_settings)}
    assigned = set(re.findall(r"(?<![\w$(])([A-Z][A-Z0-9_]*)=", recipes))
    assigned |= written_settings([tree / path for path in seen + unstamped])
    unset = sorted(name for name, value in settings.items() if value is None and name not in assigned)
    hits = sorted({hit for value in settings.values() if value for hit in found_names(patterns, value)})
    results.append(report(not unset and not hits, "settings",
                          f"{len(settings)} read, unset: {' '.join(unset) or 'none'}, "
                          f"Linnet-ISF names in values: {' '.join(hits) or 'none'}"))
    return results


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shared flow resolved for a second block")
    parser.add_argument("work", type=Path, help="scratch folder, emptied first")
    parser.add_argument("--damage", type=Path, help="case script whose damage(tree) must make the check fail")
    args = parser.parse_args()

    case = None
    if args.damage:
        spec = importlib.util.spec_from_file_location(args.damage.stem, args.damage)
        case = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(case)

    # Exit 2 when the check cannot run, or when a damage case fails for
    # another reason than its EXPECTED, so that neither counts as a failure.
    try:
        results = check(args.work.resolve(), case.damage if case else None)
    except Failure as failure:
        print(f"ERROR  {failure}")
        sys.exit(2)
    failures = [line for passed, line in results if not passed]
    if not failures:
        sys.exit(0)
    if case and not any(re.search(case.EXPECTED, line) for line in failures):
        print(f"ERROR  case {args.damage.stem} failed, but not with {case.EXPECTED}")
        sys.exit(2)
    sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"ERROR  {type(error).__name__}: {error}")
        sys.exit(2)
