033 The 2.2:1 layout of the folded RTL
======================================

Release 1.8 lays the 2.2:1 block out again from the folded RTL, on the
outline, pins and flow of release 1.6. Release 1.7's layout was release
1.6's with a metal-only change, so this is the first full layout since
release 1.6. Every trial below ran the whole flow in the working build and
the sign-off's slack and electrical groups at both grades.

Trials
------

Trial a, the RTL with ECO 2 as released (commit cfcd66e), stopped at global
route::

    [WARNING DPL-0005] Overlap check failed (1).
     clkbuf_leaf_25_pix_clk (sg13g2_buf_8) overlaps clkbuf_leaf_24_pix_clk (sg13g2_buf_8)
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The overlap was already in the tree stage's database. ``flow/post_cts.tcl``
holds every tree cell in place before it adds cells, and then upsizes a weak
driver of an SRAM clock pin to a ``buf_8``. The upsized cell grew over its
neighbour, and the legalization could not move it because it was held. It
is now released for that legalization and held again after it (commit
e251114). Release 1.6's layout had met the same code without an overlap.
With that change the layout routed and read +1.501 ns at 140 MHz and +0.073
ns at 175 MHz, with a largest register insertion of 1.436 ns.

Trial b, the folded RTL with its two fixes (commit cf8f1ea) and the flow
per level: setup +1.667 and +0.239 ns, hold +0.137 ns. ``make spare-check``
failed on two items::

    reach: 31976 cells, worst rebuffer5102 at 232.4 um of 150 um: FAIL
    group outlines: widest 60.0 um of 60, tallest 49.1 um of 40: FAIL
      spare_34 spreads over 35.0 x 49.1 um

``rebuffer5102`` is one of a chain of inverters that the repair after the
tree put on the ``scan_en`` net from the pin at x = 1,440 µm to the lane 1
flag registers, through the empty north-east corner. The grid point there
had no cells within its reach at placement and got no group, so nothing
reached the inverter. ``spare_34`` stands at the lane 1 flag pins, where the
port registers are held beside the pins: its cells were put over them, and
the legalization spread them over 12 rows.

Trial c blocked every stretch of a row beyond 145 µm of all kept grid points
once the groups are in, and moved each group to the nearest spot that no
held cell takes. Reach passed (worst cell 122.9 µm from a group), but the
outlines got worse (``spare_34`` 64.3 µm tall, ``spare_37`` 61.0 µm wide):
both groups stood in crowded parts of the east half, and the legalization
moved their cells among the design's. Hold fell to +0.0999 ns.

Trial d also places each group's cells on legal sites and rows in their
final orientation and holds them before the legalization, so the design's
cells move around the group (commit 9b2a644). A first try set the
orientation after the location, which mirrors a cell about its origin, and
detailed placement stopped on 505 cells out of their rows; the order was
turned round. ``make spare-check`` passes and the layout is the one kept.

The tree's insertion
--------------------

Trial a's tree reached its registers in 1.266 to 1.438 ns (on the placement
estimate at the tree stage); trial d's in 1.536 to 1.678 ns, for a netlist
that differs by one flop and the clear's logic. The tree builder reported a
path depth of 6 to 9 in trial a and 8 to 9 in trial d: the gated branches
set the depth, and every other branch was deepened to meet the tree's skew
bound of 0.12 ns. One attempt was made on the kept layout, a skew bound of
0.15 ns, to let the shallow branches stay shallow:

=============================== =================== ====================
figure                          skew bound 0.12 ns  skew bound 0.15 ns
=============================== =================== ====================
register insertion, slow        1.557 to 1.717 ns   1.321 to 1.514 ns
tree cells                      851                 905
clock skew                      0.159 ns            0.194 ns
port skew                       0.095 ns            0.078 ns
clock network, 140 MHz          6.79 mW             7.01 mW, over 7.0
setup, 175 MHz                  +0.283 ns           +0.201 ns
=============================== =================== ====================

It missed the insertion target by 14 ps and broke the clock power target,
so the bound stays at 0.12 ns and the insertion target stays open, as it was
on releases 1.5 to 1.7 (``signoff/pending``, ``clock_insertion``).

Before and after
----------------

Sign-off figures of trial d at both grades (run 042 in the index),
against release 1.7's release runs:

============================================ ==================== ====================
figure                                       release 1.7          release 1.8 layout
============================================ ==================== ====================
setup, func, slow, 175 MHz; 140 MHz          +0.167; +1.595 ns    +0.283; +1.711 ns
setup, shift, slow                           +2.880 ns            +2.970 ns
hold, fast, both modes                       +0.128 ns            +0.138 ns
power at the workload, 175 MHz; clock        65.79; 8.32 mW       65.85; 8.46 mW
power at the workload, 140 MHz; clock        53.47; 6.68 mW       53.52; 6.79 mW
clock skew; port skew                        0.159; 0.078 ns      0.159; 0.095 ns
largest pix_clk register insertion, slow     1.532 ns             1.717 ns
static IR drop, 140 MHz; 175 MHz             0.14%; 0.17%         0.13%; 0.17%
placed instances (without spares)            32,535 (31,420)      32,450 (31,335)
spare groups with a trunk net within 150 µm  51 of 55             48 of 55
============================================ ==================== ====================

The groups without a trunk net near them are again at the die's edges and
in the north-east corner, where the tree has no trunk. The abstract equals
release 1.7's but for its ANTENNA statements (``make lef-check``).

The rest of the figures, DRC and LVS come from the whole sign-off of this
layout in run record 035.

.. image:: pictures/033_layout_small.png
