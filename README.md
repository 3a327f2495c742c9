# Kasungu-ATE

Kasungu-ATE is the segmented auto-threshold engine of a wafer-inspection
image processor. Two pixel lanes arrive at 140 MHz. Each pixel's squared
die-to-reference difference is added into a per-segment, per-gray-bin
histogram in SRAM and, in the same cycle, compared with its segment's
threshold `a + b·g`. After every 32-line frame a fit engine fits mean square
against gray level by weighted least squares, with up to four rejection
passes, and the new thresholds apply two frames later. The block is hardened
flat in IHP SG13G2 (slow corner 1.08 V, 125 C) with eight two-port SRAMs and
is placed four times on the chip.

![placement by unit: front end, accumulate lanes in the SRAM channels, fit engine against the stacks, coefficient store, threshold lanes at the flag pins, ring slice under its pins](runs/pictures/013_units_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip
team are [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures come from the release run of release 1.2 (run 014, `signoff run
--release` on a clean clone of commit f777887), recorded in
[runs/013_release.rst](runs/013_release.rst) and
[runs/signoff.csv](runs/signoff.csv), unless the source column says
otherwise. Run 013, a `make signoff` of the same clone, judged the same
layout.

| target | specification | measured | source |
|---|---|---|---|
| clock | 140 MHz (7.142 ns) at slow_1p08V_125C | setup +1.012 ns (func), +2.432 ns (shift) | sign-off, extracted, 5% OCV |
| hold | no violation at any corner | +0.112 ns (fast corner) | sign-off |
| throughput | 2 pixels a cycle | 2.0 (`bench_pixels_per_cycle`) | bench, workload run |
| fit time | at most 9,000 cycles | 3,037 in the sustained run; worst case 3,912 at 8 segments, 5,856 at 12, 7,800 at 16 | bench; `make fit-time` (run 013) |
| pixel to flag latency | fixed, at most 8 cycles | exactly 8 for every beat | bench and `make target-check` |
| directed one-bin moments | bit-exact | count 32,768 and sum 8,556,412,928 exact | bench, `one_bin` run |
| size | about 30,000 placed instances | 31,249 placed instances (+4.2%), 23,335 synthesis cells | sign-off; run record 012 |
| SEGMENTS | 8 to 16, nearest the size | 8 | run 001 |
| outline | 53% at about 2.2:1, fixed at RTL freeze | core 2,220.96 x 1,013.04 µm, die 2,241.12 x 1,035.72 µm (2,321,173 µm², goal at most 2,321,200), 50.8% routed | flow, sign-off |
| pins | west pixels, east flags, north ring, scan and clocks | all 154 where the committed pin plan puts them | `make views-check`, floorplan check |
| port skew | at most 0.5 ns on pix_clk | 0.058 ns (slow corner) | sign-off |
| SRAMs | eight two-port | 4 x 256x16, 4 x 256x32, in two 2 x 2 stacks | layout |
| routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, nothing on TopMetal2 | sign-off routing, `make tm2-check` |
| static IR drop | at most 3% per rail | 0.16% (VDD), 0.17% (VSS) at 62.1 mW | sign-off |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | sign-off; the release run (over 10,000 cells) leaves out the kit's extra rules, which run 013 ran |
| scan | full scan, seven balanced pix_clk chains and one ring_clk chain | 581 to 583 flops (0.3%), 205 on ring_clk; every chain shifts | `make scan-check` on the final netlist (run 013) |
| coverage | 90% of lines and branches | 99.3% lines, 98.2% branches | sign-off |
| mutants | 26 of 30 all, 14 of 20 control | 30 of 30, 14 of 20 control | sign-off |

Instances are the standard cells of the layout, ties, antenna diodes and
clock and repair buffers included, with fill cells and the eight SRAMs left
out, as the sign-off and `make target-check` count them.

## Status

The design is **signed off** at release 1.2. The release run (run 014)
ended `SIGNOFF PASS` with 31 checks passed and the lock compared, and the
full `make signoff` of the same clean clone (run 013) ended `SIGNOFF PASS`
with the own checks passed. Nothing is on the pending list
([signoff/pending](signoff/pending) is empty).

Closed, with the run of each figure:

* the full RTL at full size, the reference model and the self-checking
  testbench (twelve runs), the design review cases R1 to R10, S1 to S4, S1a,
  T1, T2 and F1 to F3, each with its covering run;
* the size: the fit engine was rebuilt around one multiply-accumulate unit
  and a bin scan of running totals, from 20,407 to 11,308 synthesis cells,
  which took the layout from 42,006 to 31,249 placed instances, within 10% of
  the planned 30,000 (run record 012);
* the worst-case fit time, measured by a committed test (`make fit-time`) at
  8, 12 and 16 segments, every one under 9,000 cycles (run record 012);
* the threshold lanes' clock gating at the ports: `flagN_tdata` changes only
  at the edges that the interface description gives, checked in every cycle
  of every run on both lanes;
* the fixed pin plan (`flow/pin_plan.csv`), from which the floorplan places
  every pin, with each pixel and flag register held beside its pin; the
  floorplan check of every stage and `make views-check` hold the layout and
  the LEF to it;
* the east half placed by its data flow (threshold lanes at their flag pins,
  coefficient store between them and the fit engine, fit engine against the
  SRAM stacks, ring slice under its pins), and a clock tree whose register
  insertion spans 1.886 to 2.012 ns at the slow corner (run record 012);
* the configuration capture under a ring reset, the register clean-up and the
  constraints by mode (run record 005);
* the layout flow from synthesis to GDS on the frozen floorplan, with the
  designed clock tree, power grid, scan stitch and a repair stage on the
  routed database;
* every sign-off check, in both modes at every corner (run 013);
* the project's own checks (`make checks`), each seen to fail on a bad input:
  scan shift through every chain of the final netlist, no unknown control
  output after reset on the RTL, the synthesized and the final netlist,
  TopMetal2 spacing (TM2.bR), SEGMENTS, instance count and latency, the
  worst-case fit time, and the formal checks of four control mutants;
* the hand-off views (`make views`) of both modes and three corners, and their
  agreement check, which includes the pin plan.

Not checked: metal density. The block draws filler cells and no metal fill,
and its density is left to the chip's fill step (integration notes, section
Metal fill and density).

Not applicable: flat timing across a hierarchy (the block is one flat level),
and a clock-path slew check of our own, because the constraints set no
`set_max_transition -clock_path` (the command's clock slew is 45 ps).

Known weaknesses, found by reasoning and not by a failing test:

* No test models metastability. A toggle and the other domain's reset
  synchronizer that resolve a cycle apart could break the "clear before
  toggle" ordering for one cycle; the clear then follows and restores the
  crossing ends.
* Simulation has no delays, so the configuration bits that a ring reset
  clears at slightly different times are covered by reasoning only.
* Nothing but the reset bypass and ordinary traffic is simulated with
  `scan_mode` at 1.
* Six control mutants survive the sign-off's draw (94, 95, 99, 101, 107,
  108; the same six changes as release 1.1's 92, 93, 97, 99, 105 and 106).
  The formal checks of `make mutant-proofs` cover 94, 95, 101 and 107 under
  stated assumptions (run record 005), and 99 (the merge count loaded in
  every cycle but the valid one) has no finished check.
* The sign-off's RTL-to-netlist check rests 70 of its 14,847 compare points
  (bits of the multiply-accumulate unit's product) on random runs instead of
  proving them (run 013); CI's equivalence of the placed netlist proves them.
* The fit-time test drives one worst case. The schedule is fixed (73 cycles
  a pass whatever the data), so four passes in every segment is the longest
  fit, but the test would not notice a later change that made the time
  depend on the data.

## Release 1.2

Release 1.2 is commit f777887. From a clean clone of it with an empty
`build/`, `make signoff` (run 013) and `signoff run signoff/kasungu_ate.toml
--release` (run 014) were run, and both are recorded in
[runs/013_release.rst](runs/013_release.rst). Both ended `SIGNOFF PASS`
(31 checks passed; frozen, rebuilt and levels not applicable), and the own
checks passed, so release 1.2 is **signed off**.

Changed since release 1.1 (commit 45c4321):

* fit engine: one 26 x 16 multiply-accumulate unit in place of the 48 x 26
  multiplier and the scan's own products, and a 73-cycle pass (the
  specification's section Fit schedule); the coefficients are bit-exact with
  before, and the locked testbench did not change;
* fit-time test: `make fit-time`, run by CI and by `make checks`;
* floorplan: placement regions for the threshold lanes and the ring slice,
  the caps lifted while the SRAM buffers legalize, taps for moved clock
  leaves and the tree held after the clock stage, hold repaired to 0.1 ns on
  the routes;
* documents: the fit schedule and the fit-time table at 8, 12 and 16
  segments, the floorplan of the east half, review rows F1 to F3, and the
  integration notes with run 013's figures.

| figure | release 1.1 (run 011) | release 1.2 (run 014) |
|---|---|---|
| placed instances | 42,006 | 31,249 |
| synthesis cells (fit engine) | 32,496 (20,407) | 23,335 (11,308) |
| registers | 4,980 | 4,279 |
| setup, func, slow | +0.764 ns | +1.012 ns |
| setup, shift, slow | +1.883 ns | +2.432 ns |
| hold, fast | +0.082 ns | +0.112 ns |
| clock skew (sign-off) | 0.896 ns | 0.129 ns |
| port skew, pix_clk | 0.152 ns | 0.058 ns |
| clock slew | 75 ps | 45 ps |
| pix_clk register insertion, slow | 1.631 to 2.496 ns | 1.886 to 2.012 ns |
| wire length | 2,673 mm | 1,918 mm |
| power at the workload | 65.5 mW | 62.1 mW |
| static IR drop, VDD and VSS | 0.20%, 0.19% | 0.16%, 0.17% |
| worst-case fit time, 8 / 12 / 16 segments | 3,590 / 5,374 / 7,158 | 3,912 / 5,856 / 7,800 |
| fit time in the sustained run | 2,855 | 3,037 |
| coverage, lines and branches | 99.0%, 97.9% | 99.3%, 98.2% |
| mutants, all and control | 30/30, 14/20 | 30/30, 14/20 |

Nothing of the sign-off stays open. Metal density is left to the chip's fill,
and the weaknesses under Status still stand. Release 1.1 stays buildable
from its commit (45c4321) with the same commands.

The hand-off is built by `make signoff` (or `make views`) into
`build/views`: the GDS, the abstract LEF, the final netlist, SPEF and a
timing model (Liberty) for each of the three corners, and the constraints
of the functional and the shift mode. The integration notes describe them.

## RTL freeze

The RTL is frozen at commit 2312e7c. The outline that follows from 53%
starting utilization and about 2.2:1 is fixed in `flow/config.mk`: core
2,220.96 x 1,013.04 µm, die 2,241.12 x 1,035.72 µm, 52.8% at the floorplan
(derivation in the specification, section Floorplan). After the freeze an
RTL change needs a reason from a report, a review or a failing test.

Release 1.2 changed the fit engine after the freeze (commit 9ac4b55). The
reason is the size figure of release 1.1's release
run (42,006 placed instances against about 30,000, run 011) and its
cells-per-unit table, which put 63% of the synthesis cells in the fit engine
while its worst-case fit time left over 5,000 cycles of the budget unused
(run record 010). The ports, the function at the ports, the testbench, the
outline, the pin map and the limits did not change.

## Building

The project needs the `signoff` command (the sign-off; only `SIGNOFF PASS`
is signed off), the synthesis, place and route, simulation and equivalence
tools described in [tools/README.rst](tools/README.rst), and the open tools
installed on the machine: OpenROAD-flow-scripts with the `ihp-sg13g2`
platform, OpenROAD, KLayout, Yosys with SymbiYosys and z3, and Verilator. The kit is `ihp-sg13g2` in
`$PDK_ROOT`.

| command | result |
|---|---|
| `bash .ci/run` | the test command: locked limits, bench, coverage and mutants, synthesis and layout through global placement with its checks, equivalence of the placed netlist, early sign-off, own checks, worst-case fit time, formal mutant checks |
| `make synth` | netlist in `build/synth` |
| `make layout` | floorplan and global placement with scan stitched, pictures |
| `make gds` | clock tree, routing, repair, fill and GDS in `build/flow` (`final.def`, `final.gds`, `final.v`) |
| `make equivalence NETLIST=...` | proves a netlist equal to the RTL |
| `make checks` | the own checks, `make fit-time` and `make mutant-proofs` among them |
| `make fit-time` | worst-case fit time at 8, 12 and 16 segments (four passes in every segment) |
| `make mutant-proofs` | formal checks of four control mutants that the sign-off analysis leaves undecided (SymbiYosys) |
| `make register-report` | registers that synthesis would drop as redundant, by module |
| `make views` | GDS, abstract LEF, netlist, SPEF and Liberty per corner, SDC per mode in `build/views` |
| `make views-report` | pin map, port slack and clock insertion of the views at each corner |
| `make unit-picture congestion-picture` | placement by unit and global-route usage in `build/flow/pictures` |
| `make unit-cells` | cells and area of each unit from a synthesis that keeps the modules |
| `make signoff` | every stage from a clean checkout, the full sign-off and the own checks |

`build/` may be a link to a cache folder. Every stage keeps a stamp of its
inputs' content and is redone only when that changes. Run records are in
[runs/](runs/index.rst).
