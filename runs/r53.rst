r53 Probe of the third attempt at the stage margins
===================================================

r53 took r52's kit set-up, synthesis, floorplan, power grid, global placement and scan stitching, which no setup margin reads, and ran the place stage, the clock tree and the global route of 69aa55b with the margins of the third attempt (place 1.45, cts 0.85, route 0.40, routed 0.25 ns; Linnet-ISF RC correlation and stage margins, section 4.13) on 4 threads. r49b and r50 showed that the stages up to the global route give the same bytes on 5 and 8 threads. The estimates are compared with r52's in the following table.

=====================================  ======================  ======================
Figure                                 r52 (margins of r50)    r53 (third attempt)
=====================================  ======================  ======================
Place stage WNS                        +0.39 ns                +0.88 ns
Clock tree, before and after repair    -0.16 ns, +0.40 ns      +0.35 ns, +0.69 ns
Global route, before and after repair  -0.866 ns, +0.072 ns    -0.441 ns, +0.191 ns
Global route, overflow                 none                    none
Cells at the global route              115,694                 115,892
Diodes at the global route             8,857                   8,984
=====================================  ======================  ======================

The larger place margin lets the place stage repair the predictor's paths that r52 left at +0.4 to +1.7 ns, and every later stage starts from more slack. The cost is 198 cells. r53 was not routed in detail and not signed off, and its slack shifts cannot be judged before a whole run.
