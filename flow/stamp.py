#!/usr/bin/env python3
# =============================================================================
# stamp.py    Content stamp of a stage's inputs and settings
# =============================================================================

# Run as: stamp.py STAMP FILE... [--scan SCRIPT...] [--env NAME...] [--skip NAME]
#
# The stamp file is rewritten only when its text changes, so that make reruns
# a stage on content and not on file dates.

import argparse
import ast
import hashlib
import os
import re
import sys

NAME = r"[A-Za-z_][A-Za-z0-9_]*"

# -----------------------------------------------------------------------------
# Tcl
# -----------------------------------------------------------------------------

TCL_ENV = re.compile(r"(?<![\w:])(?:::)?env(?!\w)")
TCL_ENV_INDEX = re.compile(r"(?<![\w:])(?:::)?env(?=\()")
TCL_LOAD = re.compile(r"(?:^|[;\[])[ \t]*(source|read_sdc)\b([^;\]\n]*)", re.MULTILINE)
TCL_ENV_VALUE = re.compile(r"\$(?:::)?env\((" + NAME + r")\)")


class ScanError(Exception):
    pass


def tcl_env_uses(path, text, first_line, strict, reads):
    """Collect the names a Tcl text reads from env, and stop on any other use."""
    for match in TCL_ENV.finditer(text) if strict else TCL_ENV_INDEX.finditer(text):
        line_start = text.rfind("\n", 0, match.start()) + 1
        line_end = text.find("\n", match.end())
        line = text[line_start:line_end if line_end >= 0 else len(text)]
        prefix = text[line_start:match.start()]
        index = re.match(r"\((" + NAME + r")\)", text[match.end():])
        after = text[match.end() + index.end():] if index else ""

        if index and prefix.endswith("$"):
            reads.add(index.group(1))
        elif index and re.search(r"\binfo\s+exists\s+$", prefix):
            reads.add(index.group(1))
        elif index and re.search(r"(?:^|[\s\[;{])set\s+$", prefix):
            if re.match(r"[ \t]*(\]|;|\n|$)", after):
                reads.add(index.group(1))
        elif index and re.search(r"(?:^|[\s\[;{])unset\s+(?:-nocomplain\s+)?$", prefix):
            pass
        elif not index and re.search(r"(?:^|[\s;{])global(?:\s+" + NAME + r")*\s+$", prefix):
            pass
        else:
            number = first_line + text.count("\n", 0, match.start())
            raise ScanError(f"{path}:{number}: cannot tell which setting this reads: {line.strip()}")


def tcl_loads(path, text, first_line):
    """Files that a Tcl text sources or reads as SDC, with their env paths resolved."""
    paths = []
    for match in TCL_LOAD.finditer(text):
        number = first_line + text.count("\n", 0, match.start(1))
        words = [word for word in match.group(2).split() if not word.startswith("-")]
        word = words[0].strip("{}\"") if words else ""

        def value(env_match):
            name = env_match.group(1)
            if name not in os.environ:
                raise ScanError(f"{path}:{number}: {match.group(1)} names {name}, which is not set")
            return os.environ[name]

        resolved = TCL_ENV_VALUE.sub(value, word)
        if not resolved:
            raise ScanError(f"{path}:{number}: cannot follow {match.group(1)} without a literal path")
        if re.search(r"[$\[\]{}\\]", resolved):
            raise ScanError(f"{path}:{number}: cannot follow {match.group(1)} {word}")
        paths.append(resolved)
    return paths


def scan_tcl(path, text):
    lines = ["" if line.lstrip().startswith("#") else line for line in text.split("\n")]
    code = "\n".join(lines)
    reads = set()
    tcl_env_uses(path, code, 1, True, reads)
    return reads, tcl_loads(path, code, 1)


# -----------------------------------------------------------------------------
# Python
# -----------------------------------------------------------------------------

def constant_text(node):
    if isinstance(node, ast.Constant) and isinstance(node.value, str):
        return node.value
    return None


def scan_python(path, text):
    tree = ast.parse(text, path)
    parents = {}
    for node in ast.walk(tree):
        for child in ast.iter_child_nodes(node):
            parents[child] = node

    def where(node):
        segment = ast.get_source_segment(text, node) or ""
        return f"{path}:{node.lineno}: cannot tell which setting this reads: {segment.splitlines()[0] if segment else ''}"

    # Names bound to os, os.environ and os.getenv
    modules, environs, getenvs = set(), set(), set()
    for node in ast.walk(tree):
        if isinstance(node, ast.Import):
            modules.update(alias.asname or "os" for alias in node.names if alias.name == "os")
        elif isinstance(node, ast.ImportFrom) and node.module == "os":
            for alias in node.names:
                if alias.name in ("environ", "environb"):
                    environs.add(alias.asname or alias.name)
                elif alias.name in ("getenv", "getenvb"):
                    getenvs.add(alias.asname or alias.name)
                elif alias.name == "*":
                    raise ScanError(f"{path}:{node.lineno}: from os import * hides environment reads")

    def is_environ(node):
        if isinstance(node, ast.Attribute) and node.attr in ("environ", "environb"):
            return isinstance(node.value, ast.Name) and node.value.id in modules
        return isinstance(node, ast.Name) and isinstance(node.ctx, ast.Load) and node.id in environs

    def is_getenv(node):
        if isinstance(node, ast.Attribute) and node.attr in ("getenv", "getenvb"):
            return isinstance(node.value, ast.Name) and node.value.id in modules
        return isinstance(node, ast.Name) and isinstance(node.ctx, ast.Load) and node.id in getenvs

    # Aliases such as env = os.environ, followed to a fixed point
    while True:
        count = len(environs)
        for node in ast.walk(tree):
            if isinstance(node, ast.Assign) and is_environ(node.value):
                if all(isinstance(target, ast.Name) for target in node.targets):
                    environs.update(target.id for target in node.targets)
        if len(environs) == count:
            break

    reads = set()
    for node in ast.walk(tree):
        parent = parents.get(node)
        if is_environ(node):
            if isinstance(parent, ast.Assign) and parent.value is node and \
                    all(isinstance(target, ast.Name) for target in parent.targets):
                continue
            if isinstance(parent, ast.Subscript) and parent.value is node:
                name = constant_text(parent.slice)
                if name is None:
                    raise ScanError(where(parent))
                if isinstance(parent.ctx, ast.Load):
                    reads.add(name)
                continue
            if isinstance(parent, ast.Attribute) and parent.attr in ("get", "setdefault", "pop"):
                call = parents.get(parent)
                if isinstance(call, ast.Call) and call.func is parent and call.args and constant_text(call.args[0]):
                    reads.add(call.args[0].value)
                    continue
            if isinstance(parent, ast.Compare) and parent.comparators == [node] and \
                    isinstance(parent.ops[0], (ast.In, ast.NotIn)) and constant_text(parent.left):
                reads.add(parent.left.value)
                continue
            raise ScanError(where(parent if parent is not None else node))
        if is_getenv(node):
            if isinstance(parent, ast.Call) and parent.func is node and parent.args and constant_text(parent.args[0]):
                reads.add(parent.args[0].value)
                continue
            raise ScanError(where(parent if parent is not None else node))

    # Tcl handed to OpenROAD as strings. An f-string's fields become ${} so
    # that a source with a computed path stops the scan.
    loads = []
    inside_fstring = {id(value) for node in ast.walk(tree) if isinstance(node, ast.JoinedStr) for value in node.values}
    for node in ast.walk(tree):
        if isinstance(node, ast.JoinedStr):
            string = "".join(constant_text(value) or "${}" for value in node.values)
        elif id(node) not in inside_fstring and constant_text(node) is not None:
            string = node.value
        else:
            continue
        tcl_env_uses(path, string, node.lineno, False, reads)
        loads += tcl_loads(path, string, node.lineno)
    return reads, loads


# -----------------------------------------------------------------------------
# Stamp
# -----------------------------------------------------------------------------

def scan(scripts):
    """Settings read by the scripts and by every file they source, and those files."""
    reads, seen, pending = set(), [], [os.path.normpath(path) for path in scripts]
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.append(path)
        if not os.path.isfile(path):
            raise ScanError(f"missing script {path}")
        text = open(path, encoding="utf-8").read()
        if path.endswith(".py"):
            found, loads = scan_python(path, text)
        elif path.endswith((".tcl", ".sdc")):
            found, loads = scan_tcl(path, text)
        else:
            raise ScanError(f"no scanner for {path}")
        reads |= found
        pending += [os.path.normpath(load) for load in loads]
    return reads, seen


def digest_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Content stamp of a stage's inputs and settings")
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*", help="inputs hashed by content")
    parser.add_argument("--scan", nargs="+", default=[], help="scripts hashed and scanned for settings")
    parser.add_argument("--env", nargs="+", default=[], help="settings that the make recipe reads")
    parser.add_argument("--skip", action="append", default=[], help="setting left out of the stamp")
    args = parser.parse_args()

    try:
        reads, scripts = scan(args.scan)
    except (ScanError, SyntaxError, UnicodeDecodeError) as error:
        sys.exit(f"stamp.py: {error}")
    for name in args.env:
        if not re.fullmatch(NAME, name):
            sys.exit(f"stamp.py: {name} is not a variable name")
    names = sorted((reads | set(args.env)) - set(args.skip))

    lines = []
    for path in sorted(set(os.path.normpath(path) for path in args.files) | set(scripts)):
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: missing input {path}")
        lines.append(f"{digest_file(path)}  {path}\n")
    for name in names:
        value = os.environb.get(name.encode())
        digest = "unset" if value is None else hashlib.sha256(value).hexdigest()
        lines.append(f"{digest}  ${name}\n")
    text = "".join(lines)

    if os.path.isfile(args.stamp) and open(args.stamp).read() == text:
        return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
