# =============================================================================
# kit_macros.py    Kit views of Linnet-ISF's two SRAM macros again
# =============================================================================

EXPECTED = r"^FAIL  kit .*sky130_sram_1kbyte_1rw1r_32x256_8"


def damage(tree):
    path = tree / "scripts" / "kit" / "kit_views.py"
    text = path.read_text()
    line = "    for macro in args.macros:\n"
    if text.count(line) != 1:
        raise RuntimeError("kit_macros: the macro loop not found once in scripts/kit/kit_views.py")
    path.write_text(text.replace(line, '    for macro in ["sky130_sram_1kbyte_1rw1r_32x256_8", '
                                       '"sky130_sram_2kbyte_1rw1r_32x512_8"]:\n'))
