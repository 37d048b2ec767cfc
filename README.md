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

Figures come from run 5, `make signoff` on a fresh clone of commit 00e30ce with an empty `build/`
(runs/routing.rst, runs/signoff.rst, runs/ir.rst), unless the row names another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1176 ps (850 MHz), no negative slack | +16.5 ps setup, both modes, every corner | sign-off, 00e30ce |
| Hold at every corner, 8 ps uncertainty | no negative slack | -3.1 ps at FF in both modes, at 5 input-port endpoints: not met; SS and TT met | sign-off, 00e30ce |
| Clock-pin slew at TT | 60 ps | 49.7 ps (58.9 ps at SS, 48.8 ps at FF) | sign-off and runs/clock_tree.rst, 00e30ce |
| Core clock skew over all clk sinks | 80 ps | 83.4 ps over 8,046 sinks (extracted, SS): not met; registers alone 67.7 ps | `make check-targets`, 00e30ce |
| SLVT share | at most 25% of cells | 0% | `make check-targets`, 00e30ce |
| Outline | rectangle about 1.4 times as tall as wide, 50% starting utilization; the limits' die area at RTL freeze | die 134.46 x 186.57 um (25,086 um2), core aspect 1.400, 50.7% at the floorplan after the line buffer | `make check-targets` and sign-off goals, 00e30ce |
| Placed cells | about 48,000 | 48,923 after the clock tree, repair and two ECO rounds (41,981 synthesized) | run 5, 00e30ce |
| Routing layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7; routing, DRC and LVS pass | sign-off, 00e30ce |
| Static IR drop per rail at virus power | 2.4% (3% at 1.25 times virus power) | 1.52% VDD (10.6 mV), 1.36% VSS, at 44.8 mW | sign-off, 00e30ce |
| SRAM power | 16.79 to 17.6 mW (set power plus driven nets) | 17.20 mW | sign-off, 00e30ce |
| Throughput on predicted hits to both banks | 1000 quads per 1000 cycles | 1000 | sign-off bench, 00e30ce |
| Predicted hit latency | at most 9 cycles | 7 | sign-off bench, 00e30ce |
| Data SRAMs enabled in the virus window | every cycle | all four in all 2,551 cycles | `make virus-enables`, 00e30ce |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | sign-off, 00e30ce |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off, 00e30ce |

Slacks and power through the SRAMs rest on the kit's typical-only SRAM views and are estimates.

## Status

The block is not signed off, and release 1.0 has not been made. The figures above are still run 5's,
the last run that reached the end. Run 5's whole sign-off ended in SIGNOFF FAIL with 25 checks
passed; after the reset crossings were listed for shift mode (commit cb62ff0), the whole sign-off on
the same database with `--record` gave 27 checks passed and slack open on its listed FF hold rows.
The project's skew check still fails. Each open item stands in `signoff/pending`.

Closed since the first full pass:

- The fill line buffer (RTL freeze at commit c30a9c3): fill beats go into a 256-bit buffer and the
  line is written in one free or fill-hit cycle, with its specification, pipeline model, review
  findings R12 to R14 and directed tests. The virus window now keeps every data SRAM enabled in every
  cycle and switches 6,292 bits a cycle against 3,712 in the throughput window.
- Clock-pin slew: leaves split by load and their drivers sized, 49.7 ps at TT against 80.3 ps.
- Scan chains ordered by clock leaf after the tree: scan-input hold buffers from 3,423 to about 300.
- `scan_en` timed as a port in shift mode, and FF hold repaired and reported in an FF-only session,
  equal to sign-off's figure.
- The hand-off views (`make views`) with a read-back check of every view.
- The interface note gives the outcome or free order wherever requests meet, with the test that
  checks each case; six cases that no test exercised now run in `+test=capture_reset`. The design
  review lists every finding with what covers it, and the specification derives the outline,
  channels, straps, clock tree, skew budget and chains from the flow's settings.

Open (each listed in `signoff/pending`):

- Hold at FF: -3.1 ps at 5 input-port endpoints in run 5. The flow now ends with a third ECO round
  that leaves the clock alone (commit 456c891); no run has reached it yet.
- Core clock skew: 83.4 ps over all sinks against 80 ps in run 5, set by the clock gate pins. A third
  attempt (delay buffers at early gate pins, run 6) read 93.0 ps after its first routed round, because
  rerouting each touched clock leaf moves its other sinks by up to about 10 ps (runs/clock_tree.rst).
- Run 6, the clean `make signoff` of commit 456c891, was stopped in its second ECO round: each ECO
  route can stop on a pin without an access point (DRT-1231) in its second pass, and each retry costs
  a whole route (runs/routing.rst). The ECO route now falls back once to routing every signal net
  but the clock afresh, which a trial on run 6's first round finished clean in 1 h 17 min, with FF
  hold moved to -3.7 ps (commit 25b262d); no `make` run has used it yet.
- Four mutant survivors, each argued unreachable from the ports in runs/function.rst, have no test
  that kills them.
- The plan keeps hold buffers off the way bits of the data address; the flow does not enforce it
  (specification, section Timing budgets at SS).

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
| `make signoff` | Rebuilds every stage to GDS with the three ECO rounds, runs the whole sign-off, writes and checks the hand-off views, draws the IR maps and the pictures, and runs the project's own checks |
| `make views` | The hand-off views from the final database and the sign-off run, read back against the database |

`build/` may be a link to a cache folder. A stage reruns when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and verification
- `doc/interface.rst`: ports, protocols and every outcome seen from outside
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/runs.rst`: the table of flow runs, with a record of each run that decided something (clock_tree.rst, routing.rst, constraints.rst, signoff.rst, function.rst, synthesis.rst, placement.rst)
