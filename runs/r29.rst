r29 Global route of r27 with the met4 straps at a wider pitch (probe)
=====================================================================

r27's congestion map shows its overflow in narrow columns. In the probes below, the worst column of the middle street lies on a met4 strap (x = 1,030 um at a pitch of 163.2 um, 1,071 um at 326.4 um, 48 of 210 tracks there). Each met1-to-met4 via stack of a strap puts met2 and met3 pads beside the strap at every rail of its net, and the global router counts the tracks that they close, so that every strap column in the congested part of the middle street lost one or two tracks of its horizontal capacity. r27's static drop was 0.068% against a limit of 3%, so the straps could stand much further apart.

The probe removed the power grid from r27's clock-tree database, built it again with flow/pdn.tcl at another met4 strap pitch, and ran the global route of the route_global stage (6 threads, the kit's RC as r27). ``analyze_power_grid`` at ss with OpenSTA's default activity (370 mW) gave the worst static drop of each variant, a figure well above sign-off's workload figure (r27: 0.068% at 186.7 mW, tt) that serves for comparison only. The results are given in the following table.

=========================================  ==========  =============  ==============  ==============
met4 straps                                Overflow    Over top row   Drop vccd1      Drop vssd1
=========================================  ==========  =============  ==============  ==============
r27: 54.4 um, nets alternating              1,038       188            0.20%           0.22%
Same, macro interiors obstructed            1,038       not read       not run         not run
108.8 um, alternating                       383         22             not run         not run
163.2 um, alternating                       332         8              0.83%           0.42%
217.6 um, alternating                       292         not read       0.60%           0.98%
326.4 um, alternating                       210         20             1.63%           1.05%
287.36 um, pairs 10 um apart                231         31             0.80%           0.78%
=========================================  ==========  =============  ==============  ==============

The second row added obstructions on met1 to met4 over each macro's interior (7 um in from the edge) before the global route. It changed nothing to the track: the router already gives those areas no capacity, and the nets that cross ``u_pay0`` do so as overflow because the street below the macro is full.

At a pitch above the 56 um of the edge gaps, alternating straps leave rows without a strap of one net. The west gap of the macro rows (x = 10.12 to 66.24 um) had no vssd1 strap at 163.2 um and no strap at all at 326.4 um, and the worst drops of those variants lie in such rows. The committed grid (0572997) therefore places the straps in pairs 10 um apart, ten pitches of 287.36 um from the west gap to the east one (2,883.74 to 2,939.86 um), so that each edge gap and the channel between ``u_pay0`` and ``u_pay1`` hold one pair. With pairs the drop of both nets stays under 0.8%, and overflow falls to 231 tracks, 193 of them in the middle street between x = 883 and 1,477 um.

The remaining overflow has the roots of r27 (runs/r29/congestion.txt). Its first lines are as follows.

.. code-block:: text

   overflow 231 in 221 routing cells of 6.90 um
   middle street         518.3 to   1455.1 um        193
   top macro row        1455.1 to   1871.6 um         31
        245  10.4%  10.4%  stream_load[*]
        227   9.6%  20.0%  u_regs.read_stream[*]
        204   8.6%  28.6%  u_tbl_stream.p1_dout[*]

Nothing of the probe is committed but the settings it chose. Placement saw the old grid, and the fitted RC was not used, so the next full run (r30) gives the grid's own figures.
