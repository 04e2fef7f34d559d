#!/usr/bin/env python3
# =============================================================================
# check_def_splice.py    flow/def_splice.py on a small case and damaged copies
# =============================================================================
# Run as: check_def_splice.py WORK
#
# The good case (prepared.def, routed.def, held.txt) must give expected.def.
# Each damaged copy must stop def_splice.py with exit status 1 and an ERROR
# line, and write no output.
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
    return status


if __name__ == "__main__":
    sys.exit(main())
