# Roubaix-TXDFE

`txdfe` is the two-stream single-carrier transmit front end of an 802.11ay
modem. It maps two LDPC-coded bit streams into symbol blocks with Golay guard
intervals, mixes them onto two transmit chains, shapes each chain with a
symmetric FIR, predistorts every sample with a memoryless complex gain and hands
8-bit I and Q samples to the AFE, three samples per cycle per chain at
1173.3 MHz. It is one flat block in ASAP7: 48,946 cells at synthesis and
14 SRAM macros. The shaping filter has `FIR_TAPS` = 3, the length (of the 3 to 7
that the requirements accept) whose synthesized size comes nearest the planned
50,000 cells: five taps gave 56,742 cells (runs/synth-taps.rst).

![routed layout of the frozen design (route-4, the same in release-1)](runs/final.png)

Two designs are handed off with the same outline, pins, macro placement and
port budgets: the **frozen design**, whose predistortion output truncates, and
the **rounding ECO**, which rounds to nearest (ties up) and saturates in all
six predistortion lanes. The ECO is made on the frozen design's signed-off
database (`eco/`): the changed logic of stages 5 to 7 of each lane is copied in
from a synthesis of the patched RTL, placed into the free sites beside the
lanes with every signed-off cell locked, repaired, and only the touched nets
are routed again.

![routed layout of the rounding ECO (eco-2, the same in release-1)](runs/eco.png)

## Targets and results

Both designs: release-1, `make signoff THREADS=8` from a fresh clone of
commit 819fa44 with an empty build folder, SIGNOFF PASS on both
configurations and every own check passed (`runs/release-1.rst`). Its layouts
are those of route-5 (frozen design, the same as route-4 at commit 5e9ba0e)
and eco-2 (rounding ECO, commit be3ee2c) byte for byte, so the figures below
are release-1's and equal the earlier runs'. Records are in `runs/`.

| target (specification) | frozen design (release-1) | rounding ECO (release-1) | check |
|---|---|---|---|
| core clock 852 ps, setup at SS with 5% OCV and 25 ps uncertainty | +18.1 ps at SS (+111.1 TT, +158.0 FF); +630 ps in shift mode | +16.7 ps at SS (+110.2 TT, +156.9 FF); +630 ps in shift mode | signoff slack |
| hold at SS and FF, 8 ps uncertainty | +32.7 ps SS, +6.5 ps FF | +22.1 ps SS, +6.0 ps FF | signoff slack |
| control clock 250 MHz, asynchronous | 7 of 7 crossing items pass | 7 of 7 crossing items pass | signoff crossings |
| 3 samples per cycle per chain, 3.52 Gsps bonded | 3.000 per cycle, 3.521 Gsps | 3.000 per cycle, 3.521 Gsps | signoff bench and goals, `workload` run |
| FIR output to AFE port at most 8 cycles | 7 cycles on both chains | 7 cycles on both chains | `make targets-final`, `make eco-targets` |
| SLVT at most 35% of cells | 23.8% placed | 22.3% placed | same |
| die 189.216 x 127.440 um (24,113.0 to 24,114.5 um²), east and west short | 24,113.7 um², core 180.576 x 118.800 um | the same outline, pins and macros (frozen: 0 changes) | signoff goals, frozen; `make check-floorplan` |
| signals on M1 to M7, M8 and M9 power | top signal layer M7 | top signal layer M7 | signoff routing |
| static IR drop at most 3% per rail | 1.88% VDD, 1.67% VSS (estimate) | 1.88% VDD, 1.72% VSS (estimate) | signoff ir |
| clock-pin slew (sign-off bar 60 ps at TT) | 43.4 ps | 43.3 ps | signoff clocks |
| port registers within 5% (42.6 ps) of their mean clock arrival | port skew 27.6 ps at SS | port skew 27.7 ps at SS | signoff clocks, own target check |
| port budgets 384 / 554 ps and 2.0 ns | every port path meets its budget in both modes | every port path meets its budget in both modes | signoff slack; `doc/integration.rst` |
| about 50,000 cells, 14 SRAM macros | 48,946 cells at synthesis, 14 macros | 49,532 cells at synthesis; 14,212 cells added, 12,531 removed, none moved | signoff size, frozen |
| full scan, 16 chains | 5,374 scan flops; shift through every chain passes, fails on a cut link | 168 new flops stitched in; the same shift and cut-link runs pass | `make scan-sim`, `make eco-scan-sim` |
| DRC and LVS | 0 violations beyond the stock-block markers; LVS 7 of 7 | the same | signoff drc and lvs |
| equivalence with the RTL's synthesis, gate-level simulation | pass | pass | signoff equiv, gatesim |
| power at the workload | 104.8 mW at TT (estimate) | 105.6 mW at TT (estimate) | signoff power |
| predistortion output | truncation, u[20:13] | round to nearest, ties up, then saturation | bench cases, `doc/interface.rst` |

## Status

**Release 1.0 is the tag `v1.0` (commit ce27c5e).** It was signed off by
release-1, the clean `make signoff` of commit 819fa44, which gave SIGNOFF PASS
on `signoff/txdfe.toml` (28 checks passed) and on `signoff/txdfe_eco.toml`
(29 passed, `frozen` included), and the project's own checks of both passed.
`signoff run --release` on both, in the same checkout, also gave SIGNOFF PASS
(29 and 30 passed, with the lock and the recorded figures compared). The
commits from 819fa44 to the tag add the four-state run of the routed netlists
to the own checks, which passed on release-1's netlists, and change records
and documents only.

After the tag, the ECO's change report also compares the non-default rule of
each route, since it had missed five clock nets that `frozen` counts
(`runs/eco.rst`), and its planted-fault test is one of the ECO's own checks.
Both passed on release-1's databases. No input of a flow stage changed, so the
layouts and the figures above are still release-1's.

In the rounding ECO, ports, pins, pin order, outline, placement and clock tree
are unchanged outside the lanes' own cells. The change report
(`runs/eco-changes.txt`) counts the same 1,773 kept nets with new wires as
`frozen`, and stages 5 to 7 of the predistortion lanes keep +191, +90 and
+483 ps at SS after the change. The first ECO sign-off (eco-1, commit 942f24b)
failed on two faults of the ECO's own set-up, fixed in be3ee2c: an edge buffer
and its net had the same name, and the shared power table named the frozen
design's workload run.

Open:

- `signoff/pending` keeps `dpd_eco_slack`: stage 6 of the frozen design has
  +228 ps against the 250 ps that the plan kept for the rounding change. The
  ECO made in that room met timing (+90 ps), so the room sufficed; the row
  stays while the frozen design's figure is short.
- Every figure that rests on the SRAMs' typical-only views (memory timing,
  power, IR drop) is an estimate; see `doc/integration.rst`.

CI (`.ci/run`, with an empty HOME) passed all 22 steps in 24 minutes from a
fresh clone of commit d00b086, the ECO's quick checks among them.

Hand-off views of both designs (GDS, LEF abstract, Liberty models at SS, TT and
FF, each written in a session of its own, final netlist, SPEF, SDC of each
mode) are built by `make views` and `make eco-views`; none is committed.

**RTL freeze.** The RTL is frozen at commit d40de72, with `FIR_TAPS` = 3.
Its synthesis gives 48,946 cells as sign-off counts them (49,004 in the
flow's own report). The flow's settings hold the die of 189.216 x 127.440 um
around a core of 180.576 x 118.800 um (1.52:1, east and west the short
edges), sized once from that synthesis at 52% utilization; the floorplan stops
if the cells no longer fit, and the floorplan check holds the placed design to
these figures. The rounding change is the only change after the freeze, and it
is made as an ECO, not in `rtl/`.

## Building and testing

The flow is our own Yosys and OpenROAD Tcl, one script per stage in `flow/`,
driven by `make`. It needs the tools of this machine: the `signoff` sign-off
command, OpenROAD and OpenSTA, Yosys (with read_slang), Verilator, Icarus
Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and
Python 3 with numpy and pytest.

| command | what it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command: model self-tests, unit benches, the rounding patch's unit test, `signoff run --only lock,design,bench,coverage,mutants`, the ECO's RTL bench against the rounding cases and the frozen RTL's miss of them, four-state run, flow through placement, `signoff run --early`, floorplan and target checks |
| `make synth floorplan scan place` | flow stages; each saves its database under `build/flow/` and restarts only when its inputs' content changes |
| `make signoff THREADS=8` | both designs to GDS with their hand-off views, `signoff run --record` on `signoff/txdfe.toml` and `signoff/txdfe_eco.toml`, and the project's own checks of both (five hours in release-1) |
| `make finish views` | the frozen design to GDS and its hand-off views in `build/flow/views/` |
| `make eco-finish eco-views` | the rounding ECO on `build/flow/6_final.odb`, stage by stage (`eco-synth`, `eco-patch`, `eco-place`, `eco-route`), and its views in `build/eco/views/` |
| `make own-checks` | the frozen design's own checks: target checks (SLVT share, latency, port clocks), scan shift, four-state runs of the RTL and the routed netlist, floorplan checks, each with its planted fault |
| `make eco-own-checks` | the ECO's own checks: its except list, the change report and its planted faults, stages 5 to 7 slack, SLVT share, latency and port clocks, scan shift, four-state runs of the patched RTL and the routed netlist |
| `make dpd-slack` | setup slack of the predistortion stages on the routed frozen design, against the 250 ps kept for the rounding change |
| `scripts/port_slack.py OUT` | worst setup and hold slack of each port group from a sign-off run's timing (the integration notes' port budget table) |

`build/` may be a link to a cache folder; a fresh checkout builds everything
from committed files.

## Documents

- `doc/specification.rst`: the design, its data path, units, floorplan and clocking
- `doc/interface.rst`: ports, register map and the outcome of every access
- `doc/integration.rst`: what the chip must provide, port budgets, estimates
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/verification.rst`: model, benches, coverage and mutants
- `runs/`: the table of runs and a record of each run that decided something
