034 The 1.5:1 derivative: pin plan and layout
=============================================

The derivative ``kasungu_ate_ar15`` (specification, section Derivative on a
1.5:1 outline) lays out the folded RTL's netlist on a core of 1,747.20 x
1,168.02 µm. Its flag groups, ``pix_clk`` and ring group first stood where
the 2.2:1 positions, scaled to the outline, put them. We placed it once
without unit regions, set those pins from where its units settled, froze
the plan, and then laid it out with the regions on. Every figure is from
``build/ar15``.

Placement without regions
-------------------------

``make LEVEL=kasungu_ate_ar15 UNIT_REGIONS=0 synth floorplan place`` (run
043). The 96 port registers were held at the provisional pins. Positions are
cell centres in µm, from the placed DEF:

====================== ===== ================= ==============================
unit                   named centroid (x, y)   middle 80% of its cells
                       cells                   (x; y)
====================== ===== ================= ==============================
threshold lane 0       363   1,136.5, 269.9    438 to 1,401; 109 to 477
threshold lane 1       363   1,414.6, 141.0    512 to 1,702; 41 to 225
ring slice             202   1,673.9, 873.9    1,632 to 1,737; 751 to 991
configuration receiver 121   1,597.1, 877.2    1,568 to 1,630; 784 to 965
read-back responder    39    1,670.4, 698.1    1,607 to 1,703; 661 to 733
coefficient store      777   1,531.6, 365.7    1,364 to 1,697; 236 to 485
fit engine             1,434 1,258.5, 763.4    771 to 1,548; 526 to 1,029
front end              184   205.8, 540.3      28 to 518; 257 to 656
accumulate lane 0      265   467.9, 862.6      170 to 833; 616 to 1,007
accumulate lane 1      265   526.9, 271.6      240 to 890; 187 to 504
====================== ===== ================= ==============================

The ``pix_clk`` registers average x = 1,155.7 µm and the ``ring_clk``
registers x = 1,672.2 µm. Both threshold lanes settled in the south of the
east region, lane 1 in the south-east corner and lane 0 above it. Lane 0 did
not stay together: its stage 3 registers sat at (1,342, 243), but its stages
4 to 7 spread back west as far as x = 251 µm.

*The lanes' long path into stage 3.* Without regions the front end's beat
registers of lane 0 stood 1,251 µm (Manhattan) from lane 0's stage 3 and
those of lane 1 1,620 µm from lane 1's. In the final layout, with the
regions on, they are 844 and 1,023 µm apart. The path has a full cycle, and
at sign-off its worst is +3.34 ns on lane 0 and +3.00 ns on lane 1 (trial 3).

*The fit engine's reach to the two channel mouths.* The mouths open at
x = 1,253 µm, lane 1's at y = 158 to 278 µm and lane 0's at y = 912 to
1,032 µm, 754 µm apart (600 µm on the 2.2:1 block). The fit engine settled
in the north half of the east region with a sixth of its area in the band,
227 µm from lane 0's mouth and 635 µm from lane 1's. Its read registers for
lane 1 stood in the band, cut off from lane 1's channel by bank 0, and the
placement's unrepaired timing named just these (``lane1_sum_q``,
``lane1_count_q``) as its worst endpoints.

*Congestion.* The placer's estimate without regions was the mildest of all
our placements of the derivative: the top 1% of gcells at 0.99 of the target
and the top 5% at 0.78 across and 0.83 upright. With the regions on at the
same density it read 1.98, 0.92 and 1.19.

.. image:: pictures/034_units_noregions.png

The pin plan set from it
------------------------

The flag group centres went to lane 0's and lane 1's mean y, 266.6 and
135.2 µm (the 20 flag registers of each lane, held at the provisional pins,
left out). The ``pix_clk`` sinks' mean lies west of the north window
(1,253.23 µm). With the ring group over the ring registers at x = 1,632 µm,
as first set, the main's order put ``pix_clk`` at 1,722.24 µm, 566 µm east
of its sinks. Trial 7 below moved the ring group to the window's west end,
as on the 2.2:1 block, and ``pix_clk`` to 1,357.44 µm, and that plan is the
frozen one (``flow/pin_plan_ar15.csv``).

Layout trials
-------------

Trial 0, the derivative as cut, with the 2.2:1 block's settings (run 044):
global route stopped (``GRT-0116``) with 6,937 tracks of overflow in both
channels, over and between the stacks and in the west column::

    [INFO GRT-9011] Tightest area (86.4, 360.0) (115.2, 388.8) um: 205% of what
    detailed routing can fill; 10.6% of the die is above 100%.

At a placement density of 0.60 a third of the fit engine spread along the
band at its cap and into the west column, and its wires to the channels
crossed the stacks through the 20 µm gaps.

.. image:: pictures/034_trial0_congestion.png

Trial 1, density 0.70 for the derivative: the fit engine left the west
column, the placed wire fell 8.9%, and global route ended with 5 tracks of
overflow. Setup +1.597 ns, but 33,946 placed instances against 33,286. The
repair after the tree judged the 5.714 ns target out of reach and only
resized, and the repair after global route then added 2,112 buffers.

Trial 2, the band capped at 12%: the fit engine was pushed to the channel
mouths and global route overflowed by 1,368 tracks, for 253 instances fewer.
It was dropped before detailed routing.

Trial 3, the derivative's own repair aims, −0.43 ns after the tree and
−0.38 ns on the routes, taken at the flow's 5.714 ns: its target of +0.90 ns
at 140 MHz reads −0.53 ns there, and the aims keep the 2.2:1 block's 0.10
and 0.15 ns above it. Setup +1.406 ns, 32,666 placed instances, and every
group of the sign-off that was run passed but the goals, on clock skew,
0.244 ns against 0.2 ns. The skew came from one leaf: ``clkbuf_leaf_94`` in
the band, with four front-end registers, hangs on a trunk net in lane 0's
channel across bank 1. The tree builder balanced it on a straight wire over
the SRAM, the router took it round through the channel's east mouth (2,013 µm
of wire), and its registers came in at 1.758 ns against 1.514 to 1.665 ns
for all the others.

Trials 4 to 6 moved such leaves after the tree to a net on their own side of
the SRAM. Trial 4 moved all six leaves that cross an SRAM: skew 0.226 ns,
because the moved leaves took other leaves of their trunk nets 0.04 ns
early. Trial 5 moved only a leaf that crosses alone: skew 0.211 ns and port
skew 0.117 ns. Trial 6 moved only where no register near it shifts by more
than 0.03 ns, and no leaf qualified. The tree script stayed as it was.

Trial 7, the pin plan with the ring group at the window's west end and
``pix_clk`` at 1,357.44 µm, 202 µm from its sinks' mean instead of 566 µm
(run 045). The root now stands west of the east region, and the trunk to the
band no longer crosses lane 0's stack: skew 0.192 ns, port skew 0.066 ns,
and the register insertion fell by 0.09 ns. This is the kept layout.

Before and after
----------------

================================= ================ ================ ================ ================
figure                            trial 0          trial 1          trial 3          trial 7 (kept)
================================= ================ ================ ================ ================
settings                          the 2.2:1        density 0.70     and own repair   and the frozen
                                  block's                           aims             pin plan
global route overflow             6,937, stop      5 tracks         3 tracks         8 tracks
setup, func, slow, 140 MHz                         +1.597 ns        +1.406 ns        +1.523 ns
setup, shift, slow                                 +2.123 ns        +3.110 ns        +2.482 ns
hold, fast, both modes                             +0.115 ns        +0.126 ns        +0.118 ns
clock skew; port skew                                               0.244; 0.061 ns  0.192; 0.066 ns
largest pix_clk register                                            1.758 ns         1.668 ns
insertion, slow
power at the workload; clock                                        52.36; 6.61 mW   52.20; 6.69 mW
placed instances (without spares)                  33,946 (32,829)  32,666 (31,552)  32,393 (31,299)
================================= ================ ================ ================ ================

The worst ``pix_clk`` endpoints of trial 3 were lane 0's accumulate loop
(``write_count[15]`` from ``match_a3[3]``, +1.404 ns, 5.12 ns through 21
cells) and the fit engine's multiply-accumulate unit (``product[41]`` from
``operand_a_q[5]``, +1.408 ns), launched and captured behind two copies of
the fit engine's clock gate. The worst bounded crossing (``rb_index_held``
into ``rb_hold_data``) has +3.110 ns.

Open
----

* Largest ``pix_clk`` register insertion 1.668 ns against 1.5 ns, as on the
  2.2:1 block. The trials above are the attempts: the leaf moves of trials 4
  to 6 and the root's place in trial 7. The gated branches set the depth of
  the tree, as on the 2.2:1 block.
* Spare clock reach: 52 of its 54 groups have an ungated trunk net with a free
  pin within 150 µm; ``spare_00`` (173.0 µm) and ``spare_35`` (178.1 µm) do
  not. This target is open on the 2.2:1 block too.
* The whole sign-off of the kept layout, DRC and LVS included, is in run
  record 035.

.. image:: pictures/034_derivative.png
