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

![placement by unit: front end, accumulate lanes in the SRAM channels, fit engine, coefficient store, threshold lanes, ring slice](runs/pictures/010_units_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip
team are [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures come from the release run of release 1.1 (run 011, `signoff run
--release` on a clean clone of commit 45c4321), recorded in
[runs/010_release.rst](runs/010_release.rst) and
[runs/signoff.csv](runs/signoff.csv), unless the source column says
otherwise. Run 010, a `make signoff` of the same clone, judged the same
layout.

| target | specification | measured | source |
|---|---|---|---|
| clock | 140 MHz (7.142 ns) at slow_1p08V_125C | setup +0.764 ns (func), +1.883 ns (shift) | sign-off, extracted, 5% OCV |
| hold | no violation at any corner | +0.082 ns (fast corner) | sign-off |
| throughput | 2 pixels a cycle | 2.0 (`bench_pixels_per_cycle`) | bench, workload run |
| fit time | at most 9,000 cycles | 2,855 in the sustained run; worst case 3,590 at 8 segments, 5,374 at 12, 7,158 at 16 | bench; fit-engine unit test (run 001) |
| pixel to flag latency | fixed, at most 8 cycles | exactly 8 for every beat | bench and `make target-check` |
| directed one-bin moments | bit-exact | count 32,768 and sum 8,556,412,928 exact | bench, `one_bin` run |
| size | about 30,000 placed instances | 42,006 placed instances, 32,496 synthesis cells | sign-off; see run 001 for why |
| SEGMENTS | 8 to 16, nearest the size | 8 | run 001 |
| outline | 53% at about 2.2:1, fixed at RTL freeze | core 2,220.96 x 1,013.04 µm, die 2,241.12 x 1,035.72 µm (2,321,173 µm², goal at most 2,321,200), 57.1% routed | flow, sign-off |
| pins | west pixels, east flags, north ring, scan and clocks | all 154 where the committed pin plan puts them | `make views-check`, floorplan check |
| port skew | at most 0.5 ns on pix_clk | 0.152 ns (slow corner) | sign-off |
| SRAMs | eight two-port | 4 x 256x16, 4 x 256x32, in two 2 x 2 stacks | layout |
| routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, nothing on TopMetal2 | sign-off routing, `make tm2-check` |
| static IR drop | at most 3% per rail | 0.20% (VDD), 0.19% (VSS) at 65.5 mW | sign-off |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | sign-off; the release run (over 10,000 cells) leaves out the kit's extra rules, which run 010 ran with 0 markers |
| scan | full scan, seven balanced pix_clk chains and one ring_clk chain | 680 to 684 flops (0.6%), 205 on ring_clk; every chain shifts | `make scan-check` on the final netlist (run 010) |
| coverage | 90% of lines and branches | 99.0% lines, 97.9% branches | sign-off |
| mutants | 26 of 30 all, 14 of 20 control | 30 of 30, 14 of 20 control | sign-off |

Instances are the standard cells of the layout, ties, antenna diodes and
clock and repair buffers included, with fill cells and the eight SRAMs left
out, as the sign-off and `make target-check` count them.

## Status

The design is **signed off** at release 1.1. The release run (run 011)
ended `SIGNOFF PASS` with 31 checks passed and the lock compared, and the
full `make signoff` of the same clean clone (run 010) ended `SIGNOFF PASS`
with the own checks passed. Nothing is on the pending list
([signoff/pending](signoff/pending) is empty).

Closed, with the run of each figure:

* the full RTL at full size, the reference model and the self-checking
  testbench (twelve runs), the design review cases R1 to R10, S1 to S4, S1a,
  T1 and T2, each with its covering run;
* the threshold lanes' clock gating at the ports: `flagN_tdata` changes only
  at the edges that the interface description gives, checked in every cycle
  of every run on both lanes; the control mutants reached 14 of 20 with it
  (runs 010 and 011);
* the fixed pin plan (`flow/pin_plan.csv`), from which the floorplan places
  every pin, with each pixel and flag register held beside its pin; the
  floorplan check of every stage and `make views-check` hold the layout and
  the LEF to it (run 009, run 010);
* the configuration capture under a ring reset, the register clean-up and the
  constraints by mode (run record 005);
* the layout flow from synthesis to GDS on the frozen floorplan, with the
  designed clock tree, power grid, scan stitch and a repair stage on the
  routed database;
* every sign-off check, in both modes at every corner (run 010);
* the project's own checks (`make checks`), each seen to fail on a bad input:
  scan shift through every chain of the final netlist, no unknown control
  output after reset on the RTL, the synthesized and the final netlist,
  TopMetal2 spacing (TM2.bR), SEGMENTS, instance count and latency, and the
  formal checks of four control mutants;
* the hand-off views (`make views`) of both modes and three corners, and their
  agreement check, which includes the pin plan.

Not met, and not a check of the sign-off:

* the placed instance count is 42,006 against the planned 30,000. SEGMENTS is
  at its lowest allowed value; the fit engine's arithmetic (about 20,400
  synthesis cells in its multipliers, divider, accumulators and control, see
  run record 010) sets the size, and no function was cut or padded (run 001).
  Setup repair to a margin near that of release 1.0 added about 880 cells
  (run 009).

Not checked: metal density. The block draws filler cells and no metal fill,
and its density is left to the chip's fill step (integration notes, section
Metal fill and density).

Not applicable: flat timing across a hierarchy (the block is one flat level),
and a clock-path slew check of our own, because the constraints set no
`set_max_transition -clock_path` (the command's clock slew is 75 ps).

Known weaknesses, found by reasoning and not by a failing test:

* No test models metastability. A toggle and the other domain's reset
  synchronizer that resolve a cycle apart could break the "clear before
  toggle" ordering for one cycle; the clear then follows and restores the
  crossing ends.
* Simulation has no delays, so the configuration bits that a ring reset
  clears at slightly different times are covered by reasoning only.
* Nothing but the reset bypass and ordinary traffic is simulated with
  `scan_mode` at 1.
* Six control mutants survive the sign-off's draw (92, 93, 97, 99, 105, 106).
  The formal checks of `make mutant-proofs` cover four of them under stated
  assumptions (run record 005), and the check of mutant 97 did not finish.
* The sign-off's RTL-to-netlist check rests 362 of its 16,950 compare points
  (the fit accumulator's count-times-mean products) on random runs instead of
  proving them (run 010); CI's equivalence of the placed netlist proves them.
* Lane 0's threshold logic settles west of the coefficient store, about
  800 µm from its flag registers at the east pins; the register-to-register
  cycle covers that distance with margin, but a later change that loads
  those paths should be read against it.

## Release 1.1

Release 1.1 is commit 45c4321. From a clean clone of it with an empty
`build/`, `make signoff` (run 010) and `signoff run signoff/kasungu_ate.toml
--release` (run 011) were run, and both are recorded in
[runs/010_release.rst](runs/010_release.rst). Both ended `SIGNOFF PASS`
(31 checks passed; frozen, rebuilt and levels not applicable), and the own
checks passed, so release 1.1 is **signed off**.

Changed since release 1.0 (commit 7f86ace):

* pins: a committed pin plan replaces the placer's order, port registers are
  held at their pins, and their clock leaves are moved up the tree (port
  skew 0.152 ns); the pin map in the integration notes is frozen from this
  release on;
* bench: `flagN_tdata` is specified and checked to hold between beats, which
  took the control mutants from 13 to 14 of 20 and closed the last open item;
* flow: antenna diodes at SRAM outputs only beyond 50 µm, and setup repair
  aimed at 0.6 ns after the tree and 0.8 ns on the routes (run 009);
* documents: `SEGMENTS` given as hardened (8), planned (12) and allowed
  (8 to 16); one definition of the instance count; the integration notes
  rewritten with run 010's figures; review rows T1 and T2.

The RTL did not change.

Nothing of the sign-off stays open. The size estimate is not met (42,006
placed instances against about 30,000), metal density is left to the chip's
fill, and the weaknesses under Status still stand.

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

## Building

The project needs the `signoff` command (the sign-off; only `SIGNOFF PASS`
is signed off), the synthesis, place and route, simulation and equivalence
tools described in [tools/README.rst](tools/README.rst), and the open tools
installed on the machine: OpenROAD-flow-scripts with the `ihp-sg13g2`
platform, OpenROAD, KLayout, Yosys with SymbiYosys and z3, and Verilator. The kit is `ihp-sg13g2` in
`$PDK_ROOT`.

| command | result |
|---|---|
| `bash .ci/run` | the test command: locked limits, bench, coverage and mutants, synthesis and layout through global placement with its checks, equivalence of the placed netlist, early sign-off, own checks, formal mutant checks |
| `make synth` | netlist in `build/synth` |
| `make layout` | floorplan and global placement with scan stitched, pictures |
| `make gds` | clock tree, routing, repair, fill and GDS in `build/flow` (`final.def`, `final.gds`, `final.v`) |
| `make equivalence NETLIST=...` | proves a netlist equal to the RTL |
| `make checks` | the own checks, `make mutant-proofs` among them |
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
