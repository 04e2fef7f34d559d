# =============================================================================
# unparsed_python.py    Floorplan script that reads settings by a variable
# =============================================================================

EXPECTED = r"base .*flow/floorplan\.py:\d+: cannot tell which setting this reads"


def damage(tree):
    path = tree / "flow" / "floorplan.py"
    path.write_text(path.read_text() + """
for name in ("CORE_WIDTH_UM", "CORE_HEIGHT_UM"):
    print(f"floorplan: {name} {env[name]}")
""")
