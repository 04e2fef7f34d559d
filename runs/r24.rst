r24 Antenna round on r22's routed database (probe, not finished)
================================================================

r22 left 1,717 nets over the antenna ratio, because antenna repair runs at global route only without overflow. r15's antenna round on its routed database had failed in its congestion (8,342 diodes, 152,355 violations after the first incremental pass). This probe repeats the route stage's antenna round on r22's near-clean route: ``repair_antennas`` with one iteration (the tool's advice for a detailed route) and the flow's ratio margin of 30%, then ``detailed_route`` with the ECO stage's DRT-1231 restart. It ran in a working copy with a script of its own, 5 threads, and nothing of it is committed.

``repair_antennas`` found 2,792 antenna violations and inserted 7,376 diodes, and placement stayed legal.

::

   [INFO ANT-0002] Found 1717 net violations.
   [INFO GRT-0012] Found 2792 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 7376 diodes.

The detailed route stopped with DRT-1231 on ``clkload81/A``, ``u_predictor.pending_correction[136]`` and ``u_header.win_cur_start[125]`` (two reset pins), the same pins that stopped the ECO stage's route (runs/r23.rst), and each restart began the router's full first pass again. Before the first stop the first pass reported 0 violations at 20% of the block, which says little until a pass ends. The probe was stopped with the session, before a pass finished. An antenna round on a route without overflow is therefore the next step for the antenna rule, once the DRT-1231 stops are understood.
