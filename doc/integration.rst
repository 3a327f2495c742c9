Kasungu-ATE integration notes
=============================

Kasungu-ATE is one flat hardened block in IHP SG13G2, 2241.12 µm wide and
1035.72 µm high, and the chip places four copies of it. It holds eight SRAMs
(``RM_IHPSG13_2P_256x16_c2_bm_bist`` and ``RM_IHPSG13_2P_256x32_c2_bm_bist``)
and 31,620 placed instances, which count every standard cell of the layout
(ties, antenna diodes, clock and repair buffers included) but the fill cells
and leave the SRAMs out.
Pixels come in from the west on ``pix_clk``, at 140 MHz or 175 MHz by speed
grade, flags leave to the east eight cycles later, and a node of the chip's
register ring on ``ring_clk`` (25 MHz) sits on the north edge with the
clocks, resets and scan ports. These notes give the chip team what we hand
over and what the block expects from the chip.

Unless a table says otherwise, every figure comes from run 023 (run record
022), which timed the release 1.5 layout at both grades and measured its
power, and from ``make views-report`` on its views under each grade's
functional constraints. The release runs 024 to 026 (run record 024) rebuilt
the same layout and read the same sign-off figures. The
pins are those of release 1.1, fixed by a committed plan, which is the pin
map below.

Release 1.5
-----------

Release 1.5 is one layout of the block, signed off in two speed grades. The
chip picks the grade by the clock it gives ``pix_clk``, 7.142 ns for the
140 MHz grade or 5.714 ns for the 175 MHz grade. The RTL is release 1.4's,
and the layout was built anew from synthesis on for 5.714 ns. Everything
counted in cycles is the same at both grades, and the neighbours' budgets
stay in nanoseconds, so at 175 MHz every ``pix_clk`` port path inside the
block keeps 1.428 ns less slack. For the chip team these change:

* The 175 MHz grade has functional constraints of its own
  (``constraints/func_175.sdc``, written into the views as
  ``build/views/kasungu_ate_func_175.sdc``) and timing models of its own
  (``build/views/kasungu_ate_175_<corner>.lib``). The 140 MHz grade keeps
  release 1.4's file names, and scan shift has one set of constraints for
  both grades (``kasungu_ate_shift.sdc``).
* The crossing and reset-port bounds are one ``pix_clk`` period of the
  grade, 7.142 ns or 5.714 ns, in the functional constraints, and 7.142 ns
  in scan shift at both grades (section Port budgets). A chip that runs
  ``pix_clk`` at 5.714 ns must therefore time the block with the 175 MHz
  files.
* The timing models of both grades are written anew from the new layout,
  and their values move with it, as the table shows.
* Power at the workload is 53.77 mW at 140 MHz (release 1.4: 52.46 mW) and
  66.19 mW at 175 MHz, of which the clock network takes 6.98 mW and 8.71 mW
  (section Power).
* The clock insertion delay is shorter again, by 0.13 ns at the slow corner
  and 0.04 ns at the fast one in the mean register arrival. It is the same
  at both grades, and the chip's tree must balance the block's clock ports
  against the new figures (section Clocks).
* The abstract LEF has release 1.4's size, pins, layers and obstructions,
  and ``make lef-check`` finds it equal to release 1.4's but for the ANTENNA
  statements. Those follow the routes inside the block, which changed with
  the new layout, so the chip's antenna check must read the new file.
* The GDS, netlist and SPEF are new, one set for both grades, with 31,620
  placed instances instead of 31,069.

The outline, pins, items, registers, flags, latency and port budgets are
unchanged.

================================ =================== =================== ===================
figure, slow corner              release 1.4         release 1.5,        release 1.5,
                                                     140 MHz             175 MHz
================================ =================== =================== ===================
flag outputs, setup slack        2.836 ns            2.998 ns            1.570 ns
pixel inputs, setup slack        2.380 ns            2.402 ns            0.974 ns
``pix_clk`` insertion, registers 1.486 to 1.646 ns   1.345 to 1.493 ns   1.345 to 1.493 ns
``pix_clk`` insertion, mean      1.575 ns            1.443 ns            1.443 ns
``pix_clk`` insertion, ports     1.514 to 1.599 ns   1.387 to 1.482 ns   1.387 to 1.482 ns
================================ =================== =================== ===================

Inside the block, the SRAM clocks now run further ahead of the registers to
meet the SRAM read at the faster clock. That read is the worst path of both
grades, with 1.613 ns of setup slack at 140 MHz and 0.185 ns at 175 MHz at
the slow corner.

Run 023 timed both grades and measured their power, and at 175 MHz it also
checked placement, routing, antenna rules, the supply grid and the static
IR drop. It did not run the design rule and layout-versus-schematic checks,
the equivalence check, the gate-level simulation or the testbench on this
layout. The release runs of run record 024 (runs 024 to 026) repeated the
sign-off in full on the same layout, rebuilt byte for byte from a clean
clone, and passed at both grades with DRC of all 862 rules and LVS clean.

Release 1.4
-----------

Release 1.4 has the function of release 1.3 (release 1.2 with the flag
counts) and spends less power, mostly in its clocks. Nothing changes at the
ports: every item, register, flag, latency and budget is as before, and the
layout is built from synthesis on, with the flag counts in the RTL. For the
chip team these change:

* power at the workload falls from 62.9 to 52.5 mW, of which the clock
  network from 11.4 to 6.6 mW (section Power);
* the clock insertion delay is shorter, by 0.39 ns at the slow corner and
  0.19 ns at the fast one, so the chip's tree must balance the block's clock
  ports against the new figures (section Clocks);
* the timing models have the same pins and arcs, and their values move with
  the tree, as the table shows (``make views-report`` on each release's
  views);
* the abstract LEF has release 1.3's size, pins, layers and obstructions,
  but its antenna data differ: the partial metal, cut and diffusion areas of
  the port pins follow the routes inside the block, which a layout built
  anew does not keep (``make lef-check``; the specification's target of a
  byte-for-byte equal LEF stays open), so the chip's antenna check must read
  the new file;
* the GDS, netlist and SPEF are new, with 31,069 placed instances instead
  of 32,076;
* the SDC files are the same but for the reference register of the port
  budgets, which is taken at the registers' mean clock arrival again.

================================ =================== ===================
figure, slow corner              release 1.3         release 1.4
================================ =================== ===================
flag outputs, setup slack        2.658 ns            2.836 ns
pixel inputs, setup slack        2.401 ns            2.380 ns
``pix_clk`` insertion, registers 1.886 to 2.058 ns   1.486 to 1.646 ns
``pix_clk`` insertion, mean      1.960 ns            1.575 ns
``pix_clk`` insertion, ports     1.908 to 1.996 ns   1.514 to 1.599 ns
================================ =================== ===================

Inside the block, the registers that seldom load (the coefficient store, the
configuration copy, the flag counts, the read-back holding register and the
engine's SRAM write registers) now sit behind clock gates, and the gates of
the fit engine, the accumulate lanes and lane 0's bank select are copied to
the clusters of their registers. Scan shifts through every gate on
``scan_en``, as before.

Views
-----

``make views`` writes every view into ``build/views`` from the final layout
and ends with ``make views-check``. ``VIEWS_FROM=DIR`` takes the final files
(``final.odb``, ``final.def``, ``final.gds``, ``final.v``) from a copy, which
we use when the flow may be running again. A view is written again only when
the content of its inputs changes, and ``make signoff`` builds the views too.

================================= =========================================================================
file                              contents
================================= =========================================================================
``kasungu_ate.gds``               final GDS with the SRAM and cell layouts merged, pins on metal
``kasungu_ate.lef``               abstract with size, signal pins, ``VDD`` and ``VSS`` on TopMetal1,
                                  antenna data, obstructions on Metal1 to TopMetal1 over the whole die
``kasungu_ate.v``                 final netlist, without supply connections, fill or antenna diodes
``kasungu_ate_<corner>.spef``     extracted parasitics of the whole block, for flat timing
``kasungu_ate_<corner>.lib``      timing model of the block as one cell, functional mode, 140 MHz grade
``kasungu_ate_175_<corner>.lib``  the same for the 175 MHz grade
``kasungu_ate_func.sdc``          functional constraints of the 140 MHz grade, from ``constraints/func.sdc``
                                  (``scan_en`` and ``scan_mode`` held at 0)
``kasungu_ate_func_175.sdc``      functional constraints of the 175 MHz grade, from
                                  ``constraints/func_175.sdc`` (``scan_en`` and ``scan_mode`` held at 0)
``kasungu_ate_shift.sdc``         scan shift constraints (``scan_en`` and ``scan_mode`` held at 1,
                                  both clocks at 40 ns)
================================= =========================================================================

The views are for three corners.

==================== ========================== ===================================== ====================
corner               cells                      SRAMs (the kit's Liberty)             wires
==================== ========================== ===================================== ====================
``slow_1p08V_125C``  slow, 1.08 V, 125 °C       slow, 1.08 V, 125 °C                  max RC
``typ_1p20V_25C``    typical, 1.20 V, 25 °C     typical, 1.20 V, 25 °C                nominal
``fast_1p32V_m40C``  fast, 1.32 V, -40 °C       fast, 1.32 V, -55 °C                  min RC
==================== ========================== ===================================== ====================

The kit has no fast SRAM view at -40 °C, so the -55 °C one is used, as in the
block's flow and sign-off. Extraction uses the platform's RC rules. The
typical SPEF is the nominal extraction, and the slow and fast SPEFs are the
same file with the capacitance unit set to 1.12 pF and 0.88 pF, which is how
sign-off reads max RC and min RC on IHP. Resistance is the same at all three
corners.

The three SDC files are the block's own constraints resolved to plain SDC at
the slow corner. The procedures that place the port budgets are gone, and every
budget names the register clock pin that it counts from
(``-reference_pin``). For flat timing of the chip, prefix the pin names with
the instance path of each copy.

Each timing model is written in a session that has only its own corner's
Liberty and SPEF loaded, because with several corners in one session the
fast model would get the slow corner's clock-to-output and hide hold misses
at the chip. Each grade's models are written from its own functional
constraints without the ``set_driving_cell`` lines, since the writer would
otherwise count the slow-corner buffer into every arc. Clocks are propagated and the source
latency is zero, so the block's clock trees are in the models as
``min_clock_tree_path`` and ``max_clock_tree_path``, tables against the slew
at the clock port.

``make views-check`` fails unless all of these hold.

* The LEF pins and the netlist ports agree in name and direction, and so do
  the pins of all six Liberty files and the ports of all three SPEF files.
* Every LEF pin is one shape on the edge, layer and position that the pin
  plan gives it.
* ``VDD`` and ``VSS`` lie on TopMetal1 only, and the LEF size equals the die
  of the final DEF.
* In each SDC file, every signal pin of the LEF carries a clock, an input or
  output delay for both max and min, or a ``set_case_analysis``.
* Each SDC file holds ``scan_en`` and ``scan_mode`` at the values of its mode.
* All three SDC files create the same clocks on the same ports.

A missing file or an SDC line that the check cannot read fails it too.
``VIEWS_CHECKED=DIR`` checks another set of views. A set under
``build/checks`` that does not exist yet is first made as a copy of
``build/views``, so a single changed file can be checked, for example::

  make build/checks/views VIEWS_CHECKED=build/checks/views
  sed -i '/^set_input_delay .* -min .*{ring_in_data\[3\]}/d' build/checks/views/kasungu_ate_func.sdc
  make views-check VIEWS_CHECKED=build/checks/views

The LEF's antenna data of the signal pins, summed over the layers of each
pin, by group (run 024's ``kasungu_ate.lef``, µm²). Outputs give the
diffusion area of the cell that drives the pin, inputs the gate area that
the pin reaches, and every pin gives the metal area of its route up to the
first cell inside. The chip's antenna check must read these, not release
1.4's:

=============== ===== ========================== ================== ===============
pins            count partial metal area          diffusion area     gate area
=============== ===== ========================== ================== ===============
pixel inputs    56    2.30 to 17.06              --                 0.109 to 0.181
flag outputs    40    1.80 to 56.61              0.632 to 0.709     --
ring inputs     18    0.05 to 31.35              --                 0.109 to 0.213
ring outputs    18    0.05 to 27.33              0.709              --
scan inputs     8     0.05 to 3.46               --                 0.213
scan outputs    8     10.40 to 130.62            0.707 to 2.827     --
test controls   2     0.05 to 7.92               --                 0.181 to 0.725
resets          2     2.21 to 27.41              --                 0.181 to 0.213
clocks          2     6.19 to 20.48              --                 1.451 to 2.902
=============== ===== ========================== ================== ===============

``make views-report`` writes the pin map, the port slack and the clock
insertion of the views at each grade and corner into
``build/views_work/report/140`` and ``build/views_work/report/175``. The port
slacks follow each grade's functional constraints, and the rest is the same
for both. The tables below come from it.

Pins
----

The pin map below is the block's pin plan (``flow/pin_plan.csv``), frozen
from release 1.1 on. The flow places every pin from it, and ``make
views-check`` holds the LEF to it. Every signal pin is a 0.2 µm by 0.72 µm
shape at the die edge, centred on a track of its layer, and positions are the
pin centres. Neighbouring pins stand four tracks apart (1.68 µm on Metal3,
1.92 µm on Metal4). The specification's floorplan section gives the reasons
for the plan.

======= ======== ======================== ===================================================================
edge    layer    position (µm)            pins in order
======= ======== ======================== ===================================================================
west    Metal3   y = 581.28 down to       lane 0: ``pixel0_tvalid``, ``pixel0_tuser``, ``pixel0_tlast``,
                 535.92                   ``pixel0_tdata[24]`` down to ``pixel0_tdata[0]``
west    Metal3   y = 499.80 down to       lane 1 in the same order
                 454.44
east    Metal3   y = 301.14 down to       lane 0: ``flag0_tvalid``, ``flag0_tuser``, ``flag0_tlast``,
                 269.22                   ``flag0_tdata[16]`` down to ``flag0_tdata[0]``
east    Metal3   y = 225.96 down to       lane 1 in the same order
                 194.04
north   Metal4   x = 1267.20 to 1349.76   ``ring_in_valid``, ``ring_in_first``, ``ring_in_data[0]`` to ``[15]``,
                                          ``ring_rst_n``, ``ring_clk``, ``ring_out_valid``, ``ring_out_first``,
                                          ``ring_out_data[0]`` to ``[15]``, ``scan_in[7]``, ``scan_out[7]``
north   Metal4   x = 1436.16 to 1472.64   ``pix_rst_n``, ``pix_clk``, ``scan_en``, ``scan_mode``,
                                          ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
south   none
======= ======== ======================== ===================================================================

Within a group the pins follow one another at the pitch, except that each
clock and reset has one free position on either side. The two pixel lanes,
and the two flag lanes, differ by a shift alone (81.48 µm on the west edge,
75.18 µm on the east edge), so the neighbours' lanes can be routed alike.

A later change may move logic, buffers and the clock tree behind the pins,
resize a port register or its buffer, and add hold delay cells between a
pin and its register. It may not move, resize, reorder or rename a pin,
change its layer, or take a pixel or flag register away from its pin.
A change that needs any of these is a new pin plan, and the chip's routing
to all four copies must be redone with it.

Supply
------

``VDD`` and ``VSS`` are pins on the block's TopMetal1 straps, which run north
to south from y = 11.12 µm to 1024.6 µm. The straps are 4 µm wide and come
in pairs every 100 µm, a ``VSS`` strap and a ``VDD`` strap 4 µm apart.

=========== ================================================= ===========================================
net         strap x (left edge, µm)                           shapes
=========== ================================================= ===========================================
``VSS``     28.08 + 100 k, k = 0 to 22                        23, full height
``VDD``     36.08 + 100 k, k = 0 to 21, and 517.02            26, as the strap at 517.02 is in four
                                                              pieces, with gaps at y = 177.7 to 281.3,
                                                              442.3 to 598.8 and 759.8 to 863.4
=========== ================================================= ===========================================

TopMetal2 belongs to the chip, and the block draws nothing on it. The chip's
grid crosses the block east to west on TopMetal2 and joins each TopMetal1
strap of the same net with TopVia2 where they cross. Such straps must lie
between y = 11.12 µm and 1024.6 µm to meet the straps, and a via array lands
inside the 4 µm strap with the kit's 0.5 µm TopMetal1 enclosure, so it is two
vias wide (0.9 µm vias, 1.06 µm apart).

Over the block every TopMetal2 strap runs side by side with its neighbours
for the whole 2241 µm, far over the 50 µm of rule TM2.bR. A strap wider than
5 µm therefore needs at least 5 µm to every TopMetal2 line beside it, the
chip's signal wires included, while straps of 5 µm or less keep the ordinary
2 µm. For example, pairs of 15 µm straps 5 µm apart at a pitch of 100 µm keep
the rule, cover 30% of the block in TopMetal2, and take seven rows of vias at
each crossing.

The supply share is 3% of 1.2 V per rail, 36 mV, from the chip's supply pads
to every cell. The block's own static drop at the workload below is given
here with what remains for the chip. Run 023 analysed it at 175 MHz only,
the grade with the larger current.

======== ============================== ============================
rail     block's own drop, 175 MHz      left for the chip's grid
======== ============================== ============================
``VDD``  1.95 mV (0.163%)               34.0 mV (2.84%)
``VSS``  1.96 mV (0.163%)               34.0 mV (2.84%)
======== ============================== ============================

The block's figure holds every TopMetal1 pin shape at the ideal supply, so
the chip's share covers its pads, its grid, the TopVia2 arrays and the
TopMetal1 straps between two crossings. Each copy draws about 55 mA at
175 MHz (66.19 mW at 1.2 V) and 45 mA at 140 MHz (53.77 mW). With the
example straps above, 10 pairs over a block, each strap carries 5.5 mA at
175 MHz. Fed at both block edges, a strap of 0.0145 Ω/square drops
5.5 mA x 0.0145 Ω x 2241 / 15 / 8 = 1.5 mV at its middle, and 6.0 mV when it
is fed from one edge only. A TopMetal1 strap between crossings 100 µm apart
adds under 0.1 mV.

Clocks
------

================ =============== =============== ================================================
port             140 MHz grade   175 MHz grade   notes
================ =============== =============== ================================================
``pix_clk``      7.142 ns        5.714 ns        pixels and flags, and 40 ns in scan shift
``ring_clk``     40 ns           40 ns           25 MHz, asynchronous to ``pix_clk``
================ =============== =============== ================================================

The clock trees are inside the block. The insertion delay below runs from the
clock port to the clock pins, without derating and with the sign-off's
``sg13g2_buf_4`` driving the port. It was measured with ``make
views-report``, which reads each corner's SPEF with the router's static
timing in a session of its own and takes the earliest and latest rising edge
over the clock pins. Port registers are the registers that take an input or
drive an output. The tree is the same at both grades, and so are these
figures.

=================== ========== ======================= ================= ================= ===========
corner              clock      every register (ns)     mean (ns)         SRAM clock pins   port
                                                                         (ns)              registers
                                                                                           (ns)
=================== ========== ======================= ================= ================= ===========
``slow_1p08V_125C`` pix_clk    1.345 to 1.493          1.443             0.596 to 0.792    1.387 to
                                                                                           1.482
``slow_1p08V_125C`` ring_clk   0.466 to 0.481          0.473             --                0.468 to
                                                                                           0.481
``typ_1p20V_25C``   pix_clk    0.841 to 0.937          0.908             0.417 to 0.513    0.865 to
                                                                                           0.931
``typ_1p20V_25C``   ring_clk   0.289 to 0.298          0.293             --                0.290 to
                                                                                           0.298
``fast_1p32V_m40C`` pix_clk    0.560 to 0.625          0.603             0.299 to 0.353    0.571 to
                                                                                           0.617
``fast_1p32V_m40C`` ring_clk   0.192 to 0.197          0.195             --                0.193 to
                                                                                           0.197
=================== ========== ======================= ================= ================= ===========

The skew across the port registers is therefore 0.10 ns, 0.07 ns and 0.05 ns
on ``pix_clk`` at the slow, typical and fast corners, and about 0.01 ns on
``ring_clk``. The pixel and flag registers stand at their pins, at the far
west and east edges. A leaf cell whose port register would be clocked more
than 0.15 ns after the mean is moved up the tree through a tap cell. On this
layout the latest port register comes 0.04 ns after the mean at the slow
corner. The chip's tree should balance each block's clock port against
the registers that talk to it with this latency, not with zero. The SRAM
clock pins are fed ahead of the registers, which does not reach the ports.

The sign-off's clock report on its own extraction reads the same tree a
little later, 1.418 to 1.530 ns over the registers at the slow corner (mean
1.480 ns) and 0.606 to 0.693 ns at the fast corner (mean 0.643 ns). The
chip should balance against the table above, which is measured on the views
that it receives.

Port budgets
------------

All budgets count from the block's mean clock arrival, which the SDC files
name as a reference register. An input budget is the time after the clock
edge that the outside takes before the data reaches the pin, and an output
budget is the time that the outside needs after the pin before the next edge.
The block assumes an ``sg13g2_buf_4`` driving each input and 10 fF on each
output. The slack is the worst of the port's paths inside the block in the
functional mode, setup at the slow corner and hold at the fast corner, from
``make views-report`` on run 023 (run record 022) under each grade's functional
constraints. Hold does not depend on the period and is the same at both
grades.

======= ================================== ========== =========== ======== ========== ========== ==========
edge    ports                              clock      max (ns)    min (ns) setup      setup      hold
                                                                           slack,     slack,     slack
                                                                           140 MHz    175 MHz    (ns)
                                                                           (ns)       (ns)
======= ================================== ========== =========== ======== ========== ========== ==========
west    ``pixel0_*``, ``pixel1_*`` (in)    pix_clk    3.2         0.0      2.402      0.974      0.168
east    ``flag0_*``, ``flag1_*`` (out)     pix_clk    2.9         0.0      2.998      1.570      0.099
north   ``ring_in_*`` (in)                 ring_clk   16.0        0.0      23.058     23.058     0.133
north   ``ring_out_*`` (out)               ring_clk   16.0        0.0      23.011     23.011     0.132
north   ``scan_in[0]`` to ``[6]`` (in)     pix_clk    3.2         0.0      2.366      0.938      0.157
north   ``scan_in[7]`` (in)                ring_clk   16.0        0.0      23.047     23.047     0.154
north   ``scan_out[0]`` to ``[6]`` (out)   pix_clk    2.9         0.0      2.592      1.164      0.180
north   ``scan_out[7]`` (out)              ring_clk   16.0        0.0      22.875     22.875     0.230
north   ``pix_rst_n`` (in)                 --         one period  --       6.572      5.144      --
                                                      to every
                                                      flop
north   ``ring_rst_n`` (in)                --         one period  --       6.617      5.189      --
                                                      to every
                                                      flop
======= ================================== ========== =========== ======== ========== ========== ==========

For example, a pixel launched by a chip register on a ``pix_clk`` edge must
reach the west pins within 3.2 ns of that edge, counted at the block's mean
register arrival (1.443 ns after the clock port at the slow corner). The
block's own path from the pin to its register beside the pin then still has
2.402 ns of slack at that corner at 140 MHz and 0.974 ns at 175 MHz. The
difference of 1.428 ns is that of the periods, because the budget stays at
3.2 ns.

The resets are bounded at one functional ``pix_clk`` period from the pin to
every flop of their domain, with no hold check. The bound is 7.142 ns in
``kasungu_ate_func.sdc`` and 5.714 ns in ``kasungu_ate_func_175.sdc``, and
scan shift keeps 7.142 ns at both grades. ``scan_en`` and ``scan_mode`` are
held constant in every mode, so no mode times a change of either, and the
models give them no arcs. The views read the hold of the flag outputs at
0.099 ns at the fast corner, a little under the sign-off's 0.143 ns for its
worst output (``flag1_tdata[11]``) on its own extraction, so a chip that
times the flag outputs from the views will see the smaller margin.

Resets
------

Both resets are asynchronous and active low. Each is asserted at once in its
own domain and released through a two-flop synchronizer there. Each domain
also sees the other's reset through a synchronizer of its own, which clears
the crossing ends.

================================ ==========================================================================
rule                             value
================================ ==========================================================================
minimum length of either reset   160 ns, four ``ring_clk`` cycles (23 ``pix_clk`` cycles at 140 MHz,
                                 29 at 175 MHz)
clocks during a reset            both running, so that the other domain sees the reset and the own
                                 domain can release it
after ``pix_rst_n`` rises        no beat for two ``pix_clk`` cycles, and accumulation starts with the
                                 first frame start after the 256-cycle SRAM clear
after ``ring_rst_n`` rises       no ring word for two ``ring_clk`` cycles
================================ ==========================================================================

A reset of one domain alone is allowed.

``pix_rst_n`` alone
  The pixel side returns to its reset values (pipelines, fit engine, both
  coefficient sets, status and configuration copy) and clears the SRAMs. No
  pixel is flagged until a new fit applies. The ring node keeps forwarding
  words, ends a pending read-back with ``ready`` and ``error``, answers
  read-backs with an error until the pixel side is out of reset, and then
  sends the configuration again.

``ring_rst_n`` alone
  The ring registers return to their defaults and the node neither takes nor
  sends a word, so the chip's ring is broken at this node while the reset
  lasts. Pixel traffic continues. The pixel side's configuration returns to
  the defaults, and a fit that has already started keeps what it sampled.

The chip must hold ``scan_mode`` at 0 in functional operation, because at 1
the synchronizers are bypassed and a reset is released asynchronously. The
chip's tester must change ``scan_en`` and ``scan_mode`` only while the clocks
are stopped or at least one 40 ns shift period ahead of the next clock edge:
the block's layout was not timed for a change of either at the functional
clock.

A ring reset may land at any time, also just after the chip writes k², ratio,
minimum count or probe bin. The pixel side commits a captured write only
three ``pix_clk`` cycles after the capture and drops it if it sees the ring
reset first, so a fit uses the old configuration, the written one or the
defaults, never a mix.

Scan
----

Every flop is a scan flop on one of eight chains. No chain mixes clocks, no
chain has a lockup latch and no chain inverts. The lengths come from ``make
scan-check`` on the final netlist of run 023, which shifted a pattern through
every chain.

======= ========== =============== ================ ========
chain   clock      input           output           flops
======= ========== =============== ================ ========
0       pix_clk    ``scan_in[0]``  ``scan_out[0]``  599
1       pix_clk    ``scan_in[1]``  ``scan_out[1]``  598
2       pix_clk    ``scan_in[2]``  ``scan_out[2]``  600
3       pix_clk    ``scan_in[3]``  ``scan_out[3]``  598
4       pix_clk    ``scan_in[4]``  ``scan_out[4]``  600
5       pix_clk    ``scan_in[5]``  ``scan_out[5]``  598
6       pix_clk    ``scan_in[6]``  ``scan_out[6]``  599
7       ring_clk   ``scan_in[7]``  ``scan_out[7]``  205
======= ========== =============== ================ ========

============== ============== ================ ===========================================
use            ``scan_mode``  ``scan_en``      clocks
============== ============== ================ ===========================================
function       0              0                ``pix_clk`` 7.142 ns or 5.714 ns by grade,
                                               ``ring_clk`` 40 ns
shift          1              1                both 40 ns (25 MHz)
capture        1              0                as the tester drives them
============== ============== ================ ===========================================

``scan_en`` is also the test enable of the clock gates and their copies, so
every gate is open while it is 1, and with ``scan_mode`` at 1 the tester drives the resets
directly. The block's sign-off times the functional and shift modes. Capture
has no constraints of its own.

The timing models cover the functional mode only. Their ``scan_in`` setup
and hold and ``scan_out`` clock-to-output arcs do not depend on the mode, so
the chip can time shift through a model with its own shift constraints (a
shift-mode model of the slow corner of run 005, written once for this
comparison, gave the same scan arcs within 0.3 ps). For flat timing of shift, read the netlist and the corner's
SPEF with ``kasungu_ate_shift.sdc``.

Power
-----

================================ ================================== ==================================
item                             140 MHz grade                      175 MHz grade
================================ ================================== ==================================
total                            53.77 mW (release 1.4: 52.46 mW)   66.19 mW
internal, switching, leakage     45.05 mW, 8.71 mW, 0.01 mW         55.52 mW, 10.66 mW, 0.01 mW
SRAMs, flops, clock, logic       25.72 mW, 15.08 mW, 6.98 mW,       31.72 mW, 18.51 mW, 8.71 mW,
                                 5.98 mW                            7.26 mW
clocks                           ``pix_clk`` 7.142 ns,              ``pix_clk`` 5.714 ns,
                                 ``ring_clk`` 40 ns                 ``ring_clk`` 40 ns
workload length                  624.1 µs                           506.1 µs
================================ ================================== ==================================

Both grades are measured at the ``typ_1p20V_25C`` corner in the functional
mode. The workload is the testbench's ``workload`` test, five back-to-back
frames of 32 lines of 512 beats on both lanes while the ring polls the fit
results. Every pin is annotated from a simulation without cell delays, so
glitch power is left out.

The workload takes about the same energy at both grades (33.6 µJ and
33.5 µJ) and runs in less time at 175 MHz. The total therefore grows by 1.23
and the units by 1.22 to 1.29, close to the clock ratio of 1.25, while the
ring slice stays the same on its 25 MHz clock. By unit, from ``make
power-table`` on run 023 (run record 022):

=============================================================================== ========== ==========
unit                                                                            140 MHz    175 MHz
                                                                                (mW)       (mW)
=============================================================================== ========== ==========
accumulate lanes 0 and 1 with their SRAMs                                       36.61      45.00
threshold lanes 0 and 1                                                         9.11       11.15
fit engine                                                                      2.74       3.53
front end                                                                       2.72       3.36
clock trunk                                                                     1.62       2.03
ring slice                                                                      0.33       0.33
coefficient store, configuration receiver, flag counter, read-back responder    0.33       0.41
reset control and other logic                                                   0.30       0.38
=============================================================================== ========== ==========

The units in the second-last row are idle almost all the time. A workload
with fewer pixels or shorter fits draws less, since the lane gates close
between beats and the fit engine's between fits.

Metal fill and density
----------------------

The block carries filler cells and no metal fill. Its density was neither
filled nor checked in the block, on any layer. Fill over the block's area is
the chip's, on every layer that the kit's density rules cover (Activ,
GatPoly, Metal1 to Metal5, TopMetal1, TopMetal2), and the chip's density
check must include that area. It must keep the block's shapes as they are
and stay clear of them by the kit's spacing. The kit's 800 µm density
windows fit wholly inside the block, so the block's area must meet them on
its own. On TopMetal1 the block has only its straps, two 4 µm straps every
100 µm or about 8% of the area, against the kit's minimum of 25%.

Behaviour at the ports
----------------------

Every input is registered before any logic, and every output comes from a
flop. A flag beat follows its pixel beat by exactly 8 ``pix_clk`` cycles,
with ``tuser`` and ``tlast`` passed along, and ``flagN_tvalid`` is low in
every other cycle. ``tuser`` and ``tlast`` are low without a beat, and
``tdata`` is undefined then, so the chip must take it only with ``tvalid``.
Between beats ``flagN_tdata`` holds its value, because the lane's clock gate
is closed, which the interface description states to the edge. The pixel inputs have no ``tready``, so the chip must
accept a flag beat in every cycle. The ring node forwards every word two
``ring_clk`` cycles after it arrives, valid or not, so between packets its
outputs repeat its inputs of two cycles earlier. The packet format, the registers and
the read-back are in the interface description (*Kasungu-ATE interface*).

Known limits
------------

* The timing models leave out path exceptions given with ``-to`` or
  ``-through``. Those are the block's crossing bounds, which lie on internal
  paths, so the port arcs are complete, but a model's minimum period may be
  tighter than the block's real limit.
* The SPEFs scale capacitance only, and resistance does not change between
  corners.
* The antenna data in the LEF comes from the router's database. The block's
  nets were repaired against the kit's rules, but a chip wire that reaches a
  block pin must still be checked at the chip.
