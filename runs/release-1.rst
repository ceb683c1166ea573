===================================================
release-1: both designs from one clean make signoff
===================================================

release-1 is ``make signoff THREADS=8`` from a fresh clone of commit 819fa44,
with an empty build folder. It synthesized and laid out the frozen design to
GDS, wrote its hand-off views, made the rounding ECO on that database and
wrote the ECO's views, then ran ``signoff run --record`` on both
configurations and the own checks of both. ``--record`` wrote the same
figures that ``runs/signoff.csv`` already held. The whole target took
5 hours and 1 minute on this machine, with the two release runs below
sharing the cores for its last hour.

Both designs came out as before. The frozen design's synthesized netlist,
final netlist and final DEF (header aside) equal those of the rebuild on which
eco-2 was made, whose timing equals route-5's, and the ECO's patched
synthesis, placement, final netlist and final DEF equal eco-2's. Every figure
of route-5 and eco-2 therefore stands, and sign-off printed them again:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=48946 die_area_um2=24114 cell_area_um2=7481.1
            power_mw=104.77 setup_slack_ns=0.018096 hold_slack_ns=0.006511
            tx_gsps=3.5211
   SIGNOFF PASS txdfe: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: ... synth_cells=49532 die_area_um2=24114 cell_area_um2=7686.8
            power_mw=105.6 setup_slack_ns=0.016669 hold_slack_ns=0.005998
            tx_gsps=3.5211
   SIGNOFF PASS txdfe_eco: 29 passed; not applicable: antenna, rebuilt,
                levels, faults, record

The own checks passed on both (``make own-checks``, ``make
eco-own-checks``). The predistortion stages before and after the change, at
SS on the routed databases:

.. list-table::
   :header-rows: 1

   * - stage
     - frozen design (``make dpd-slack``)
     - rounding ECO (``make eco-dpd-slack``)
   * - 5
     - +252.6 ps
     - +191.1 ps
   * - 6
     - +228.4 ps (short of 250 ps)
     - +90.1 ps
   * - 7
     - +609.2 ps
     - +482.5 ps

Release bars
============

Alongside the target, ``signoff run --release`` was run on both
configurations in the same checkout, each with its own output folder. A
release run admits no open item and compares the main figures with
``runs/signoff.csv``.

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS txdfe: 29 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults
   PASS  record       20 of 20 items passed
   SIGNOFF PASS txdfe_eco: 30 passed; not applicable: antenna, rebuilt,
                levels, faults

Gate-level four-state run
=========================

The four-state reset run on the routed netlists (``make fourstate-gates``,
``make eco-fourstate-gates``) came in at commit 444a17a, after
release-1 had started, so the target did not run it. It was run afterwards in
the release checkout, brought to that commit, on release-1's netlists:
both passed, and both failed as they must without reset (1,694 unknown
samples). Make rebuilt nothing for them, since the stages' inputs were
unchanged.

Open
====

- ``dpd_eco_slack`` stays in ``signoff/pending``: stage 6 of the frozen
  design keeps +228.4 ps against the 250 ps that the plan kept for the
  rounding change.
- ``frozen`` counts 28,516 rerouted nets, the change report 14,212 added,
  12,531 removed and 1,768 rerouted. The five-net difference was traced
  after this run to five clock nets whose paths changed only in their
  non-default rule (``runs/eco.rst``). The corrected report counts 1,773 on
  release-1's databases.
- Memory timing, memory power and IR drop rest on the SRAMs' typical-only
  views and are estimates.
