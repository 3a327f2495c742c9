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

![routed layout of release 1.3: release 1.2's cells in grey, the cells that ECO 1 added in red and its new clock leaf buffers in green, beside the read-back responder; the places of the cells it removed in blue](runs/pictures/015_eco1_layout_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip
team are [doc/integration.rst](doc/integration.rst).

## Targets and results

Main builds release 1.4, whose RTL and testbench hold ECO 1's change folded
in and whose work on clock power is under way; its figures are not yet
measured. Release 1.3 builds from a clean checkout of its own commit
(2463b55), which still holds the ECO's patches, scripts, configuration and
make targets (`make eco1-*`). The figures below are release 1.3's.

Release 1.3 is release 1.2 with ECO 1, which adds per-frame flag counts to
the read-back (items 0x67 to 0x69). Figures come from the release run of
release 1.3 (run 018, `signoff run signoff/kasungu_ate_eco1.toml --release`
on a clean clone of commit 2463b55), recorded in
[runs/016_release.rst](runs/016_release.rst) and
[runs/signoff.csv](runs/signoff.csv), unless the source column says
otherwise. Run 017, a `make signoff` of the same clone, judged the same
layout and release 1.2's as well.

| target | specification | measured | source |
|---|---|---|---|
| clock | 140 MHz (7.142 ns) at slow_1p08V_125C | setup +1.002 ns (func), +2.316 ns (shift) | sign-off, extracted, 5% OCV |
| hold | no violation at any corner | +0.112 ns (fast corner) | sign-off |
| throughput | 2 pixels a cycle | 2.0 (`bench_pixels_per_cycle`) | bench, workload run |
| fit time | at most 9,000 cycles | 3,037 in the sustained run; worst case 3,912 at 8 segments, 5,856 at 12, 7,800 at 16 | bench; `make eco1-checks` (run 017) |
| pixel to flag latency | fixed, at most 8 cycles | exactly 8 for every beat | bench and `make eco1-checks` |
| directed one-bin moments | bit-exact | count 32,768 and sum 8,556,412,928 exact | bench, `one_bin` run |
| flag counts (release 1.3) | per lane and frame, saturating, with a frame sequence | bit-exact in every run, saturation on both lanes | bench |
| size | about 30,000 placed instances | 32,076 placed instances (+6.9%), 23,932 synthesis cells | sign-off; run record 015 |
| SEGMENTS | 8 to 16, nearest the size | 8 | run 001 |
| outline | 53% at about 2.2:1, fixed at RTL freeze | core 2,220.96 x 1,013.04 µm, die 2,241.12 x 1,035.72 µm (2,321,173 µm², goal at most 2,321,200), 51.5% routed | flow, sign-off |
| pins | west pixels, east flags, north ring, scan and clocks | all 154 where the committed pin plan puts them; LEF identical to release 1.2's | `make eco1-checks`, floorplan check |
| port skew | at most 0.5 ns on pix_clk | 0.057 ns (slow corner) | sign-off |
| SRAMs | eight two-port | 4 x 256x16, 4 x 256x32, in two 2 x 2 stacks | layout |
| routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, nothing on TopMetal2 | sign-off routing, `make eco1-checks` |
| static IR drop | at most 3% per rail | 0.16% (VDD), 0.17% (VSS) at 62.9 mW | sign-off |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | sign-off; the release run (over 10,000 cells) leaves out the kit's extra rules, which run 017 ran |
| scan | full scan, seven balanced pix_clk chains and one ring_clk chain | 597 to 598 flops (0.17%), 205 on ring_clk; every chain shifts | `make eco1-checks` on the final netlist (run 017) |
| coverage | 90% of lines and branches | 99.3% lines, 98.3% branches | sign-off |
| mutants | 26 of 30 all, 14 of 20 control | 30 of 30, 14 of 20 control | sign-off |

ECO 1's own targets, set for the change and measured by the same runs:

| ECO 1 target | measured | source |
|---|---|---|
| setup at slow at least +0.90 ns func, +2.0 ns shift | +1.002 ns, +2.316 ns | sign-off goals |
| hold at fast at least +0.10 ns | +0.112 ns | sign-off goals |
| sign-off clock skew at most 0.2 ns | 0.175 ns | sign-off goals |
| port skew at most 0.1 ns | 0.057 ns | sign-off goals |
| at most 33,000 placed instances | 32,076 | sign-off goals, `make eco1-checks` |
| pix_clk chain lengths within 1% | 597 to 598 (0.17%) | `make eco1-checks` |
| no start cell moved | 0 moved, 619 removed, 1,446 added, 0 resized, 3,115 nets rerouted | sign-off frozen and goals, `make eco1-checks` |
| final netlist equal to the patched RTL | proved | sign-off equiv; `make eco1-equivalence` |

Instances are the standard cells of the layout, ties, antenna diodes and
clock and repair buffers included, with fill cells and the eight SRAMs left
out, as the sign-off and `make target-check` count them.

## Status

Release 1.3 is **signed off**: the release run of the ECO's configuration
(run 018) ended `SIGNOFF PASS`, and the full `make signoff` of the same clean
clone (run 017) ended `SIGNOFF PASS` on both configurations, release 1.2's
(`signoff/kasungu_ate.toml`) and ECO 1's (`signoff/kasungu_ate_eco1.toml`),
with the own checks of both passed. Nothing is on the pending list
([signoff/pending](signoff/pending) is empty). Release 1.2 stays buildable and
signed off from the same commit.

Closed, with the run of each figure:

* ECO 1 (release 1.3): the flag counts specified, reviewed (rows E1 to E7)
  and tested from the interface description, made as patches in `eco/` and
  as a scripted stage on release 1.2's routed database that keeps every
  start cell in place, with its own sign-off configuration, `[frozen]` table
  and targets (run records 015 and 016); the formal mutant checks cover
  modules that the patch leaves byte for byte the same, so `make checks` runs
  them once;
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
* every sign-off check, in both modes at every corner, for both
  configurations (run 017);
* the project's own checks (`make checks`), each seen to fail on a bad input:
  scan shift through every chain of the final netlist, no unknown control
  output after reset on the RTL, the synthesized and the final netlist,
  TopMetal2 spacing (TM2.bR), SEGMENTS, instance count and latency, the
  worst-case fit time, and the formal checks of four control mutants;
* the hand-off views (`make views`, and `make eco1-views` for release 1.3) of
  both modes and three corners, and their agreement check, which includes the
  pin plan;
* the ECO's own checks (`make eco1-checks`): the same checks on its final
  netlist, GDS and views, the 33,000-instance ceiling, the chain balance and
  no start cell moved, each seen to fail on a bad input, and the equivalence
  tool's proof of its final netlist against the patched RTL (`make
  eco1-equivalence ECO1_NETLIST=build/eco1/flow/final.v`, run 017).

Not checked: metal density. The block draws filler cells and no metal fill,
and its density is left to the chip's fill step (integration notes, section
Metal fill and density).

Not applicable: flat timing across a hierarchy (the block is one flat level),
and a clock-path slew check of our own, because the constraints set no
`set_max_transition -clock_path` (the command's clock slew is 52 ps at release
1.3).

Known weaknesses, found by reasoning and not by a failing test:

* No test models metastability. A toggle and the other domain's reset
  synchronizer that resolve a cycle apart could break the "clear before
  toggle" ordering for one cycle; the clear then follows and restores the
  crossing ends.
* Simulation has no delays, so the configuration bits that a ring reset
  clears at slightly different times are covered by reasoning only.
* Nothing but the reset bypass and ordinary traffic is simulated with
  `scan_mode` at 1.
* Six control mutants survive the sign-off's draw, the same six changes in
  both configurations (release 1.2's 94, 95, 99, 101, 107 and 108; release
  1.3's 94, 95, 99, 102, 108 and 109, renumbered by the new module; release
  1.1's 92, 93, 97, 99, 105 and 106). None is in the logic that ECO 1 added.
  The formal checks of `make mutant-proofs` cover the scan's `b_valid`, the
  lane 1 read in the fit phase, the pass register's fit arm and lane 1's
  read enable under stated assumptions (run record 005), and the merge count
  loaded in every cycle but the valid one has no finished check.
* The sign-off's RTL-to-netlist check rests 70 of its 14,847 compare points
  at release 1.2 and 79 of 15,174 at release 1.3 (bits of the
  multiply-accumulate unit's product) on random runs instead of proving them
  (run 017); CI's equivalence checks and `make eco1-equivalence` prove them.
* ECO 1 finds signals of the start layout partly by equal values on random
  patterns. A wrong match would be a functional change, which the
  equivalence proof of the ECO's final netlist against the patched RTL would
  show; that proof passed (sign-off equiv, run 017).
* `frame_sequence` wraps after 2^32 frames, which no test reaches.
* The fit-time test drives one worst case. The schedule is fixed (73 cycles
  a pass whatever the data), so four passes in every segment is the longest
  fit, but the test would not notice a later change that made the time
  depend on the data.

## Release 1.3

Release 1.3 is commit 2463b55. From a clean clone of it with an empty
`build/`, `make signoff` (run 017) and `signoff run
signoff/kasungu_ate_eco1.toml --release` (run 018) were run, and both are
recorded in [runs/016_release.rst](runs/016_release.rst). Both configurations
ended `SIGNOFF PASS` in run 017, the release run ended `SIGNOFF PASS`, and
the own checks of both passed, so release 1.3 is **signed off**.

ECO 1 changed, on release 1.2's routed database (run record 015):

* function: read-back items 0x67 to 0x69, each lane's flagged beats in the
  last complete frame (16 bits, saturating) and the count of complete frames,
  from a second frame tracker on the flag port registers (`flag_counter`);
  the specification's sections Flag counts and ECO 1 and the interface
  description, section Read-back, give them;
* logic: 109 new flops and 968 copied gates in, the holding register's old
  input logic (610 gates) out, 196 signals of the start layout reused;
* layout: no start cell moved; 14 new clock leaf buffers, the new flops
  stitched into the seven `pix_clk` chains, now 597 to 598 flops long;
  repair of the change alone; 3,115 nets rerouted;
* checks: the ECO's own sign-off configuration, with a `[frozen]` table
  written from the step records, and `make eco1-checks`;
* documents: the specification and interface with review rows E1 to E7, the
  integration notes' section Release 1.3, and run records 015 and 016.

| figure | release 1.2 (run 014) | release 1.3 (run 018) |
|---|---|---|
| placed instances | 31,249 | 32,076 |
| synthesis cells | 23,335 | 23,932 |
| registers | 4,279 | 4,388 |
| setup, func, slow | +1.012 ns | +1.002 ns |
| setup, shift, slow | +2.432 ns | +2.316 ns |
| hold, fast | +0.112 ns | +0.112 ns |
| clock skew (sign-off) | 0.129 ns | 0.175 ns |
| port skew, pix_clk | 0.058 ns | 0.057 ns |
| clock slew | 45 ps | 52 ps |
| cell area | 528,816 µm² | 542,518 µm² |
| wire length | 1,918 mm | 1,980 mm |
| power at the workload | 62.1 mW | 62.9 mW |
| static IR drop, VDD and VSS | 0.16%, 0.17% | 0.16%, 0.17% |
| scan chains, pix_clk | 581 to 583 | 597 to 598 |
| coverage, lines and branches | 99.3%, 98.2% | 99.3%, 98.3% |
| mutants, all and control | 30/30, 14/20 | 30/30, 14/20 |

What stays open is what was open at release 1.2: metal density is left to
the chip's fill, and the weaknesses under Status stand.

The release 1.3 hand-off is built by `make signoff` (or `make eco1-views`)
into `build/eco1/views`, in the same form as release 1.2's in `build/views`.
The LEF is the same, byte for byte.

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

The RTL is frozen at commit 2312e7c. At release 1.3, `rtl/` and `tb/` are
those of release 1.2 and are locked; ECO 1's RTL and testbench changes are
the patches `eco/rtl.patch` and `eco/tb.patch`, which make applies to copies
in `build/eco1`. The outline that follows from 53%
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
| `bash .ci/run` | the test command: locked limits, bench, coverage and mutants of both configurations, synthesis and layout through global placement with its checks, equivalence of the placed netlist and of the ECO's synthesized netlist, early sign-off, own checks, worst-case fit time, formal mutant checks |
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
| `make eco1-layout` | ECO 1 on the final layout, step by step, in `build/eco1/flow` |
| `make eco1-equivalence [ECO1_NETLIST=...]` | proves a netlist equal to the patched RTL |
| `make eco1-checks` | the own checks on the ECO's files, with the chain balance and a check that no start cell moved |
| `make eco1-views` | the release 1.3 hand-off views in `build/eco1/views` |
| `make eco1-picture` | the ECO's layout with its added and removed cells |
| `make signoff` | every stage from a clean checkout and the ECO, the full sign-off of both configurations and the own checks |

`build/` may be a link to a cache folder. Every stage keeps a stamp of its
inputs' content and is redone only when that changes. Run records are in
[runs/](runs/index.rst).
