012 Fit engine for area, clock tree and the east half
=====================================================

Release 1.1 missed the size estimate by a wide margin: 42,006 placed
instances against about 30,000 (run 011), with ``SEGMENTS`` already at its
lowest allowed value. Its cells-per-unit table put 20,407 of 32,527
synthesis cells in the fit engine, while the engine's worst-case fit time
left 5,400 cycles of the 9,000-cycle budget unused at 8 segments. This
record covers the RTL step that spends that headroom on area, and the layout
trials that followed on the new netlist, up to the candidate that became
release 1.2. Every trial was taken to a routed, filled layout and judged by
``signoff run --only slack,electrical,clocks``.

Fit-time test
-------------

The worst-case fit times quoted since run 001 came from a unit test that
was never committed. ``make fit-time`` (``tests/fit_time/fit_time_tb.sv``)
now streams one frame in which every segment takes four passes, at 8, 12
and 16 segments, and fails above 9,000 cycles, on fewer than four passes or
when the engine's own count and the bench's disagree by more than four
cycles. It was seen to fail at a limit of 3,000 cycles, on flat data
(``+flat``, one pass per segment), and on a copy of the RTL with a 92-cycle
pass (9,016 cycles at 16 segments, found by the review of the schedule).

=============== ============ ============ ============
RTL             8 segments   12 segments  16 segments
=============== ============ ============ ============
release 1.1     3,590        5,374        7,158
release 1.2     3,912        5,856        7,800
=============== ============ ============ ============

The release 1.1 figures equal those of the specification's old table. The
bench's sustained workload run measures 3,037 cycles, against 2,855 before.

The RTL step
------------

The engine had three big parts: a pipelined signed 48 x 26 multiplier for
the solve and the fold, a bin scan with five products of its own (count
times odd, odd squared, two halves of count times mean, and that times odd)
feeding five accumulators, and around them the solve's registers, two
64-bit subtractors for each signed difference (so that both signs were
ready), and two 64-bit rounding adders. We replaced them with one unsigned
26 x 16 multiplier and a signed 64-bit accumulator. Wide products are built
high chunk first with the accumulator shifted 16 bits between chunks, signs
are applied by adding or subtracting, a magnitude for the divider is a
conditional negation, and the rounding constants are accumulator steps.

The scan's products went away with a change of sums. Running totals of the
running count sum weight each bin by ``u = 16 - j`` and ``u (u + 1) / 2``,
and the offset of the gray scale cancels in the determinant and the slope
numerator, so ``D`` and ``Nb`` come out of ``W``, two running totals,
``Y1`` and one more running total with adders only. Only count times mean
remains, and it goes through the shared multiplier during the scan, when
nothing else uses it. The specification's section Fit schedule gives the
identities and the 73-cycle pass. The coefficients are the same integers as
before, so the locked bench passed all 16 items unchanged, and one reviewer
compared 1,879 fits against a reference written from the specification
(review rows F1 to F3).

Synthesis cells by unit (``make unit-cells``), before and after:

========================= ======== ========= ======== ========= ========== ==========
unit                      cells    registers cells    registers area 1.1   area 1.2
                          1.1      1.1       1.2      1.2       (µm²)      (µm²)
========================= ======== ========= ======== ========= ========== ==========
fit engine, multipliers   6,047    276       3,540    164       68,633     40,160
fit engine, divider       2,158    176       1,964    176       26,559     24,828
fit engine, accumulators  5,549    431       1,975    240       69,441     27,874
fit engine, rest          6,653    1,250     3,829    852       109,374    67,269
fit engine                20,407   2,133     11,308   1,432     274,007    160,131
rest of the block         12,120   2,847     12,058   2,847     840,133    839,441
total                     32,527   4,980     23,366   4,279     1,114,140  999,572
flat run                  32,504   4,980     23,343   4,279     1,113,973  999,405
========================= ======== ========= ======== ========= ========== ==========

The areas include the SRAMs (615,149 µm²) in the rest of the block. The
multipliers row is now the multiply-accumulate unit, and the rest lost 398
registers of the solve (the 51- to 64-bit products, both signs of every
difference, the 48-bit ratio product). The first layout of the new netlist
with the release 1.1 flow placed 31,097 instances.

Layout trials
-------------

===== ================================================ ======== ======== ======== ======== ======== ========
trial change                                           setup    hold     clock    port     clock    placed
                                                       (ns)     (ns)     skew     skew     slew     instances
                                                                         (ns)     (ns)     (ps)
===== ================================================ ======== ======== ======== ======== ======== ========
0     release 1.1 (run 011)                            +0.764   +0.082   0.896    0.152    75       42,006
1     new fit engine, release 1.1 flow                 +0.769   +0.077   0.717    0.487    77       31,097
2     1, taps for moved clock leaves, tree held        +0.748   +0.086   0.214    0.081    69       --
3     2, caps lifted for the pre-route legalization    +0.873   +0.054   0.194    0.093    42       30,789
4     3, hold repaired to 0.1 ns on the routes         +0.873   +0.106   0.195    0.093    42       31,162
5     4, regions for the threshold lanes and the       +1.012   +0.112   0.129    0.058    45       31,249
      ring slice
===== ================================================ ======== ======== ======== ======== ======== ========

Setup is the functional mode at the slow corner and hold the fast corner.
Clock skew is the sign-off's ``clock_skew_ns``. Trial 5 is the candidate of
release 1.2. The regions were also tried on their own, on the new netlist
before trials 2 to 4: setup +1.018 ns, hold +0.081 ns, port skew 0.110 ns,
global-route wire length 2,796 to 2,732 mm and gcells at 90% or more from
256 to 131, all without overflow.

Causes and fixes
----------------

*Clock tree.* The tree builder left only 0.055 ns of spread on the placement
estimate. Two later steps made the rest. First, the SRAM clock advance and
the port-register step connected leaf cells straight onto trunk nets, with
wires up to 1.57 mm long, which put 0.29 to 0.35 pF and slews up to 0.24 ns
on those trunks, so every register below them came late: the far west front
end registers at 2.496 ns. Second, the legalization before global route
moved 360 tree cells by up to 445 µm and the accumulate lanes' clock gates
about 400 µm east, which made their branches the earliest (1.631 ns). A
moved leaf is now driven through a tap cell at the driver of its new net,
leaves moved to one net share the tap, and every tree cell is held once the
clock stage ends. The port step also compared late arrivals with the
midway mean, which made every register look about 0.1 ns late; it now
compares with the mean of the same arrivals and moves nothing on this
netlist.

*Legalization before global route.* The detailed placer cleared every cell
out of the soft channel and band blockages whenever it legalized the SRAM
input buffers: on release 1.1 it moved 7,449 cells by more than 20 µm and
raised the placed wire length by 36%. The caps are now lifted for that
legalization and put back for the stage checks, which took setup from
+0.748 to +0.873 ns and clock slew from 69 to 42 ps.

*Hold.* Trial 3 read +0.054 ns at an SRAM data input
(``u_lane0_bank_mux.fit_wr_sum_q[21]`` into ``u_lane0_sum_bank0``), where the
repair on the routes had stopped at its aim of 0.05 ns by its own estimate.
The aim is now 0.1 ns, for 373 more cells.

*East half.* The threshold lanes' stage-8 registers stand at the flag pins,
but the rest of each lane was pulled west by its stage-3 inputs (the beat
from the front end and the lookup over the store's 384 active bits), and
lane 0 settled 644 µm west of its pins on the new netlist (846 µm on release
1.1). Regions at the east edge put each lane beside its pins, and the long
way from the front end now ends in stage 3. With the lanes moved, the
read-back path drew the ring slice 580 µm from its pins, so it gets a region
under them too. The fit engine and the coefficient store find their places
without help. A region for the fit engine spanning both channel mouths was
tried and dropped: global-route wire rose 4.0% and accumulate lane 1 was
pushed out of its channel mouth. With any region in the database, the
detailed placer took each region as a fence and the soft caps as closed
(46 µm mean move, 29% more wire), so the regions are released before
detailed placement.

.. image:: pictures/013_units.png

Clock tree, before and after
----------------------------

``pix_clk`` at the slow corner on the routed layouts, without derating, from
the extracted parasitics (registers and SRAM clock pins separately):

=============================== ===================== =====================
figure                          release 1.1 (run 011) trial 5
=============================== ===================== =====================
tree cells                      964 (425 buffers, 534 927 (383 buffers, 539
                                inverters, 5 gates)   inverters, 5 gates)
levels to a register            10 to 14              16 to 20
levels to an SRAM clock pin     7 to 9                11 to 13
register insertion (ns)         1.631 to 2.496,       1.886 to 2.012,
                                mean 1.891            mean 1.951
SRAM clock pins (ns)            1.138 to 1.639        1.222 to 1.413
register spread (ns)            0.865                 0.126
sign-off ``clock_skew_ns``      0.896                 0.129
=============================== ===================== =====================

Levels count every cell from the port, clock gates and their own subtrees
included. The gated branches are deeper than in release 1.1 (nine levels
below a gate), but the insertion spread is a seventh of what it was.

Power
-----

At the testbench's workload, typical corner, from the sign-off's power
check, split by kind of cell as in run record 010:

=============================== ========== ========== ==========
part                            1.1 (mW)   1.2 (mW)   change
=============================== ========== ========== ==========
clock network                   12.36      11.02      -1.34
registers                       20.94      19.95      -0.99
combinational logic             6.29       5.27       -1.02
SRAMs                           25.92      25.91      -0.01
total                           65.51      62.15      -3.36
=============================== ========== ========== ==========

The fit engine's clock gate still stops its clock while it is idle; its
enable did not change.

Not run or not checked
----------------------

Trial 2 was not counted. The region try of the fit engine was judged at
global route only. The clock-tree table comes from a measurement script
outside the repository that reads the same extracted parasitics as ``make
views-report``, whose insertion figures it equals for trial 5.
