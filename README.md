# Kasungu-ATE

Kasungu-ATE is the segmented auto-threshold engine of a wafer-inspection
image processor. Two pixel lanes arrive at 140 MHz, or at 175 MHz in the
faster speed grade. Each pixel's squared die-to-reference difference is
added into a per-segment, per-gray-bin histogram in SRAM and, in the same
cycle, compared with its segment's threshold `a + b·g`. After every 32-line
frame a fit engine fits mean square against gray level by weighted least
squares, with up to four rejection passes, and the new thresholds apply two
frames later. The block is hardened flat in IHP SG13G2 (slow corner 1.08 V,
125 C) with eight two-port SRAMs and is placed four times on the chip.

![routed layout of release 1.5: the eight SRAMs in two stacks in the west half, the logic in the channels, the centre band and the east half, the TopMetal1 and Metal5 grid over all](runs/pictures/022_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip
team are [doc/integration.rst](doc/integration.rst).

## Targets and results

Release 1.5 is release 1.4's function and RTL in one new layout, signed off
in two speed grades: `pix_clk` at 140 MHz (`signoff/kasungu_ate.toml`) and
at 175 MHz (`signoff/kasungu_ate_175.toml`), with the same outline, pins and
port budgets. Figures come from the release runs of release 1.5 on a clean
clone of commit cf7b94b: `signoff run signoff/kasungu_ate.toml --release`
(run 025) and `signoff run signoff/kasungu_ate_175.toml --release` (run
026), recorded in [runs/024_release.rst](runs/024_release.rst) with the
`make signoff` of the same clone (run 024), and in
[runs/signoff.csv](runs/signoff.csv), unless the source column says
otherwise.

| target | specification | 140 MHz grade | 175 MHz grade | source |
|---|---|---|---|---|
| clock at slow_1p08V_125C | 140 MHz (7.142 ns); 175 MHz (5.714 ns) | setup +1.613 ns (func), +2.945 ns (shift) | setup +0.185 ns (func), +2.945 ns (shift) | sign-off, extracted, 5% OCV |
| hold | no violation at any corner | +0.125 ns (fast corner) | +0.125 ns | sign-off |
| throughput | 2 pixels a cycle | 2.0 (`bench_pixels_per_cycle`) | 2.0 | bench, workload run |
| fit time | at most 9,000 cycles | 3,037 in the sustained run; worst case 3,912 at 8 segments, 5,856 at 12, 7,800 at 16 | 3,110 in the sustained run; the same worst case in cycles (22.4 µs at 8 segments) | bench; `make fit-time` (run 024) |
| pixel to flag latency | fixed, at most 8 cycles | exactly 8 for every beat | the same | bench and `make target-check` |
| directed one-bin moments | bit-exact | count 32,768 and sum 8,556,412,928 exact | the same | bench, `one_bin` run |
| size | about 30,000 placed instances | 31,620 placed instances (+5.4%), 24,224 synthesis cells | one layout | sign-off |
| SEGMENTS | 8 to 16, nearest the size | 8 | 8 | run 001 |
| outline | 53% at about 2.2:1, fixed at RTL freeze | core 2,220.96 x 1,013.04 µm, die 2,241.12 x 1,035.72 µm (goal at most 2,321,200 µm²) | one layout | flow, sign-off |
| pins | west pixels, east flags, north ring, scan and clocks | all 154 where the committed pin plan puts them | one layout | floorplan check, `make views-check` |
| port skew | at most 0.5 ns on pix_clk | 0.043 ns (slow corner) | 0.043 ns | sign-off |
| SRAMs | eight two-port | 4 x 256x16, 4 x 256x32, in two 2 x 2 stacks | one layout | layout |
| routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, nothing on TopMetal2 | one layout | sign-off routing, `make tm2-check` |
| static IR drop | at most 3% per rail | 0.13% at 53.8 mW | 0.16% at 66.2 mW | sign-off |
| DRC, LVS | clean, no waiver | 0 markers with all 862 rules of the kit (run 024), LVS clean | the same layout, 0 markers, LVS clean | sign-off; the release runs (over 10,000 cells) leave out the kit's extra rules |
| scan | full scan, seven balanced pix_clk chains and one ring_clk chain | 598 to 600 flops (0.33%), 205 on ring_clk; every chain shifts | one netlist | `make scan-check` on the final netlist |
| coverage | 90% of lines and branches | 99.3% lines, 97.9% branches | the same | sign-off |
| mutants | 26 of 30 all, 14 of 20 control | 30 of 30, 14 of 20 control | the same | sign-off |

Release 1.5's own targets, as sign-off goals of each configuration where the
command measures the figure and own checks where it does not:

| release 1.5 target | release 1.4 (run 021) | release 1.5 | source |
|---|---|---|---|
| setup at slow, func, 175 MHz grade at least +0.05 ns | -0.380 ns (timed at 5.714 ns) | +0.185 ns | sign-off goals, 175 MHz |
| setup at slow, func, 140 MHz grade at least +0.90 ns | +1.048 ns | +1.613 ns | sign-off goals, 140 MHz |
| setup at slow, shift, at least +2.0 ns; hold at fast, both modes and grades, at least +0.10 ns | +2.487; +0.128 ns | +2.945; +0.125 ns | sign-off goals, both |
| power at the workload at 175 MHz at most 72.0 mW, clock network 8.8 mW | | 66.19; 8.71 mW | sign-off goals, 175 MHz |
| power at the workload at 140 MHz at most 58.0 mW, clock network 7.0 mW | 52.46; 6.59 mW | 53.77; 6.98 mW | sign-off goals, 140 MHz |
| sign-off clock skew at most 0.2 ns, port skew at most 0.1 ns, both grades | 0.153; 0.056 ns | 0.113; 0.043 ns | sign-off goals, both |
| static IR drop at 175 MHz at most 3% a rail | 0.14% at 140 MHz | 0.16% | sign-off limit |
| at most 32,076 placed instances, SEGMENTS 8 | 31,069; 8 | 31,620; 8 | sign-off goals, both |
| abstract LEF, pin plan and outline equal to release 1.4's in size, pins, layers and obstructions | | equal, ANTENNA statements aside | `make lef-check`, `make views-check` |
| crossing and reset bounds of each grade's functional constraints equal to its period | | 7.142 and 5.714 ns | `make bound-check` |
| largest pix_clk register insertion at slow at most 1.5 ns (release 1.4's target) | 1.679 ns | **1.530 ns, not met** (1.493 ns on the views) | `make clock-check`, `signoff/pending` |

Instances are the standard cells of the layout, ties, antenna diodes and
clock and repair buffers included, with fill cells and the eight SRAMs left
out, as the sign-off and `make target-check` count them.

## Status

Release 1.5 is **not signed off**. The sign-off command ends `SIGNOFF PASS`
on both grades in the full `make signoff` (run 024: 31 passed at 140 MHz and
30 at 175 MHz, DRC with all 862 rules) and in the release run of each
configuration (runs 025 and 026, lock and record compared), but `make
checks` fails on one own target, which stays open in
[signoff/pending](signoff/pending):

* `clock_insertion`: the largest pix_clk register insertion at the slow
  corner is 1.530 ns against 1.5 ns (1.679 ns on release 1.4). The tree is
  release 1.4's design, and four attempts on it (run record 019) missed the
  target or broke other clock targets; the clock power that smaller gate
  clusters would cost is no longer there (6.98 mW against 7.0 mW at
  140 MHz).

Release 1.4 (commit 2d47aa9) builds from a clean checkout of its own
commit. Release 1.3 (commit 2463b55) stays **signed off** and builds from its
own commit, which holds ECO 1's patches and layout steps.

Closed, with the run of each figure:

* the 175 MHz grade (run record 022): its locked limits and configuration,
  functional constraints for each grade whose crossing and reset bounds are
  taken from the grade's period (`make bound-check`, seen to fail on a bound
  typed at 7.142 ns), the path table of release 1.4 at 5.714 ns by path
  class, and a layout closed at 5.714 ns without an RTL change: SRAM clocks
  0.7 ns ahead, setup aims of 0.15 and 0.2 ns, registers held through the
  repair after the tree, the test controls' setup paths out of the flow's
  constraints, SRAM ties shared and the output port nets kept from the
  repair's inverters;
* the hand-off views of both grades (`make views`): one GDS, LEF, netlist
  and SPEF set, SDC files of `func`, `func_175` and `shift`, and Liberty
  models of both grades at three corners, with their agreement check;
* the abstract target of release 1.4, corrected in the specification: the
  LEF equals release 1.4's but for its ANTENNA statements (`make lef-check`);
* the power work of release 1.4 (run record 019), ECO 1 folded into `rtl/`
  and `tb/`, and everything closed in earlier releases;
* the full RTL at full size, the reference model and the self-checking
  testbench (twelve runs), the design review cases R1 to R10, S1 to S4, S1a,
  T1, T2, F1 to F3, E1 to E7, C1 to C3, G1 to G5 and V1 to V9, each with its
  covering run or test;
* the project's own checks (`make checks`), each seen to fail on a bad
  input: scan shift through every chain of the final netlist, no unknown
  control output after reset on the RTL, the synthesized and the final
  netlist, TopMetal2 spacing (TM2.bR), SEGMENTS, instance count and latency,
  the register insertion, the abstract LEF, the grades' bounds, the
  worst-case fit time, and the formal checks of four control mutants.

Not checked: metal density. The block draws filler cells and no metal fill,
and its density is left to the chip's fill step (integration notes, section
Metal fill and density).

Not applicable: flat timing across a hierarchy (the block is one flat level),
and a clock-path slew check of our own, because the constraints set no
`set_max_transition -clock_path` (the command's clock slew is 57 ps).

Known weaknesses, found by reasoning, a review or trials and not by a
failing test:

* The clock network at 140 MHz is 6.98 mW against its 7.0 mW target, so any
  later change to the tree or the SRAM clocks can take it over.
* No test models metastability. A toggle and the other domain's reset
  synchronizer that resolve a cycle apart could break the "clear before
  toggle" ordering for one cycle; the clear then follows and restores the
  crossing ends.
* Simulation has no delays, so the configuration bits that a ring reset
  clears at slightly different times are covered by reasoning only.
* Nothing but the reset bypass and ordinary traffic is simulated with
  `scan_mode` at 1.
* Six control mutants survive the sign-off's draw (94, 95, 99, 102, 109 and
  110 at release 1.4), the same six changes as at releases 1.1 to 1.3. The
  formal checks of `make mutant-proofs` cover the scan's `b_valid`, the lane
  1 read in the fit phase, the pass register's fit arm and lane 1's read
  enable under stated assumptions (run record 005), and the merge count
  loaded in every cycle but the valid one has no finished check.
* The bank selects' write registers have no enable of their own. Their
  gate opens in a write cycle and the one after, which holds because the
  fit engine drives zeros on its write address and data in every other
  cycle; a later change that broke that would change only SRAM pins while
  no write is enabled.
* The sign-off's RTL-to-netlist check rests some compare points (bits of
  the multiply-accumulate unit's product) on random runs instead of proving
  them; CI's equivalence check proves them.
* The flow's port step moves only west and east port registers that come
  late; the scan-chain ends and early registers are left to the sign-off's
  port skew goal (review row C1).
* Twice, in release 1.4's trials on other settings, an antenna diode of the
  global-route stage landed beside a held clock tree cell and the placement
  check stopped the stage (run record 019); the release settings do not meet
  it.
* The flow's constraints drop the setup paths of `scan_en` and `scan_mode`,
  which sign-off never times. That false path lies inside `pix_clk` and has
  no proof or bench assertion behind it, only the tester's rule in the
  integration notes (section Resets) that both change with the clocks
  stopped or a 40 ns shift period ahead of an edge; bounding them at 40 ns
  instead gave a layout over the clock power targets (run record 022, trial
  q).
* `frame_sequence` wraps after 2^32 frames, which no test reaches.
* The fit-time test drives one worst case. The schedule is fixed (73 cycles
  a pass whatever the data), so four passes in every segment is the longest
  fit, but the test would not notice a later change that made the time
  depend on the data.

## Release 1.5

Release 1.5 is commit cf7b94b. From a clean clone of it with an empty
`build/`, `make signoff` (run 024) and `signoff run ... --release` for each
configuration (runs 025 and 026) were run, and all three are recorded in
[runs/024_release.rst](runs/024_release.rst). Changed since release 1.4
(commit 2d47aa9):

* constraints and configuration: the 175 MHz grade's limits, configuration
  and functional constraints, with the crossing and reset bounds of each
  grade taken from its period (shift keeps 7.142 ns, with its reason), and
  `make signoff` running both grades side by side;
* layout, closed at 5.714 ns: SRAM clocks 0.7 ns ahead of the registers,
  setup aims of 0.15 and 0.2 ns with the router's timing aimed at the
  sign-off's, registers held through the repair after the tree, the test
  controls' setup paths out of the flow's constraints, SRAM ties shared by
  up to eight pins within 20 µm, and the lanes' output port nets kept from
  the repair;
* checks: `make bound-check` with its fault, `make lef-check` against
  release 1.4's abstract without its ANTENNA statements, and CI's early
  sign-off of the 175 MHz grade;
* views: SDC and timing models of both grades;
* documents: the specification's section Speed grades, review rows G1 to G5
  and V1 to V9 (the review of that section, which added the bound on the
  ring reset's path to the held configuration copy), the integration notes'
  section Release 1.5, and run record 022.

The RTL and the testbench did not change.

| figure | release 1.4 (run 021) | release 1.5, 140 MHz (run 025) | release 1.5, 175 MHz (run 026) |
|---|---|---|---|
| placed instances | 31,069 | 31,620 | one layout |
| synthesis cells | 23,946 | 24,224 | |
| setup, func, slow | +1.048 ns | +1.613 ns | +0.185 ns |
| setup, shift, slow | +2.487 ns | +2.945 ns | +2.945 ns |
| hold, fast | +0.128 ns | +0.125 ns | +0.125 ns |
| clock skew (sign-off) | 0.153 ns | 0.113 ns | 0.113 ns |
| port skew, pix_clk | 0.056 ns | 0.043 ns | 0.043 ns |
| clock slew | 60 ps | 57 ps | 57 ps |
| pix_clk register insertion, slow (views) | 1.486 to 1.646 ns | 1.345 to 1.493 ns | the same |
| cell area | 538,008 µm² | 536,730 µm² | |
| wire length | 2,023 mm | 2,285 mm | |
| power at the workload | 52.5 mW | 53.8 mW | 66.2 mW |
| power: SRAMs, flops, clock, logic | 25.7, 14.9, 6.6, 5.3 mW | 25.7, 15.1, 7.0, 6.0 mW | 31.7, 18.5, 8.7, 7.3 mW |
| static IR drop | 0.14% | 0.13% | 0.16% |
| coverage, lines and branches | 99.3%, 97.9% | 99.3%, 97.9% | the same |
| mutants, all and control | 30/30, 14/20 | 30/30, 14/20 | the same |

## Release 1.4

Release 1.4 is commit 2d47aa9. From a clean clone of it with an empty
`build/`, `make signoff` (run 020) and `signoff run signoff/kasungu_ate.toml
--release` (run 021) were run, and both are recorded in
[runs/020_release.rst](runs/020_release.rst).

Changed since release 1.3 (commit 2463b55):

* RTL and testbench: ECO 1's patches folded in unchanged; nine clock gates
  on registers that seldom load, each register keeping its own load
  condition;
* layout: gates copied to the clusters of their registers and placed there
  before the tree is built, `sg13g2_buf_4` leaves, `sg13g2_buf_8` and
  `sg13g2_buf_16` above and no inverters, trunk cells up to 600 µm apart,
  the tree held from the start of the clock stage with the channel caps
  lifted for its legalization, crossings repaired 1.4 ns inside their bound
  and setup to 0.95 ns on the routes;
* checks: the release 1.4 targets as sign-off goals, `make clock-check`,
  `make lef-check`, `make power-table`, `make clock-report` and `make
  clock-picture`;
* documents: the specification's section Clock tree and the gate table,
  review rows C1 to C3, the integration notes' section Release 1.4, and run
  records 019 and 020.

| figure | release 1.3 (run 018) | release 1.4 (run 021) |
|---|---|---|
| placed instances | 32,076 | 31,069 |
| synthesis cells | 23,932 | 23,946 |
| registers | 4,388 | 4,397 |
| clock gates (cells) | 5 (5) | 14 (24) |
| setup, func, slow | +1.002 ns | +1.048 ns |
| setup, shift, slow | +2.316 ns | +2.487 ns |
| hold, fast | +0.112 ns | +0.128 ns |
| clock skew (sign-off) | 0.175 ns | 0.153 ns |
| port skew, pix_clk | 0.057 ns | 0.056 ns |
| clock slew | 52 ps | 60 ps |
| pix_clk register insertion, slow (views) | 1.886 to 2.058 ns | 1.486 to 1.646 ns |
| pix_clk tree levels, pin to register | 16 to 20 | 5 to 11 |
| cell area | 542,518 µm² | 538,008 µm² |
| wire length | 1,980 mm | 2,023 mm |
| power at the workload | 62.9 mW | 52.5 mW |
| power: SRAMs, flops, clock, logic | 25.7, 20.5, 11.4, 5.2 mW | 25.7, 14.9, 6.6, 5.3 mW |
| static IR drop, VDD and VSS | 0.16%, 0.17% | 0.14% |
| coverage, lines and branches | 99.3%, 98.3% | 99.3%, 97.9% |
| mutants, all and control | 30/30, 14/20 | 30/30, 14/20 |

The branch coverage fell by two branches in the configuration receiver that
cannot be reached: the hold arm of each gated block, whose gate's only extra
edge, the one after reset, comes while the ring reset is still seen.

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
of its own commit into `build/eco1/views`, in the same form as release
1.2's in `build/views`. The LEF is the same, byte for byte.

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

Release 1.4 took ECO 1's patches into `rtl/` and `tb/` as they were
(commit b2bde92), and added clock gates to registers that seldom load
(commit 39961c0). The reason for the second is the power table of the
starting layout (run record 019), which showed 1,363 registers on ungated
branches toggling in under 1% of their cycles, about 5.6 mW of register
and clock power. The ports, items, latencies and flags did not change, and
the locked testbench passes unchanged.

Release 1.5 did not change the RTL: the path table of release 1.4's layout
at 5.714 ns named no class that synthesis and repair for the faster clock
could not close (run record 022).

## Building

The project needs the `signoff` command (the sign-off; only `SIGNOFF PASS`
is signed off), the synthesis, place and route, simulation and equivalence
tools described in [tools/README.rst](tools/README.rst), and the open tools
installed on the machine: OpenROAD-flow-scripts with the `ihp-sg13g2`
platform, OpenROAD, KLayout, Yosys with SymbiYosys and z3, and Verilator. The kit is `ihp-sg13g2` in
`$PDK_ROOT`.

| command | result |
|---|---|
| `bash .ci/run` | the test command: locked limits, bench, coverage and mutants, synthesis and layout through global placement with its checks, both grades' bounds, equivalence of the placed netlist, early sign-off of both grades, own checks, worst-case fit time, formal mutant checks |
| `make synth` | netlist in `build/synth` |
| `make layout` | floorplan and global placement with scan stitched, pictures |
| `make gds` | clock tree, routing, repair, fill and GDS in `build/flow` (`final.def`, `final.gds`, `final.v`) |
| `make equivalence NETLIST=...` | proves a netlist equal to the RTL |
| `make checks` | the own checks, `make clock-check`, `make lef-check`, `make bound-check`, `make fit-time` and `make mutant-proofs` among them |
| `make bound-check` | each grade's functional crossing and reset bounds against its `pix_clk` period |
| `make fit-time` | worst-case fit time at 8, 12 and 16 segments (four passes in every segment) |
| `make mutant-proofs` | formal checks of four control mutants that the sign-off analysis leaves undecided (SymbiYosys) |
| `make register-report` | registers that synthesis would drop as redundant, by module |
| `make views` | GDS, abstract LEF, netlist, SPEF per corner, Liberty per grade and corner, SDC per mode and grade in `build/views` |
| `make views-report` | pin map, port slack and clock insertion of the views for each grade and corner |
| `make clock-report [CLOCK_STAGE=...] [CLOCK_SPEF_DIR=...]` | clock tree cells by level, insertion and slew at slow and fast |
| `make power-table [POWER_FROM=...]` | the sign-off's power at the workload by unit and class, clock gates and tree |
| `make unit-picture congestion-picture clock-picture` | placement by unit, global-route usage and clock trees in `build/flow/pictures` |
| `make unit-cells` | cells and area of each unit from a synthesis that keeps the modules |
| `make signoff` | every stage from a clean checkout, the views, the full sign-off of both grades side by side and the own checks |

`build/` may be a link to a cache folder. Every stage keeps a stamp of its
inputs' content and is redone only when that changes. Run records are in
[runs/](runs/index.rst).
