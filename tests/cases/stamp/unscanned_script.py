# =============================================================================
# unscanned_script.py    ECO stamp that hashes its scripts without a scan
# =============================================================================

EXPECTED = r"ECO_SETUP_MARGIN=0\.06 .*changed: none, expected: eco"


def damage(tree):
    path = tree / "Makefile"
    text = path.read_text()
    scanned = "--scan flow/extract.tcl flow/eco.tcl"
    if text.count(scanned) != 1:
        raise RuntimeError(f"unscanned_script: {scanned} not found once in the Makefile")
    path.write_text(text.replace(scanned, "flow/extract.tcl flow/eco.tcl"))
