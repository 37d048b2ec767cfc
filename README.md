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

Release 1.1 (tag v1.1, commit eee83d2) is the signed-off release, and this table holds its
figures. They come from run 10, `SIGNOFF_ARGS=--record make signoff` on a fresh clone of commit
a5fabc0 with an empty `build/`, and from the release run, `signoff run signoff/ttag.toml --release`
at the tagged commit on run 10's database (run records "Whole sign-off", "Scan, clock tree and
routing", "Clock tree skew", "Static IR drop", "Power and clock network"). The commits between
a5fabc0 and the release change only records, documents, pictures, `signoff/pending`,
`runs/signoff.csv` and one comment in `flow/config.mk`. Release 1.0 (tag v1.0, commit 9e8d692)
stays buildable as it was.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1176 ps (850 MHz), no negative slack | +26.1 ps setup, both modes, every corner | run 10 sign-off, a5fabc0 |
| Hold at every corner, 8 ps uncertainty | no negative slack | +28.6 ps (SS), +19.3 ps (TT), +12.0 ps (FF), both modes | run 10 sign-off, a5fabc0 |
| Clock-pin slew at TT | 60 ps | 32.8 ps | run 10 sign-off, a5fabc0 |
| Clock-path slew, every tree pin | 60 ps (the constraints' limit) | 47.8 ps (SS), 43.8 ps (TT), 43.2 ps (FF), both modes | `make check-targets`, run 10, a5fabc0 |
| Core clock skew over all clk sinks | 80 ps | 61.4 ps over 8,087 sinks (extracted, SS); sign-off's register skew 39.2 ps | `make check-targets`, run 10, a5fabc0 |
| SLVT share | at most 25% of cells | 0% | `make check-targets`, run 10, a5fabc0 |
| Outline | rectangle about 1.4 times as tall as wide, 50% starting utilization; the limits' die area at RTL freeze | die 134.46 x 186.57 um (25,086 um2), core aspect 1.400, 50.7% at the floorplan after the line buffer | `make check-targets` and sign-off goals, run 10, a5fabc0 |
| Placed cells | about 48,000 | 46,852 after the clock tree, repair and two ECO rounds (41,981 synthesized as sign-off counts them) | run 10, a5fabc0 |
| Routing layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7; routing, DRC and LVS pass | run 10 sign-off, a5fabc0 |
| Static IR drop per rail at virus power | 2.4% (3% at 1.25 times virus power) | 1.45% VDD (10.1 mV), 1.30% VSS (9.13 mV), at 43.0 mW | run 10 sign-off, a5fabc0 |
| SRAM power | 16.79 to 17.6 mW (set power plus driven nets) | 17.19 mW | run 10 sign-off, a5fabc0 |
| Throughput on predicted hits to both banks | 1000 quads per 1000 cycles | 1000 | run 10 sign-off bench, a5fabc0 |
| Predicted hit latency | at most 9 cycles | 7 | run 10 sign-off bench, a5fabc0 |
| Data SRAMs enabled in the virus window | every cycle | all four in all 2,551 cycles | `make virus-enables`, run 10, a5fabc0 |
| Scan chains | 16 on `clk` within one flop of each other, the `ring_clk` chain apart | 16 of 470 or 471 flops and the ring chain of 106, each flushed through the hand-off netlist | `make scan-check` on run 10's views, a5fabc0 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | run 10 sign-off, a5fabc0 |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | run 10 sign-off, a5fabc0 |

Slacks and power through the SRAMs rest on the kit's typical-only SRAM views and are estimates.

## Status

Release 1.1 is signed off: run 10's whole sign-off gave SIGNOFF PASS with 27 checks passed, the
release run at the tagged commit (eee83d2) gave SIGNOFF PASS with 29 checks passed (record
among them), and every project check passed on run 10's
database. `signoff/pending` holds no sign-off row. It lists one aim of the release that three
attempts missed: power in the virus window, 43.02 mW against 43.0 mW.

## Release 1.1

Release 1.1 recovers power at the clock tree and hold repair without easing any target of 1.0.
The flow builds its own clock tree (gate clones, flop leaves, SRAM leaves, 104 taps, a trunk of
two levels, four arm drivers and a root west of the tag SRAM column), balances it by resizing,
repairs hold once on the routed and extracted clock, and needs two ECO rounds with incremental
routes. Runs 8 and 9 were the first two full runs of the new tree (run records "Whole sign-off"
and "Clock tree skew").

| Figure | 1.0 (run 7) | Run 8 | Run 9 | 1.1 (run 10) | Aim of 1.1 |
|---|---|---|---|---|---|
| Sign-off power in the virus window | 45.47 mW | 43.31 mW | 43.08 mW | 43.02 mW | at most 43.0 mW (missed) |
| clock, sequential, combinational, macro | 5.83, 8.78, 13.66, 17.20 mW | 3.90, 8.80, 13.41, 17.19 mW | 4.03, 8.80, 13.06, 17.19 mW | 3.92, 8.79, 13.12, 17.19 mW | |
| internal, switching, leakage | 14.70, 13.94, 0.031 mW | 13.10, 13.37, 0.030 mW | 12.96, 13.29, 0.030 mW | 12.88, 13.31, 0.030 mW | |
| Latest `clk` sink (SS, extracted, project skew check) | 352.4 ps | 286.9 ps | 262.7 ps | 256.2 ps | at most 280 ps |
| Core clock skew over every `clk` sink | 75.3 ps | 75.7 ps | 67.1 ps | 61.4 ps | at most 70 ps |
| Clock delay buffers added after routing | 688 | 0 | 0 | 0 | at most 50 |
| Clock-path slew, worst tree pin at SS | not limited | 77.6 ps | 48.2 ps | 47.8 ps | at most 60 ps at every corner |
| Clock-pin slew at TT (sign-off) | 47.0 ps | 32.3 ps | 33.2 ps | 32.8 ps | at most 60 ps |
| Hold buffers | 3,300 | 1,812 | 1,090 | 1,438 | at most 1,650 |
| Hold buffers on the data SRAM way bits | 0 at the pins, 6 in the fan-in | 1 at the pins | 0 at the pins, 4 in the fan-in | 0 at the pins, 6 in the fan-in | none at the pins |
| Setup at SS, both modes | +20.3 ps | +32.2 ps | +25.7 ps | +26.1 ps | at least +20 ps |
| Hold, SS / TT / FF | +9.6 / +10.2 / +6.7 ps | +23.7 / +14.5 / +7.8 ps | +24.7 / +14.7 / +2.6 ps | +28.6 / +19.3 / +12.0 ps | at least +5 ps |
| Static IR drop, VDD / VSS | 1.52% / 1.37% | 1.48% / 2.94% | 1.50% / 1.30% | 1.45% / 1.30% | at most 1.52% / 1.37% |
| Placed cells | 49,498 | 47,195 | 46,508 | 46,852 | falls |
| ECO rounds, full signal reroutes | 3, 2 | 2, 0 | 2, 0 | 2, 0 | at most 2, none |
| `make signoff` on 14 threads, this machine | 4 h 40 min | not comparable (shared, resumed) | 2 h 36 min | not timed alone (CI shared it) | at most 3 h 30 min |

The power aim was missed by three attempts: the tree of the flow's own (run 8), the split root and
the kit's hold buffers at SS (run 9), and weaker taps with a `BUFx16f` root (run 10). What limits
it is set out in `signoff/pending` and the run record "Power and clock network": the data path's
cells are at their smallest sizes, most of the placement repair buffers' 5.5 mW is the switching
of nets that switch without them, and the FF hold margin of 12 ps that run 10 needed added about
330 `BUFx2`.

Weaknesses that stay listed:

- Four mutant survivors, each argued unreachable from the ports in the run record "Bench, mutants and the Yosys view of the RTL", have no test
  that kills them, and no proof of equivalence was run.
- The power aim of release 1.1, 0.015 mW over, listed in `signoff/pending`.
- The FF hold session times the nets that its repair changes by placement estimate, which was
  5.7 ps off on one path in run 9; the 12 ps margin covers that, not the cause.
- The ECO route's retry after a DRT-1231 stop, which routes the named pins' nets again, has not
  been exercised; the six ECO routes of runs 8 to 10 needed no retry.
- The DRC deck runs on 54 of the die's 266 windows, as sign-off draws them.

## Using the repository

Tools that the project needs and does not install: `signoff` (the sign-off command, version 1.6d
or later), OpenROAD, Yosys with `read_slang`, SymbiYosys with Z3, Verilator 5, Icarus Verilog 13, KLayout and Rumur,
with the ASAP7 platform of OpenROAD-flow-scripts at `/opt/orfs/flow/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with mutants and coverage, the reference model tests and the four-state check, each for release 1.1 and for ECO 1's patched sources, the ECO's formal proof and the two checks that fail on release 1.1's sources, the flow through placement, early sign-off on the placed database and the floorplan check. It ends with a count line `N passed, N failed`. |
| `make bench` | `signoff run signoff/ttag.toml --only lock,design,bench` |
| `make place` | Synthesis, floorplan, power grid, placement and the scan swap, each stage saved under `build/ttag/` |
| `make model` | The Rumur protocol models (outside CI, about five minutes) |
| `make signoff` | Rebuilds release 1.1 to GDS with its two ECO rounds and signs it off (`signoff/ttag.toml`), runs ECO 1 on its final database and signs that off (`signoff/ttag_eco1.toml`), writes and checks the hand-off views from the ECO's database, draws the IR maps and the pictures, and runs the project's own checks. Each step prints its time. |
| `make final` | Release 1.1's database and GDS, as the base flow builds them, under `build/ttag/` |
| `make eco-final` | ECO 1 on that database: patched sources and their synthesis, the patch, the incremental route, fill, extraction, GDS and a timing check at SS, TT and FF, under `build/eco1/` |
| `make eco-views` | The hand-off views from the ECO's final database and its sign-off run, read back against the database |
| `make eco-formal`, `make eco-formal-unpatched` | The formal proof of the saturating counters, and the same proof failing on release 1.1's counters |
| `make eco-bench`, `make eco-bench-unpatched` | The patched bench on the patched RTL, and its new ring test failing on release 1.1's RTL |

`build/` may be a link to a cache folder. A stage reruns when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and verification
- `doc/interface.rst`: ports, protocols and every outcome seen from outside
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/runs.rst`: the table of flow runs, with a record of each run that decided something (clock_tree.rst, routing.rst, constraints.rst, signoff.rst, function.rst, synthesis.rst, placement.rst, eco1.rst)
