r58 ECO stage of r57 with setup repair by sizing
=================================================

r58 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of e80a4d6, whose build folder was a copy of r57's (runs/r57.rst), at the pinned 8 threads. After d4daf2b, e80a4d6 changes flow/eco.tcl and files that no stage reads, so the stamps kept every stage through the detailed route as r57 built them, and the run began at the ECO stage at 19:43 on 2026-12-31. The ECO stage's setup repair now uses sizing and pin swaps only (``repair_timing -skip_buffering -skip_buffer_removal -skip_gate_cloning``), so that a round changes no net's wiring through its setup repair. The stage's slew repair, its clock buffers, its split of long new nets and its hold buffers are as before.

1 ECO rounds
------------

The rounds of r58 and r57 are compared in the following table (runs/r58/stage_log_excerpts.txt).

=====  ===========================  ==============  ===========================  ==============
Round  r58, extracted before its    r58, estimate   r57, extracted before its    r57, estimate
       repair                       after repair    repair                       after repair
=====  ===========================  ==============  ===========================  ==============
1      -0.140 ns, TNS -0.2 ns       +0.259 ns       -0.140 ns, TNS -0.2 ns       +0.259 ns
2      -0.083 ns, TNS -0.1 ns       +0.254 ns       -1.090 ns, TNS -57.7 ns      -0.045 ns
end    -0.009 ns, TNS -0.009 ns     .               -0.849 ns, TNS -38.1 ns      .
=====  ===========================  ==============  ===========================  ==============

The first round's setup repair resized 17 cells and swapped pins on 13, where r57's also cloned 8, and both rounds reached the same estimate. Measured on the extraction, r58's first round left one endpoint at -0.083 ns, and r57's left 141 endpoints with -1.090 ns at the worst. The second round resized 3 cells and swapped pins on 8. Both rounds of r58 routed with no router marker (87 and 64 nets over the antenna ratio before the antenna stage).

On its own extraction, measured by runs/r58/probe_eco2.tcl after the flow's extraction script (outside the stage, in the run's checkout), the second round's database has -0.009 ns of setup slack at ss (TNS -0.009 ns) and +0.049 ns of hold slack, so the ECO stage still missed setup on its last extraction by 9 ps at one endpoint, ``u_aligner.write_enter_hit[0]`` (runs/r58/probe_eco2.txt). A third round or a margin on the ECO stage's repair was not tried.

2 What was not run
------------------

The run was stopped in the first antenna round at 21:26, at the session's end, since the antenna stage, the finish and the sign-off did not fit before it. The sign-off, the project's checks after the GDS, ``make slack-shift``, ``make rc-check`` and the SRAM pin slew check did not run on a layout of this RTL, so the row macro_pin_slew stays in signoff/pending.
