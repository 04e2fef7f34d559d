# =============================================================================
# sdc_path.py    Session set-up that reads Linnet-ISF's SDC again
# =============================================================================

EXPECTED = r"constraints/linnet_isf\.sdc"


def damage(tree):
    path = tree / "flow" / "load.tcl"
    text = path.read_text()
    line = "read_sdc $::env(SDC_FILE)"
    if text.count(line) != 1:
        raise RuntimeError(f"sdc_path: {line} not found once in flow/load.tcl")
    path.write_text(text.replace(line, "read_sdc constraints/linnet_isf.sdc"))
