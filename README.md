# cashmere-ttag

cashmere-ttag is the way-predicted tag and data pipeline of one mobile GPU texture unit.
Each cycle it accepts up to two 32-byte line lookups, reads the predicted way of each line from
the data SRAMs in the same cycle as the tag probe, checks the prediction one cycle later, replays
mispredicted and missed lookups in order, and hands one 512-bit quad a cycle to the filter unit.
A miss fetches its line over the miss and fill ports into a 256-bit line buffer, which is written
into the SRAMs in one cycle. The block also carries the shader core's 256-bit load-return bus
through two register stages and holds a register ring on its own clock for predictor enable and
event counters. It is implemented flat in ASAP7 with ten SRAM macros (four 256x128 data, six
64x28 tag). Release 1.5.1 is the signed-off part: release 1.5's layout, made for 1000 MHz and
signed off at both 1000 MHz and 850 MHz (run 18), with the hold of the scan enable at the
`ring_clk` scan chain timed in shift mode. Release 1.4's layout stays the lower-power 850 MHz part,
built at its commit.

![ttag by unit](doc/units.png)

Standard cells of run 18's final database (release 1.5.1, release 1.5's layout) shaded by the unit that owns them
(`make unit-image`), with the four data SRAMs (D0 and D1, low and high halves) in two columns around the channel
and the six tag SRAMs (T0 and T1) in a column in the west region. The 28 spare cell groups are the
yellow marks. Pins stand on the edges named around the outline, and north is up. The routed metal is
drawn in `doc/layout.png` and the spare groups in `doc/spares.png`.

## Releases

| Release | Commit | Verdict | What it is |
|---|---|---|---|
| 1.5.1 | 7729e7c (tag v1.5.1) | SIGNOFF PASS for `ttag_1ghz` and `ttag` (run 18), release runs at 7729e7c | release 1.5's layout and function; in shift mode the hold from `scan_en` to the SE pins of the `ring_clk` chain is timed from `ring_clk` |
| 1.5 | d508719 (tag v1.5) | SIGNOFF PASS for `ttag_1ghz` and `ttag` (run 16), release runs at d508719 | release 1.4's function, one layout built for 1000 MHz and signed off at 1000 and 850 MHz (`signoff/ttag_1ghz.toml`, `signoff/ttag.toml`) |
| 1.4 | f47b4f9 (tag v1.4) | SIGNOFF PASS for `ttag` and `ttag_eco2` (run 14), release runs at f47b4f9 and ca3ab16 | release 1.3 with ECO 2 (no predictor write while predictor enable is 0), metal-only from the spare cells; the lower-power 850 MHz layout |
| 1.3 | 8f509be (tag v1.3) | SIGNOFF PASS (run 13), release run at 798e566 | release 1.2's function in the RTL, spare cell groups in the base |
| 1.2 | eac5ae7 (tag v1.2) | SIGNOFF PASS (run 11) | release 1.1 with ECO 1 (saturating counters, ring S[1] resets to 1) as a scripted ECO |
| 1.1 | eee83d2 (tag v1.1) | SIGNOFF PASS (run 10) | the flow's own clock tree, lower power |
| 1.0 | 9e8d692 (tag v1.0) | SIGNOFF PASS (run 7) | first release |

Release 1.5.1 is the signed-off release. Each release is built by `make signoff` at its commit:
release 1.5.1 at 7729e7c, release 1.5 at d508719, release 1.4's lower-power 850 MHz layout at
f47b4f9, and releases 1.3 to 1.0 at theirs. Run 15 at 92f169d built the same layout as run 16, byte
for byte, and left the view check open. Commit 7729e7c differs from 2a4a4df, where run 18 was made,
only in `runs/signoff.csv` (run 18's figures) and a run record. The commits after 7729e7c change
records and documents, which no step of the build or of `make signoff` reads. The ECO 1 flow is at
eac5ae7 and the ECO 2 flow (`eco/`, `signoff/ttag_eco2.toml`) at f47b4f9; neither is on the main
line any longer, and `runs/signoff.csv` keeps their rows. Commit 798e566, where `signoff run
signoff/ttag.toml --release` passed on run 13's database, differs from 8f509be only in
`runs/signoff.csv` (run 13's rows) and this README's table of commands.

## Release 1.5.1: the scan enable at the ring_clk chain

Release 1.5 timed `scan_en` in shift mode as a `clk` input only, so its paths to the 106 SE pins of
scan chain 16, whose flops are on `ring_clk`, had their hold check cut with the other crossings
between the clocks. Release 1.5.1 gives `scan_en` a minimum delay of 0 ps on `ring_clk` as well,
so those paths are checked for hold from the `ring_clk` edge at every corner, and keeps their setup
bound of one shift period. The integration notes (section Scan) tell the tester to change
`scan_en` from 0 to 4 ns after a rising edge of each clock. `make final-timing` fails when a pin
that `scan_en` reaches has no setup or hold check, and `make final-timing-selftest` sees it fail
with the old cut put back. The layout reads only the functional constraints, and no buffer was
added. Run 18 was one uninterrupted `SIGNOFF_ARGS=--record SIGNOFF_CORES=14 NUM_THREADS=14 make
signoff` from a fresh clone of 2a4a4df with an empty `build/` (run records "Whole sign-off",
section Run 18, and "Scan enable of the ring_clk chain").

| Item | Target | Release 1.5 (run 16) | Release 1.5.1 (run 18) |
|---|---|---|---|
| Sign-off, both grades | SIGNOFF PASS in one clean `make signoff`, no sign-off row pending | SIGNOFF PASS (27 checks each) | SIGNOFF PASS (27 checks each), `--release` PASS (29 each) |
| Hold from `scan_en` to the 106 `ring_clk` SE pins, SS / TT / FF | at least +5 ps | none (cut) | +107.3 / +68.5 / +48.2 ps |
| Setup from `scan_en` to those pins, SS / FF | at least +20 ps | bounded, not reported | +5,175.5 / +5,584.3 ps |
| Hold from `scan_en` to the 8,112 `clk` pins, SS / TT / FF | at least +5 ps | checked, not reported | +58.5 / +34.1 / +20.8 ps |
| Every other sign-off figure (`runs/signoff.csv`) | as release 1.5 | | equal, but for `excepted_endpoints` 722 to 16,946 |
| `make signoff` | at most 4 h 30 min on 14 threads | 3 h 2 min 30 s, 24 steps | 1 h 53 min 25 s, 25 steps |

Every figure in the table of release 1.5 below stands for release 1.5.1.

## Release 1.5: targets and results

Release 1.5 is release 1.4's function from one new layout, built for 1000 MHz and judged at 1000
MHz (`signoff/ttag_1ghz.toml`) and at 850 MHz (`signoff/ttag.toml`) on the same database. It drops
into release 1.4's slot with the same SRAMs, outline, ports, pin places and pin order. ECO 2 is
folded into `rtl/`, `tb/`, the reference model and `design.json`, as release 1.3 folded ECO 1. The
constraints serve both grades: each grade's period and port budgets stand in
`constraints/ttag_grades.tcl`, and `GRADE` picks one (the flow builds at 1000, and each sign-off
configuration passes its own). The placement trial met every class of path at 1000 MHz after
sizing with RVT and LVT cells, so the RTL is unchanged. SLVT cells come in only where repair swaps a
cell below its setup margin, from the clock tree stage on (run record "1000 MHz speed grade").

Run 16 was one uninterrupted `SIGNOFF_ARGS=--record SIGNOFF_CORES=14 NUM_THREADS=14 make signoff`
from a fresh clone of commit d508719 with an empty `build/` (run record "Whole sign-off", section
Run 16). It built the layout once, gave SIGNOFF PASS for both grades with no sign-off row pending,
and passed all 24 of its steps. Its databases equal run 15's byte for byte, so every figure below
is run 15's as well. Run 15 (92f169d) failed one item of the view check: the check's first rule
held each setup plus hold to the order of a delay across corners, which a model need not keep.
Commit d508719 compares setup, hold, recovery and removal arcs for presence, template and index
only, and every delay and transition value for the order SS >= TT >= FF (integration notes,
section Hand-off views). The `--release` runs passed for both grades at d508719.

| Item | 1000 MHz target | 1000 MHz (run 16) | 850 MHz target | 850 MHz (run 16, same layout) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS in one clean `make signoff`, no sign-off row pending | SIGNOFF PASS (27 checks), `--release` PASS (29) | the same | SIGNOFF PASS (27 checks), `--release` PASS (29) |
| Setup at SS, functional and shift | at least +20 ps | +25.6 ps, +546.5 ps | at least +20 ps | +122.7 ps, +546.5 ps |
| Hold at SS, TT, FF | at least +5 ps | +17.1, +14.6, +7.0 ps | at least +5 ps | +17.1, +14.6, +7.0 ps |
| Core clock skew, latest sink, clock-path slew (project checks) | 70 ps, 280 ps, 60 ps at every corner | 56.5 ps, 254.6 ps, 49.8 / 43.5 / 42.9 ps (SS / TT / FF) | same tree | the same tree |
| Static IR drop, VDD and VSS | at most 1.85% each | 1.687%, 1.464% | at most 1.60% each | 1.434%, 1.244% |
| Power in the virus window | at most 53.0 mW | 50.495 mW | at most 45.0 mW | 42.877 mW |
| SLVT share of cells | at most 25% | 0.54% (258 of 47,568) | same layout | 0.54% |
| Hold buffers | at most 1,650 | 1,017 | same layout | 1,017 |
| Outline, ports, pins, pin order | as release 1.4 | 25,086 um2, as release 1.4 | same layout | as release 1.4 |
| Spare cells | 28 groups, 0.5% to 2% of cell area, every cell within 30 um of a group | 28 groups, 1.02%, worst 23.81 um | same layout | the same |
| Scan | 16 `clk` chains within one flop and the ring chain, flushed through the hand-off netlist | 15 of 471, 1 of 470, ring 106, flushed | same layout | the same |
| `make signoff` | at most 4 h 30 min on 14 threads | 3 h 2 min 30 s (run 15: 3 h 16 min 37 s) | | |
| Mutants, coverage, throughput, hit latency | 26 of 30 and 14 of 20; 90%; 1000; at most 9 | 28 of 30, 19 of 20; 100% lines, 97.9% branches; 1000; 7 | the same | the same, at 1.176 ns |
| Project checks on the final database | every one passes | every one (59 of 59 view checks, the view self-test) | the same | the same |

Every project check passed on run 16's database in the make signoff itself: skew, SLVT, outline,
clock-path slew, virus enables, the scan flush of all 17 chains through the hand-off netlist, the
four-state reset check, the floorplan, the view read-back and its self-test, the spare check, the
timing at every corner and mode with the flow's FF hold equal to sign-off's (0.0 ps apart), the counter proof and the failing
inputs of `ring_reset_update` and `predictor_hold`. Power at 1000 MHz is 0.14 mW under release
1.4's 43.041 mW scaled to 1000 MHz (50.64 mW), and the record breaks it down by cell kind and
threshold voltage (run record "Whole sign-off", section Power against release 1.4).

| Figure at 850 MHz | Release 1.4 (run 14) | Release 1.5 (run 16) |
|---|---|---|
| Layout | built for 850 MHz, ECO 2 in metal | built for 1000 MHz, ECO 2 in the RTL |
| Setup at SS; hold at FF | +27.7 ps; +9.0 ps | +122.7 ps; +7.0 ps |
| Core clock skew; latest sink | 60.0 ps; 261.3 ps | 56.5 ps; 254.6 ps |
| IR drop VDD / VSS | 1.449% / 1.223% | 1.434% / 1.244% |
| Power; leakage at TT | 43.041 mW; 30.7 uW | 42.877 mW; 35.6 uW |
| SLVT cells; hold buffers | 0; 1,046 | 258; 1,017 |
| Placed cells; cell area | 47,400; 6,513.6 um2 | 47,568; 6,514.4 um2 |
| Spares left | 584 of 588 | 588 of 588 |

Slacks and power through the SRAMs rest on the kit's typical-only SRAM views and are estimates.
Release 1.4's lower-power 850 MHz layout stays buildable at f47b4f9. A chip changes nothing in the
slot to take release 1.5; it takes the new views and the SDC views and timing models of its grade
(integration notes, section Changes in release 1.5).

## Release 1.4: targets and results

Release 1.4 is release 1.3 with ECO 2. ECO 2 stops predictor writes while predictor enable is 0,
so that a pass with the predictor disabled leaves the trained entries alone (specification,
section ECO 2). It is a metal-only change on release 1.3's final database: four spares of groups
g02 and g03 are wired in, and only the 12 nets whose pins change are routed again, on M2 to M5
with every other wire held. At f47b4f9 the RTL, bench, model and design description changes are
patches under `eco/`, applied by make to a copy, `signoff/ttag_eco2.toml` is the ECO's sign-off
configuration, and `make final` builds release 1.3 as the ECO's base.

Run 14 was one uninterrupted `SIGNOFF_ARGS=--record SIGNOFF_CORES=14 NUM_THREADS=14 make signoff`
from a fresh clone of commit f47b4f9 with an empty `build/` (run record "Whole sign-off", section
Run 14). It rebuilt release 1.3's databases equal to run 13's byte for byte, built ECO 2 on them
and signed off both; all 39 steps passed. The `--release` runs passed for `ttag` at f47b4f9 and
for `ttag_eco2` at ca3ab16, which adds only run 14's `ttag_eco2` rows to `runs/signoff.csv`.

![ECO 2 wiring](doc/eco2_wires.png)

| Item | Release 1.4 target | Release 1.4 (run 14, ECO 2 database) |
|---|---|---|
| Sign-off | SIGNOFF PASS for `ttag` and `ttag_eco2` in one clean `make signoff`, no sign-off row pending | SIGNOFF PASS `ttag` (27 checks) and `ttag_eco2` (28 checks), no sign-off row pending; `--release` PASS for both (29 and 30 checks) |
| Setup at SS, both modes | at least +20 ps | +27.7 ps, +549.5 ps |
| Hold at SS, TT, FF | at least +5 ps | +23.6, +14.9, +9.0 ps |
| Core clock skew, latest sink, clock-path slew (project checks on the ECO database) | 70 ps, 280 ps, 60 ps at every corner | 60.0 ps, 261.3 ps, 47.6 / 43.3 / 42.5 ps (SS / TT / FF) |
| Static IR drop, VDD and VSS | at most 1.52% and 1.37% | 1.449% and 1.223% |
| Power in the virus window | at most 43.2 mW; the 43.0 mW aim stays listed unless met | 43.041 mW (aim missed by 0.04 mW, listed) |
| Frozen | 0 cells added, removed, moved or resized; at most 16 nets rerouted; held layers unchanged | 0, 0, 0, 0; 12 nets, the list of nets whose pins change; 0 changes on M1, V5 to V9, M6 to M9, ports, pins, outline, placement and clock tree (the four spare output vias excepted on M1) |
| Masks changed | within V1 to V4 and M2 to M5, listed by layer | V1, M2, V2, M3, V3, M4, V4, M5 (`runs/eco2_masks.txt`) |
| Spare check on the ECO database | passes with the used spares named; every other spare unchanged | 588 of 588 kept; 11 pins of 4 used spares as `eco/netlist.tsv` gives, every other spare pin on its tie net |
| Scan | the 17 chains unchanged, flushed through the ECO's hand-off netlist | 15 chains of 471, one of 470, the ring chain of 106, flushed |
| The ECO stage; the whole `make signoff` | at most 30 min; at most 4 h 30 min, on 14 threads | 13 min 40 s; 3 h 22 min 44 s |
| Mutants, coverage, throughput, hit latency | 26 of 30 and 14 of 20; 90%; 1000; at most 9 | 28 of 30, 19 of 20; 100% lines, 97.9% branches; 1000; 7 |

Every project check passed on the ECO database in the make signoff itself: skew, SLVT (0%),
outline, clock-path slew, virus enables, the scan flush of all 17 chains through the ECO's hand-off
netlist, the four-state reset check, the floorplan, the view read-back (45 checks), the spare check
with the used spares named, the mask compare and the ECO's timing check at every corner and mode.

| Figure | Release 1.3 (run 13) | Release 1.4 (run 14) |
|---|---|---|
| Predictor with predictor enable at 0 | written as with the enable at 1 | not written; entries kept |
| Setup at SS; hold at FF | +28.3 ps; +9.0 ps | +27.7 ps; +9.0 ps |
| Bank 0 and bank 1 predictor gate enables, setup at SS | +59.0 ps, +110.2 ps | +38.3 ps, +71.1 ps |
| Core clock skew; latest sink | 60.0 ps; 261.3 ps | 60.0 ps; 261.3 ps |
| IR drop VDD / VSS; power | 1.449% / 1.223%; 43.04 mW | 1.449% / 1.223%; 43.041 mW |
| Spares left | 588 of 588 | 584 of 588 (g02 without its OR2, g03 without an INV, its AND2 and a NOR2) |
| Masks against release 1.3 | | V1 to V4 and M2 to M5 changed |
| How it was built | one `make signoff` at 8f509be | one `make signoff` at f47b4f9, the base equal to run 13's |

Slacks and power through the SRAMs rest on the kit's typical-only SRAM views and are estimates.

## Release 1.3: targets and results

Release 1.3 is the respin that makes later fixes metal-only. ECO 1's function is now the RTL
(`rtl/` and `tb/` are release 1.2's patched sources), and 28 spare cell groups designed from the
floorplan are placed in the base (specification, section Spare cells). Run 13 was one uninterrupted
`SIGNOFF_ARGS=--record SIGNOFF_CORES=14 NUM_THREADS=14 make signoff` from a fresh clone of commit
8f509be with an empty `build/` (run record "Whole sign-off", section Run 13). Run 12, at 50a5e76,
was the first attempt: it passed sign-off but missed the skew (79.7 ps) and VSS drop (1.569%)
targets, which the trunk balance after routing and the SRAM macro grid's top halo then fixed (run
records "Clock tree skew", section Release 1.3: the trunk balance, and "Static IR drop", section
Run 12 and the grid fix).

| Target | Release 1.3 target | Release 1.3 (run 13, 8f509be) |
|---|---|---|
| Sign-off | SIGNOFF PASS in one clean `make signoff`, no sign-off row pending | SIGNOFF PASS (27 checks), no sign-off row pending; `--release` PASS |
| Setup at SS, functional and shift | at least +20 ps | +28.3 ps, +549.5 ps |
| Hold at SS, TT, FF | at least +5 ps | +23.6, +14.9, +9.0 ps |
| Core clock skew and latest sink (project check, SS, extracted) | 70 ps, 280 ps | 60.0 ps, 261.3 ps |
| Clock-path slew, every tree pin, every corner | 60 ps | 47.6, 43.3, 42.5 ps (SS, TT, FF) |
| Static IR drop, VDD and VSS | at most 1.52% and 1.37% | 1.449% and 1.223% |
| Power in the virus window | at most 43.2 mW; the 43.0 mW aim stays listed unless met | 43.04 mW (aim missed by 0.04 mW, listed) |
| Hold buffers; clock cells after routing; ECO rounds | 1,650; 50; 2 with no full reroute | 1,046; 0; 2, none |
| Die, pins, pin order, macro places | as release 1.2 | 25,086 um2, unchanged |
| Scan | 16 `clk` chains within one flop, and the ring chain | 15 of 471, 1 of 470, ring 106, flushed through the hand-off netlist |
| Placed cells | about 48,000 | 47,400 (588 spares) |
| `make signoff` | Builds every stage to GDS at 1000 MHz with its two ECO rounds, signs the one database off at both grades (`signoff/ttag_1ghz.toml`, `signoff/ttag.toml`), runs the project's checks (targets, floorplan, spares, per-corner timing and its agreement with sign-off), the clock report, the hand-off views for both grades with their check and its self-test, the scan flush through the hand-off netlist, draws the IR maps of both grades and the pictures, and runs the four-state check, virus enables, formal proofs and failing inputs. Each step prints its time. |
| Mutants, coverage | 26 of 30 and 14 of 20; 90% | 28 of 30, 18 of 20; 100% lines, 97.9% branches |
| Throughput, hit latency | 1000; at most 9 cycles | 1000; 7 |
| Spare cells | 0.5% to 2% of cell area, every cell within 30 um of a group | 1.02%, worst 24.3 um |
| Flow's FF hold against sign-off's | within 2 ps on the worst path | 0.0 ps at every corner and mode |

Every project check passed on run 13's database in the make signoff itself: skew, SLVT (0%),
outline, clock-path slew, virus enables (every data SRAM in every cycle of the window), the scan
flush of all 17 chains through the hand-off netlist, the four-state reset check, the floorplan, the
view read-back (45 checks), the spare check and the counter proof with both failing inputs.

| Figure | Release 1.2 (run 11) | Release 1.3 (run 13) |
|---|---|---|
| Setup at SS; hold at FF | +26.1 ps; +12.0 ps | +28.3 ps; +9.0 ps |
| Core clock skew; latest sink | 61.4 ps; 256.2 ps | 60.0 ps; 261.3 ps |
| IR drop VDD / VSS | 1.448% / 1.304% | 1.449% / 1.223% |
| Power (clock network) | 43.017 mW (3.92 mW) | 43.04 mW (4.01 mW) |
| Hold buffers | 1,438 | 1,046 |
| Placed cells; cell area | 46,961; 6,450.8 um2 | 47,400 (588 spares); 6,513.6 um2 |
| Spare cell groups | none | 28 of 21 cells, 1.02% of the cell area |
| How it was built | base at 612bcb4, ECO 1 at b4b2aa8 | one `make signoff` at 8f509be |

## Spare cells

![spare groups](doc/spares.png)

Each group holds two `SDFHx1` flops, three inverters, two NAND2, two NOR2, an AOI21, OAI21, AOI22
and OAI22, an AND2, OR2, XOR2 and BUFx2, and four tie cells that hold every input low. Groups are
placed fixed and `dont_touch` at the floorplan stage; no stage moves, sizes, buffers or stitches
them. `make check-spares` compares the final database with the floorplan's, and the group table is
`doc/spare_groups.rst` (generated). What a later fix may do with them is in `doc/integration.rst`,
section Spare cells.

## Status and weaknesses

Release 1.5.1 is the signed-off release (run 18): SIGNOFF PASS for both grades with no row in
`signoff/pending`, every step of the make signoff passed, and `--release` passed for both
configurations. The 43.0 mW power aim of the 850 MHz part, listed since release 1.1, is met by
release 1.5 at 850 MHz (42.877 mW); release 1.4's layout still reads 43.041 mW at its commit.

- The setup from `scan_en` to the 106 SE pins of the `ring_clk` chain is a bound of one shift
  period from the port, 4 ns outside included, and not a check against a `ring_clk` edge. A form
  that timed it from `ring_clk` (commit c894a3e) needed two `set_max_delay` exceptions from one
  clock through the `scan_en` port to the other. OpenSTA applied them (a report showed the 10 ns
  bound), but sign-off's exception check found no path for either, so that form was not kept. The
  bound leaves 5,175.5 ps at SS.
- The `ring_clk` launch of `scan_en` that gives those pins their hold check also reaches the 8,112
  `clk` pins, where the crossing exceptions between the clocks cover it, so sign-off counts 16,946
  excepted endpoints where release 1.5 had 722. The hold of those pins from the `clk` launch is
  still checked.
- The view check compares setup, hold, recovery and removal arcs across corners for presence,
  template and index only, where the release asked for every arc to be slowest at SS and fastest
  at FF. Each is a data path less a clock path, and in release 1.5's models setup and
  hold each move both ways between corners (347 of 1,206 setup values and 731 of 1,202 hold values
  out of the delay order, a one-off reading on run 15's models); one setup plus its hold of 1,202
  is 0.57 ps wider at FF than at TT. A wrong-corner constraint value that leaves every delay arc
  in order is therefore not caught.
- The tree builder takes its dummy loads from the repair's cell list, so four of run 16's
  `ring_clk` dummy loads are SLVT inverters, where the plan admits SLVT only through timing repair
  (design review G3). They count in the 0.54% SLVT share. Keeping `*_SL` out while the trees are
  built is left for the next layout.
- The path class coverage (`make path-classes`, added after release 1.5's commit) reads the 50
  worst setup endpoints in functional mode at SS only: hold, shift mode and the other corners are
  not covered by it, and it is not a step of `make signoff`. It ran on run 16's tree stage and
  final databases (run record "1000 MHz speed grade", section Class coverage).
- Both grades' timing models come from the same sessions' delays, so they differ only in name:
  `write_timing_model` reads neither the period nor the port budgets.
- The trunk balance after routing is greedy, one size a round. It was tried on release 1.5's
  placement as built (56.5 ps of skew against the 70 ps target) and was not changed; on run 12's
  routed database windows of 55 and 50 ps ended at 62.1 to 62.9 ps, worse than the 60 ps window.
- The balance trial (`make balance-trial`) leaves out the ECO's repair and route after the balance:
  run 13 moved 0.2 ps over them, run 12 5.3 ps.
- The last ECO round's FF session times the nets its repair changes with no wire, a lower bound,
  but not the coupling of the nets beside them. In run 16 the flow's FF hold equalled sign-off's
  (+7.0 ps); run 12's worst FF path lost 3.0 ps that way.
- Saturation cannot be reached in simulation (2^31 cycles or more), so it rests on the formal
  proof of the counters module alone, which takes the increments as free inputs.
- `ring_reset_update` shares a bench run with `ring_reset` (`+next_test`), and `predictor_hold`
  with `predictor`, because sign-off takes at most 12 runs.
- The mutant survivors 4, 22 and 104 (the same in release 1.4 and 1.5) are covered by SBY checks
  of their arguments on their own modules (`make formal-survivors`), proved unbounded under
  assumptions that stand in for the probe, request, check and miss units and were checked against
  them by reading only (run record "Bench, mutants and the Yosys view of the RTL", section Formal
  checks of the survivor arguments).
- The bench changes predictor enable only while the block is idle for the exact checks of
  `predictor_hold`. A lookup that reads its entry with one enable value and is checked with the
  other is met only under traffic, where the split is free.
- The DRC deck runs on 54 of the die's 266 windows, as sign-off draws them.
- Release 1.4's ECO 2 flow, with its own listed weaknesses (the M1 except of its frozen check, the
  untested DRT-1231 retry of its route), is at f47b4f9.

## Release 1.1

Release 1.1 (commit eee83d2, tag v1.1, run 10) and release 1.0 (commit 9e8d692, tag v1.0) stay
buildable from their commits. Release 1.1 recovers power at the clock tree and hold repair without easing any target of 1.0.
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
| `make ci` | The test command: the bench with mutants and coverage, the reference model tests, the four-state check, the counters' formal proof and its failing input, the `ring_reset_update` run failing on release 1.1's ring and on a one-flop ring reset synchronizer and `predictor_hold` failing on release 1.3's top, the survivor checks, the flow through placement, early sign-off of both grades on the placed database, the floorplan check and the spare check's self-test. It ends with a count line `N passed, N failed`. |
| `make bench` | `signoff run signoff/ttag.toml --only lock,design,bench` |
| `make grade-designs` | The 1000 MHz grade's design description, `build/ttag/design_1000.json` (`scripts/grade_design.py`) |
| `make place` | Synthesis, floorplan with the spare groups, power grid, placement and the scan swap, each stage saved under `build/ttag/` |
| `make model` | The Rumur protocol models (outside CI, about five minutes) |
| `make signoff` | Builds every stage to GDS at 1000 MHz with its two ECO rounds, signs the one database off at both grades (`signoff/ttag_1ghz.toml`, `signoff/ttag.toml`), runs the project's checks (targets, floorplan, spares, per-corner timing with its self-test and its agreement with sign-off), the clock report, the hand-off views for both grades with their check and its self-test, the scan flush through the hand-off netlist, draws the IR maps of both grades and the pictures, and runs the four-state check, virus enables, formal proofs and failing inputs. Each step prints its time. |
| `make final` | The final database and GDS under `build/ttag/` |
| `make views`, `make views-selftest` | The hand-off views of the final database (GDS, LEF, netlists, chain order, SPEF, activity, and each grade's SDC and timing models) with their read-back check, and the check seen to fail on a copy with two corners' models swapped |
| `make check-spares`, `make check-spares-selftest` | The spare check on the final database against the floorplan's, and its self-test on bad copies of the placed database |
| `make final-timing`, `make final-timing-selftest`, `make timing-agreement` | The worst setup and hold paths from the final extraction, one corner and one mode to a session, with the check in shift mode that every pin `scan_en` reaches has a setup and a hold check; that check seen to fail with the hold from `scan_en` to the `ring_clk` chain cut; and the check that the flow's FF hold agrees with sign-off's within 2 ps |
| `make clock-report`, `make balance-trial` | Arrivals at every trunk buffer and tap of the final database on its extraction, and the first ECO round's clock balance tried on the routed database (nothing saved) |
| `make formal`, `make formal-failonce`, `make bench-failonce` | The counters' proof, the same proof failing on release 1.1's counters, the ring test failing on release 1.1's ring and on a ring with a one-flop reset synchronizer, and `predictor_hold` failing on release 1.3's top |
| `make path-classes`, `make path-classes-selftest` | The worst setup path of each class at SS on the final database (or `PATH_CLASSES_DB`), split into cell, wire and SRAM delay, with the check that each of the 50 worst setup endpoints falls in a class, and that check seen to fail with one class left out |
| `make formal-survivors` | SBY checks of the four mutant survivors' arguments, each also failing on a faulty copy of its module |

`build/` may be a link to a cache folder. A stage reruns when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and verification
- `doc/interface.rst`: ports, protocols and every outcome seen from outside
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/runs.rst`: the table of flow runs, with a record of each run that decided something (clock_tree.rst, routing.rst, constraints.rst, signoff.rst, function.rst, synthesis.rst, placement.rst, eco1.rst, eco2.rst, speed_grade.rst)
- `doc/spare_groups.rst`: the spare group table, generated by `scripts/spare_table.py`
