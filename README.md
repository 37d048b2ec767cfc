# cashmere-ttag

cashmere-ttag is the way-predicted tag and data pipeline of one mobile GPU texture unit.
Each cycle it accepts up to two 32-byte line lookups, reads the predicted way of each line from
the data SRAMs in the same cycle as the tag probe, checks the prediction one cycle later, replays
mispredicted and missed lookups in order, and hands one 512-bit quad a cycle to the filter unit.
A miss fetches its line over the miss and fill ports into a 256-bit line buffer, which is written
into the SRAMs in one cycle. The block also carries the shader core's 256-bit load-return bus
through two register stages and holds a register ring on its own clock for predictor enable and
event counters. It is implemented flat in ASAP7 at 850 MHz with ten SRAM macros (four 256x128
data, six 64x28 tag).

![ttag by unit](doc/units.png)

Standard cells of the final database shaded by the unit that owns them (`make unit-image`), with
the four data SRAMs (D0 and D1, low and high halves) in two columns around the channel and the six
tag SRAMs (T0 and T1) in a column in the west region. Pins stand on the edges named around the
outline, and north is up. The routed metal is drawn in `doc/layout.png`.

## Targets and results

Release 1.0 is commit 9e8d692. Its figures come from run 7, `make signoff` on a fresh clone of
commit cc5d04a with an empty `build/`, and from the release run, `signoff run signoff/ttag.toml
--release` at commit 9e8d692 on run 7's database (runs/signoff.rst, runs/routing.rst,
runs/clock_tree.rst, runs/ir.rst). The commits between the two change only the project's scan
flush, pending rows, records and pictures, none of them a stage input.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1176 ps (850 MHz), no negative slack | +20.3 ps setup, both modes, every corner | run 7 sign-off, cc5d04a |
| Hold at every corner, 8 ps uncertainty | no negative slack | +9.6 ps (SS), +10.2 ps (TT), +6.7 ps (FF), both modes | run 7 sign-off, cc5d04a |
| Clock-pin slew at TT | 60 ps | 47.0 ps | run 7 sign-off, cc5d04a |
| Core clock skew over all clk sinks | 80 ps | 75.3 ps over 8,046 sinks (extracted, SS); registers alone 67.5 ps | `make check-targets`, run 7, cc5d04a |
| SLVT share | at most 25% of cells | 0% | `make check-targets`, run 7, cc5d04a |
| Outline | rectangle about 1.4 times as tall as wide, 50% starting utilization; the limits' die area at RTL freeze | die 134.46 x 186.57 um (25,086 um2), core aspect 1.400, 50.7% at the floorplan after the line buffer | `make check-targets` and sign-off goals, run 7, cc5d04a |
| Placed cells | about 48,000 | 49,498 after the clock tree, repair and three ECO rounds (41,981 synthesized as sign-off counts them, 41,991 in the flow's synthesis) | run 7, cc5d04a |
| Routing layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7; routing, DRC and LVS pass | run 7 sign-off, cc5d04a |
| Static IR drop per rail at virus power | 2.4% (3% at 1.25 times virus power) | 1.52% VDD (10.66 mV), 1.37% VSS (9.59 mV), at 45.5 mW | run 7 sign-off, cc5d04a |
| SRAM power | 16.79 to 17.6 mW (set power plus driven nets) | 17.20 mW | run 7 sign-off, cc5d04a |
| Throughput on predicted hits to both banks | 1000 quads per 1000 cycles | 1000 | run 7 sign-off bench, cc5d04a |
| Predicted hit latency | at most 9 cycles | 7 | run 7 sign-off bench, cc5d04a |
| Data SRAMs enabled in the virus window | every cycle | all four in all 2,551 cycles | `make virus-enables`, run 7, cc5d04a |
| Scan chains | 16 on `clk` within one flop of each other, the `ring_clk` chain apart | 16 of 470 or 471 flops and the ring chain of 106, each flushed through the hand-off netlist | `make scan-check` on run 7's views, 9e8d692 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | run 7 sign-off, cc5d04a |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | run 7 sign-off, cc5d04a |

Slacks and power through the SRAMs rest on the kit's typical-only SRAM views and are estimates.

## Status

The block is signed off. Run 7's whole sign-off gave SIGNOFF PASS with 28 checks passed, and
the release run at commit 9e8d692 gave SIGNOFF PASS with 29 checks passed (record among them). `signoff/pending` is empty, and every
project check passes on run 7's database. `make signoff` at cc5d04a ended with 10 steps passed and
one failed: the scan flush took the views' power netlist, which has supply pins that no cell model
of the check has, and stopped before shifting. At 9e8d692 the flush reads the hand-off netlist
`ttag.v` and passed on run 7's views; `make signoff` was not run whole again at that commit.

Closed since the first full pass:

- The fill line buffer (RTL freeze at commit c30a9c3): fill beats go into a 256-bit buffer and the
  line is written in one free or fill-hit cycle, with its specification, pipeline model, review
  findings R12 to R14 and directed tests. The virus window keeps every data SRAM enabled in every
  cycle and switches 6,292 bits a cycle against 3,712 in the throughput window.
- Clock-pin slew: leaves split by load and their drivers sized, 47.0 ps at TT against 80.3 ps.
- Scan chains ordered by clock leaf after the tree: scan-input hold buffers from 3,423 to about 300.
- `scan_en` timed as a port in shift mode, and FF hold repaired and reported in an FF-only session,
  equal to sign-off's figure.
- FF hold: a third ECO round that leaves the clock alone repairs hold on the routed, extracted
  clock, +6.7 ps at FF in run 7 (run 5: -3.1 ps).
- Core clock skew: delay buffers in front of early clock gate pins and two routed balance rounds,
  75.3 ps over all sinks (run 3: 96.8 ps, run 5: 83.4 ps).
- The hand-off views (`make views`), built from run 7's final database and read back (45 checks).
- The interface note gives the outcome or free order wherever requests meet, with the test that
  checks each case; six cases that no test exercised now run in `+test=capture_reset`. The design
  review lists every finding with what covers it, and the specification derives the outline,
  channels, straps, clock tree, skew budget and chains from the flow's settings.

Weaknesses that stay listed:

- Four mutant survivors, each argued unreachable from the ports in runs/function.rst, have no test
  that kills them, and no proof of equivalence was run.
- The skew target holds with 4.7 ps of margin, not the 10 ps that a 70 ps aim would leave.
- The plan keeps hold buffers off the way bits of the data address; the flow does not enforce it
  (specification, section Timing budgets at SS).
- Each ECO round's incremental route can stop on a pin without an access point (DRT-1231); in run
  7 the first two rounds stopped so, after about 24 minutes each, and the fallback routed every
  signal net but the clock again (runs/routing.rst). A clean `make signoff` takes about 4 h 40 min
  on 14 threads.
- The DRC deck runs on 54 of the die's 266 windows, as sign-off draws them.

## Using the repository

Tools that the project needs and does not install: `signoff` (the sign-off command, version 1.6d
or later), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Rumur,
with the ASAP7 platform of OpenROAD-flow-scripts at `/opt/orfs/flow/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with mutants and coverage, the reference model tests, the four-state check, the flow through placement, early sign-off on the placed database and the floorplan check. It ends with a count line `N passed, N failed`. |
| `make bench` | `signoff run signoff/ttag.toml --only lock,design,bench` |
| `make place` | Synthesis, floorplan, power grid, placement and the scan swap, each stage saved under `build/ttag/` |
| `make model` | The Rumur protocol models (outside CI, about five minutes) |
| `make signoff` | Rebuilds every stage to GDS with the three ECO rounds, runs the whole sign-off, writes and checks the hand-off views, draws the IR maps and the pictures, and runs the project's own checks (about 4 h 40 min on 14 threads) |
| `make views` | The hand-off views from the final database and the sign-off run, read back against the database |

`build/` may be a link to a cache folder. A stage reruns when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and verification
- `doc/interface.rst`: ports, protocols and every outcome seen from outside
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/runs.rst`: the table of flow runs, with a record of each run that decided something (clock_tree.rst, routing.rst, constraints.rst, signoff.rst, function.rst, synthesis.rst, placement.rst)
