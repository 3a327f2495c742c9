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

![routed layout](runs/pictures/006_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review of the plan is
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip
team are [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures come from the release run of release 1.0 (run 008, `signoff run
--release` on a clean clone of commit 7f86ace), recorded in
[runs/006_release.rst](runs/006_release.rst) and
[runs/signoff.csv](runs/signoff.csv), unless the source column says
otherwise. Its layout is that of run 006, byte for byte.

| target | specification | measured | source |
|---|---|---|---|
| clock | 140 MHz (7.142 ns) at slow_1p08V_125C | setup +0.800 ns (func), +2.517 ns (shift) | sign-off, extracted, 5% OCV |
| hold | no violation at any corner | +0.083 ns (fast corner) | sign-off |
| throughput | 2 pixels a cycle | 2.0 (`bench_pixels_per_cycle`) | bench, workload run |
| fit time | at most 9,000 cycles | 2,855 in the sustained run; worst case 3,590 at 8 segments, 5,374 at 12, 7,158 at 16 | bench; fit-engine unit test (run 001) |
| pixel to flag latency | fixed, at most 8 cycles | exactly 8 for every beat | bench and `make target-check` |
| directed one-bin moments | bit-exact | count 32,768 and sum 8,556,412,928 exact | bench, `one_bin` run |
| size | about 30,000 placed instances | 40,782 placed instances, 32,496 synthesis cells | sign-off; see run 001 for why |
| SEGMENTS | 8 to 16, nearest the size | 8 | run 001 |
| outline | 53% at about 2.2:1, fixed at RTL freeze | core 2,220.96 x 1,013.04 µm, die 2,241.12 x 1,035.72 µm (2,321,173 µm², goal at most 2,321,200), 56.7% routed | flow, sign-off |
| SRAMs | eight two-port | 4 x 256x16, 4 x 256x32, in two 2 x 2 stacks | layout |
| routing layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5, nothing on TopMetal2 | sign-off routing, `make tm2-check` |
| static IR drop | at most 3% per rail | 0.22% (VDD), 0.26% (VSS) at 64.9 mW | sign-off |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean | sign-off; the extra rules, which a release of over 10,000 cells leaves out, gave 0 markers in runs 006 and 007 |
| scan | full scan, seven balanced pix_clk chains and one ring_clk chain | 679 to 684 flops (0.7%), 205 on ring_clk; every chain shifts | `make scan-check` on the final netlist |
| coverage | 90% of lines and branches | 99.0% lines, 97.9% branches | sign-off |
| mutants | 26 of 30 all, 14 of 20 control | 30 of 30, **13 of 20 control** | sign-off (open) |

## Status

The design is **not signed off**. The release run (run 008) passed every
check of the sign-off command but one, the control mutants (13 of 20 against
a bar of 14), which a release run cannot leave on the pending list. The full
run of `make signoff` on the same commit (run 007) ended `SIGNOFF OPEN` with
only that item open, and the own checks passed.

Closed:

* the full RTL at full size, the reference model and the self-checking
  testbench (twelve runs), the design review cases R1 to R10, S1 to S4 and
  S1a, each with its covering run;
* the configuration capture under a ring reset: a capture is committed three
  `pix_clk` cycles late and dropped if the ring reset is seen first, swept in
  every cycle around a capture by the `reset_ring` run;
* registers: every register that synthesis would drop as redundant was removed
  from the RTL or is kept for a stated reason (`make register-report`, run
  record 005);
* constraints by mode (`func`, `shift`) with written reasons for every
  exception, and the crossings listed with their schemes;
* the layout flow from synthesis to GDS on the frozen floorplan, with the
  designed clock tree, power grid, scan stitch and a repair stage on the
  routed database;
* every sign-off check but the control mutants, in both modes at every corner;
* the project's own checks (`make checks`), each seen to fail on a bad input:
  scan shift through every chain of the final netlist, no unknown control
  output after reset on the RTL, the synthesized and the final netlist,
  TopMetal2 spacing (TM2.bR), SEGMENTS, instance count and latency, and the
  formal checks of four control mutants;
* the hand-off views (`make views`) of both modes and three corners, and their
  agreement check.

Open:

* control mutants at 13 of 20 ([signoff/pending](signoff/pending)). Three
  attempts were made (run record 005). For four survivors the command's own
  analysis stops at its fixed limits, which `patience` does not raise. Own
  formal checks stand in for them (`make mutant-proofs`, listed in the pending
  row with their results);
* the placed instance count is 40,782 against the planned 30,000. SEGMENTS is
  at its lowest allowed value; the fit engine's arithmetic (about 19,800
  synthesis cells) sets the size, and no function was cut or padded
  (run 001).

Not checked: metal density. The block draws filler cells and no metal fill,
and its density is left to the chip's fill step (integration notes, section
Metal fill and density).

Not applicable: flat timing across a hierarchy (the block is one flat level),
and a clock-path slew check of our own, because the constraints set no
`set_max_transition -clock_path` (the command's clock slew is 89 ps).

Known weaknesses, found by reasoning and not by a failing test:

* No test models metastability. A toggle and the other domain's reset
  synchronizer that resolve a cycle apart could break the "clear before
  toggle" ordering for one cycle; the clear then follows and restores the
  crossing ends.
* Simulation has no delays, so the configuration bits that a ring reset
  clears at slightly different times are covered by reasoning only.
* Nothing but the reset bypass and ordinary traffic is simulated with
  `scan_mode` at 1.
* The formal mutant checks rest on stated assumptions about their
  surroundings (listed in the pending row), and the check of mutant 97 did not
  finish.
* The sign-off's RTL-to-netlist check samples 200 of its 4,980 registers (the
  fit accumulator's count-times-mean products) with random runs instead of
  proving them; CI's equivalence of the placed netlist proves them.

## Release 1.0

Release 1.0 is commit 7f86ace. From a clean clone of it with an empty
`build/`, `make signoff` (run 007) and `signoff run signoff/kasungu_ate.toml
--release` (run 008) were run; both are recorded in
[runs/006_release.rst](runs/006_release.rst). The release is **not signed
off**: the release run ended `SIGNOFF FAIL` with 30 checks passed and one
failed, the control mutants at 13 of 20 against a bar of 14, because a
release allows nothing on the pending list. Every timing, layout, deck and
power check passed. A release of over 10,000 cells runs the kit's DRC
without its extra rules; run 006 and run 007 ran them, with no marker.

The layout of the release is the one of run 006, byte for byte (`final.def`
and `final.v`), since nothing that the flow reads changed between them.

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
| `make mutant-proofs` | formal checks of the four control mutants that the sign-off analysis leaves undecided (SymbiYosys) |
| `make register-report` | registers that synthesis would drop as redundant, by module |
| `make views` | GDS, abstract LEF, netlist, SPEF and Liberty per corner, SDC per mode in `build/views` |
| `make signoff` | every stage from a clean checkout, the full sign-off and the own checks |

`build/` may be a link to a cache folder. Every stage keeps a stamp of its
inputs' content and is redone only when that changes. Run records are in
[runs/](runs/index.rst).
