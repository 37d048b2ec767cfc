# cashmere-ttag

cashmere-ttag is the way-predicted tag and data pipeline of one mobile GPU texture unit.
Each cycle it accepts up to two 32-byte line lookups, reads the predicted way of each line from
the data SRAMs in the same cycle as the tag probe, checks the prediction one cycle later, replays
mispredicted and missed lookups in order, and hands one 512-bit quad a cycle to the filter unit.
It also carries the shader core's 256-bit load-return bus through two register stages and holds a
register ring on its own clock for predictor enable and event counters. The block is implemented
flat in ASAP7 at 850 MHz with ten SRAM macros (four 256x128 data, six 64x28 tag).

![Placed ttag](doc/layout_placed.png)

The placed and stitched design of commit bc2c565 (`make placed-image`, power straps hidden): the four
data SRAMs (black) in two columns in the middle, flush with the south edge, the six tag SRAMs in a
column in the west region, and the rows of standard cells around them. North is up.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1176 ps (850 MHz), no negative slack | WNS -35.1 ps after placement with ideal clocks (59 ps allowed before the tree); +3.6 ps after the tree and global routing | place-4 and groute-2, bc2c565 |
| Hold at SS and FF, 8 ps uncertainty | no negative slack | +8.3 ps at SS and +4.5 ps at FF after global routing (estimated parasitics) | groute-2, bc2c565 |
| Core clock skew over all clk sinks | 80 ps | 225 ps (placement parasitics, clock wires as M5): not met | groute-2, bc2c565, `scripts/check_targets.py skew` |
| SLVT share | at most 25% of cells | 0% | place-4, bc2c565 |
| Outline | rectangle about 1.4 times as tall as wide, 50% starting utilization | core 130.09 x 182.25 um (aspect 1.401), 49.9% at the floorplan | place-4, bc2c565 |
| SRAM macros | four 256x128, six 64x28 | 10 placed, 6,144.6 um2 | place-4, bc2c565 |
| Placed cells | about 48,000 | 43,551 after placement; 52,424 with the clock tree and repair after global routing | place-4 and groute-2, bc2c565 |
| Throughput on predicted hits to both banks | 1000 quads per 1000 cycles | 1000 | bench (runs/function.rst), bc2c565 |
| Predicted hit latency | at most 9 cycles | 7 (6 for a pair in two banks) | bench (runs/function.rst), bc2c565 |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | mutants round 2 (runs/function.rst), bc2c565 |
| Data SRAMs enabled in the virus window | every cycle | 85.0% (bank 1) and 90.0% (bank 0) of 2,551 cycles: not met | `tests/activity/check_virus_enables.py`, bc2c565 |
| Static IR drop per rail at 1.25 times virus power | 3% (2.4% at virus power) | not run yet | |
| Routing layers | signals M1 to M7, M8 and M9 power only | set in the flow; not routed yet on this commit | |

Slacks rest on the kit's typical-only SRAM views and are estimates until the routed sign-off run.

## Status

The block is not signed off. No whole sign-off run has been made yet.

Closed:

- Full-size RTL of every unit, with the specification, interface and integration notes, the design
  review table and two Rumur protocol models (`make model`).
- The self-checking bench passes all 12 runs on the RTL, with mutants (28 of 30 and 19 of 20 caught)
  and coverage (100% of lines and branches) in CI.
- The flow through synthesis, floorplan, power grid, placement, scan swap and stitching, clock tree and
  global routing. Placed timing at SS is within the 59 ps allowed before the clock tree (WNS -35.1 ps),
  and after global routing setup is +3.6 ps with hold +8.3 ps at SS and +4.5 ps at FF (commit
  bc2c565, runs/routing.rst).
- Scan: 16 chains of 462 or 463 flops on `clk` and one of 106 on `ring_clk`, each traced and shifted by
  `make scan-check`.
- RTL freeze at commit bc2c565 (runs/runs.rst).

Open (each listed in `signoff/pending` where a check measures it):

- Detailed routing, GDS and the whole sign-off run in both modes, with IR drop of both rails.
- Core clock skew: 225 ps over all `clk` sinks against 80 ps. The clock gates are clocked about
  one gate delay ahead of their flops.
- The virus window enables each data SRAM in 85 to 90% of its cycles, not every cycle, because the
  reissued missing lookup waits behind its own fill beat.
- The hand-off views (`make views`) are built only once the routed database exists.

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
| `make signoff` | Rebuilds every stage and runs the whole sign-off and the project's own checks |

`build/` may be a link to a cache folder. A stage reruns when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and verification
- `doc/interface.rst`: ports, protocols and every outcome seen from outside
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/runs.rst`: the table of flow runs, with a record of each run that decided something
