#!/usr/bin/env python3
# =============================================================================
# check_stamps.py    Stage stamps against the settings each stage reads
# =============================================================================

# Run as: check_stamps.py WORK [--damage CASE]

import argparse
import importlib.util
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
FLOW = ["kit", "synth", "floorplan", "pdn", "global", "scan", "place", "cts", "route_global", "route", "eco",
        "antenna", "final"]
AFTER_KIT = set(FLOW) - {"kit"}

# Label, make overrides or a file to edit, and the stamps that must change
SCENARIOS = [
    ("ECO_SETUP_MARGIN=0.06",       {"ECO_SETUP_MARGIN": "0.06"},        {"eco"}),
    ("SYNTH_ABC_SCRIPT=+strash;map", {"SYNTH_ABC_SCRIPT": "+strash;map"}, {"synth"}),
    ("THREADS=2",                   {"THREADS": "2"},                    set()),
    ("HOLD_MARGIN=0.06",            {"HOLD_MARGIN": "0.06"},             {"cts", "route_global", "eco"}),
    ("MACRO_HALO_UM=5",             {"MACRO_HALO_UM": "5"},              {"floorplan", "pdn", "antenna"}),
    ("ANTENNA_PASSES=1",            {"ANTENNA_PASSES": "1"},             {"antenna"}),
    ("VIEW_SDC_MODE=shift",         {"VIEW_SDC_MODE": "shift"},          {"final"}),
    ("CORNER_SLOW=ss_n40C_1v60",    {"CORNER_SLOW": "ss_n40C_1v60"},     AFTER_KIT),
    ("edit flow/fanout_trees.tcl",  "flow/fanout_trees.tcl",             {"place"}),
]


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Scratch tree
# -----------------------------------------------------------------------------

def make_tree(tree):
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    shutil.copy(ROOT / "Makefile", tree)
    shutil.copy(ROOT / "design.json", tree)
    ignore = shutil.ignore_patterns("__pycache__", "*.pyc")
    for folder in ("flow", "constraints", "scripts/kit"):
        shutil.copytree(ROOT / folder, tree / folder, ignore=ignore)
    for path in json.loads((ROOT / "design.json").read_text())["files"]:
        (tree / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / path, tree / path)

    # A flow tool started by mistake stops the check
    (tree / "bin").mkdir()
    for tool in ("openroad", "yosys"):
        shim = tree / "bin" / tool
        shim.write_text(f"#!/bin/sh\necho 'check_stamps: {tool} was started' >&2\nexit 3\n")
        shim.chmod(0o755)


def environment(tree):
    return {
        "PATH": f"{tree / 'bin'}:{os.environ['PATH']}",
        "HOME": os.environ.get("HOME", "/tmp"),
        "LANG": "C",
        "PDK_ROOT": str(tree / "pdk"),
    }


def make_database(tree, env):
    """Stamp targets with their prerequisites, and the kit folder."""
    result = subprocess.run(["make", "-C", str(tree), "-p", "-n", "--no-print-directory", "FORCE"],
                            env=env, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"make -p stopped: {result.stderr.strip()}")
    stamps = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(\S+)/(\w+)\.inputs:\s*(.*)$", line)
        if match:
            stamps[match.group(2)] = (f"{match.group(1)}/{match.group(2)}.inputs", match.group(3).split())
    kit = re.search(r"^KIT_DIR := (\S+)$", result.stdout, re.MULTILINE)
    rules = re.search(r"^KIT_RC_RULES := (\S+)$", result.stdout, re.MULTILINE)
    if not kit or not rules:
        raise Failure("make -p gave no KIT_DIR or KIT_RC_RULES")
    missing = [stage for stage in FLOW if stage not in stamps]
    if missing:
        raise Failure(f"no stamp rule found for {' '.join(missing)}")
    return stamps, kit.group(1), rules.group(1)


def dummy_inputs(tree, stamps, kit, rules):
    """Prerequisites of the stamp targets, the kit's Tcl views and the RC rules."""
    targets = {path for path, _ in stamps.values()}
    held = sorted({prerequisite for _, prerequisites in stamps.values() for prerequisite in prerequisites
                   if prerequisite != "FORCE" and prerequisite not in targets})
    dummies = held + [f"{kit}/{name}.tcl" for name in ("views", "cells", "rc")]
    for path in dummies + [rules]:
        file = Path(path) if os.path.isabs(path) else tree / path
        file.parent.mkdir(parents=True, exist_ok=True)
        file.write_text(f"# dummy {Path(path).name}\n")
    return held


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run_stamps(tree, env, stamps, held, overrides):
    # RTL_FILES is given once here, because the Makefile's own value runs
    # Python again for every recipe that exports it.
    rtl_files = " ".join(json.loads((tree / "design.json").read_text())["files"])
    command = ["make", "-C", str(tree), "-s", "-j", "2", "--no-print-directory", f"RTL_FILES={rtl_files}"]
    command += [argument for path in held for argument in ("-o", path)]
    command += [f"{name}={value}" for name, value in overrides.items()]
    command += [path for path, _ in stamps.values()]
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    if result.returncode != 0:
        message = (result.stderr.strip() or result.stdout.strip()).splitlines()
        raise Failure(f"make stopped: {message[0] if message else f'exit {result.returncode}'}")
    return {stage: (tree / path).read_text() for stage, (path, _) in stamps.items()}


def order(stages):
    return sorted(stages, key=lambda stage: (FLOW.index(stage) if stage in FLOW else len(FLOW), stage))


def report(passed, label, text):
    line = f"{'PASS' if passed else 'FAIL'}  {label:34s}  {text}"
    print(line, flush=True)
    return passed, line


def check(work, damage):
    tree = work / "tree"
    make_tree(tree)
    if damage:
        damage(tree)
    env = environment(tree)
    stamps, kit, rules = make_database(tree, env)
    held = dummy_inputs(tree, stamps, kit, rules)
    results = []

    # Base stamps, then a second run that must rewrite none
    try:
        base = run_stamps(tree, env, stamps, held, {})
    except Failure as failure:
        return [report(False, "base", str(failure))]
    times = {stage: (tree / path).stat().st_mtime_ns for stage, (path, _) in stamps.items()}
    again = run_stamps(tree, env, stamps, held, {})
    rewritten = [stage for stage, (path, _) in stamps.items()
                 if again[stage] != base[stage] or (tree / path).stat().st_mtime_ns != times[stage]]
    threads = [stage for stage in stamps if "$THREADS\n" in base[stage]]
    results.append(report(not rewritten and not threads, "base",
                          f"{len(stamps)} stamps, rewritten on a second run: {' '.join(order(rewritten)) or 'none'}, "
                          f"naming THREADS: {' '.join(order(threads)) or 'none'}"))

    for label, change, expected in SCENARIOS:
        if damage and not all(passed for passed, _ in results):
            break
        try:
            if isinstance(change, dict):
                current = run_stamps(tree, env, stamps, held, change)
            else:
                path = tree / change
                original = path.read_text()
                path.write_text(original + "# edited\n")
                try:
                    current = run_stamps(tree, env, stamps, held, {})
                finally:
                    path.write_text(original)
        except Failure as failure:
            results.append(report(False, label, str(failure)))
            continue
        changed = {stage for stage in stamps if current[stage] != base[stage]}
        text = f"changed: {' '.join(order(changed)) or 'none'}"
        if changed != expected:
            text += f", expected: {' '.join(order(expected)) or 'none'}"
        results.append(report(changed == expected, label, text))
    return results


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Stage stamps against the settings each stage reads")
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
