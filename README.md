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

![routed layout of route-4](runs/final.png)

## Targets and results

Every figure below comes from route-4: `make signoff` from a fresh clone of
commit 5e9ba0e, which ended with SIGNOFF PASS. The run records are in `runs/`
(`runs/route-4.rst` for this one).

| target (specification) | measured | check |
|---|---|---|
| core clock 852 ps, setup at SS with 5% OCV and 25 ps uncertainty | +18.1 ps at SS (+111.1 TT, +158.0 FF), functional mode; +630 ps in shift mode | signoff slack |
| hold at SS and FF, 8 ps uncertainty | +32.7 ps SS, +6.5 ps FF | signoff slack |
| control clock 250 MHz, asynchronous | 7 of 7 crossing items pass, 85 crossings | signoff crossings |
| 3 samples per cycle per chain, 3.52 Gsps bonded | 3.000 samples per cycle, 3.521 Gsps | signoff bench, `workload` run |
| FIR output to AFE port at most 8 cycles | 7 cycles on both chains | `make targets-final` |
| SLVT at most 35% of cells | 28.5% at synthesis, 23.8% placed | `make targets-synth`, `targets-final` |
| starting utilization 52%, 1.5:1, east and west short | 51.9%; core 180.576 x 118.800 um (1.52:1), die 189.216 x 127.440 um | floorplan report, signoff placement |
| signals on M1 to M7, M8 and M9 power | top signal layer M7 (554 um of wire), supplies on M9 | signoff routing |
| static IR drop at most 3% per rail | 1.88% VDD, 1.67% VSS, with feed points every 24 um | signoff ir |
| clock-pin slew (sign-off bar 60 ps at TT) | 43.4 ps | signoff clocks |
| port registers within 5% (42.6 ps) of their mean clock arrival | at most 15.2 ps from the mean at SS and 9.8 ps at FF; port skew 27.6 ps | `make targets-final`, signoff clocks |
| port budgets 384 / 554 ps and 2.0 ns | every port path meets its budget in both modes | signoff slack and sdc |
| about 50,000 cells, 14 SRAM macros | 48,946 cells at synthesis, 55,499 placed with taps, scan and buffers, 14 macros | signoff size and placement |
| full scan, 16 chains (15 on clk_core, one on clk_ctl) | 5,374 scan flops (every register but the reset synchronizers'); a shift through every chain passes, and fails on a cut link | tests/scan |
| DRC and LVS | 0 violations beyond the stock-block markers; LVS 7 of 7 | signoff drc and lvs |
| power at the workload | 104.8 mW at TT, 72.0 mW of it in the memories (estimate) | signoff power |

## Status

The design is **signed off**: route-4 gave SIGNOFF PASS with 27 checks passed
(lock, frozen, antenna, rebuilt, levels, faults and record not applicable),
and the project's own checks passed. One project target stays open in
`signoff/pending`: stage 6 of the predistortion lanes keeps +228 ps of setup
slack at SS against the 250 ps that the plan keeps for the rounding change
(`make dpd-slack`; stage 5 +253 ps, stage 7 +609 ps). Three attempts raised
it from +115 ps: products in carry-save form, Booth selects registered in
stage 4, and a flow-only bound 250 ps under the period on stages 5 and 6.

**RTL freeze.** The RTL is frozen at commit d40de72, with `FIR_TAPS` = 3.
Its synthesis gives 48,946 cells as sign-off counts them (49,004 in the
flow's own report). The floorplan keeps from now on a die of 189.216 x
127.440 um around a core of 180.576 x 118.800 um (1.52:1, east and west the
short edges), sized from that synthesis at 52% utilization. Later RTL changes
need a reason from a report, a review or a failing test.

Not done yet: the rounding ECO on the routed database and its own sign-off
configuration. Its RTL patch (`eco/dpd_rounding.patch`) and bench cases
(`tests/cases/rounding`) are written: on a patched copy the dpd_lane unit test with
`ROUNDING=1` and all 12 bench runs against `tests/cases/rounding` passed, and the frozen
RTL fails both, as it must. CI runs the unit-test half of this
(`tests/eco/run.sh`); the bench runs against `tests/cases/rounding` were run by hand. A trial
synthesis of one patched lane needed about 28 more flops and 230 more cells,
because truncation let synthesis drop bits 24:21 of stages 5 and 6. The hand-off views of route-4 (GDS, LEF, Liberty of each
corner written in a session of its own, netlist, SPEF, SDC of each mode) were
written by its `make signoff` run; the SRAM-based figures in them are
estimates (see doc/integration.rst).

## Building and testing

The flow is our own Yosys and OpenROAD Tcl, one script per stage in `flow/`,
driven by `make`. It needs the tools of this machine: the `signoff` sign-off
command, OpenROAD and OpenSTA, Yosys (with read_slang), Verilator, Icarus
Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and
Python 3 with numpy and pytest.

| command | what it does |
|---|---|
| `.ci/run` (runs `make ci`) | the test command: model self-tests, unit benches, the rounding patch's unit test, `signoff run --only lock,design,bench,coverage,mutants`, four-state run, flow through placement, `signoff run --early`, floorplan and target checks |
| `make synth floorplan scan place` | flow stages; each saves its database under `build/flow/` and restarts only when its inputs' content changes |
| `make signoff` | every stage to GDS, the hand-off views, `signoff run` and the project's own checks (about 80 minutes at THREADS=8) |
| `make dpd-slack` | setup slack of the predistortion stages on the routed layout, against the 250 ps kept for the rounding change |

`build/` may be a link to a cache folder; a fresh checkout builds everything
from committed files.

## Documents

- `doc/specification.rst`: the design, its data path, units, floorplan and clocking
- `doc/interface.rst`: ports, register map and the outcome of every access
- `doc/integration.rst`: what the chip must provide, port budgets, estimates
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/verification.rst`: model, benches, coverage and mutants
- `runs/`: the table of runs and a record of each run that decided something
