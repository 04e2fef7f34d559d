# =============================================================================
# unparsed_tcl.py    ECO script that reads a setting by a computed name
# =============================================================================

EXPECTED = r"base .*flow/eco\.tcl:\d+: cannot tell which setting this reads"


def damage(tree):
    path = tree / "flow" / "eco.tcl"
    path.write_text(path.read_text() + """
foreach kind {SETUP SLEW CAP} {
  puts "eco: $kind margin $::env(ECO_${kind}_MARGIN)"
}
""")
