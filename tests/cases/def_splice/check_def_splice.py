#!/usr/bin/env python3
# =============================================================================
# check_def_splice.py    flow/def_splice.py on a small case and damaged copies
# =============================================================================
# Run as: check_def_splice.py WORK
#
# The good case (prepared.def, routed.def, held.txt) must give expected.def,
# and --patches on patched.def (a held net's wire with a RECT patch) must
# give expected_patches.def (written by it and checked by hand: the patch
# RECT ( -390 -150 0 150 ) at ( 1390 2150 ) is the box 1000 2000 1390 2300). Each damaged copy must stop def_splice.py with
# exit status 1 and an ERROR line, and write no output.
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
SPLICE = HERE.parents[2] / "flow" / "def_splice.py"

# Name, the file damaged, the text replaced and its replacement
DAMAGES = [
    ("held_not_special", "held.txt", "held_a", "routed_b"),
    ("routed_net_missing", "routed.def", "\nNETS 2 ;\n    - held_a ( u1 Y ) ( u2 A ) + USE SIGNAL ;\n    - routed_b",
     "\nNETS 2 ;\n    - held_a ( u1 Y ) ( u2 A ) + USE SIGNAL ;\n    - other_b"),
    ("routed_net_extra", "routed.def", "\nNETS 2 ;\n", "\nNETS 3 ;\n    - stray_c ( u1 A ) + USE SIGNAL ;\n"),
    ("supply_wire_dropped", "prepared.def", "- VPWR ( u2 VPB ) + USE POWER ;",
     "- VPWR ( u2 VPB ) + USE POWER\n      + ROUTED met1 ( 5000 2720 ) ( 5000 1000 ) ;"),
    ("count_wrong", "prepared.def", "SPECIALNETS 2 ;", "SPECIALNETS 3 ;"),
    ("entry_unterminated", "routed.def", "( 8200 1500 ) ;", "( 8200 1500 )"),
    ("section_missing", "routed.def", "END VIAS", "END VIA"),
    ("held_empty", "held.txt", "held_a", ""),
]


def run(work, files):
    work.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (work / name).write_text(text)
    out = work / "out.def"
    out.unlink(missing_ok=True)
    result = subprocess.run([sys.executable, str(SPLICE), str(work / "prepared.def"), str(work / "routed.def"),
                             str(work / "held.txt"), str(out)], capture_output=True, text=True)
    return result, out


# Damaged copies of patched.def for --patches
PATCH_DAMAGES = [
    ("patch_unreadable", "RECT ( -390 -150 0 150 )", "RECT ( -390 -150 0 )"),
    ("patch_net_not_special", "    - held_a ( u1 Y ) ( u2 A )\n      + ROUTED met1 140",
     "    - other_a ( u1 Y ) ( u2 A )\n      + ROUTED met1 140"),
]


def run_patches(work, text):
    work.mkdir(parents=True, exist_ok=True)
    path = work / "patched.def"
    path.write_text(text)
    (work / "held.txt").write_text((HERE / "held.txt").read_text())
    result = subprocess.run([sys.executable, str(SPLICE), "--patches", str(path), str(work / "held.txt")],
                            capture_output=True, text=True)
    return result, path.read_text() != text


def main():
    work = Path(sys.argv[1])
    good = {name: (HERE / name).read_text() for name in ("prepared.def", "routed.def", "held.txt")}
    status = 0
    result, out = run(work / "good", good)
    if result.returncode != 0 or not out.exists():
        print(f"FAIL  good case: exit {result.returncode} {result.stderr.strip()}")
        status = 1
    elif out.read_text() != (HERE / "expected.def").read_text():
        print("FAIL  good case: output differs from expected.def")
        status = 1
    else:
        print(f"PASS  good case: {result.stdout.strip()}")
    for name, file, old, new in DAMAGES:
        files = dict(good)
        if old not in files[file]:
            print(f"FAIL  {name}: the damage does not apply to {file}")
            status = 1
            continue
        files[file] = files[file].replace(old, new, 1)
        result, out = run(work / name, files)
        error = [line for line in result.stderr.splitlines() if "ERROR" in line]
        if result.returncode == 1 and error and not out.exists():
            print(f"PASS  {name}: {error[0]}")
        else:
            print(f"FAIL  {name}: exit {result.returncode}, output {'written' if out.exists() else 'none'}")
            status = 1
    patched = (HERE / "patched.def").read_text()
    result, changed = run_patches(work / "patches", patched)
    if result.returncode != 0:
        print(f"FAIL  patches: exit {result.returncode} {result.stderr.strip()}")
        status = 1
    elif (work / "patches" / "patched.def").read_text() != (HERE / "expected_patches.def").read_text():
        print("FAIL  patches: output differs from expected_patches.def")
        status = 1
    else:
        print(f"PASS  patches: {result.stdout.strip()}")
    for name, old, new in PATCH_DAMAGES:
        if old not in patched:
            print(f"FAIL  {name}: the damage does not apply to patched.def")
            status = 1
            continue
        result, changed = run_patches(work / name, patched.replace(old, new, 1))
        error = [line for line in result.stderr.splitlines() if "ERROR" in line]
        if result.returncode == 1 and error and not changed:
            print(f"PASS  {name}: {error[0]}")
        else:
            print(f"FAIL  {name}: exit {result.returncode}, file {'changed' if changed else 'unchanged'}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
