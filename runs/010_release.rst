010 Release 1.1
===============

Release 1.1 is commit 45c4321. A clean clone of it with an empty ``build/``
was taken through ``make signoff`` (run 010: flow to GDS, the hand-off
views, the whole sign-off command and the own checks), and then through
``signoff run signoff/kasungu_ate.toml --release --out
build/signoff/release`` (run 011). The clone sat beside the locked limits,
so the lock was compared. Its ``final.def`` is identical to that of the last
trial of run 009, so runs 009 (trial 7), 010 and 011 judge one layout.

Run 011, release
----------------

::

  SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 448 s
  PASS  drc          3 of 3 items passed, 486 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked

The release run took 12 minutes. It allows nothing on the pending list,
which is empty. The control mutants passed at 14 of 20 (bar 14), with six
survivors: 92, 93, 97, 99, 105 and 106 of run record 005; mutant 91, the
threshold lane 0 clock-gate enable held on, is caught by the bench's check
that ``flag0_tdata`` holds between beats. A release of over 10,000 cells
runs the kit's DRC without its extra rules (590 rules, no marker); run 010
ran all 862.

Run 010, make signoff
---------------------

``make signoff`` took 79 minutes, 68 of them in the kit's DRC with its
extra rules (862 rules in 4,057 s, no marker)::

  SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels
  checks PASS: scan-check, xcheck (RTL, synthesis and final netlists), tm2-check,
  target-check and mutant-proofs
  sign-off command exit 0, own checks exit 0

Every scan chain returned its pattern after exactly its length (683, 682,
680, 683, 681, 682 and 684 flops on ``pix_clk``, 205 on ``ring_clk``), the
target check counted 42,006 placed instances and 8 cycles of latency on
both lanes, and the four formal mutant checks passed. The sign-off's RTL
check notes that 362 of its 16,950 compare points rest on 20,000 random
cycles instead of a proof; CI's equivalence check of the placed netlist
proves them.

Figures
-------

======================================= ================= =================
figure                                  release 1.0       release 1.1
                                        (run 008)         (run 011)
======================================= ================= =================
setup, func, slow (ns)                  +0.800            +0.764
setup, shift, slow (ns)                 +2.517            +1.883
hold, fast (ns)                         +0.083            +0.082
port skew, pix_clk, slow (ns)           0.184             0.152
clock slew (ps)                         89                75
placed instances                        40,782            42,006
cell area (µm²)                         661,389           669,138
utilization                             56.7%             57.1%
wire length (mm)                        2,666             2,673
power at the workload (mW)              64.9              65.5
static IR drop, VDD and VSS             0.22%, 0.26%      0.20%, 0.19%
DRC markers, LVS                        0, clean          0, clean
line and branch coverage                99.0%, 97.9%      99.0%, 97.9%
mutants, all and control                30/30, 13/20      30/30, 14/20
======================================= ================= =================

Setup is a little lower in both modes. The functional worst path is now in
the fit engine (``lane0_count_q`` into the accumulator), where repair stops
near its aim of 0.8 ns on the routes (run 009). The shift mode's worst path is the read-back index
from the ring slice to the pixel side's holding register, a crossing bounded
at one ``pix_clk`` period (7.142 ns), with 1.883 ns left.

Power
-----

Power at the workload (the testbench's ``workload`` run, 619.3 µs of five
back-to-back frames on both lanes) at the typical corner, from the
sign-off's power check, by kind of cell:

=============================== ========== ==========
part                            mW         share
=============================== ========== ==========
clock network                   12.36      18.9%
registers                       20.94      32.0%
combinational logic             6.29       9.6%
SRAMs                           25.92      39.6%
total                           65.51
=============================== ========== ==========

Internal power is 53.33 mW, switching 12.16 mW and leakage 0.01 mW. The
activity comes from a simulation without cell delays, so glitch power is
left out.

Synthesis cells by unit
-----------------------

From ``make unit-cells`` on the release clone: a synthesis that keeps every
module but still optimises across their borders, against the flat netlist
that the layout was built from. The SRAM wrappers' read registers count with
their accumulate lane, and the ring slice includes the configuration
receiver, the read-back responder and the reset synchronizers.

======================== ====== ========= ========== =========
unit                      cells registers area (µm²) share (%)
======================== ====== ========= ========== =========
front end                   581       183     12,776       2.6
accumulate lane 0         1,287       409     28,093       5.6
accumulate lane 1         1,272       395     27,404       5.5
fit engine, multipliers   6,047       276     68,633      13.8
fit engine, divider       2,158       176     26,559       5.3
fit engine, accumulators  5,549       431     69,441      13.9
fit engine, rest          6,653     1,250    109,374      21.9
coefficient store         2,239       773     51,247      10.3
threshold lane 0          2,045       362     34,254       6.9
threshold lane 1          2,066       362     34,306       6.9
ring slice                1,861       363     31,464       6.3
top level                   761         0      5,440       1.1
SRAM macros                   8         0    615,149
total                    32,527     4,980  1,114,140
flat run                 32,504     4,980  1,113,973
======================== ====== ========= ========== =========

The fit engine is 20,407 of the 32,527 cells, 63%. Its multipliers are one
pipelined signed 48 x 26 multiplier (``fit_multiplier``), which forms the
products of the solve and the fold, and its accumulators are the bin scan
(``fit_accumulator``), which forms the five weighted sums with their own
products. The rest holds the merge, the solve and the fold around them, their
registers and the engine's control. These figures are for sizing the next job,
not targets.

Pictures
--------

The routed layout:

.. image:: pictures/010_layout.png

The placement by unit and the global route's usage are in run record 009,
whose last trial is this layout (``pictures/010_units.png``,
``pictures/010_congestion.png``).

Not run or not checked
----------------------

* Metal density: not checked by the sign-off or by us. The block has filler
  cells and no metal fill (integration notes, section Metal fill and
  density).
* The SRAMs are black boxes to DRC and LVS, as the kit's macros.
* The power figure leaves out glitch power, since the activity comes from
  a simulation without cell delays.
