# Kasungu-ATE

Kasungu-ATE is the segmented auto-threshold engine of a wafer-inspection
image processor. Two pixel lanes arrive at 140 MHz, or at 175 MHz in the
faster speed grade. Each pixel's squared die-to-reference difference is
added into a per-segment, per-gray-bin histogram in SRAM and, in the same
cycle, compared with its segment's threshold `a + b·g`. After every 32-line
frame a fit engine fits mean square against gray level by weighted least
squares, with up to four rejection passes, and the new thresholds apply two
frames later. From release 1.9 on the block tests its own SRAMs with
March C- through their test ports, started and read through the register
ring. The block is hardened flat in IHP SG13G2 (slow corner 1.08 V,
125 C) with eight two-port SRAMs and is placed four times on the chip. It
comes on two outlines: the 2.2:1 block of every release, and since release
1.8 a derivative on a 1.5:1 outline for a die that stacks the sections in
two rows.

![routed layout of release 1.9.2 on the 2.2:1 outline, release 1.9's layout with the self-test backgrounds' ECO: the eight SRAMs in two stacks in the west half, the accumulate logic in the channels, the front end and the self-test controller in the centre band, and the fit engine, coefficient store, threshold lanes and ring slice in the east half](runs/pictures/043_layout_small.png)

![routed layout of the 1.5:1 derivative of releases 1.9.1 and 1.9.2: the same stacks one above the other against the west column, a 300 µm centre band, and the east region of 504 µm](runs/pictures/041_derivative.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip
team are [doc/integration.rst](doc/integration.rst).

## Targets and results

Release 1.9.2 is commit 7e533fb. Its RTL is release 1.9.1's, with the
memory self-test's backgrounds captured at *C*. The 2.2:1 layout is release
1.9's routed database, rebuilt from release 1.9's RTL, with that change laid
in as an ECO of 17 cells (`eco/`); the derivative keeps release 1.9.1's
layout. The sign-off command signs off three configurations: the 2.2:1
layout at 140 MHz (`signoff/kasungu_ate.toml`) and at 175 MHz
(`signoff/kasungu_ate_175.toml`), and the derivative at 140 MHz
(`signoff/kasungu_ate_ar15.toml`). Figures come from `make signoff` of a
clean clone of commit 1c174df with an empty `build/` (run 076), recorded in
[runs/044_release.rst](runs/044_release.rst), and in
[runs/signoff.csv](runs/signoff.csv), unless the source column says
otherwise.

| target | specification | 2.2:1, 140 MHz | 2.2:1, 175 MHz | 1.5:1, 140 MHz | source |
|---|---|---|---|---|---|
| clock at slow_1p08V_125C | 140 MHz (7.142 ns); 175 MHz (5.714 ns) | setup +1.175 ns (func, a test select's data check), +2.974 ns (shift) | setup +0.216 ns (func, an SRAM read), +2.974 ns (shift) | setup +1.466 ns (func), +2.814 ns (shift) | sign-off, extracted, 5% OCV |
| hold | no violation at any corner | +0.122 ns (fast corner) | +0.122 ns | +0.105 ns | sign-off |
| throughput | 2 pixels a cycle | 2.0 (`bench_pixels_per_cycle`) | 2.0 | 2.0 | bench, workload run |
| fit time | at most 9,000 cycles | 3,037 in the sustained run; worst case 3,912 at 8 segments, 5,856 at 12, 7,800 at 16 | 3,110 in the sustained run; the same worst case | 3,037; the same worst case | bench; `make fit-time` (run 076) |
| pixel to flag latency | fixed, at most 8 cycles | exactly 8 for every beat | the same | the same | bench, `make target-check` |
| directed one-bin moments | bit-exact | count 32,768 and sum 8,556,412,928 exact | the same | the same | bench, `one_bin` run |
| size | about 30,000 placed instances | 34,486 placed instances, of them 33,370 of the design and 1,116 spares, reset taps and tap feeders; 25,419 cells in synthesis of the RTL as the sign-off counts them, 25,357 of release 1.9's RTL under the ECO (run 058) | one layout | 33,405, of them 32,290 of the design | sign-off, `make spare-check` |
| SEGMENTS | 8 to 16, nearest the size | 8 | 8 | 8 | run 001 |
| outline | 53% at about 2.2:1, fixed at RTL freeze; the derivative about 1.5:1, its die at most the 2.2:1 die | core 2,220.96 x 1,013.04 µm, die 2,241.12 x 1,035.72 µm, as frozen | one layout | core 1,747.20 x 1,168.02 µm, die 1,767.36 x 1,190.70 µm, as frozen | floorplan check, sign-off goal |
| pins | west pixels, east flags, north ring, scan and clocks | all 154 where the pin plan of release 1.1 puts them | one layout | all 154 where the derivative's frozen plan puts them | floorplan check, `make views-check` |
| port skew | at most 0.5 ns on pix_clk | 0.075 ns (slow corner) | 0.075 ns | 0.048 ns | sign-off |
| SRAMs | eight two-port | 4 x 256x16, 4 x 256x32, in two 2 x 2 stacks | one layout | the same stacks | layout |
| routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, nothing on TopMetal2 | one layout | the same | sign-off routing, `make tm2-check` |
| static IR drop | at most 3% per rail | 0.130% at 53.2 mW | 0.160% at 65.5 mW | 0.154% at 52.8 mW | sign-off |
| DRC, LVS | clean, no waiver | 0 markers with the decks of run 069 (run 076), LVS clean | the same layout | 0 markers (run 076), LVS clean | sign-off |
| scan | full scan, seven balanced pix_clk chains and one ring_clk chain | 624 to 633 flops and 213 on ring_clk; every chain shifts | one netlist | 626 to 628 and 213; every chain shifts | `make scan-check` on each final netlist |
| coverage | 90% of lines and branches | 99.85% lines, 98.64% branches | the same bench | the same bench | sign-off |
| mutants | 26 of 30 all, 14 of 20 control | 30 of 30, 14 of 20 control | the same | the same | sign-off, `make mutant-proofs` |

Release 1.9's own targets, which releases 1.9.1 and 1.9.2 keep, as sign-off goals of
each configuration where the command measures the figure and own checks
where it does not:

| release 1.9 target | release 1.9 (runs 058 to 060) | 2.2:1 layout (run 076) | 1.5:1 derivative (run 076) | source |
|---|---|---|---|---|
| setup at slow, func: 175 MHz at least +0.05 ns; 140 MHz at least +0.90 ns | +0.216; +1.175 ns; derivative +1.058 ns | +0.216; +1.175 ns | 140 MHz: +1.466 ns | sign-off goals |
| setup at slow, shift, at least +2.0 ns; hold at fast, both modes, at least +0.10 ns | +2.974; +0.122 ns; derivative +2.629; +0.126 ns | +2.974; +0.122 ns | +2.814; +0.105 ns | sign-off goals |
| power at the workload with no run, 175 MHz, at most 72.0 mW, clock network 8.8 mW | 65.50; 8.52 mW | 65.50; 8.51 mW | | sign-off goals |
| power at the workload with no run, 140 MHz, at most 58.0 mW, clock network 7.0 mW | 53.19; 6.83 mW; derivative 52.99; 6.85 mW | 53.19; 6.83 mW | 52.76; 6.56 mW | sign-off goals |
| power during a run, 140 and 175 MHz; static IR drop at that activity at most 3% per rail | 27.9 mW, 0.134%; 34.5 mW, 0.167%; derivative 27.2 mW, 0.145% | 27.9 mW, 0.134%; 34.6 mW, 0.167% (run record 043) | 27.0 mW, 0.114% (run record 041) | sign-off's power and IR with the run's activity |
| sign-off clock skew at most 0.2 ns; port skew at most 0.1 ns | 0.147; 0.075 ns; derivative 0.248; 0.148 ns | 0.147; 0.075 ns | **0.244 ns, not met**; 0.048 ns | sign-off goals, `signoff/pending` |
| largest pix_clk register insertion at slow at most 1.5 ns, and not above release 1.8's | 1.536; 1.848 ns, not met | **1.536 ns, not met**; below release 1.8's 1.717 ns | **1.819 ns, not met**; above release 1.8's 1.668 ns | `make clock-check`, `signoff/pending` |
| spare groups with a trunk net within 150 µm | 49 of 55; 49 of 54, not met | **49 of 55, not met** | **49 of 54, not met** | `make spare-clock-check`, `signoff/pending` |
| self-test run length at most 20,000 cycles; every fault class detected and located in both macro sizes | 15,632 cycles; all 24 injected faults located | 15,632 cycles with six backgrounds, 2,832 with one whatever a ring reset after edge *C* + 1 does; all 24 injected faults located as predicted | one RTL | bench (`memory_runs`, `memory_faults`) |
| static IR drop at the workload at most 3% per rail | 0.130%; 0.160%; 0.151% | 0.130%; 0.160% | 0.154% | sign-off limit |
| outline, pins, abstract unchanged; LEF equal to release 1.8's but for ANTENNA | equal | equal | equal | `make lef-check`, `make views-check` |
| placed instances under the raised goal | 34,469; 33,220 | 34,486 of 34,616 (without the spares **33,370 of 33,318, not met**) | 33,405 of 34,528 | sign-off goals, `make spare-check`, `signoff/pending` |
| coverage at least 90%; mutants with survivors tested or proved | 99.85/98.64%; 30/30, 14/20 | 99.85/98.64%; 30/30, 14/20; the six control survivors each with a formal check | the same bench | sign-off, `make mutant-proofs` |

Instances are the standard cells of the layout, ties, antenna diodes and
clock and repair buffers included, with fill cells and the eight SRAMs left
out, as the sign-off and `make target-check` count them.

## Status

Release 1.9.2 is **not signed off**. The sign-off command ends `SIGNOFF
PASS` on the 2.2:1 layout at 140 MHz and at 175 MHz in their release runs
(runs 077 and 078), and `SIGNOFF OPEN` on the derivative in `make signoff`
(run 076), on one goal alone, its clock skew. In `make signoff` the 2.2:1
layout's two configurations failed on the RTL-to-netlist check, which ran
beside three DRC runs for 2,939 s and passed in the release runs on the
same netlist, and at 140 MHz on one fault whose copy lacked the base's
netlist, mended in commit 7e533fb. `make signoff` was not run again on
commit 7e533fb. The own checks fail on
the items below (`make clock-check`, `make spare-clock-check`, `make
spare-check`, `make fold-cone-check`). The open items stand in
[signoff/pending](signoff/pending):

* `clock_insertion`: the largest pix_clk register insertion at the slow
  corner is 1.536 ns on the 2.2:1 layout and 1.819 ns on the derivative,
  against 1.5 ns and release 1.8's 1.717 and 1.668 ns. The gated branches
  set the tree's depth and the tree builder deepens the other branches to
  meet its skew bound. The 2.2:1 layout is release 1.9's tree with the ECO's
  six registers on leaves of the controller's gated clock; the attempts of
  earlier releases stand.
* `spare_clock_reach`: six of the 2.2:1 layout's 55 spare groups and five
  of the derivative's 54 have no ungated pix_clk trunk net with a free pin
  within 150 µm. They stand at the die's edges and in the north-east
  corners, where the tree has no trunk. Release 1.6's three attempts (run
  record 027) stand.
* `placed_ceiling`: the 2.2:1 layout places 33,370 instances without the
  spares, 52 over the ceiling of 33,318 that `make spare-check` holds
  (32,076 and the self-test's estimate of 1,242 from its synthesis):
  release 1.9's 33,353 and the ECO's 17 cells. With the spares it is under
  the sign-off goal (34,486 of 34,616). The estimate left out the SRAM input
  buffers of the 368 test pins. The attempts of releases 1.9 and 1.9.1 (run
  records 038 and 041) stand; the one that came under the ceiling broke the
  clock power and skew goals.
* `fold_cone_check`: `make fold-cone-check` allows differences from release
  1.7's synthesis only in release 1.8's fix cones, so it fails on the
  self-test's 203 registers; it holds for release 1.8's RTL and has not been
  rescoped.
* the derivative's clock skew, 0.244 ns against 0.2 ns: clock leaves in the
  channels come late on the routed wires. The tree is balanced on the
  router's parasitics, whose clock wires carry far less resistance than
  sign-off's extraction gives them (run record 041). Three placements of
  the self-test were tried in release 1.9 (run record 038).

Closed, with the run of each figure:

* the 2.2:1 layout no worse than release 1.9's on the three items above:
  release 1.9's routed database with the backgrounds' change as an ECO of
  17 cells, proved equal to the RTL and to its synthesis by the sign-off's
  equivalence checks, and held to its base by the `[frozen]` table of both
  grades, with release 1.9's setup, hold, power, clock network and skew
  (run record 043, run 076);

* the self-test's backgrounds captured at *C*: a ring reset after edge
  *C* + 1 no longer changes them, shown by four bench trials that fail on
  release 1.9's RTL, with the held-copy bound on their ring register and
  `make bound-check` requiring it (run record 041);
* the derivative's port skew, 0.048 ns against 0.1 ns, and the 2.2:1
  layout's clock network at 140 MHz, 6.674 mW against 7.0 mW, with the hold
  round and the buf_2 leaves (run record 041);
* the memory self-test (run records 036 and 037): the register, the items
  and identity 0x03, March C- over six backgrounds in 15,632 cycles, every
  injected fault class located in both macro sizes, the cases of review P1
  to P5 and Q1 to Q7 and the reset boundaries N7 to N9 in the bench;
* `make idle-check` (CI): with no run started the block's outputs and the
  SRAMs' functional pins are release 1.8's and the test selects stay 0;
* the select's data checks in the constraints at both grades, with `make
  select-check` (CI) and its failing input;
* both outlines laid out again with their outlines, pins and abstracts
  unchanged (run record 038), the derivative's flow at its own 140 MHz
  grade, and the power and IR of a run (run record 039);
* every case of earlier releases, and the project's own checks (`make
  checks` of each level), each seen to fail on a bad input.

Not checked: metal density. The block draws filler cells and no metal fill,
and its density is left to the chip's fill step (integration notes, section
Metal fill and density).

Not applicable: flat timing across a hierarchy (the block is one flat level),
and a clock-path slew check of our own, because the constraints set no
`set_max_transition -clock_path`.

Known weaknesses, found by reasoning, a review or trials and not by a
failing test:

* A run starts only after a pixel reset or in a pause after the first
  frame: once two frames have been fitted the engine stays busy until the
  next frame start (review Q1), unless the last fit's older set was applied
  already, as after an overrun frame. A run with `scan_mode` at 1 reports every
  macro failed. Both are stated in the interface description.
* In a scan capture the flop ahead of each falling-edge select register
  loses its bit. Nothing but the reset bypass and ordinary traffic is
  simulated with `scan_mode` at 1, and capture across a reset is not
  simulated.
* No test models metastability, and simulation has no delays. The ring
  reset's false request is stopped by the commit window by reasoning and a
  zero-delay simulation with a forced late synchronizer.
* The idle check takes the kit's model for a macro ignoring its test pins
  while the selects are 0, fixes `scan_en` at 0 and runs at 8 segments.
* Faults between the two ports on one word and edge, data retention, and the
  port A write and port B read paths are not tested by the self-test, and
  neither scan nor the self-test reaches the functional paths into the
  macro pins (integration notes, section Memory self-test).
* `make fold-cone-check` reads release 1.7 from git, so it needs a clone
  with history.
* Every stuck-at fault inside the spare cells is untestable, since their
  inputs are tied and their outputs open. A spare flop keeps its power-up
  value.
* Six control mutants survive the sign-off's draw, four long-standing ones and two new (the controller's `toggle_seen` without its reset, and its gate not held open in reset). Each has a formal check that it cannot change an output, under stated assumptions, so no test can kill them.
* The set edge of the status bits `overrun`, `short_frame`, `guard` and
  `fit_waited` is not stated exactly, and the testbench checks their clear
  within eight edges.
* The bank selects' write registers have no enable of their own; their gate
  opens in a write cycle and the one after, which holds because the fit
  engine drives zeros on its write address and data in every other cycle.
* The sign-off's RTL-to-netlist check rests some compare points on random
  runs; CI's equivalence check proves them.
* `frame_sequence` wraps after 2^32 frames, which no test reaches, and the
  fit-time test drives one worst case.
* In the four-state simulator the bench's macro model reports 16 select
  changes at the first clock edge, where the test selects, which have no
  reset, leave their unknown start value, so the simulator's exit code is 1
  on a passing run. The sign-off runs the bench in Verilator, in two states,
  where they do not appear.
* The flow's hold round times its own new buffers' nets on estimates, and
  its margin holds 10 ps over the goal for them; sign-off read the
  derivative at +0.105 ns against +0.10 ns. The router's extraction and
  sign-off's disagree on clock wire resistance, and nothing in the flow but
  the hold round reads sign-off's (run record 041). The 2.2:1 layout's base
  has no hold round, as in release 1.9, and the round after its ECO added
  no cell.
* The 2.2:1 layout's base is built from release 1.9's RTL, which
  `eco/base_rtl.patch` makes from `rtl/`. CI therefore proves that base's
  placed netlist against release 1.9's RTL and the derivative's placed
  netlist against the RTL; the ECO's final netlist is proved against the RTL
  only by the sign-off's equivalence checks (`equiv`, `rtl`).
* `eco/backgrounds.tcl` finds its nets by query in release 1.9's netlist and
  stops where that netlist differs from what it expects (one buffer chain a
  bit, reaching that bit's two commit registers alone). It serves that base
  only.
* `make clock-check` reads the sign-off's parasitics from
  `build/signoff/LEVEL` and does not check that they belong to the final
  layout. In the working build it read those of release 1.9.1's layout
  against the ECO layout (1.535 ns, where run 076 read 1.536 ns).
* The own equivalence proof of the ECO's final netlist (`make equivalence
  NETLIST=build/flow/final.v`) ends without an answer (exit 2): the 110
  spare flops and the clock gates' copies have no partner in the reference
  (run record 043). The own proofs run on placed netlists, before the spares
  and the copies are added; the final netlist rests on the sign-off's
  `equiv` and `rtl` checks.

## Release 1.9.2

Release 1.9.2 is commit 7e533fb. From a clean clone of commit 1c174df with
an empty `build/`, `make signoff` (run 076) built the 2.2:1 base and its
ECO, the derivative and the views of both outlines, and ran the sign-off of
the three configurations and the own checks of both levels; the clone was
then brought to 7e533fb, whose one change is a fault's needs, and the
release runs of the 2.2:1 configurations ran there (runs 077 and 078), all
recorded in
[runs/044_release.rst](runs/044_release.rst); the ECO is in
[runs/043_backgrounds_eco.rst](runs/043_backgrounds_eco.rst). Changed since
release 1.9.1 (commit 5d8c1b6):

* layout of the 2.2:1 outline: release 1.9's routed database, rebuilt from
  release 1.9's RTL (`eco/base_rtl.patch` on a copy of `rtl/`) with release
  1.9's flow settings, and the backgrounds' change laid in by
  `eco/backgrounds.tcl` (`make backgrounds`): six registers, their load
  multiplexers, the load enable and two inverters, 17 cells, with no cell of
  the base moved. Its own checks read release 1.9's figures again: insertion
  1.536 ns, six spare groups without a trunk net, 33,370 placed instances
  without the spares.
* flow: the settings that release 1.9.1 changed are now set in each outline
  description (`HOLD_ROUND`, `SMALL_LEAF_PINS`, `SELECT_HOLD_IN_FLOW` and the
  setup aim); the derivative keeps release 1.9.1's, and its layout differs
  from release 1.9.1's only in the names of its 17 hold-round buffers.
* configuration and CI: `[frozen]` on both grades of the 2.2:1 layout
  against its base, the spare fault's ceiling at the new count; CI proves
  the placed base netlist against release 1.9's RTL and the placed
  derivative netlist against the RTL.
* documents: run records 043 and 044, the specification's layout sections
  and the integration notes' section Release 1.9.2.

RTL and bench are release 1.9.1's. The constraints differ only where the
flow reads them: the 2.2:1 base's flow times the select data check's hold,
as release 1.9's did.

| figure | release 1.9.1 (runs 070 to 072) | 2.2:1, 140 MHz (run 076) | 2.2:1, 175 MHz (run 076) | 1.5:1, 140 MHz (run 076) |
|---|---|---|---|---|
| placed instances | 34,613; 33,405 | 34,486 | one layout | 33,405 |
| largest pix_clk register insertion | 1.633; 1.819 ns | 1.536 ns | the same | 1.819 ns |
| spare groups without a trunk net | 9; 5 | 6 | the same | 5 |
| setup, func, slow | +1.237; +0.144; +1.466 ns | +1.175 ns | +0.216 ns | +1.466 ns |
| hold, fast | +0.107; +0.105 ns | +0.122 ns | +0.122 ns | +0.105 ns |
| clock network at the workload | 6.67; 8.32; 6.56 mW | 6.83 mW | 8.51 mW | 6.56 mW |
| clock skew; port skew | 0.170; 0.074 ns; derivative 0.244; 0.048 ns | 0.147; 0.075 ns | the same | 0.244; 0.048 ns |

## Release 1.9.1

Release 1.9.1 is commit 5d8c1b6. From a clean clone of commit b931542 with
an empty `build/`, `make signoff` (run 069) built both outlines and their
views and ran the sign-off of the three configurations and the own checks of
both levels; the clone was then checked out at 5d8c1b6, whose one change is
a fault's command, and `signoff run ... --release` ran for each
configuration (runs 070 to 072). All are recorded in [runs/042_release.rst](runs/042_release.rst),
and the layout trials in [runs/041_backgrounds.rst](runs/041_backgrounds.rst).
Changed since release 1.9 (commit ce6c80c):

* RTL: the self-test controller copies the backgrounds at the capture edge
  *C*, and the commit takes them from that copy, so a ring reset after edge
  *C* + 1 changes neither the run nor `test_status` bits 21:16 (commit
  872e0e7). Nothing else changed.
* tests: four bench trials of a start of background 0x01 with a ring reset
  of the minimum length after *C* + 1 and after *C* + 2, which fail on
  release 1.9's RTL; `make bound-check` requires the held-copy bound on
  every ring register that the pixel side captures; the two survivor proofs
  on the controller hold its new register.
* constraints and flow: the held-copy bound on the backgrounds' reset pins;
  in the flow, the select data check without its hold, which sign-off keeps;
  the derivative's stages redone when the shared constraints change; a hold
  round on OpenROAD's extraction of the repaired routes in place of the
  routed repair's hold pass; a setup aim of 0.10 ns after the tree and on
  global routes; buf_2 leaves for clusters of four clock pins or fewer.
* configuration: the backgrounds' crossing reason, the fault
  `held_copy_bound_without_backgrounds`, and the spare fault's ceiling held
  at the new layout's count.
* documents: the interface description's and specification's sections
  Memory self-test (the backgrounds captured at *C*, a request captured at
  *D*, the fit that does not wait after an overrun frame), the ring packet,
  register and coefficient store details, the integration notes' section
  Release 1.9.1, run records 041 and 042.

The mend went into both outlines by a new layout run from `make`; no ECO
script or patch was made for it.

| figure | release 1.9 (runs 058 to 060) | 2.2:1, 140 MHz (run 070) | 2.2:1, 175 MHz (run 071) | 1.5:1, 140 MHz (run 072) |
|---|---|---|---|---|
| placed instances | 34,469; 33,220 | 34,613 | one layout | 33,405 |
| synthesis cells | 25,357 | 25,419 | | the same netlist |
| setup, func, slow | +1.175; +0.216; +1.058 ns | +1.237 ns | +0.144 ns | +1.466 ns |
| hold, fast | +0.122; +0.126 ns | +0.107 ns | +0.107 ns | +0.105 ns |
| clock network at the workload | 6.83; 8.52; 6.85 mW | 6.67 mW | 8.32 mW | 6.56 mW |
| clock skew; port skew | 0.147; 0.075 ns; derivative 0.248; 0.148 ns | 0.170; 0.074 ns | the same | 0.244; 0.048 ns |

## Release 1.9

Release 1.9 is commit ce6c80c. From a clean clone of it with an empty
`build/`, `make signoff` (run 057) built both outlines and their views and
ran the sign-off of the three configurations and the own checks of both
levels, and `signoff run ... --release` ran for each configuration (runs
058 to 060). All are recorded in [runs/040_release.rst](runs/040_release.rst).
Changed since release 1.8 (commit f2840c5):

* RTL: the controller `memory_test`, a port unit and a compare unit beside
  each stack, the SRAM wrappers' test ports, register 0x09, items 0x6A and
  0x6B, identity 0x03, the front end's two new outputs;
* tests: the bench's self-test cases and its model of the macros with
  fault injection, `make idle-check` and its release 1.8 copies in
  `tests/cases`, `make select-check`, the refusal proof on the new ring
  slice, the scan check by clock edge, the bench test for the power of a
  run, formal checks of the two new control survivors;
* constraints and flow: the select's data checks, the derivative's flow at
  140 MHz, the test clock pins off the tree and joined after it, SRAM input
  buffers shared by the pins of one net, the select registers one place
  before a chain's end, regions for the self-test, the clock report from
  the falling edge;
* configuration: the macros' model from the bench, the power workload as a
  variable, the raised placed-instance goals, the self-test's crossings,
  three new faults (`select_on_rising_edge`,
  `falling_edge_flop_inside_a_chain`, `idle_check_on_a_raised_select`);
* documents: the specification's section Memory self-test, the interface
  description's section Memory self-test and its rows in "Where requests
  meet", review cases P1 to P5 and Q1 to Q7, the integration notes'
  sections Release 1.9 and Memory self-test, run records 036 to 040.

## Release 1.8

Release 1.8 is commit f2840c5. From a clean clone of it with an empty
`build/`, `make signoff` (run 047) built both outlines and their views and
ran the sign-off of the three configurations and the own checks of both
levels, and `signoff run ... --release` ran for each configuration (runs
048 to 050). All are recorded in [runs/035_release.rst](runs/035_release.rst).
Changed since release 1.7 (commit 762ce6f):

* RTL: ECO 2 folded in; the status clear on the ring side's decode flop
  `rb_index_status`; the refusal without its redundant term;
* tests: the locked bench of release 1.7, the ring slice proof, `make
  status-clear-check`, `make fold-cone-check`;
* flow: one set of scripts for two outlines (`flow/levels`, `make
  LEVEL=kasungu_ate_ar15`), the SRAM clock driver released for its
  legalization, spare groups held clear of the port registers and rows out
  of reach blocked;
* the derivative: its outline, frozen pin plan, density and repair aims, its
  configuration with the new locked limits, its views and abstract digest;
* configuration and checks: three configurations in `make signoff`, faults
  of each level's checks on the other's bounds, own checks by level, CI with
  the derivative's lock, design, layout through global placement, early
  sign-off and placed checks; ECO 2's patches, steps and configurations
  left main;
* documents: the specification's sections Status and Derivative on a 1.5:1
  outline, the interface description's status and reset boundaries, review
  cases M1 to M5 and N1 to N9, the integration notes' sections Release 1.8
  and The 1.5:1 derivative, run records 031 to 035.

| figure | release 1.7 (runs 037, 038) | 2.2:1, 140 MHz (run 048) | 2.2:1, 175 MHz (run 049) | 1.5:1, 140 MHz (run 050) |
|---|---|---|---|---|
| placed instances | 32,535 | 32,450 | one layout | 32,393 |
| synthesis cells; registers | 24,468; 4,397 | 24,444; 4,398 | | the same netlist |
| setup, func, slow | +1.595; +0.167 ns | +1.711 ns | +0.283 ns | +1.523 ns |
| setup, shift, slow | +2.880 ns | +2.970 ns | +2.970 ns | +2.482 ns |
| hold, fast | +0.128 ns | +0.138 ns | +0.138 ns | +0.118 ns |
| clock skew; port skew | 0.159; 0.078 ns | 0.159; 0.095 ns | the same | 0.192; 0.066 ns |
| pix_clk register insertion, slow (views) | 1.335 to 1.493 ns | 1.509 to 1.675 ns | the same | 1.434 to 1.595 ns |
| power at the workload; clock network | 53.47, 6.68; 65.79, 8.32 mW | 53.52; 6.79 mW | 65.85; 8.46 mW | 52.20; 6.69 mW |
| power: SRAMs, flops, clock, logic | | 25.7, 15.1, 6.8, 5.9 mW | 31.7, 18.5, 8.5, 7.2 mW | 25.7, 14.9, 6.7, 4.9 mW |
| cell area; wire length | 550,933 µm²; 2,249 mm | 548,018 µm²; 2,245 mm | | 556,974 µm²; 2,240 mm |
| static IR drop | 0.14%; 0.17% | 0.13% | 0.17% | 0.15% |
| coverage, lines and branches | 99.8%, 98.4% | 99.8%, 98.4% | the same | the same |
| mutants, all and control | 30/30, 14/20 | 30/30, 14/20 | the same | the same |


## Release 1.7

Release 1.7 is commit 762ce6f. From a clean clone of it with an empty
`build/`, `make signoff` (run 036) built release 1.6's layout byte for byte
(`final.def` digest 19555f35), the ECO on it and the views of both, and ran
the sign-off and the own checks of release 1.6's two configurations and the
ECO's two. `signoff run ... --release` ran for each ECO configuration (runs
037 and 038). All three are recorded in
[runs/030_release.rst](runs/030_release.rst), and the ECO's trials in
[runs/029_eco2.rst](runs/029_eco2.rst). The ECO's patches, steps,
configurations and make targets named below are on commit 762ce6f; release
1.8 took the change into the RTL and left them. Changed since release 1.6
(commit 7044a15):

* function: a read-back of item 0x66 (`pixel_status`) clears the bits it
  returns at its capture edge, an `rb_index` write while such a read-back
  or a restart to it is busy is refused with `error`, and `identity` bits
  7:0 read 0x02 (`eco/rtl.patch`; `rtl/` stays at release 1.6);
* testbench: the model, the exactly-once scoreboard and the directed cases
  of the change, and better tests of the six old survivors
  (`eco/tb.patch`; `tb/` stays at release 1.6), with three new formal
  checks of mutants;
* layout: the ECO's steps in `eco/layout.mk` on release 1.6's final
  database, 34 spares used and 80 nets rerouted, the masks of Metal1 to
  Metal5 and Via1 to Via4 changed and no other;
* configuration and checks: `signoff/kasungu_ate_eco2.toml` and
  `signoff/kasungu_ate_eco2_175.toml` with the locked limits, a `[frozen]`
  table, the release 1.7 goals and faults; `make eco2-checks`,
  `make eco2-cone-check`, `make eco2-wiring-check`, `make eco2-spare-check`,
  `make eco2-picture`; CI runs the ECO's sources, bench, mutants, coverage,
  synthesis, equivalence and cone check;
* documents: the specification's sections Status and ECO 2, the interface
  description's Pixel status and new rows, review cases J1 to J5 and L1 to
  L5, the integration notes' section Release 1.7, run records 029 and 030.

| figure | release 1.6 (runs 033, 034) | release 1.7, 140 MHz (run 037) | release 1.7, 175 MHz (run 038) |
|---|---|---|---|
| placed instances; cells added, removed, moved, resized | 32,535 | 32,535; 0, 0, 0, 0 | one layout |
| spares used; nets rerouted | none | 34 in 6 groups; 80 | |
| setup, func, slow | +1.596; +0.168 ns | +1.595 ns | +0.167 ns |
| setup, shift, slow | +2.880 ns | +2.880 ns | +2.880 ns |
| hold, fast | +0.127 ns | +0.128 ns | +0.128 ns |
| worst path through the change, setup at slow (run 035, `scripts/eco_paths.tcl`) | | +3.095 ns (read-back index crossing into the status) | +1.667 ns |
| clock skew; port skew | 0.159; 0.078 ns | 0.159; 0.078 ns | 0.159; 0.078 ns |
| power at the workload; clock network | 53.51, 6.68; 65.87, 8.32 mW | 53.47; 6.68 mW | 65.79; 8.32 mW |
| static IR drop | 0.14%; 0.17% | 0.14% | 0.17% |
| wire length | 2,243 mm | 2,249 mm | |
| coverage, lines and branches | 99.3%, 97.9% | 99.8%, 98.4% | the same |
| mutants, all and control | 30/30, 14/20 | 30/30, 14/20 | the same |

## Release 1.6

Release 1.6 is commit 7044a15. From a clean clone of it with an empty
`build/`, `make signoff` (run 032) and `signoff run ... --release` for each
configuration (runs 033 and 034) were run, and all three are recorded in
[runs/028_release.rst](runs/028_release.rst) with the two release
candidates before it. Changed since release 1.5 (commit cf7b94b):

* layout: spare groups added after global placement and the scan stitch
  (`flow/spare_cells.tcl`), with a reset tap in each group on the pixel
  reset network, and held in place from the stage after the clock tree;
* constraints and configuration: shift mode with `scan_en` and `scan_mode`
  free, their budgets on both clocks, a 40 ns bound from either to each
  clock's flops, a shift-mode crossing entry for the reset bypass, and the
  placed-instance goals of both grades at 33,374;
* checks: `make spare-check` with its fault and `make spare-clock-check`,
  the scan check listing the spare flops apart, the views check with the
  shift mode's free test controls, `make spare-picture`;
* documents: the specification's sections Spare cells and Test-control
  timing, review rows H1 to H5 and K1 to K7, the integration notes' sections
  Release 1.6 and Spare cells, and run records 027 and 028.

The RTL and the testbench did not change.

| figure | release 1.5 (runs 025, 026) | release 1.6, 140 MHz (run 033) | release 1.6, 175 MHz (run 034) |
|---|---|---|---|
| placed instances | 31,620 | 32,535 (31,420 without spares) | one layout |
| spare groups; spare cells and taps | none | 55; 1,100 | |
| setup, func, slow | +1.613; +0.185 ns | +1.596 ns | +0.168 ns |
| setup, shift, slow | +2.945 ns (controls held) | +2.880 ns (controls free) | +2.880 ns |
| hold, fast | +0.125 ns | +0.127 ns | +0.127 ns |
| clock skew (sign-off) | 0.113 ns | 0.159 ns | 0.159 ns |
| port skew, pix_clk | 0.043 ns | 0.078 ns | 0.078 ns |
| clock slew | 57 ps | 57 ps | 57 ps |
| cell area | 536,734 µm² | 550,933 µm² | |
| wire length | 2,285 mm | 2,243 mm | |
| power at the workload | 53.77; 66.19 mW | 53.51 mW | 65.87 mW |
| power: SRAMs, flops, clock, logic | | 25.7, 15.1, 6.7, 6.1 mW | 31.7, 18.5, 8.3, 7.4 mW |
| static IR drop | 0.13%; 0.16% | 0.14% | 0.17% |
| coverage, lines and branches | 99.3%, 97.9% | 99.3%, 97.9% | the same |
| mutants, all and control | 30/30, 14/20 | 30/30, 14/20 | the same |

Release 1.6's own targets, as sign-off goals of each configuration where the
command measures the figure and own checks where it does not (runs 033 and
034, commit 7044a15):

| release 1.6 target | release 1.5 (runs 025, 026) | release 1.6 (runs 033, 034) | source |
|---|---|---|---|
| setup at slow, func, 175 MHz at least +0.05 ns; 140 MHz at least +0.90 ns | +0.185; +1.613 ns | +0.168; +1.596 ns | sign-off goals |
| setup at slow, shift, with the test controls' changes and capture, at least +2.0 ns; hold at fast, both modes and grades, at least +0.10 ns | +2.945 (controls held); +0.125 ns | +2.880; +0.127 ns | sign-off goals |
| power at the workload at 175 MHz at most 72.0 mW, clock network 8.8 mW | 66.19; 8.71 mW | 65.87; 8.32 mW | sign-off goals, 175 MHz |
| power at the workload at 140 MHz at most 58.0 mW, clock network 7.0 mW | 53.77; 6.98 mW | 53.51; 6.68 mW | sign-off goals, 140 MHz |
| sign-off clock skew at most 0.2 ns, port skew at most 0.1 ns | 0.113; 0.043 ns | 0.159; 0.078 ns | sign-off goals, both |
| static IR drop at most 3% a rail, both grades | 0.13%; 0.16% | 0.14%; 0.17% | sign-off limit |
| placed instances without spares at most 32,076; with spares at most 32,076 plus the specification's spare count (1,298) | 31,620 | 31,420; 32,535 of 33,374 | `make spare-check`; sign-off goals, both |
| spare cells: the specification's groups, mix, ties (at most 8 pins) and 150 µm reach, at most 4% of the cell area | none | 55 groups on 59 grid points, worst cell 126.6 µm from a group, at most 8 pins a tie, 3.17% | `make spare-check` |
| a reset driver with a free pin within 150 µm of every group | | every group, through its own reset tap | `make spare-check` |
| an ungated pix_clk trunk net with a free pin within 150 µm of every group | | **51 of 55 groups, not met** (four at 160 to 290 µm) | `make spare-clock-check`, `signoff/pending` |
| abstract LEF, pin plan and outline equal to release 1.5's in size, pins, layers and obstructions, ANTENNA statements aside | | equal | `make lef-check`, `make views-check` |
| largest pix_clk register insertion at slow at most 1.5 ns (release 1.4's target) | 1.530 ns | **1.532 ns, not met** | `make clock-check`, `signoff/pending` |

Instances are the standard cells of the layout, ties, antenna diodes and
clock and repair buffers included, with fill cells and the eight SRAMs left
out, as the sign-off and `make target-check` count them.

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
starting utilization and about 2.2:1 is fixed in the 2.2:1 level's outline
description (`flow/levels/kasungu_ate.mk`): core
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
could not close (run record 022). Release 1.6 did not change it either.

Release 1.8 took ECO 2's RTL patch into `rtl/` as released (commit cfcd66e)
and made two changes (commit cf8f1ea), whose reasons are review case L3 of
release 1.7 and the weakness it listed (a ring reset's clear of the
read-back index passing through 0x66), the drawn mutant that the sign-off
proved equivalent (the refusal's redundant term), and review case M4. The
ports, items, latencies and flags did not change, and the locked bench of
release 1.7 passes unchanged.

Release 1.9 adds the memory self-test to the RTL (commit 0949d8e), as the
release asked. Three changes followed it before the testbench was done,
from findings of the RTL's designer and the review (cases Q2, Q3 and Q7):
the request committed three cycles after its capture, the results cleared at
that commit, and the select registers without a reset of their own (commits
0949d8e and 96366a3). A fourth, the compare units and select registers on
their port unit's gate (commit 6f5935c), came from the power table of the
2.2:1 layout, whose clock network read 7.075 mW against 7.0 mW with four
always-on self-test sinks on the tree beside the stacks. The ports and the
function of release 1.8 did not change, which `make idle-check` proves with
no run started.

Release 1.9.1 changes the self-test controller (commit 872e0e7). The reason
is a failing case against the interface description, section Memory
self-test: a ring reset falling after edge *C* + 1 changed the run's
backgrounds, which four new bench trials show on release 1.9's RTL. The
ports and the function of release 1.9 did not change otherwise, and `make
idle-check` still proves the block equal to release 1.8 with no run
started.

Release 1.9.2 changes no RTL: it carries release 1.9.1's change onto release
1.9's 2.2:1 layout as an ECO.

## Building

The project needs the `signoff` command (the sign-off; only `SIGNOFF PASS`
is signed off), the synthesis, place and route, simulation and equivalence
tools described in [tools/README.rst](tools/README.rst), and the open tools
installed on the machine: OpenROAD-flow-scripts with the `ihp-sg13g2`
platform, OpenROAD, OpenSTA, KLayout, Yosys with SymbiYosys and z3, and
Verilator. The kit is `ihp-sg13g2` in `$PDK_ROOT`.

The layout targets take `LEVEL=kasungu_ate` (the default, the 2.2:1 outline,
built in `build/`) or `LEVEL=kasungu_ate_ar15` (the 1.5:1 derivative, built
in `build/ar15/`). The derivative lays out the netlist of `build/synth`. The
2.2:1 outline lays out release 1.9's netlist, synthesized in `build/base`,
and its finishing stage lays the backgrounds' ECO into that routed database
(`eco/backgrounds.mk`).

| command | result |
|---|---|
| `bash .ci/run` | the test command: locked limits, bench, coverage and mutants, the derivative's lock and design, synthesis and both outlines through global placement with their checks, the status-clear check, both grades' bounds, the idle self-test check, the select check, equivalence of the placed base netlist with release 1.9's RTL and of the placed derivative netlist with the RTL, early sign-off of all three configurations, own checks on both placed designs, worst-case fit time, formal mutant checks |
| `make synth` | netlist in `build/synth` |
| `make [LEVEL=...] layout` | floorplan and global placement with scan stitched, pictures |
| `make [LEVEL=...] gds` | clock tree, routing, repair, the hold round where the level has one, fill and GDS (`final.def`, `final.gds`, `final.v`); for the 2.2:1 outline the base as `base_final.*` and the ECO on it |
| `make backgrounds` | the 2.2:1 outline's ECO on its base's routed database, the hold round, fill and GDS |
| `make base-equivalence [BASE_NETLIST=...]` | proves a netlist of the 2.2:1 base equal to release 1.9's RTL |
| `make [LEVEL=...] pin-plan` | the level's pin plan, written from its outline description |
| `make [LEVEL=...] floorplan-check` | a stage's floorplan and scan targets alone |
| `make equivalence NETLIST=...` | proves a netlist equal to the RTL |
| `make [LEVEL=...] checks` | the own checks of the level: with the 2.2:1 level also the RTL and netlist checks (`make status-clear-check`, `make idle-check`, `make select-check`, `make fold-cone-check`, `make bound-check`, `make fit-time`, `make mutant-proofs`) |
| `make status-clear-check [CLEAR_NETLIST=...]` | the pixel status registers depend on one `ring_clk` register, the decode flop |
| `make fold-cone-check` | release 1.7's patched synthesis against the RTL's; only the fix's cones may differ |
| `make idle-check`, `make idle-check-bad` | with no self-test run started, the outputs and the SRAMs' functional pins are release 1.8's and the test selects stay 0; each proof on a bad change |
| `make select-check [SELECT_NETLIST=...]` | the data checks of the 16 SRAM test selects at both grades |
| `signoff run signoff/NAME.toml --only power,ir -D power_run=+test=memory_power --out DIR` | the sign-off's power and static IR drop during a self-test run |
| `make [LEVEL=...] spare-check`, `make [LEVEL=...] spare-clock-check` | the spare groups of the final layout against the specification, and the clock item apart |
| `make [LEVEL=...] views` | GDS, abstract LEF, netlist, SPEF per corner, Liberty per grade and corner, SDC per mode and grade |
| `make [LEVEL=...] views-report` | pin map, port slack and clock insertion of the views for each grade and corner |
| `make [LEVEL=...] clock-report [CLOCK_STAGE=...] [CLOCK_SPEF_DIR=...]` | clock tree cells by level, insertion and slew at slow and fast |
| `make power-table [POWER_FROM=...]` | the sign-off's power at the workload by unit and class, clock gates and tree |
| `make unit-picture congestion-picture clock-picture spare-picture` | placement by unit, global-route usage, clock trees and spare groups in the level's `flow/pictures` |
| `make register-report`, `make unit-cells` | registers that synthesis would drop as redundant, and cells and area by unit |
| `make signoff` | every stage from a clean checkout, both outlines and their views, the full sign-off of the three configurations side by side, and the own checks of both levels |

`build/` may be a link to a cache folder. Every stage keeps a stamp of its
inputs' content and is redone only when that changes. Run records are in
[runs/](runs/index.rst).
