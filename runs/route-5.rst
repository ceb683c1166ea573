=====================================
route-5: closure at the frozen outline
=====================================

route-5 is ``make signoff`` from a fresh clone of commit df360b3 (FIR_TAPS 3,
eight threads), the first run in which the floorplan takes the frozen core of
180.576 x 118.800 um from the flow's settings instead of deriving it from the
synthesized area. The specification's limits now carry the die area as a goal
(24,113.0 to 24,114.5 um²). ``signoff run --record`` passed every check:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS txdfe: 27 passed; not applicable: lock, frozen, antenna,
                rebuilt, levels, faults, record

The goals include ``die_area_um2`` = 24,113.687 um² (189.216 x 127.440 um).
The lock item had nothing to compare with in that clone, while the
checkout's own ``signoff lock`` passed. The project's own checks passed: the
floorplan check (now holding die, core and settings to the frozen figures,
and failing on the planted outline of its bad report), latency 7 cycles on
both chains, SLVT 23.8% placed, port-register clock spread, the scan shift
through all 16 chains and its cut-link failure, the target checks with their
planted faults, and the four-state run.

The layout is route-4's. The synthesized netlist is identical to route-4's
byte for byte, and so is the final DEF apart from its header, so every figure
of route-4 stands: setup +18.1 ps at SS (+111.1 TT, +158.0 FF), hold +32.7 ps
at SS and +6.5 ps at FF, static drop 1.88% VDD and 1.67% VSS, clock slew
43.4 ps at TT, power 104.8 mW, 55,499 placed cells, DRC 0 beyond the stock
markers, LVS 7 of 7. Fixing the outline changed nothing because the figures in
the settings are the ones that the freeze synthesis gave.

This run's database is the start of the rounding ECO: ``build/flow`` in the
build cache holds its stages (``5_route.odb``, ``6_final.odb`` and the views)
at commit df360b3, and make sees them as up to date at later commits that
leave the flow's inputs alone.

Still open: stage 6 of the predistortion lanes keeps +228 ps at SS against
the 250 ps that the plan keeps for the rounding change (``make dpd-slack``).
