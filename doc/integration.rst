Kasungu-ATE integration notes
=============================

Kasungu-ATE is one flat hardened block in IHP SG13G2, 2241.12 µm wide and
1035.72 µm high, and the chip places four copies of it. It holds eight SRAMs
(``RM_IHPSG13_2P_256x16_c2_bm_bist`` and ``RM_IHPSG13_2P_256x32_c2_bm_bist``)
and 34,486 placed instances, which count every standard cell of the layout
(ties, antenna diodes, clock and repair buffers and spare cells included) but
the fill cells and leave the SRAMs out. Of these, 1,116 are spare cells with
their ties and reset taps and the buffers that feed the taps, which leaves
33,370 for the design itself.
Pixels come in from the west on ``pix_clk``, at 140 MHz (7.142 ns) or
175 MHz (5.714 ns) by speed grade, flags leave to the east eight cycles
later, and a node of the chip's register ring on ``ring_clk`` (25 MHz) sits
on the north edge with the clocks, resets and scan ports. A derivative of
the same block for a 1.5:1 slot, 1767.36 µm by 1190.70 µm and graded at
140 MHz, has a section of its own. These notes give the chip team what we
hand over and what the block expects from the chip.

The section Release 1.9.2 gives this release's figures of both outlines,
from run 076 (run record 044), a clean rebuild of both layouts and the
sign-off of the three configurations. The tables of the later sections keep
release 1.8's figures from run 047 (run record 035) and ``make
views-report`` on its views, unless they say otherwise; releases 1.9 to
1.9.2 leave their structure as it was, and their own figures differ as the
tables in sections Release 1.9.2 to Release 1.9 give. The pins are those of release 1.1, fixed by a
committed plan, which is the pin map below. The sections of earlier releases
give what changed at each.

Release 1.9.2
-------------

Release 1.9.2 has release 1.9.1's function. Its 2.2:1 block is release 1.9's
layout with release 1.9.1's change to the self-test controller laid in as an
ECO of 17 cells, and its derivative keeps release 1.9.1's layout. For the chip
team these change:

* The 2.2:1 block's timing, power and clock figures are release 1.9's again,
  as the table below gives, and its clock insertion is release 1.9's
  (1.390 to 1.536 ns at the slow corner on the sign-off's extraction, run 076).
* The outline, pins, pin plans and abstracts of both outlines are
  unchanged: each LEF equals release 1.8's but for its ANTENNA statements
  (``make lef-check``).
* The derivative's layout and views are release 1.9.1's but for the names
  of 17 hold buffers in its netlist.

============================== ======================= ======================= =======================
figure                         2.2:1, 140 MHz          2.2:1, 175 MHz          1.5:1, 140 MHz
============================== ======================= ======================= =======================
placed instances (design)      34,486 (33,370)         one layout              33,405 (32,290)
setup, func, slow              +1.175 ns               +0.216 ns               +1.466 ns
setup, shift, slow             +2.974 ns               +2.974 ns               +2.814 ns
hold, fast                     +0.122 ns               +0.122 ns               +0.105 ns
clock skew; port skew          0.147; 0.075 ns         the same                0.244; 0.048 ns
power at the workload          53.19 mW (clock 6.83)   65.50 mW (clock 8.51)   52.76 mW (clock 6.56)
power during a self-test run   27.9 mW                 34.6 mW                 27.0 mW
static IR drop, workload       0.130%                  0.160%                  0.154%
pix_clk insertion, slow, most  1.536 ns                the same                1.819 ns
============================== ======================= ======================= =======================

Release 1.9.1
-------------

Release 1.9.1 mends the memory self-test's capture of its backgrounds and
lays both outlines out again. For the chip team these change:

* A ring reset whose ``ring_rst_n`` falls after edge *C* + 1 of a start no
  longer changes the run's backgrounds: the block copies them at *C*. In
  release 1.9 such a reset made the run take 0x3F, all six backgrounds, and
  run 15,632 cycles whatever the start asked. Registers, items and their
  meanings are unchanged, and ``identity`` still reads 0x03.
* The outline, pins, pin plans and abstracts of both outlines are
  unchanged: each LEF equals release 1.8's but for its ANTENNA statements
  (``make lef-check``).
* The SDC views' bound from the ring release flop to the held copies now
  also reaches the backgrounds' ring register. It times paths inside the
  block only.
* The figures of both outlines moved with their new layouts, as the table
  below gives. The derivative's clock skew misses its goal (README,
  Status); its port skew now meets its goal.

============================== ======================= ======================= =======================
figure                         2.2:1, 140 MHz          2.2:1, 175 MHz          1.5:1, 140 MHz
============================== ======================= ======================= =======================
placed instances (design)      34,613 (33,478)         one layout              33,405 (32,290)
setup, func, slow              +1.237 ns               +0.144 ns               +1.466 ns
setup, shift, slow             +2.471 ns               +2.471 ns               +2.814 ns
hold, fast                     +0.107 ns               +0.107 ns               +0.105 ns
clock skew; port skew          0.170; 0.074 ns         the same                0.244; 0.048 ns
power at the workload          52.87 mW (clock 6.67)   65.09 mW (clock 8.32)   52.76 mW (clock 6.56)
power during a self-test run   27.6 mW                 34.2 mW                 27.0 mW
static IR drop, workload       0.145%                  0.178%                  0.154%
pix_clk insertion, slow, most  1.633 ns                the same                1.819 ns
============================== ======================= ======================= =======================

Release 1.9
-----------

Release 1.9 adds a memory self-test of the eight SRAMs, started and read
through the register ring (section Memory self-test below), and lays both
outlines out again from the new RTL. For the chip team these change:

* ``identity`` bits 7:0 read 0x03. Register 0x09 ``memory_test`` and items
  0x6A ``test_status`` and 0x6B ``test_failure`` are new, and every other
  register and item keeps its meaning. With no run started, the block's
  outputs are release 1.8's (``make idle-check``).
* The outline, pins, pin plans and abstracts of both outlines are
  unchanged: each LEF equals release 1.8's but for its ANTENNA statements
  (``make lef-check``).
* The SDC views hold a data check on each SRAM's test select against its
  clock pin, with two multicycle lines that set its edges. They time paths
  inside the block only.
* The figures of both outlines moved with their new layouts, as the table
  below gives. The derivative's clock skew and port skew miss their goals
  (README, Status), and the port registers' clock arrivals on it spread
  0.148 ns from their mean.

============================== ======================= ======================= =======================
figure                         2.2:1, 140 MHz          2.2:1, 175 MHz          1.5:1, 140 MHz
============================== ======================= ======================= =======================
placed instances (design)      34,469 (33,353)         one layout              33,220 (32,106)
setup, func, slow              +1.175 ns               +0.216 ns               +1.058 ns
setup, shift, slow             +2.974 ns               +2.974 ns               +2.629 ns
hold, fast                     +0.122 ns               +0.122 ns               +0.126 ns
clock skew; port skew          0.147; 0.075 ns         the same                0.248; 0.148 ns
power at the workload          53.19 mW (clock 6.83)   65.50 mW (clock 8.52)   52.99 mW (clock 6.85)
power during a self-test run   27.9 mW                 34.5 mW                 27.2 mW
static IR drop, workload       0.130%                  0.160%                  0.151%
pix_clk insertion, slow        1.390 to 1.536 ns       the same                1.600 to 1.848 ns
============================== ======================= ======================= =======================

Memory self-test
----------------

This section is for the chip's test team. Scan reaches no SRAM cell, so the
block tests its own macros with March C- through their test ports, and the
tester starts and reads a run through the ring it already drives. The
interface description, section Memory self-test, gives every bit and edge.

To run it:

#. Reset the pixel side (``pix_rst_n``) and wait for the SRAM clear, 256
   cycles after the reset is released. Send no frame, and hold
   ``scan_mode`` and ``scan_en`` at 0.
#. Write ``memory_test`` (0x09) with bit 8 set and bits 5:0 selecting the
   backgrounds, 0x013F for all six.
#. Read back item 0x6A ``test_status`` until bits 1:0 read 3 (done). Bit 2
   is pass and bit 3 fail, and bits 15:8 give a fail bit for each macro.
#. On a fail, read item 0x6B ``test_failure`` for the first failure's
   macro, address, March element and background.

A request waits while a frame is open or the fit engine is busy, and once
two frames have been fitted the engine stays busy until the next frame
start, so a run is started after a pixel reset, before the first frame. A
fit whose older set was applied already, as after an overrun frame, does
not wait. The SRAMs hold zeros after a run, as after the clear that follows
a reset, and the first frame after it is accumulated from zero. A pixel
reset ends a run. Coefficients, configuration and flag counts are kept through it.

============================================ ==============================
item                                         value
============================================ ==============================
length with all six backgrounds              15,632 ``pix_clk`` cycles
at 140 MHz; at 175 MHz                       111.7 µs; 89.3 µs
length with *B* backgrounds                  2,560 *B* + 272 cycles
power of a run on the 2.2:1 block, 140 MHz   27.9 mW (workload: 53.2 mW)
the same at 175 MHz; on the derivative       34.6 mW; 27.0 mW
static IR drop during a run                  0.11 to 0.17%
============================================ ==============================

The power figures average the bench test of a run, 95% of which is the run
itself (run records 039, 041 and 043).

Faults that a run detects and locates: stuck-at cells, transition faults in
both directions, address decoder faults, couplings between words, couplings
between bits of one word, and stuck bits of the port A read path, in both
macro sizes (run record 037 injects each). Faults of the port B write path
show as cell or decoder faults. It does not detect data retention faults,
faults between the two ports on one word and edge, or faults of the port A
write and port B read paths, which the block never uses.

Neither scan nor the self-test reaches the functional paths into the macro
pins: the wiring from the last functional gate to each macro's ``A_ADDR``,
``A_MEN``, ``B_ADDR``, ``B_DIN`` and ``B_MEN`` pins and the macros' own
functional input stages, since the test ports bypass them inside the macro
and scan stops at the gate that drives them. The read data paths from
``A_DOUT`` to ``rd_data_q`` are covered by the self-test, which compares the
read registers.

Release 1.8
-----------

Release 1.8 carries release 1.7's function in the RTL and lays the block out
anew, and it adds a derivative of the same block on a 1.5:1 outline (section
The 1.5:1 derivative). For the chip team these change on the 2.2:1 block:

* The function is release 1.7's: a read-back of ``pixel_status`` (item
  0x66) clears the bits it returns, an ``rb_index`` write while such a
  read-back is busy is answered with ``error``, and ``identity`` bits 7:0
  read 0x02. One fault of release 1.7 is gone: a ring reset during the
  read-back of another item could clear the status without returning it,
  since the pixel side compared the eight index bits while the reset
  cleared them. It now takes one decode bit of the ring side, which a reset
  can only clear (interface description, section Pixel status). Software
  needs no change.
* The outline, the pins and their layers, the supply pins and the port
  budgets are release 1.7's. The abstract LEF equals release 1.7's but for
  its ANTENNA statements, which follow the new routes from each pin to the
  first cells inside (``make lef-check``). The chip's antenna check must
  read the new file.
* Every base layer is new: the cells, their places, the clock tree and the
  spare groups. A metal-only fix to release 1.7's masks does not apply to
  release 1.8's, and release 1.8 has its own 55 spare groups on the same
  grid (section Spare cells).
* The GDS, netlist, SPEF and the timing models of both grades are written
  anew. The clock reaches the registers later than on release 1.7 (mean
  1.619 ns at the slow corner on the views, 1.415 ns before), and the
  chip's tree must balance against the new table (section Clocks). The port
  slacks move by up to 0.30 ns at the slow corner and stay positive at both
  grades (section Port budgets).
* Power at the workload is 53.52 mW at 140 MHz and 65.85 mW at 175 MHz
  (release 1.7: 53.47 mW and 65.79 mW), with the clock network at 6.79 mW
  and 8.46 mW (section Power).

Every figure of release 1.8 comes from the clean rebuild of run 047 (run
record 035), whose release runs 048 and 049 read the same, and from ``make
views-report`` on its views.

The 1.5:1 derivative
--------------------

``kasungu_ate_ar15`` is the same block for a die that stacks the four
sections in two rows, so each instance gets a slot of about 1.5:1 with the
same neighbours on the same edges. Its RTL, netlist, function, registers,
clocks, port budgets, constraints and SRAMs are the 2.2:1 block's. It is
signed off at 140 MHz alone (``signoff/kasungu_ate_ar15.toml``), and its
views (``make LEVEL=kasungu_ate_ar15 views``, in ``build/ar15/views``) hold
the 140 MHz timing models and the ``func`` and ``shift`` constraints only.
Its figures come from the same run 047 and its release run 050.

============================== ======================================= =======================================
item                           1.5:1 derivative                        2.2:1 block
============================== ======================================= =======================================
die                            1,767.36 x 1,190.70 µm (2,104,396 µm²)  2,241.12 x 1,035.72 µm (2,321,173 µm²)
core                           1,747.20 x 1,168.02 µm                  2,220.96 x 1,013.04 µm
placed instances               32,393 (31,299 without spares)          32,450 (31,335 without spares)
spare groups                   54 on a grid of 55 points               55 on a grid of 59 points
speed grades                   140 MHz                                 140 and 175 MHz
power at the workload          52.20 mW, clock network 6.69 mW         53.52 mW, clock network 6.79 mW
setup, func, slow, 140 MHz     +1.523 ns                               +1.711 ns
hold, fast                     +0.118 ns                               +0.138 ns
clock skew; port skew          0.192; 0.066 ns                         0.159; 0.095 ns
============================== ======================================= =======================================

Pins
~~~~

The pins keep the 2.2:1 block's edges, layers, order, shapes and spacing,
so the neighbours' routing to them has the same structure. Their positions
follow the derivative's own placement and are frozen in
``flow/pin_plan_ar15.csv``, which ``make LEVEL=kasungu_ate_ar15 views-check``
holds the LEF to.

======= ======== ======================== ===================================================================
edge    layer    position (µm)            pins in order
======= ======== ======================== ===================================================================
west    Metal3   y = 658.56 down to       lane 0: ``pixel0_tvalid``, ``pixel0_tuser``, ``pixel0_tlast``,
                 613.20                   ``pixel0_tdata[24]`` down to ``pixel0_tdata[0]``
west    Metal3   y = 577.08 down to       lane 1 in the same order
                 531.72
east    Metal3   y = 282.66 down to       lane 0: ``flag0_tvalid``, ``flag0_tuser``, ``flag0_tlast``,
                 250.74                   ``flag0_tdata[16]`` down to ``flag0_tdata[0]``
east    Metal3   y = 151.20 down to       lane 1 in the same order
                 119.28
north   Metal4   x = 1267.20 to 1349.76   ``ring_in_valid``, ``ring_in_first``, ``ring_in_data[0]`` to ``[15]``,
                                          ``ring_rst_n``, ``ring_clk``, ``ring_out_valid``, ``ring_out_first``,
                                          ``ring_out_data[0]`` to ``[15]``, ``scan_in[7]``, ``scan_out[7]``
north   Metal4   x = 1353.60 to 1390.08   ``pix_rst_n``, ``pix_clk``, ``scan_en``, ``scan_mode``,
                                          ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
south   none
======= ======== ======================== ===================================================================

The two pixel lanes stand 81.48 µm apart, as on the 2.2:1 block. The two
flag lanes stand 131.46 µm apart (75.18 µm there), level with the threshold
lanes that drive them. On the north edge the pixel group follows the ring
group at once, where the 2.2:1 block leaves 86 µm between them.

Supply
~~~~~~

``VDD`` and ``VSS`` are pins on the TopMetal1 straps, which run north to
south from y = 11.12 µm to 1,179.58 µm, 4 µm wide, a ``VSS`` and a ``VDD``
strap 4 µm apart in each pair every 100 µm, at the same x as on the 2.2:1
block.

=========== ================================================= ===========================================
net         strap x (left edge, µm)                           shapes
=========== ================================================= ===========================================
``VSS``     28.08 + 100 k, k = 0 to 17                        18, full height
``VDD``     36.08 + 100 k, k = 0 to 17, and 517.02            22, as the strap at 517.02 is in four
                                                              pieces, with gaps at y = 173.9 to 277.5,
                                                              438.5 to 753.8 and 914.8 to 1,018.4
=========== ================================================= ===========================================

The chip joins them from TopMetal2 as on the 2.2:1 block, with straps
between y = 11.12 µm and 1,179.58 µm, and rule TM2.bR applies over the
block's 1,767 µm width in the same way. The block's own static drop at the
workload (52.20 mW at 140 MHz, about 44 mA) is 1.72 mV (0.143%) on ``VDD``
and 1.76 mV (0.147%) on ``VSS`` (run 047), which leaves 34.3 and 34.2 mV of
the 36 mV share to the chip's grid.

Power and timing
~~~~~~~~~~~~~~~~

Power at the workload, at ``typ_1p20V_25C`` in the functional mode, is
52.20 mW, of which the SRAMs take 25.69 mW, the flops 14.90 mW, the clock
network 6.69 mW and the logic 4.92 mW. The SRAMs draw the same as on the
2.2:1 block, and the logic 1.0 mW less.

Clock insertion from ``make LEVEL=kasungu_ate_ar15 views-report``, without
derating, with the sign-off's ``sg13g2_buf_4`` driving the port:

=================== ========== ======================= ================= ================= =================
corner              clock      every register (ns)     mean (ns)         SRAM clock pins   port registers
                                                                         (ns)              (ns)
=================== ========== ======================= ================= ================= =================
``slow_1p08V_125C`` pix_clk    1.434 to 1.595          1.503             0.570 to 0.776    1.448 to 1.578
``slow_1p08V_125C`` ring_clk   0.449 to 0.460          0.455             --                0.451 to 0.460
``typ_1p20V_25C``   pix_clk    0.888 to 1.004          0.940             0.387 to 0.487    0.895 to 0.985
``fast_1p32V_m40C`` pix_clk    0.579 to 0.665          0.616             0.254 to 0.321    0.582 to 0.645
``fast_1p32V_m40C`` ring_clk   0.188 to 0.192          0.190             --                0.188 to 0.192
=================== ========== ======================= ================= ================= =================

The port budgets are the 2.2:1 block's at 140 MHz, with these slacks, setup
at the slow corner and hold at the fast corner:

======= ================================== ========== =========== ==========
edge    ports                              clock      setup       hold
                                                      slack (ns)  slack (ns)
======= ================================== ========== =========== ==========
west    ``pixel0_*``, ``pixel1_*`` (in)    pix_clk    2.412       0.259
east    ``flag0_*``, ``flag1_*`` (out)     pix_clk    2.953       0.092
north   ``ring_in_*`` (in)                 ring_clk   23.012      0.138
north   ``ring_out_*`` (out)               ring_clk   23.000      0.139
north   ``scan_in[0]`` to ``[6]`` (in)     pix_clk    2.077       0.156
north   ``scan_in[7]`` (in)                ring_clk   23.141      0.119
north   ``scan_out[0]`` to ``[6]`` (out)   pix_clk    2.849       0.131
north   ``scan_out[7]`` (out)              ring_clk   22.918      0.234
north   ``pix_rst_n`` (in)                 --         6.693       --
north   ``ring_rst_n`` (in)                --         6.473       --
======= ================================== ========== =========== ==========

What differs from the 2.2:1 block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Outline, pin positions, supply strap count and lengths, and the spare
  groups' places (54 groups, as one grid point reaches no cell, named as on
  the 2.2:1 block).
* One speed grade, 140 MHz: the derivative has no 175 MHz timing model, and
  its ``pix_clk`` must not run faster.
* The clock's insertion, the port slacks and the power, as the tables give.
  The views read the flag outputs' hold at 0.092 ns at the fast corner,
  against 0.112 ns on the 2.2:1 block, so a chip that times them from the
  views has that much margin on the derivative.
* The placed-instance count and the cells' places. A metal-only fix must be
  made for each outline on its own database.

Everything else, the registers, the interface description, the scan ports
and chain scheme (seven balanced ``pix_clk`` chains and one ``ring_clk``
chain, stitched by location on each layout), the resets, the test-control
rules and the known limits, is the 2.2:1 block's.

Release 1.7
-----------

Release 1.7 is release 1.6's layout with one functional change made on the
metal and via masks alone (ECO 2, specification section ECO 2). A read-back
of ``pixel_status`` (item 0x66) now clears the bits it returns. The host
software can therefore tell a new event from an old one without a pixel
reset, which also clears the SRAMs, the fit sequence and the flag counts.
For the chip team these change:

* The status clear (interface description, section Pixel status). The clear
  acts at the edge that captures the item, and an event at that edge stays
  set for the next read, so each event is returned by exactly one completed
  read. Reading any other item never clears a bit.
* The restart rule. An ``rb_index`` write while a ``pixel_status``
  read-back is busy, or while a restart to it waits, is answered with
  ``error`` and not taken (``access_error`` is set, ``rb_index`` and the
  read-back are unchanged). A host that waits for ``ready`` before its next
  index write never meets it.
* The identity revision. ``identity`` bits 7:0 read 0x02 (releases 1.0 to
  1.6: 0x01), so software can tell whether a die clears the status on read.
* The masks that change are Metal1 to Metal5 and Via1 to Via4. Every base
  layer up to and including Cont, the supply grid (its Metal1 rails, Metal4
  and Metal5 straps, via stacks, TopVia1 and TopMetal1) and the empty
  TopVia2 and TopMetal2 are release 1.6's, and so are every cell, its place
  and the 32,535 placed instances. The change uses 34 of the 770 spare logic
  cells, in groups 36, 41, 48, 49, 50 and 52 (section Spare cells).
* The abstract LEF is release 1.6's byte for byte, ANTENNA statements
  included, since no port net was rewired. The chip's LEF-level views need
  no update.
* The GDS, netlist and SPEF are new. The timing models of both grades are
  written anew from the new layout, and their port figures move by a few
  picoseconds at most, because the new wires near the ring slice and the
  read-back logic couple into their neighbours. At the slow corner the
  ``ring_clk`` mean register arrival is 0.478 ns (release 1.6: 0.475 ns),
  and the ``pix_clk`` port slacks and arrivals move by 1 ps at most. At the
  fast corner the flag outputs' setup and hold slacks read 13 ps more, with
  hold at 0.137 ns (release 1.6: 0.124 ns).
* Power at the workload is 53.47 mW at 140 MHz and 65.79 mW at 175 MHz
  (release 1.6: 53.51 mW and 65.87 mW), of which the clock network takes
  6.68 mW and 8.32 mW (section Power). The workload now reads the status
  after every frame.

The outline, pins, items other than 0x66, registers other than
``identity``, flags, latency, port budgets and constraints are unchanged.

Release 1.6
-----------

Release 1.6 is release 1.5's RTL in a layout that also holds spare cells for
metal-only changes, and its sign-off now times a change of ``scan_en`` and
``scan_mode`` at the test clock. The grades, periods and file names stay as
in release 1.5. For the chip team these change:

* The layout holds 55 groups of spare cells, ``spare_00`` to ``spare_54``,
  spread so that every cell of the design has a group within 150 µm. A
  group holds 14 spare gates and flops, their ties and a reset tap, and its
  cells are named ``spare_NN_CELL`` (for example ``spare_07_flop1``). A
  fix made after the chip's base layers can use them with new metal and via
  masks alone (section Spare cells).
* The shift constraints (``kasungu_ate_shift.sdc``) no longer hold
  ``scan_en`` and ``scan_mode`` at 1. Both are free, with input budgets on
  both clocks and a 40 ns bound from either port to the flops of each clock,
  so sign-off times a change of either at the test clock, and capture as
  well (sections Port budgets and Scan). The functional files hold both at
  0, as before.
* The tester's rules are restated on these budgets, and in test the resets
  may change only while the clocks are stopped (section Resets).
* The GDS, netlist and SPEF are new, one set for both grades, with 32,535
  placed instances instead of 31,620.
* The timing models of both grades are written anew from the new layout,
  and their values move with it, as the table shows. They still give the
  test controls no arcs.
* The abstract LEF has release 1.5's size, pins, layers and obstructions.
  With the ANTENNA lines left out of both, it is equal to release 1.5's byte
  for byte, and ``make lef-check`` passes on it. The ANTENNA statements
  follow the routes inside the block, which changed with the layout, so the
  chip's antenna check must read the new file (section Views).
* The clock insertion delay moves a little. The mean register arrival is
  0.03 ns earlier at the slow corner and 0.02 ns earlier at the fast one,
  and the port registers now span 1.335 to 1.462 ns at the slow corner, so
  the chip's tree must balance the block's clock ports against the new
  figures (section Clocks).
* Power at the workload is 53.51 mW at 140 MHz and 65.87 mW at 175 MHz
  (release 1.5: 53.77 mW and 66.19 mW), of which the clock network takes
  6.68 mW and 8.32 mW. The spares add only leakage, and the clock network is
  lower than release 1.5's because the layout differs (section Power).

The outline, pins, items, registers, flags, latency, port budgets and the
functional constraints are unchanged.

================================ ============ ============ ============ ============
figure, slow corner              release 1.5, release 1.5, release 1.6, release 1.6,
                                 140 MHz      175 MHz      140 MHz      175 MHz
================================ ============ ============ ============ ============
flag outputs, setup slack        2.998 ns     1.570 ns     2.905 ns     1.477 ns
pixel inputs, setup slack        2.402 ns     0.974 ns     2.684 ns     1.256 ns
``pix_clk`` insertion, registers 1.345 to     1.345 to     1.335 to     1.335 to
                                 1.493 ns     1.493 ns     1.493 ns     1.493 ns
``pix_clk`` insertion, mean      1.443 ns     1.443 ns     1.415 ns     1.415 ns
``pix_clk`` insertion, ports     1.387 to     1.387 to     1.335 to     1.335 to
                                 1.482 ns     1.482 ns     1.462 ns     1.462 ns
================================ ============ ============ ============ ============

Inside the block, the SRAM read into ``rd_data_q`` stays the worst path of
both grades, with 1.596 ns of setup slack at 140 MHz and 0.168 ns at 175 MHz
at the slow corner (release 1.5: 1.613 ns and 0.185 ns). The spares changed
no path class (run record 027, on the release layout).

The trials of run record 027 timed both grades, measured their power and
checked the spare groups, but did not run the design rule and
layout-versus-schematic checks, the equivalence check or the testbench. Run
032 ran the whole sign-off of both grades on the rebuilt layout, and the
release runs 033 and 034 repeated it (run record 028).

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
``kasungu_ate_shift.sdc``         scan shift constraints (both clocks at 40 ns, ``scan_en`` and
                                  ``scan_mode`` free, with input budgets on both clocks and a 40 ns
                                  bound from either port to the flops of each clock)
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
* ``kasungu_ate_func.sdc`` and ``kasungu_ate_func_175.sdc`` hold ``scan_en``
  and ``scan_mode`` at 0, and ``kasungu_ate_shift.sdc`` sets no case
  analysis on either.
* All three SDC files create the same clocks on the same ports.

A missing file or an SDC line that the check cannot read fails it too.
``VIEWS_CHECKED=DIR`` checks another set of views. A set under
``build/checks`` that does not exist yet is first made as a copy of
``build/views``, so a single changed file can be checked, for example::

  make build/checks/views VIEWS_CHECKED=build/checks/views
  sed -i '/^set_input_delay .* -min .*{ring_in_data\[3\]}/d' build/checks/views/kasungu_ate_func.sdc
  make views-check VIEWS_CHECKED=build/checks/views

The LEF's antenna data of the signal pins, summed over the layers of each
pin, by group (run 032's ``kasungu_ate.lef``, µm²). Outputs give the
diffusion area of the cell that drives the pin, inputs the gate area that
the pin reaches, and every pin gives the metal area of its route up to the
first cell inside. The chip's antenna check must read these, not release
1.5's:

=============== ===== ========================== ================== ===============
pins            count partial metal area          diffusion area     gate area
=============== ===== ========================== ================== ===============
pixel inputs    56    2.21 to 15.06              --                 0.181
flag outputs    40    2.00 to 60.88              0.632 to 0.709     --
ring inputs     18    0.05 to 28.08              --                 0.109 to 0.181
ring outputs    18    0.05 to 31.72              0.709              --
scan inputs     8     0.05 to 3.46               --                 0.213
scan outputs    8     10.40 to 96.47             0.707 to 1.414     --
test controls   2     0.05 to 7.25               --                 0.181 to 0.213
resets          2     0.05 to 29.87              --                 0.213
clocks          2     3.33 to 7.05               --                 1.451 to 2.902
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

Spare cells
-----------

The layout holds 55 groups of spare cells for metal-only changes. Once the
chip's base layers are made, a late fix can change only the metal and via
masks, so the gates and flops that it would need are placed in the block
already (the specification, section Spare cells). The groups stand on a grid
over the free standard-cell area, and every cell of the design lies within
150 µm (Manhattan) of a group's outline, 128.6 µm at most in the release 1.8
layout. Every group fits within 29 by 12 µm. Of the grid's 59 points, two on
the south edge of the east block and two in its north-east corner reach no
cell of the design and have no group, and the rows out of every group's
reach there hold no cell.

Release 1.8's groups are new, since its base layers are, and none is used.
Release 1.7's change used 34 spares of release 1.7's own groups, and its
section ECO 2 in that release's specification lists them.

``make spare-picture`` draws the groups with their numbers, their 150 µm
reach and the reset taps from the final DEF into
``build/flow/pictures/spare_groups.png`` and writes the centres beside it
into ``spare_groups.tsv`` (group, centre x and y in µm, cells). The centres
by area, numbered from west to east in each row and from south to north in
the west column:

=============== ========= ================== =====================================================
area            groups    y (µm)             x (µm)
=============== ========= ================== =====================================================
west column     00 to 04  115.29, 315.63,    40.32
                          519.75, 723.87,
                          924.21
lane 1 channel  05 to 11  221.13             155.04, 324.00, 492.96, 661.92, 830.88, 999.84,
                                             1168.80
centre band     12 to 20  519.75             136.32, 267.84, 398.88, 530.40, 661.92, 793.44,
                                             924.96, 1056.48, 1187.52
lane 0 channel  21 to 27  818.37             155.04, 324.00, 492.96, 661.92, 830.88, 999.84,
                                             1168.80
east block      28, 29    35.91              1864.80, 2109.12
east block      30 to 34  198.45 (34:        1267.68, 1498.08, 1742.40, 1986.72, 2216.64
                          187.11)
east block      35 to 38  357.21             1375.68, 1620.00, 1864.80, 2109.12
east block      39 to 43  519.75             1267.68, 1498.08, 1742.40, 1986.72, 2216.64
east block      44 to 47  682.29             1375.68, 1620.00, 1864.80, 2109.12
east block      48 to 51  841.05             1267.68, 1498.08, 1742.40, 1986.72
east block      52 to 54  1003.59            1375.68, 1620.00, 1864.80
=============== ========= ================== =====================================================

Group 34 stands 11 µm below its row, clear of the lane 1 flag registers that
are held at their pins. The derivative's 54 groups are listed the same way by
``make LEVEL=kasungu_ate_ar15 spare-picture``.

Every group has the same 20 cells. Each cell is named ``spare_NN_`` and its
name in the table, with ``NN`` the group, so the second flop of group 07 is
``spare_07_flop1``.

==================== ===== ========================== ================================================
cell                 count name                       use
==================== ===== ========================== ================================================
``sg13g2_sdfrbpq_1`` 2     ``flop0``, ``flop1``       the design's own scan flop with reset
``sg13g2_nand2_2``   2     ``nand0``, ``nand1``       any small function
``sg13g2_nor2_2``    2     ``nor0``, ``nor1``         the same in the other polarity
``sg13g2_inv_2``     2     ``inv0``, ``inv1``         polarity of an enable, a select or a reset
``sg13g2_mux2_2``    1     ``mux``                    a select
``sg13g2_xor2_1``    1     ``xor``                    compare and parity terms
``sg13g2_xnor2_1``   1     ``xnor``                   equality terms
``sg13g2_a21oi_2``   1     ``aoi``                    an and-or term
``sg13g2_o21ai_1``   1     ``oai``                    an or-and term
``sg13g2_buf_4``     1     ``buf``                    a new clock leaf for a spare flop, or a buffer
                                                      for a long new wire
``sg13g2_buf_2``     1     ``reset_tap``              the reset tap, on the pixel reset network
``sg13g2_tielo``     4     ``tielow0`` to ``tielow3`` the tied-low inputs, at most eight a tie
``sg13g2_tiehi``     1     ``tiehigh0``               the two flops' ``RESET_B``
==================== ===== ========================== ================================================

The first ten rows are the 14 spares of a group, 770 in the layout with 110
flops. With the 275 ties and 55 reset taps the groups hold 1,100 cells and
take 17,463.6 µm², 3.19% of the standard-cell area. The reset tap is the one
cell of a group whose input is connected. The taps hang on the pixel reset
network behind the reset multiplexer, fed through 15 buffers of their own
that the repair built, and their outputs are open. The reset does not toggle
in operation, so the taps draw no power beyond leakage.

A metal-only change may alter the signal shapes on Metal1 to Metal5 and Via1
to Via4. The base layers, every layer up to and including Cont, stay as they
are, and so does the whole supply grid: the Metal1 rails, the Metal4 and
Metal5 straps, the via stacks between them, TopVia1 and TopMetal1. To use a
spare, the change cuts its tie connection on Metal1 or Via1, routes its
inputs from the design's nets and its output to the loads, and leaves every
other spare tied. A spare flop takes its clock from an ungated ``pix_clk``
trunk net with a free pin, through the group's ``buf`` as a new leaf, and
its reset from the group's reset tap. For example, a fix near group 23 that
needs one more register stage takes ``spare_23_flop0``, clocks it through
``spare_23_buf`` from a trunk net and resets it from
``spare_23_reset_tap``.

Seven groups stand at the die's edges or in the north-east corner, in
stretches without registers, where the tree has no trunk, and have no
ungated trunk net with a free pin within 150 µm. A flop of one of them needs
a longer clock wire, as ``make spare-clock-check`` on the release 1.8 layout
measures it:

========== ==================================
group      distance to the nearest ungated
           trunk net with a free pin (µm)
========== ==================================
28         255.4
29         400.3
34         356.6
38         199.6
43         274.6
51         171.7
54         221.1
========== ==================================

On the derivative two groups are in the same case, 00 at 173.0 µm and 35 at
178.1 µm.

Every input of a spare is tied and every output is open, so every stuck-at
fault inside the spares is untestable (redundant) for the chip's ATPG. The
spare flops are on no scan chain, and the outputs of the reset taps cannot
be observed. The chip's fault coverage should count these faults as
redundant rather than as missed.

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
to every cell. The table gives the block's own static drop at the workload
(section Power) at both grades, as run 047 analysed it, and what remains for
the chip at 175 MHz, the grade with the larger current.

======== ========================= ========================= ============================
rail     block's own drop,         block's own drop,         left for the chip's grid,
         140 MHz                   175 MHz                   175 MHz
======== ========================= ========================= ============================
``VDD``  1.61 mV (0.134%)          1.99 mV (0.166%)          34.0 mV (2.83%)
``VSS``  1.54 mV (0.129%)          1.90 mV (0.159%)          34.1 mV (2.84%)
======== ========================= ========================= ============================

The block's figure holds every TopMetal1 pin shape at the ideal supply, so
the chip's share covers its pads, its grid, the TopVia2 arrays and the
TopMetal1 straps between two crossings. Each copy draws about 55 mA at
175 MHz (65.85 mW at 1.2 V) and 45 mA at 140 MHz (53.52 mW). With the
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

=================== ========== ======================= ================= ================= =================
corner              clock      every register (ns)     mean (ns)         SRAM clock pins   port registers
                                                                         (ns)              (ns)
=================== ========== ======================= ================= ================= =================
``slow_1p08V_125C`` pix_clk    1.509 to 1.675          1.619             0.659 to 0.834    1.522 to 1.662
``slow_1p08V_125C`` ring_clk   0.466 to 0.485          0.478             --                0.472 to 0.483
``typ_1p20V_25C``   pix_clk    0.935 to 1.042          1.011             0.414 to 0.522    0.941 to 1.036
``typ_1p20V_25C``   ring_clk   0.290 to 0.301          0.297             --                0.293 to 0.299
``fast_1p32V_m40C`` pix_clk    0.607 to 0.679          0.657             0.267 to 0.365    0.607 to 0.672
``fast_1p32V_m40C`` ring_clk   0.193 to 0.199          0.197             --                0.195 to 0.198
=================== ========== ======================= ================= ================= =================

The skew across the port registers is therefore 0.140 ns, 0.095 ns and
0.065 ns on ``pix_clk`` at the slow, typical and fast corners, and about
0.01 ns on ``ring_clk``. The pixel and flag registers stand at their pins, at
the far west and east edges. A leaf cell whose port register would be
clocked more than 0.15 ns after the mean is moved up the tree through a tap
cell. The chip's tree should balance each block's clock port against the
registers that talk to it with this latency, not with zero. The SRAM clock
pins are fed ahead of the registers, which does not reach the ports.

The clock report on the sign-off's own extraction reads the same tree a
little later, 1.557 to 1.717 ns over the registers at the slow corner, on the
release 1.8 layout. The chip should balance against the table above, which
is measured on the views that it receives. Release 1.7's tree reached its
registers in 1.335 to 1.493 ns on its views.

Port budgets
------------

All budgets count from the block's mean clock arrival, which the SDC files
name as a reference register. An input budget is the time after the clock
edge that the outside takes before the data reaches the pin, and an output
budget is the time that the outside needs after the pin before the next edge.
The block assumes an ``sg13g2_buf_4`` driving each input and 10 fF on each
output. The slack is the worst of the port's paths inside the block in the
functional mode, setup at the slow corner and hold at the fast corner, from
``make views-report`` on run 047 (run record 035) under each grade's functional
constraints. Hold does not depend on the period and is the same at both
grades.

======= ================================== ========== =========== ======== ========== ========== ==========
edge    ports                              clock      max (ns)    min (ns) setup      setup      hold
                                                                           slack,     slack,     slack
                                                                           140 MHz    175 MHz    (ns)
                                                                           (ns)       (ns)
======= ================================== ========== =========== ======== ========== ========== ==========
west    ``pixel0_*``, ``pixel1_*`` (in)    pix_clk    3.2         0.0      2.387      0.959      0.177
east    ``flag0_*``, ``flag1_*`` (out)     pix_clk    2.9         0.0      3.049      1.621      0.112
north   ``ring_in_*`` (in)                 ring_clk   16.0        0.0      23.061     23.061     0.139
north   ``ring_out_*`` (out)               ring_clk   16.0        0.0      23.048     23.048     0.132
north   ``scan_in[0]`` to ``[6]`` (in)     pix_clk    3.2         0.0      2.035      0.607      0.159
north   ``scan_in[7]`` (in)                ring_clk   16.0        0.0      23.053     23.053     0.152
north   ``scan_out[0]`` to ``[6]`` (out)   pix_clk    2.9         0.0      2.647      1.219      0.172
north   ``scan_out[7]`` (out)              ring_clk   16.0        0.0      22.924     22.924     0.218
north   ``pix_rst_n`` (in)                 --         one period  --       6.716      5.288      --
                                                      to every
                                                      flop
north   ``ring_rst_n`` (in)                --         one period  --       6.627      5.199      --
                                                      to every
                                                      flop
======= ================================== ========== =========== ======== ========== ========== ==========

For example, a pixel launched by a chip register on a ``pix_clk`` edge must
reach the west pins within 3.2 ns of that edge, counted at the block's mean
register arrival (1.619 ns after the clock port at the slow corner). The
block's own path from the pin to its register beside the pin then still has
2.387 ns of slack at that corner at 140 MHz and 0.959 ns at 175 MHz. The
difference of 1.428 ns is that of the periods, because the budget stays at
3.2 ns.

The resets are bounded at one functional ``pix_clk`` period from the pin to
every flop of their domain, with no hold check. The bound is 7.142 ns in
``kasungu_ate_func.sdc`` and 5.714 ns in ``kasungu_ate_func_175.sdc``, and
scan shift keeps 7.142 ns at both grades. The views read the hold of the
flag outputs at 0.112 ns at the fast corner, the smallest port hold margin
of the block.

``scan_en`` and ``scan_mode`` come from the chip's tester. The functional
mode holds both at 0, so the timing models give them no arcs. The shift mode
leaves both free and times a change of either at the 40 ns test clock, from
the port to every scan enable, clock-gate test enable and reset pin that it
reaches, with ``scan_mode`` into a reset pin checked as recovery and
removal. Each test control has a budget on both clocks:

* at the ``pix_clk`` flops, 3.2 ns after the mean ``pix_clk`` arrival;
* at the ``ring_clk`` flops, 16 ns after the mean ``ring_clk`` arrival;
* at every flop of either clock, settled within one 40 ns test period of the
  change.

The two clocks are asynchronous, so a change on one clock's budget cannot be
timed against the other clock's flops. The shift constraints therefore bound
every path from either port to the flops of each clock at 40 ns, with clock
latency ignored. The worst paths in shift on the release layout, setup at
the slow corner and hold at the fast corner (run record 027, on the
sign-off's layout and extraction):

=============== =========== ================ ================ ====================
test control    flops       setup slack,     setup slack,     hold slack
                            ``pix_clk``      ``ring_clk``     (ns)
                            budget (ns)      budget (ns)
=============== =========== ================ ================ ====================
``scan_en``     pix_clk     28.365           16.585           0.261
``scan_mode``   pix_clk     31.013           19.233           0.279 (removal)
``scan_en``     ring_clk    29.920           18.140           0.853
``scan_mode``   ring_clk    33.478           21.698           0.286 (removal)
=============== =========== ================ ================ ====================

The hold slacks are on the budget of each flop's own clock.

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
the synchronizers are bypassed and a reset is released asynchronously.

In test the tester may change ``scan_en`` and ``scan_mode`` with the clocks
running at 40 ns, at most once a test cycle and within the test-control
budgets of section Port budgets. Sign-off times such a change at the test
clock only, so the tester must not change either while ``pix_clk`` runs at a
functional period. With ``scan_mode`` at 1 the reset pins reach every reset
of their domain without the synchronizers, and their removal is not timed,
so the tester must change ``pix_rst_n`` and ``ring_rst_n`` only while the
clocks are stopped.

A ring reset may land at any time, also just after the chip writes k², ratio,
minimum count or probe bin. The pixel side commits a captured write only
three ``pix_clk`` cycles after the capture and drops it if it sees the ring
reset first, so a fit uses the old configuration, the written one or the
defaults, never a mix.

Scan
----

Every flop of the design, 4,398 in all, is a scan flop on one of eight
chains. No chain mixes clocks, no chain has a lockup latch and no chain
inverts. The lengths are those of release 1.8's 2.2:1 layout, traced through
the final netlist of run 047. The derivative's chains, stitched by location
on its own layout, hold 597 to 600 flops and 206 on ``ring_clk``.

======= ========== =============== ================ ========
chain   clock      input           output           flops
======= ========== =============== ================ ========
0       pix_clk    ``scan_in[0]``  ``scan_out[0]``  599
1       pix_clk    ``scan_in[1]``  ``scan_out[1]``  599
2       pix_clk    ``scan_in[2]``  ``scan_out[2]``  599
3       pix_clk    ``scan_in[3]``  ``scan_out[3]``  598
4       pix_clk    ``scan_in[4]``  ``scan_out[4]``  600
5       pix_clk    ``scan_in[5]``  ``scan_out[5]``  597
6       pix_clk    ``scan_in[6]``  ``scan_out[6]``  600
7       ring_clk   ``scan_in[7]``  ``scan_out[7]``  206
======= ========== =============== ================ ========

The 110 spare flops (``spare_NN_flop0`` and ``spare_NN_flop1``) are scan
flops too but stay off the chains. Their data, scan and clock inputs are
tied low and their reset high, so they neither shift nor capture (section
Spare cells).

============== ============== ================ ================================ ==============================
use            ``scan_mode``  ``scan_en``      clocks                           timed with
============== ============== ================ ================================ ==============================
function       0              0                ``pix_clk`` 7.142 ns or          ``kasungu_ate_func.sdc`` or
                                               5.714 ns by grade,               ``kasungu_ate_func_175.sdc``
                                               ``ring_clk`` 40 ns
shift          1              1                both 40 ns (25 MHz)              ``kasungu_ate_shift.sdc``
capture        1              0                both 40 ns (25 MHz)              ``kasungu_ate_shift.sdc``
============== ============== ================ ================================ ==============================

``scan_en`` is also the test enable of the clock gates and their copies, so
every gate is open while it is 1, and with ``scan_mode`` at 1 the tester
drives the resets directly. The block's sign-off times the functional and
shift modes. The shift mode leaves ``scan_en`` free, so ``scan_en`` at 0 is
among its cases and capture is timed too, the functional paths between
registers at 40 ns.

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
total                            53.52 mW (release 1.7: 53.47 mW)   65.85 mW (release 1.7: 65.79 mW)
internal, switching, leakage     44.67 mW, 8.85 mW, 0.01 mW         55.02 mW, 10.82 mW, 0.01 mW
SRAMs, flops, clock, logic       25.69 mW, 15.12 mW, 6.79 mW,       31.67 mW, 18.54 mW, 8.46 mW,
                                 5.93 mW                            7.18 mW
clocks                           ``pix_clk`` 7.142 ns,              ``pix_clk`` 5.714 ns,
                                 ``ring_clk`` 40 ns                 ``ring_clk`` 40 ns
workload length                  624.1 µs                           506.1 µs
================================ ================================== ==================================

Both grades are measured at the ``typ_1p20V_25C`` corner in the functional
mode. The workload is the testbench's ``workload`` test, five back-to-back
frames of 32 lines of 512 beats on both lanes while the ring polls the fit
results. Every pin is annotated from a simulation without cell delays, so
glitch power is left out.

The workload takes about the same energy at both grades (33.4 µJ and
33.3 µJ) and runs in less time at 175 MHz. The total therefore grows by 1.23
and the units by 1.22 to 1.30, close to the clock ratio of 1.25, while the
ring slice stays the same on its 25 MHz clock. By unit, from ``make
power-table`` on the release 1.8 layout:

=============================================================================== ========== ==========
unit                                                                            140 MHz    175 MHz
                                                                                (mW)       (mW)
=============================================================================== ========== ==========
accumulate lanes 0 and 1 with their SRAMs                                       36.89      45.34
threshold lanes 0 and 1                                                         9.02       11.01
fit engine                                                                      2.65       3.44
front end                                                                       2.69       3.32
clock trunk                                                                     1.34       1.67
ring slice                                                                      0.34       0.34
coefficient store, configuration receiver, flag counter, read-back responder    0.33       0.41
reset control and other logic                                                   0.28       0.34
=============================================================================== ========== ==========

The units in the second-last row are idle almost all the time. The spare
groups count with the other logic and draw leakage alone. A workload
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
