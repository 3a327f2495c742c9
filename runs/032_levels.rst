032 One flow for two outlines
=============================

Release 1.8 lays the block out on two outlines: the 2.2:1 one of every
release so far (level ``kasungu_ate``) and the 1.5:1 derivative
(``kasungu_ate_ar15``). Until now every coordinate and bound that depends on
the outline was a number in a script or a check. This run made the flow per
level before any layout of the derivative, and showed that the 2.2:1 level
comes out as before.

What moved into the outline descriptions
----------------------------------------

Each level has a description, ``flow/levels/NAME.mk``, of plain make
settings that the flow exports to its hooks and that ``flow/pin_plan.py``
reads. ``make LEVEL=NAME`` selects one; the 2.2:1 level keeps ``build/`` and
the derivative builds in ``build/ar15/``. Synthesis is shared, since both
levels lay out one netlist.

=============================== ============================= ==============================
setting                         2.2:1                         1.5:1
=============================== ============================= ==============================
frozen core (µm)                2,220.96 x 1,013.04           1,747.20 x 1,168.02
frozen die (µm)                 2,241.12 x 1,035.72           1,767.36 x 1,190.70
stack column, channel, halos    80, 140, 10 and 20 µm         the same
flag group centres (µm)         y = 285.0 and 210.0           from its own placement
ring group, ``pix_clk`` (µm)    x = 1,267.20 and 1,440.00     from its own placement
Metal4, Metal5, TopMetal1       pitch 50, 52.92, 100 µm       the same
floorplan check: aspect         2.0 to 2.6                    1.45 to 1.55
floorplan check: bank edge      0.6 of the core width         0.72 of the core width
floorplan check: utilization    45 to 60%                     45 to 60%
spare grid points               59                            55
placed-instance ceiling         32,076, goal 33,374           32,076, goal 33,286
=============================== ============================= ==============================

The strap pitches follow from the SRAM supply pins and the routing share,
not from the outline, so they stay. The Metal4 and TopMetal1 offsets count
from the core's west edge, where both outlines have their stacks at the same
x. The Metal5 offset is now derived from the core height, (H − 4.88) mod
52.92, which puts the last pair flush with the core's top edge: 2.68 µm on
the 2.2:1 core (the value it always had) and 51.82 µm on the derivative's.
The floorplan script now also stops if the die it computes differs from the
level's frozen die (FLW-0007), and the spare script if its grid differs from
the level's point count (FLW-0145). ``make spare-check`` takes the level's
die and fails on a layout of another die.

The 2.2:1 level unchanged
-------------------------

Before the rewrite, ``make synth floorplan`` was run on the unchanged
scripts and its DEF and pin plan kept. After it, from the same netlist::

    rm build/flow/floorplan.sha256; make floorplan
    cmp build/flow/floorplan.def reference/floorplan.def    -> equal (sha256 f9e4194b...85db)
    make pin-plan; cmp flow/pin_plan.csv reference/pin_plan.csv    -> equal

The DEF holds no date or version line, so the two are byte for byte the
same. The placed DEF of the old scripts, rebuilt in a scratch folder, was
also byte-equal to the new flow's.

Checks on the other level's bounds
----------------------------------

Each level's floorplan and spare checks were run with the other level's
values, and each failed:

* the 2.2:1 floorplan with the derivative's bounds: ``FAIL: aspect 2.19 is
  outside 1.45 to 1.55``;
* the derivative's floorplan with the 2.2:1 bounds: ``FAIL: aspect 1.50 is
  outside 2.0 to 2.6`` and ``FAIL: lane 0 sum banks end at 1233.23 um, past
  0.6 of the core's 1757.28 um`` (lane 1 alike);
* release 1.6's final DEF under the derivative's spare settings: ``outline:
  die 2241.12 x 1035.72 um: FAIL``.

These four now stand as sign-off faults of the two configurations
(``floorplan_on_the_derivative_bounds``, ``spares_on_the_derivative_grid``,
``floorplan_on_the_main_bounds``, ``spares_on_the_main_grid``). The spare
check's grid count and ceiling alone would not have told the levels apart on
release 1.6's layout (55 groups fit under either grid), which is why the
check also compares the die. The utilization window is the same on both
levels, so it cannot fail on the other's value; it was seen to fail on the
2.2:1 floorplan with a window of 50 to 60%.

The derivative's first floorplan
--------------------------------

``make LEVEL=kasungu_ate_ar15 floorplan place`` on the derivation of the
specification (section Floorplan of the 1.5:1 derivative), with provisional
pins scaled from the 2.2:1 ones:

* floorplan: utilization 53.0%, aspect 1.50, core 1,747.2 x 1,168.0 µm,
  the floorplan and scan targets met;
* global placement: 53.5% utilization, final overflow 0.0994 (2.2:1:
  0.0976), wire length 1,816,880 µm against 1,585,139 µm, 14.6% longer;
  chains 598, 600, 600, 596, 598, 600, 600 and 205;
* the east region is full (316,662 µm² of cells, about 54%), a third of the
  fit engine spilled into the centre band at its 30% cap, and the front end
  moved into the west column; the ``pix_clk`` registers' mean x is 1,222 µm,
  west of the north window (1,253 µm).

Run record 034 takes the derivative from here.
