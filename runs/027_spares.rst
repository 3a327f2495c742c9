027 Spare cells and the test controls timed
===========================================

Release 1.6 keeps release 1.5's RTL and adds two things to its layout flow
and constraints: groups of spare cells for metal-only changes (specification,
section Spare cells), and sign-off timing of a change of ``scan_en`` and
``scan_mode`` in the shift mode (section Test-control timing). Each trial
below ran the whole flow from the unchanged synthesis netlist (about four
minutes) and the sign-off's timing, power and layout groups at both grades
on it, with ``make spare-check`` on the final DEF. The final configuration is
trial h, which commits f0b6f45 and 0c0eb32 put on main, and the clean
rebuild of run 032 gave the same layout (``final.def`` digest 19555f35).

Test controls
-------------

Shift mode now leaves ``scan_en`` and ``scan_mode`` free, and functional
mode holds both at 0 with the reason beside the case analysis. Each control
has an input budget on both clocks (3.2 ns on ``pix_clk``, 16 ns on
``ring_clk``). Freed, the launch on one clock's budget reached the other
clock's flops, and three forms of exception were tried on release 1.5's
constraints and trial a's layout:

* the flow's false paths between the clocks through the two ports, carried
  into shift: sign-off's check that every path between the clocks keeps a
  bound failed on 5,677 ``pix_clk`` and 408 ``ring_clk`` endpoints::

      fail crossings/shift: pix_clk to ring_clk: no bound on the paths to
      u_reset_control.u_pix_running_ring.first_stage$_DFF_PP0_/RESET_B, ... and 406 more; ring_clk to
      pix_clk: no bound on the paths to u_coefficient_store.active_a[0]$_DFFE_PP1P_/RESET_B, ... and 5675 more

* a 40 ns ``set_max_delay -from`` the clock ``-through`` the ports ``-to``
  the other clock: the timer applied it (slack +16.24 ns on the worst
  path), but the sign-off's audit of exceptions found no path through a
  startpoint port, so the check failed ("2 of 11 exceptions match no path in
  any mode");
* a 40 ns ``set_max_delay -ignore_clock_latency -from`` the ports ``-to``
  each clock: every group passed, and this is what the constraints keep.

The flow still leaves the controls' setup paths out, as release 1.5 did,
and its netlist did not change with the constraints (the flow's exceptions
are the same). With the controls free, the shift mode's timed endpoints rose
from 21,742 to 26,218 and the excepted ones from 3,916 to 22,281, and a
shift-mode crossing entry for the reset bypass was needed (the released
resets' entries now hold in both modes).

Each domain's worst test-control paths in shift on the release layout
(``scripts/test_control_paths.tcl`` on the sign-off's layout and extraction,
setup at ``slow_1p08V_125C`` and hold at ``fast_1p32V_m40C``)::

    max scan_en   on the pix_clk  budget into pix_clk  flops: slack  28.365 ns at u_lane1_sum_bank0.rd_data_q[2]$_DFF_P_/SCE
    max scan_en   on the ring_clk budget into pix_clk  flops: slack  16.585 ns at u_lane1_sum_bank0.rd_data_q[2]$_DFF_P_/SCE
    max scan_mode on the pix_clk  budget into pix_clk  flops: slack  31.013 ns at u_lane1_threshold.stage_tuser[7]$_DFF_PP0_/RESET_B
    max scan_mode on the ring_clk budget into pix_clk  flops: slack  19.233 ns at u_lane1_threshold.stage_tuser[7]$_DFF_PP0_/RESET_B
    max scan_en   on the pix_clk  budget into ring_clk flops: slack  29.920 ns at u_ring_slice.k2[13]$_DFFE_PP0P_/SCE
    max scan_en   on the ring_clk budget into ring_clk flops: slack  18.140 ns at u_ring_slice.k2[13]$_DFFE_PP0P_/SCE
    max scan_mode on the pix_clk  budget into ring_clk flops: slack  33.478 ns at u_ring_slice.rb_data[27]$_DFFE_PP0P_/RESET_B
    max scan_mode on the ring_clk budget into ring_clk flops: slack  21.698 ns at u_ring_slice.rb_data[27]$_DFFE_PP0P_/RESET_B
    min scan_en   on the pix_clk  budget into pix_clk  flops: slack   0.261 ns at u_fit_engine.u_multiplier.control_2[1]$_DFF_PP0_/SCE
    min scan_mode on the pix_clk  budget into pix_clk  flops: slack   0.279 ns at u_fit_engine.coef_ready$_DFF_PP0_/RESET_B
    min scan_en   on the ring_clk budget into ring_clk flops: slack   0.853 ns at u_ring_slice.read_value[19]$_DFFE_PP0P_/SCE
    min scan_mode on the ring_clk budget into ring_clk flops: slack   0.286 ns at u_ring_slice.ratio[3]$_DFFE_PP0P_/RESET_B

Spare groups
------------

=====  ========================================  ================  =======  =======  ======  ======  ======  ======  ======  ==================
trial  change                                    instances         setup    setup    shift   hold    clock   clock   skew    groups out of
                                                 (design)          175 MHz  140 MHz  (ns)    (ns)    175     140     (ns)    reach
                                                                   (ns)     (ns)                     MHz     MHz
                                                                                                     (mW)    (mW)
=====  ========================================  ================  =======  =======  ======  ======  ======  ======  ======  ==================
a      grid of 59 groups from the outline,       32,629 (31,508)   +0.202   +1.630   +3.213  +0.134  8.40    6.74    0.134   6 clock, 13 reset
       every input tied, shift with the test
       controls free and bounded with
       ``-through`` the ports
b      grid points that reach no cell left out   32,665 (31,565)   +0.204   +1.632   +3.127  +0.126  8.32    6.67    0.170   4 clock
       (55 groups), a reset tap in every group
       on the reset root, reach measured to the
       nets' wiring, bounds ``-from`` the ports
c      a clock tap after the tree for each       32,453 (31,352)   +0.216   +1.644   +2.957  +0.125  8.34    6.69    0.161   none (gated leaf
       group without a tree net within reach                                                                                 counted)
       (one, on a gated leaf net)
d      spares held in place from the stage       32,766 (31,665)   +0.182   +1.610   +3.293  +0.127  8.33    6.68    0.169   4 clock
       after the tree
e      taps made after the tree apart from the   32,812 (31,742)   +0.090   +1.518   +2.864  +0.120  8.72    7.00    0.202   groups up to 292
       groups: seven clock taps on ungated                                                                                   µm across
       trunk nets, 18 reset taps on the nearest
       reset nets
f      the groups' own taps, tied until needed,  33,001 (31,846)   +0.179   +1.607   +3.088  +0.118  8.71    6.99    0.370   none, but reset
       one tap a net: 17 clock and 34 reset                                                                                  taps 160 to 1,310
       taps                                                                                                                  µm from their nets
g      reset taps alone, several a net while it  33,269 (32,169)   +0.190   +1.618   +2.808  +0.128  8.44    6.77    0.149   2 reset, 4 clock;
       has free pins, no clock taps                                                                                          32,169 over 32,076
h      reset taps on the reset root from         32,535 (31,420)   +0.168   +1.596   +2.880  +0.127  8.32    6.68    0.159   4 clock
       insertion as in b, spares held as in d,
       no clock taps (release 1.6)
=====  ========================================  ================  =======  =======  ======  ======  ======  ======  ======  ==================


Instances are all placed standard cells without fill, and in brackets those
of the design alone, without the spares (and from trial h the 15 buffers
that the repair put in to feed the reset taps). Setup is at the slow corner,
shift setup and hold at both grades, the clock columns are each grade's
clock network at the workload, skew the sign-off's ``clock_skew_ns``. The
last column gives ``make spare-check``'s reach items as the trial's check
read them.

Trial a laid the grid as the specification derives it and tied every input.
The spare check found six groups without a ``pix_clk`` net with a free pin
within 150 µm of their cells' outline and 13 without a reset net with one:
two groups covered empty corners of the east block, and the reset nets reach
only the registers that have a reset, none of them in the datapath of the
channels and the west column. Trial b left out the grid points whose reach
holds no cell, measured the reach to the nets' wiring, where a metal-only
change would tap them, and gave every group a reset tap on the pixel reset
network behind the reset multiplexer; the repair built the tree to them. The
reset item then held everywhere.

Trial c added a clock tap after the tree for the one group (54) without a
tree net within reach. The review of the specification's sections (review
rows K1 to K7) found that the tap hung on a gated leaf net of the fit engine
and that the detailed placement after the tree had pulled 25 groups apart,
group 09's logic 180 to 345 µm from its flops: the spares have no nets but
their ties, so that legalization moved them at no cost in wire to make room
for the SRAM clock cells. Trial d held every spare in place from the stage
after the tree, and the groups stayed within 48 by 34 µm.

With the clock item limited to ungated trunk nets, four groups (28, 43, 51
and 54, at the die's edges in stretches without registers) had none within
reach. Trials e and f hung clock taps on the nearest ungated trunk nets:
seven taps took the clock skew to 0.202 ns and the 140 MHz clock network to
6.999 mW, and 17 to 0.370 ns and a port skew of 0.193 ns, against 0.2, 7.0
and 0.1. Trials f and g moved the reset taps after the tree onto the nearest
reset nets with a free pin instead of the root: one tap a net sent them 160
to 1,310 µm away, and several a net left the design at 32,169 instances,
over 32,076, while two groups still missed. Trial h went back to trial b's
taps with trial d's held spares and no clock taps. The clock item is left
open, and ``make spare-clock-check`` stays failing on four groups (160 to
290 µm), listed in ``signoff/pending``.

``make spare-check`` on the release layout::

    groups: 55 on 59 grid points, cells 1100, ties 275: ok
    ties: tie nets 275, inputs tied 1870, most pins on a tie 8: ok
    open outputs: 825 spare outputs, 0 joined to a net: ok
    reach: 31435 cells, worst rebuffer4519 at 126.6 um of 150 um: ok
    group outlines: widest 48.0 um of 60, tallest 34.0 um of 40: ok
    reach of each cell kind: 10 kinds, worst rebuffer5087 at 157.7 um from a spare sg13g2_nor2_2, 45 cells beyond 150 um of some kind (not a target)
    area: spares 17463.6 um2 of 550933.5 um2 standard cells, 3.17% of at most 4%: ok
    reset taps: 55 of 55 on the network, fed through 15 buffers of their own: ok
    reset: 714 pixel reset nets, 370 with a free pin, 55 groups with a tap, worst group spare_00 at 0.0 um: ok
    placed instances: 31420 without the spares and tap feeders (ceiling 32076), 32535 with them (ceiling 33374): ok
    spare-check PASS: build/flow/final.def: groups, ties, open outputs, reach, area, reset and placed instances

.. image:: pictures/027_spare_groups.png
   :width: 100%

The spare groups of the release layout (``make spare-picture``): each
group's outline with its number, the 150 µm reach around it, the reset taps
as black squares and the design's cells in grey.

Release layout
--------------

Setup endpoints by path class at the slow corner, on the sign-off's layout
and extraction (``scripts/path_table.tcl`` and ``scripts/path_table.py``),
at 175 MHz (under +0.6 ns) and at 140 MHz (under +2.0 ns):

========================  ================  =======  ================  ==================  =====================================================================================================
class                     endpoints listed  failing  worst slack (ns)  needs for +0.05 ns  worst path
========================  ================  =======  ================  ==================  =====================================================================================================
SRAM read into rd_data_q  192               0        +0.168                                u_lane1_sum_bank0.u_macro/A_DOUT[17] to u_lane1_sum_bank0.rd_data_q[17]$_DFF_P_/D
divider loop              34                0        +0.292                                u_fit_engine.u_divider.lower[31]$_DFFE_PP_/Q to u_fit_engine.u_divider.remainder[21]$_DFFE_PP_/D
fit multiply-accumulate   46                0        +0.294                                u_fit_engine.u_multiplier.operand_b_q[2]$_DFF_P_/Q to u_fit_engine.u_multiplier.product[41]$_DFF_P_/D
threshold multiply-add    34                0        +0.341                                u_lane1_threshold.a_stage5[0]$_DFF_P_/Q to u_lane1_threshold.threshold[34]$_DFF_P_/D
bin-update forwarding     15                0        +0.456                                u_lane1_accumulate.match_a3[2]$_DFF_PP0_/Q to u_lane1_accumulate.write_sum[26]$_DFF_P_/D
other                     2                 0        +0.469                                u_pixel_front_end.magnitude[10]$_DFF_P_/Q to u_pixel_front_end.square[33]$_DFF_P_/D
fit engine, other         2                 0        +0.500                                u_fit_engine.lane0_sum_q[0]$_DFF_P_/Q to u_fit_engine.merged_sum[30]$_DFF_P_/D
========================  ================  =======  ================  ==================  =====================================================================================================

========================  ================  =======  ================  ==================  =====================================================================================================
class                     endpoints listed  failing  worst slack (ns)  needs for +0.05 ns  worst path
========================  ================  =======  ================  ==================  =====================================================================================================
SRAM read into rd_data_q  192               0        +1.596                                u_lane1_sum_bank0.u_macro/A_DOUT[17] to u_lane1_sum_bank0.rd_data_q[17]$_DFF_P_/D
divider loop              34                0        +1.720                                u_fit_engine.u_divider.lower[31]$_DFFE_PP_/Q to u_fit_engine.u_divider.remainder[21]$_DFFE_PP_/D
fit multiply-accumulate   44                0        +1.722                                u_fit_engine.u_multiplier.operand_b_q[2]$_DFF_P_/Q to u_fit_engine.u_multiplier.product[41]$_DFF_P_/D
threshold multiply-add    29                0        +1.769                                u_lane1_threshold.a_stage5[0]$_DFF_P_/Q to u_lane1_threshold.threshold[34]$_DFF_P_/D
bin-update forwarding     13                0        +1.884                                u_lane1_accumulate.match_a3[2]$_DFF_PP0_/Q to u_lane1_accumulate.write_sum[26]$_DFF_P_/D
other                     1                 0        +1.897                                u_pixel_front_end.magnitude[10]$_DFF_P_/Q to u_pixel_front_end.square[33]$_DFF_P_/D
fit engine, other         1                 0        +1.928                                u_fit_engine.lane0_sum_q[0]$_DFF_P_/Q to u_fit_engine.merged_sum[30]$_DFF_P_/D
========================  ================  =======  ================  ==================  =====================================================================================================

The SRAM read into ``rd_data_q`` is the worst path of both grades, as in
release 1.5 (+0.185 ns there). The spares changed no path class.

Power at the workload by unit and class (``make power-table``), at 140 MHz
and at 175 MHz, in mW:

====================== =========== ========= =========== ============= ====== ===== ====== =========
unit                   clock cells leaf nets gated flops ungated flops  SRAMs logic  total share (%)
====================== =========== ========= =========== ============= ====== ===== ====== =========
front end                    0.233     0.137       0.000         1.621  0.000 0.646  2.636       4.9
accumulate lane 0            1.000     0.360       2.182         0.707 12.912 1.261 18.422      34.4
accumulate lane 1            0.863     0.366       2.201         0.714 12.809 1.311 18.265      34.1
threshold lane 0             0.397     0.277       2.691         0.007  0.000 1.159  4.532       8.5
threshold lane 1             0.410     0.281       2.701         0.006  0.000 1.147  4.545       8.5
fit engine                   0.401     0.261       1.723         0.006  0.000 0.258  2.649       4.9
coefficient store            0.005     0.001       0.017         0.040  0.000 0.001  0.064       0.1
flag counter                 0.024     0.012       0.010         0.084  0.000 0.006  0.136       0.3
read-back responder          0.008     0.002       0.002         0.025  0.000 0.001  0.038       0.1
configuration receiver       0.015     0.005       0.001         0.043  0.000 0.000  0.063       0.1
ring slice                   0.039     0.029       0.000         0.239  0.000 0.027  0.336       0.6
reset control                0.005     0.002       0.000         0.029  0.000 0.000  0.036       0.1
clock trunk                  1.479     0.063       0.000         0.000  0.000 0.000  1.543       2.9
other                        0.000     0.000       0.000         0.000  0.000 0.249  0.249       0.5
total                        4.879     1.797      11.529         3.521 25.721 6.067 53.513     100.0
====================== =========== ========= =========== ============= ====== ===== ====== =========

====================== =========== ========= =========== ============= ====== ===== ====== =========
unit                   clock cells leaf nets gated flops ungated flops  SRAMs logic  total share (%)
====================== =========== ========= =========== ============= ====== ===== ====== =========
front end                    0.291     0.171       0.000         2.007  0.000 0.782  3.251       4.9
accumulate lane 0            1.241     0.446       2.661         0.876 15.923 1.519 22.666      34.4
accumulate lane 1            1.071     0.453       2.676         0.847 15.792 1.585 22.425      34.0
threshold lane 0             0.490     0.342       3.288         0.009  0.000 1.415  5.545       8.4
threshold lane 1             0.505     0.346       3.304         0.008  0.000 1.406  5.570       8.5
fit engine                   0.527     0.344       2.236         0.008  0.000 0.308  3.423       5.2
coefficient store            0.006     0.001       0.021         0.050  0.000 0.001  0.079       0.1
flag counter                 0.029     0.015       0.012         0.105  0.000 0.007  0.169       0.3
read-back responder          0.010     0.003       0.002         0.031  0.000 0.001  0.047       0.1
configuration receiver       0.018     0.006       0.002         0.053  0.000 0.000  0.080       0.1
ring slice                   0.039     0.029       0.000         0.239  0.000 0.027  0.335       0.5
reset control                0.006     0.003       0.000         0.035  0.000 0.000  0.044       0.1
clock trunk                  1.845     0.079       0.000         0.000  0.000 0.000  1.924       2.9
other                        0.000     0.000       0.000         0.000  0.000 0.310  0.311       0.5
total                        6.080     2.238      14.203         4.268 31.715 7.363 65.868     100.0
====================== =========== ========= =========== ============= ====== ===== ====== =========

The spares add only leakage, and the clock network is lower than release
1.5's (6.98 and 8.71 mW) because the layout differs, not because of the
spares. Clock tree on the sign-off's extraction (``make clock-report``):
878 ``pix_clk`` tree cells (24 gates) and 688 leaf nets to 4,208 sinks,
two to nine levels; register insertion 1.372 to 1.532 ns at slow (mean
1.451 ns) and 0.581 to 0.670 ns at fast, SRAM clock pins 0.651 to 0.745 ns
at slow, largest clock-pin slew 104 ps at slow. The largest insertion is
still over the 1.5 ns target (``clock_insertion`` in ``signoff/pending``).

.. image:: pictures/027_layout.png
   :width: 100%

Not checked in these trials: DRC, LVS, the bench and the equivalence checks,
which the release runs (run record 028) cover, and the crossings and
structure checks, which ran on trials a and b only.
