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

Standard cells of release 1.2's final database (ECO 1 on release 1.1) shaded by the unit that owns them (`make eco-unit-image`), with
the four data SRAMs (D0 and D1, low and high halves) in two columns around the channel and the six
tag SRAMs (T0 and T1) in a column in the west region. Pins stand on the edges named around the
outline, and north is up. The routed metal is drawn in `doc/layout.png`.

## Targets and results

Release 1.2 (tag v1.2, commit eac5ae7) is release 1.1 with ECO 1: the three event counters saturate at 2^32 - 1
instead of wrapping, and the ring's S[1] resets to 1 like U, so an update right after a ring reset
keeps predictor enable at 1. The ECO is a scripted stage on release 1.1's routed database, which
the unchanged base flow rebuilds exactly, and it has its own sign-off configuration
(`signoff/ttag_eco1.toml`) with the frozen check against that database. This table holds the ECO
database's figures. They come from run 11 (run record "Whole sign-off", section Run 11): a fresh
clone with an empty `build/` built the base at commit 612bcb4, equal to run 10's database, and then
ran `SIGNOFF_ARGS=--record make signoff` at commit b4b2aa8, which changes no base input; the ECO's
own record is the run record "ECO 1".

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off of the rebuilt base and of the ECO | SIGNOFF PASS for both, no sign-off row pending | both SIGNOFF PASS | run 11, b4b2aa8 |
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1176 ps (850 MHz); release 1.2: at least +20 ps | +26.1 ps setup (functional mode; shift +549.9 ps) | run 11 ECO sign-off |
| Hold at every corner, 8 ps uncertainty | no negative slack; release 1.2: at least +5 ps | +28.9 ps (SS), +19.3 ps (TT), +12.0 ps (FF), both modes | run 11 ECO sign-off |
| Clock-pin slew at TT | 60 ps | 32.8 ps | run 11 ECO sign-off |
| Clock-path slew, every tree pin | 60 ps | 47.8 ps (SS), 43.8 ps (TT), 43.2 ps (FF), both modes | `make eco-targets`, run 11 |
| Core clock skew and latest sink over all clk sinks | 70 ps and 280 ps (release 1.2) | 61.4 ps over 8,087 sinks, latest 256.2 ps (extracted, SS); sign-off's register skew 39.2 ps | `make eco-targets`, run 11 |
| SLVT share | at most 25% of cells | 0% | `make eco-targets`, run 11 |
| Outline, pins, chains | unchanged from release 1.1 | die 134.46 x 186.57 um (25,086 um2), 0 changes in ports, pins, pin order, outline, placement and clock tree | ECO sign-off frozen check, run 11 |
| ECO size | cells added at most 250, removed 20, resized 50, moved 0; rerouted nets at most 800 | 109 added (12 `NOR3x1`, 97 `OR2x2`), 0 removed, 0 resized, 0 moved; 667 nets rerouted | ECO sign-off frozen check, run 11 |
| ECO stage run time | at most 60 min on 14 threads | 25 min 55 s (patched synthesis, patch, route, fill, extraction, GDS and timing check) | run 11 |
| Placed cells | about 48,000 | 46,961 (release 1.1's 46,852 and the ECO's 109) | run 11 ECO sign-off |
| Routing layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7; routing, DRC and LVS pass | run 11 ECO sign-off |
| Static IR drop per rail at virus power | 2.4%; release 1.2: at most 1.52% VDD and 1.37% VSS | 1.45% VDD (10.1 mV), 1.30% VSS (9.13 mV) | run 11 ECO sign-off |
| Power in the virus window | release 1.2: at most 43.2 mW | 43.02 mW (43.017) | run 11 ECO sign-off |
| SRAM power | 16.79 to 17.6 mW (set power plus driven nets) | 17.19 mW | run 11 ECO sign-off |
| Throughput on predicted hits to both banks | 1000 quads per 1000 cycles | 1000 | run 11 ECO sign-off bench |
| Predicted hit latency | at most 9 cycles | 7 | run 11 ECO sign-off bench |
| Data SRAMs enabled in the virus window | every cycle | all four in all 2,551 cycles | `make eco-virus-enables`, run 11 |
| Scan chains | 16 on `clk` within one flop of each other, the `ring_clk` chain apart | 16 of 470 or 471 flops and the ring chain of 106, each flushed through the ECO's hand-off netlist | `make eco-scan-check`, run 11 |
| Counters saturate | no wrap, exact increment below 2^32 - 1, held there | proved by induction (21 assertions, 10 covers); the proof fails on release 1.1's counters | `make eco-formal`, `make eco-formal-unpatched` |
| Mutants caught (patched RTL) | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | run 11 ECO sign-off |
| Coverage (patched RTL) | 90% of lines and branches | 100% of lines, 97.9% of branches | run 11 ECO sign-off |

Slacks and power through the SRAMs rest on the kit's typical-only SRAM views and are estimates.

## Status

Release 1.2 is signed off. Run 11 gave SIGNOFF PASS for the rebuilt base (27 checks) and for the
ECO (28 checks), and the release runs of both configurations at the tagged commit are
recorded in the run record "Whole sign-off", section Release 1.2. Of the 19 steps of run 11's `make signoff` 18
passed; the views step stopped on a check that wanted one database among the sign-off run's
inputs, and after its fix (6152d4f) the views from the same database passed all 45 read-back
checks. `signoff/pending` holds no sign-off row. It still lists release 1.1's power aim of 43.0 mW, which three attempts missed; the
ECO adds no measurable power (43.017 mW against 43.015 mW).

## Release 1.2

ECO 1 adds 109 cells on release 1.1's final database and removes, resizes and moves none. Each
count flop's D net carries the reset-gated sum bit, so one `NOR3x1` per eight flops computes the
saturation term from bit 31's QN, the core reset and bit 31's D net, and one `OR2x2` per flop ORs
it into D. The ring's S[1] takes an `OR2x2` of its D net and the ring reset. The base's adders and
ring logic stay. The new cells stand beside their flops in the south-west corner (picture below),
the nets of the new cells and of their neighbours are routed again incrementally, and fill is
placed again. The RTL, bench, model and test changes are patches in `eco/` that make applies to a
copy under `build/eco1/src`; the frozen RTL, constraints, bench and base flow are unchanged, so
`make final` still builds release 1.1, and run 11's rebuild of it equals run 10's database (DEF,
netlist and the ECO round's database bit for bit, the GDS but for its time stamps).

![ECO 1 cells](doc/eco1_cells.png)

| Figure | Release 1.1 (run 10) | Release 1.2 (run 11, ECO database) |
|---|---|---|
| Placed cells | 46,852 | 46,961 |
| Cell area | 6,440.4 um2 | 6,450.8 um2 |
| Setup at SS, functional mode | +26.1 ps | +26.1 ps |
| Hold, SS / TT / FF | +28.6 / +19.3 / +12.0 ps | +28.9 / +19.3 / +12.0 ps |
| Worst changed endpoint (counters, S[1]) | not applicable | setup +173.2 ps at SS, hold +33.1 ps at FF |
| Power in the virus window | 43.015 mW | 43.017 mW |
| Static IR drop, VDD / VSS | 1.448% / 1.304% | 1.448% / 1.304% |
| Core clock skew, latest sink | 61.4 ps, 256.2 ps | 61.4 ps, 256.2 ps |
| Mutants, coverage | 28 of 30, 18 of 20; 100% lines, 99.5% branches | 28 of 30, 18 of 20; 100% lines, 97.9% branches |

What changes for chip integration and the driver is set out in `doc/integration.rst`, section
Changes in release 1.2: nothing at the pins, a counter field of 2^32 - 1 means an overflow, and an
update right after a ring reset keeps predictor enable at 1.

Weaknesses that stay listed:

- Saturation cannot be reached in simulation (2^31 cycles or more), so it rests on the formal
  proof of the counters module alone. The proof takes the increments as free inputs and does not
  cover the link from the check logic to the counters, which the bench covers below saturation.
- The ECO's NOR3 and OR2 gates are written by hand from two derivations; only sign-off's
  equivalence check, which proved every register with no open point, shows that they implement the
  patched RTL.
- The new ring test shares a bench run with `ring_reset` (`+next_test`), because sign-off takes at
  most 12 runs. The check that a shift at release edges 1 and 2 is ignored has not been seen to
  fail on a ring reset synchronizer one stage short.
- Four mutant survivors, each argued unreachable from the ports in the run record "Bench, mutants
  and the Yosys view of the RTL", have no test that kills them (release 1.1's four; the ECO's draw
  had none in the counters).
- Release 1.1's power aim, 0.015 mW over, listed in `signoff/pending`.
- The FF hold session times the nets that its repair changes by placement estimate, which was
  5.7 ps off on one path in run 9; the 12 ps margin covers that, not the cause.
- The ECO route's retry after a DRT-1231 stop has not been exercised; every ECO route so far
  needed no retry.
- The DRC deck runs on 54 of the die's 266 windows, as sign-off draws them.

## Release 1.1

Release 1.1 (tag v1.1, commit eee83d2, run 10) and release 1.0 (tag v1.0, commit 9e8d692) stay
buildable from their tags. Release 1.1 recovers power at the clock tree and hold repair without easing any target of 1.0.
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
