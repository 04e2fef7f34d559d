r19 The new read-back to GDS, with the lock's constraints
=========================================================

This run takes r17's configuration (RTL with the read-back by word position, the fixed outline and the SDC of e558d2f, flow of bc24c18) through detailed routing to GDS and the whole ``signoff run`` with ``--record``. Its stages up to global routing are those of r17, which the run rebuilt to the same databases. Detailed routing ran with 8 threads, sign-off beside the next run.

1 Detailed route
----------------

Detailed routing took 50 minutes for 11 passes.

===========  ==========  ==========
Iteration    r15         r19
===========  ==========  ==========
0            118,408     96,189
1            54,175      46,368
3            12,444      10,642
5            3,012       2,555
10           1,740       1,622
===========  ==========  ==========

The 1,622 violations (1,378 shorts, 242 metal spacing, 2 cut spacing) lie on 126 nets between x = 500 and 1,500 um, in the top half of the middle street and over ``u_pay0``, on the nets that r17's global route had laid over the top macro row (for example ``net2266``, ``_031976_``, ``net1590``). 1,727 nets break the antenna rule, since no antenna repair ran.

2 Sign-off
----------

SIGNOFF FAIL with 20 checks passed (runs/r19/signoff.txt). The following table gives the result of each check that did not pass.

==========  ===============================================================================================
Check       Result
==========  ===============================================================================================
routing     220 shorts and 1,643 router markers over and beside ``u_pay0``
drc         2,113 deck violations (m2.2 1,004, m1.2 891, m1.7 134, m3.2 39, m4.2 21, 24 others)
lvs         7 shorts, and 3 and 7,145 wire faults at the 1 and 2 kbyte SRAMs
antenna     1,727 nets
slack       func setup at ss -7.27 ns, ``grp_p0_addr[4]`` to ``u_regs.local_read[12]`` (the read-back select
            from the access address), 1,127 endpoints. Hold -0.335 ns at ss and -0.168 ns at ff from the APB
            write data to configuration words (42 and 97 endpoints). Shift mode: setup +7.89 ns, no recovery or
            removal path (the resets are held released), so r15's -12.61 ns and -0.73 ns are gone.
electrical  543 slew and 54 capacitance misses at ss, 174 and 7 at tt
clocks      33 clock pins over 150 ps at tt (474 ps worst, 220 in r15), port skew 0.622 ns against 0.5 ns at
            4 of 189 clk port registers at ss
sdc         fail: the scan ports' 0 ns func-mode delays have no func budget in the limits
crossings   fail: the shift-mode [[crossing]] entry for ``rst_n`` and ``presetn`` matches nothing, because
            shift mode now holds both resets by case analysis
==========  ===============================================================================================

Power is 179.4 mW and the other checks pass. The scan shift simulation, the four-state reset check and the floorplan check ran after the command.

3 What this run decided
-----------------------

Halving the overflow (14,278 to 8,401 tracks) left the detailed route almost as it was, because the nets over the top macro row remain. The sdc and crossings failures were settled in 8a4e5d4: in func mode the scan ports keep 0 ns delays for their hold checks and have false setup paths (a probe of ``--only sdc,constrained,exceptions`` on this database passed all three, while leaving the delays out failed constrained), and the shift-mode crossing entry is gone. The read-back select and the hold misses at the configuration words are for the ECO stage and the next RTL change.
