# =============================================================================
# chain_clocks.py    Scan stage with Linnet-ISF's chain plan again
# =============================================================================

EXPECTED = r"^FAIL  shared scripts .*flow/scan_chains\.py \(.*\bclk\b"


def damage(tree):
    path = tree / "flow" / "scan_chains.py"
    text = path.read_text()
    start = text.find("CHAINS = {}\n")
    end = text.find("\n\n", start)
    if start < 0 or end < 0:
        raise RuntimeError("chain_clocks: the chain plan not found in flow/scan_chains.py")
    path.write_text(text[:start] + 'CHAINS = {"clk": [0, 1, 2, 3, 4, 5, 6], "pclk": [7]}' + text[end:])
