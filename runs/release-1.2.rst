=================================================
release-1.2: the rounding ECO as a small patch
=================================================

Release 1.2 makes the rounding change again, on the same frozen design, as a
patch of the registers whose next state changes and of the new ones. The
frozen design's RTL, flow and database are release 1.1's. Only ``eco/``, its
tests, the ECO's except list and the documents changed (commit 29491d8).

The release run, release-1.2, is ``make signoff THREADS=8`` with ``--record``
from a fresh clone of 29491d8 with an empty build folder, with nothing
changed while it ran (4 h 46 min wall clock, exit status 0). It gave
SIGNOFF PASS on the frozen design (28 checks; lock compared) and on the ECO
(29 checks), and every own check of both designs passed. The frozen
design's figures equal release-1.1's. The ECO's patch, placement, routing
and figures are those of the working run eco-4 below, to the last digit:
5,340 added and 104 removed, 10,260 nets routed, setup +16.7 ps and hold
+10.2 ps at sign-off, 91.556 mW. ``runs/signoff.csv``, ``runs/eco-changes.txt``,
``runs/final.png`` and ``runs/eco.png`` come from release-1.2. From the
same checkout, which sits beside the locked limits, ``signoff run
signoff/txdfe.toml --release`` on its databases passed (29 checks, lock and
record compared); ``signoff run signoff/txdfe_eco.toml --release`` on its ECO
databases passed (30 checks, lock and record compared). The sections below first quote the working runs eco-3,
whose routing stopped, and eco-4.

What changed from 1.1
=====================

- The rounding moves to stage 7: r = u[24:13] + u[12] in 12 bits, saturated
  when r[11:7] are not all equal (``eco/dpd_rounding.patch``). Stages 5 and 6
  keep the frozen RTL. In 1.1 the rounding half sat in bit 12 of the stage 5
  constant row, which changed the function of almost every stage 5 and 6
  register above bit 12.
- ``make eco-equiv`` (``eco/equivalence.py``) finds the registers whose next
  state differs and the new ones, by an equivalence run of the frozen
  synthesis against the patched one, and the patch reads its list.
- ``eco/patch.tcl`` copies the cones of those registers only. A new flop
  takes the chain position, clock net and scan enable net of the nearest
  existing bit of its register on either side, and the port cones take the
  core reset from the leaf of its buffer tree that fed the old port cones.
- ECO placement runs at the closed flow's density (0.62, was 0.7) and
  reports the room beside stages 5 to 7. ECO routing also takes up the
  signed-off nets whose M1 or M2 wires cover a new cell
  (``eco/crossing_nets.py``).
- ``tests/eco/stage7`` drives stage 7 of the patched RTL with every sum from
  -2\ :sup:`23` to 2\ :sup:`23` (CI and own checks).
- The except list is regenerated from the new patch, and the reason of the
  ECO's ``[frozen]`` table is rewritten. Its keep list is 1.1's.

The registers that change
=========================

``make eco-equiv`` cuts both syntheses at every flop, clock gate and SRAM
macro. Each cut output becomes an input named after its instance and pin,
each data input a compare point, and every other name is hidden, so only
ports and registers pair. Structural hashing matched 10,611 of the 11,687
compare points, SAT proved 980 more, and 96 stayed unproven. The 17 flops
with numbered names (3 in csr, 7 in each ingress unit) renumber between the
two syntheses, so they pair by the named registers around them, and the
proof then confirms each pair.

.. code-block:: text

   group          equal  unproven       new   removed
   u_dpd0_0         348        16        30         0
   u_dpd0_1         349        16        30         0
   u_dpd0_2         348        16        30         0
   u_dpd1_0         348        16        30         0
   u_dpd1_1         348        16        30         0
   u_dpd1_2         348        16        30         0
   other           3233         0         0         0
   total           5322        96       180         0
   outputs          151         0
   EQUIVALENCE PASS: 0 faults

In every lane the unproven registers are ``port_i[7:0]`` and
``port_q[7:0]``, and the new ones are ``sum_i_6`` and ``sum_q_6`` bits 12
and 21 to 24, the carry vectors ``ii_carry_5``, ``iq_carry_5``,
``qi_carry_5`` and ``qq_carry_5`` bits 21 to 23, and the sum vectors
``ii_sum_5``, ``iq_sum_5``, ``qi_sum_5`` and ``qq_sum_5`` bits 21 and 22.
Every other register, macro pin and output proves equal (``u_dpd0_1`` has
one more, its ``port_valid``). The same run with the D input of
``u_dpd0_0.sum_i_6[15]`` inverted in a copy of the patched netlist fails on
that register alone (``make eco-test-equiv``). Stage 7 itself is covered by
``make eco-stage7``: 16,777,217 sums on each of I and Q, no mismatch, and
with ties going down planted 255 mismatches on each path.

The patch
=========

``build/eco/reports/eco_patch_counts.txt``, the same in each of the six
lanes:

.. list-table::
   :header-rows: 1

   * - group
     - registers added
     - cone cells added
     - cells removed
   * - port registers (16, rewired)
     - 0
     - 73
     -
   * - stage 6, new (10)
     - 10
     - 649
     -
   * - stage 5, new (20)
     - 20
     - 138
     -
   * - swept (old port cones and their hold buffers)
     -
     -
     - 17 or 18
   * - lane
     - 30
     - 860
     - 17 or 18

Over six lanes the patch adds 5,340 instances and removes 104 (101 in the
lanes, 3 top-level buffers of the old port cones), 5,444 changes against
26,731 in 1.1 and the 6,000 that the plan allowed. The stage 6 group is
nearly a second stage 6 adder, because the top bit of an add depends on
every bit below it. ``make eco-changes`` counts the same on the routed ECO:
890 added in each lane, 17 or 18 removed, nothing resized or moved, nothing
outside the lanes touched.

The new bit 12 of each stage 6 sum has no existing bit below it, so it joins
the chain and clock net of bit 13. In each lane the port cones take the core
reset from the leaf that fed the old port cone's OR2 (``net3419`` to
``net3421``, 47 to 76 um from the port registers). No edge buffer and no
further tree level is added.

Layout
======

Placement. The new cells of each lane need 108.8 um², against 92 estimated,
and the box of each lane's kept stage 5 to 7 registers has 272 to 903 um²
free (``eco_room.txt``), 12 to 40% filled by the new cells. Repair after
placement added no buffer.

Routing. The first working run (eco-3, placement at density 0.7, only the
touched nets routed again) placed the new cells in the gaps between routed
cells. The detailed router started from 6,398 violations, mostly M2 shorts
and end-of-line keep-outs where signed-off M2 wires ran over the new cells'
pins, left 2,609 after its first repair pass and stopped in the third with
``DRT-1231`` (a pin of a signed-off flop, ``u_dpd0_1.table_rdata[10]``, with
no access point inside the repair worker that had ripped up its net). The
run that followed (eco-4) places at the flow's density of 0.62 and takes up
the 4,200 signed-off nets whose M1 or M2 wires run over a new cell, so they
are routed again around the new pins rather than repaired. The router then
routed 10,260 nets (51,069 kept their wires):

.. code-block:: text

   pass                 eco-3 (1.2, first)   eco-4 (1.2)   release-1.1 ECO
   0 (initial)               6,398              4,956           4,004
   1                         2,609                582             631
   2                     stopped, DRT-1231        393             479
   3                                                4              15
   4                                                0               3

Slack after the change
======================

``make eco-dpd-slack`` on the routed ECO (SS, final SPEF, the flow's
constraints), kept and new endpoints apart:

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints
     - eco-4
     - release-1.1 ECO
   * - 5, kept registers
     - 960
     - +199.2
     - +192.9 (all stage 5)
   * - 5, new registers
     - 120
     - +419.9
     -
   * - 6, kept registers (bits 20:13)
     - 96
     - +215.5
     - +114.2
   * - 6, new registers (bits 12, 24:21)
     - 60
     - +83.2
     - +94.0 (bits 24:21)
   * - 7, from the stage 6 registers
     - 97
     - +248.3
     - +492.5
   * - every path into the port registers
     - 97
     - +207.9
     - +136.2

The new top sum bits are the worst stage 6 endpoints, as in 1.1. The kept
stage 6 bits keep their frozen timing (+215.5 ps), where in 1.1 they were
rebuilt with the rest of the cone. Stage 7 now holds the increment and the
saturation, 248 ps of slack left.

The path into the port registers, stage by stage
-------------------------------------------------

``make eco-port-path`` (SS, final SPEF, the flow's constraints) on release
1.1's frozen database and on eco-4. In both the worst path into the port
registers starts at the core reset synchronizer. The ECO loses 50.0 ps on it
(+257.9 to +207.9 ps), where 1.1's ECO lost 121.7 ps. Arrival times in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - frozen design
     - 1.2 ECO (eco-4)
     - 1.1 ECO
   * - ``u_rst_core`` flop, NAND2, OAI21
     - 443.1
     - 443.4
     - 443.4
   * - ``place3423`` BUFx5, then ``place3422`` BUFx5
     - 580.5
     - 582.4
     - 582.8
   * - third level of the reset tree
     - ``place3420`` BUFx2 (kept leaf, 12 loads): 650.9 in ``u_dpd0_2``
     - ``place3420``: 650.9
     - ``place3421`` BUFx3, new, 26 loads: 674.6
   * - edge buffer
     - (none)
     - (none)
     - ``eco_edge_core_reset`` BUFx2: 738.9
   * - lane logic to the port register's D
     - OR2x2 (16 loads), NOR2x1: 798.4 (``u_dpd1_0``)
     - BUFx2, NOR2x1 (8 loads, 195 ps slew), BUFx2, OA21x2: 873.2
     - NOR2x1, OAI21x1, AOI21x1: 923.7
   * - slack
     - +257.9
     - +207.9
     - +136.2

The reset tree keeps its levels: the copied cones hang on the leaf that fed
the old port cone of their lane, and no buffer is added at the lane's edge.
What remains of the loss is in the copied cone itself, whose NOR2 drives
eight loads at 195 ps slew. The path keeps +208 ps in the flow's timing.


Release sign-off
================

``make signoff`` of release-1.2:

.. code-block:: text

   SIGNOFF PASS txdfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS txdfe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/txdfe.toml --release -j 4`` on the same databases:

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS txdfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/txdfe_eco.toml --release -j 4``, after the record
above was written:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS txdfe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off of the working run
===========================

``signoff run signoff/txdfe_eco.toml -j 4 --out build/check-eco`` on eco-4
(without ``--record``, so ``record`` compares with release-1.1's recorded
ECO figures):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       17 of 20 items passed
           fail cell_area_um2: 8123.1, recorded as 7686.7 (within 154)
           fail power_mw: 91.556, recorded as 89.599 (within 1.79)
           fail wire_length_um: 2.6043e+05, recorded as 2.5394e+05 (within 5.08e+03)
   SIGNOFF FAIL txdfe_eco (not signed off): 29 passed; failed: record

Every check passed but ``record``, whose figures are 1.1's ECO. The frozen
table kept ports, pins, pin order, outline, placement and clock tree with 0
changes (cells_added 5,340, cells_removed 104, cells_resized 0, cells_moved
0, nets_rerouted 10,338). The mutant draw left four survivors, each already
listed as equivalent in the verification document (``chain_bonded``'s reset
value, ``chain1_active`` stuck at 1, bit 15 of the filter's constant row and
``gear_filled``'s ``position < 8``).

Power at TT is 91.6 mW against the goal of 92.0 (89.6 in 1.1's ECO):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - 1.1 ECO
     - 1.2 ECO (eco-4)
   * - combinational
     - 13.80
     - 15.32
   * - sequential
     - 10.96
     - 11.37
   * - clock
     - 7.59
     - 7.63
   * - macros
     - 57.25
     - 57.25
   * - total
     - 89.60
     - 91.56

The kept stage 6 adder (bits 20:13) and the copied one (bits 24:12) both
toggle on every sample, and the 180 new flops clock every cycle. The patch
adds 644 um² of cells to the frozen design, where 1.1's, which replaced
whole cones, added 207.

``make eco-own-checks`` on eco-4 passed: the equivalence and its planted
fault, stage 7 and its planted fault, the except list is the patch's, the
change report and its planted faults, stages 5 to 7 positive, SLVT 9.5% of
61,012 cells, latency 7, port clocks, scan shift through all 16 chains and
the cut-link failure, the four-state runs of the patched RTL and the routed
netlist, and the memory clocks. The clock pins of the new stage 5 flops see
up to 46.4 ps of slew at TT (``u_dpd1_1.iq_carry_5[23]``, bar 60), since a
new flop hangs on the leaf of its neighbour bit and the frozen tree is not
rebalanced.


Open and unchecked
==================

- The patch copies the whole cone of each new stage 6 bit, nearly a second
  stage 6 adder per lane (649 cells). Stopping the cones at nets of the
  start database with the same function, which the plan allows where the
  equivalence proves it, was not tried, since the count met its limit.
- 0.4 mW of the power goal is left, and the ECO's new cells are not
  power-recovered.
- The patch's except list names the new registers as ``<register>*``,
  since the frozen table's patterns may hold only ``*``. That also exempts
  the kept bits of the same registers (for example ``sum_i_6[13]`` to
  ``[20]``) from the frozen check. ``make eco-changes`` still counts every
  start cell in the lanes, and none was moved or resized.
- The room report beside stages 5 to 7 is a report, not a check.
- ``dpd_eco_slack`` stays in ``signoff/pending``: it is a figure of the
  frozen design, which did not change.

