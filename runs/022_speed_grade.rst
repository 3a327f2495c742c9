022 Speed grade 175 MHz: timing at 5.714 ns and closure
=======================================================

Release 1.5 adds a 175 MHz grade to the block: one layout, signed off with
``pix_clk`` at 7.142 ns (``signoff/kasungu_ate.toml``) and at 5.714 ns
(``signoff/kasungu_ate_175.toml``), with the neighbours' port budgets
unchanged in nanoseconds. We first timed release 1.4's layout at 5.714 ns to
find what had to change, then closed a new layout at 5.714 ns in trials that
each ran the whole flow from synthesis (about two minutes) and
``signoff run --only slack,clocks`` on it. The final configuration is trial p,
which commit 38611df and 50acc89 put on main, and run 023 rebuilt it byte for
byte (``final.def`` digest f2b559bc).

Release 1.4 at 5.714 ns
-----------------------

Run 022 is ``signoff run signoff/kasungu_ate_175.toml --only timing`` on
release 1.4's layout (commit 2d47aa9, ``final.def`` digest 16abd796)::

    FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.3802 ns (at least 0), u_lane1_threshold.gray_stage3[1]$_DFF_P_/Q
        to u_lane1_threshold.low_product[25]$_DFF_P_/D; 144 of 9138 endpoints miss, by 20.32 ns in all

Every setup endpoint under +0.5 ns on the sign-off's extraction, grouped by
path class (``scripts/path_table.tcl`` and ``scripts/path_table.py``, which
read the sign-off's layout and parasitics with the grade's constraints):

========================  ================  =======  ================  ==================  =============================================================================================================
class                     endpoints listed  failing  worst slack (ns)  needs for +0.05 ns  worst path
========================  ================  =======  ================  ==================  =============================================================================================================
threshold multiply-add    75                48       -0.380            0.430               u_lane1_threshold.gray_stage3[1]/Q to u_lane1_threshold.low_product[25]/D
fit multiply-accumulate   122               53       -0.326            0.376               u_fit_engine.u_accumulator.total_w[1]/Q to u_fit_engine.u_accumulator.total_total_w[22]/D
divider loop              46                24       -0.166            0.216               u_fit_engine.u_divider.divisor_q[3]/Q to u_fit_engine.u_divider.remainder[10]/D
bin-update forwarding     36                15       -0.123            0.173               u_lane0_accumulate.bank_a3/Q to u_lane0_accumulate.write_sum[25]/D
fit engine, other         47                4        -0.103            0.153               u_fit_engine.lane0_sum_q[1]/Q to u_fit_engine.merged_sum[31]/D
SRAM read into rd_data_q  192               0        +0.042            0.008               u_lane1_sum_bank0.u_macro/A_DOUT[5] to u_lane1_sum_bank0.rd_data_q[5]/D
other                     6                 0        +0.178                                u_pixel_front_end.magnitude[3]/Q to u_pixel_front_end.square[16]/D
SRAM write and requests   1                 0        +0.462                                u_fit_engine.state[3]/Q to u_lane1_count_bank1.u_macro/A_MEN
========================  ================  =======  ================  ==================  =============================================================================================================

The divider loop was not the longest path, as the plan had expected. The
threshold multiply and the fit engine's multiply-accumulate were, and both
had been synthesized for 7.142 ns with ripple carries. Nothing was short on
the ports, crossings, clock-gate enables or scan paths, and the SRAM read
kept +0.042 ns with release 1.4's advance.

Trials
------

Setup and hold are the 175 MHz grade's at the slow and fast corners, skew
and port skew the sign-off's ``clock_skew_ns`` and ``port_skew_ns``, slew the
largest at a clock pin at the typical corner. The instance ceiling is
32,076.

===== =========================================== ========== ======== ======= ====== ====== ======
trial change from the trial before                instances  setup    hold    skew   port   slew
                                                             (ns)     (ns)    (ns)   skew   (ps)
                                                                                     (ns)
===== =========================================== ========== ======== ======= ====== ====== ======
a     release 1.4's flow at 5.714 ns: synthesis    33,993     -0.044   +0.118  0.179  0.094  126
      and layout for the faster clock
b     SRAM advance 0.7 ns, setup aims 0.3 and      33,118     +0.140   +0.132  0.259  0.101  127
      0.45 ns (from 0.6 and 0.95)
c     SRAM advance 0.7 ns, aims as in a            34,562     +0.084   +0.121  0.197  0.113  139
d     b with SRAM ties shared, 8 a tie             33,961     +0.001   +0.117  0.193  0.076  113
e     d with aims 0.2 and 0.3 ns                   33,048     +0.152   +0.126  0.268  0.143  139
f     ties shared within 20 µm                     34,504     -0.012   +0.120  0.180  0.068  120
g     ties shared within 10 µm                     33,471     +0.170   +0.100  0.226  0.100  113
h     f with the tie nets kept from the repair     33,383     +0.060   +0.084  0.209  0.073  129
i     h with aims 0.2 and 0.3 ns                   32,782     -0.034   +0.122  0.205  0.102  123
k     i with the repair's timing aimed at          31,912     +0.130   +0.118  0.240  0.118  123
      sign-off's, aims 0.15 and 0.2 ns
l     k with an SRAM advance of 0.9 ns             32,059     +0.230   +0.131  0.222  0.077  132
o     k with the registers held through the        32,139     -0.040   +0.116  0.153  0.046  61
      repair after the tree
p     o without the test controls' setup paths     31,620     +0.185   +0.125  0.113  0.043  57
      in the flow's constraints
q     p with those paths bounded at the 40 ns      31,577     +0.220   +0.115  0.198  0.081  59
      shift period instead of left out
===== =========================================== ========== ======== ======= ====== ====== ======

Trial a's flow also stopped once at the tree stage: the repair had put two
inverters between ``flag0_tlast``'s register and its pin, which the stage
check refuses, so the nets from the lanes' output registers to their pins
are now kept from the repair (sizing only). A trial with the repair's price
of area against period lowered gave trial i's layout byte for byte, and one
with the registers held only in the legalization after the repair gave trial
k's, so neither is listed.

Causes and fixes
----------------

*Repair aims.* The aims of 0.6 ns after the tree and 0.95 ns on the routes
served 7.142 ns, where most paths reached them cheaply. At 5.714 ns they
bought 4,000 to 5,400 buffers after the tree (release 1.4: about 1,000) and
took the layout over the ceiling, while the same paths came out no faster at
sign-off (trials a to c). With the repair's timing made to foretell the
sign-off's reading, aims of 0.15 and 0.2 ns left +0.13 ns or more at
sign-off (trial k).

*SRAM ties.* Each of the 1,584 constant SRAM pins had a tie cell of its own.
The plan shares ties up to the fanout limit, so the pins of one value within
20 µm of each other on one SRAM now share one, 328 in all. The repair split
any shared tie whose pins spread along the edge (trials d, f, g), so the
tie nets are kept as they are (trial h).

*SRAM read.* The worst read kept +0.042 ns on release 1.4 and went to
-0.044 ns on trial a's layout, because the tree's stages brought the
advance out at 0.45 ns for ``u_lane1_sum_bank1``. The path is 5.58 ns of
access with its derate, 0.31 ns of setup at the scan flop and the 0.21 ns
uncertainty, so the advance aim went from 0.5 to 0.7 ns. An aim of 0.9 ns
gave +0.230 ns but 147 more cells and more clock power (trial l), and the
requests into the SRAMs kept over +0.5 ns at either aim.

*Registers moved by the repair.* On trial k the clock tree read 0.240 ns of
skew, 0.118 ns of port skew and 123 ps of slew, against 0.153, 0.056 and
60 on release 1.4. A database written before and after the repair showed
that the repair itself had moved 838 registers by more than 100 µm (the
detailed placement after it moved none), so 90% of the leaf nets spanned up
to 437 µm instead of 95 µm. The registers are now held through the repair
and its legalization (trial o), which gave the tree back (0.153, 0.046,
61 ps) but left the threshold multiply at -0.040 ns, since the repair could
no longer pull its registers together.

*Test controls.* The repair after the tree started from 4,618 endpoints
under its aim, the worst at -2.6 ns: ``scan_en`` into the clock gates' test
enables, whose clock comes about 0.8 ns early, and ``scan_mode`` through the
reset bypass into every reset pin. The flow's constraints leave both inputs
free so that the shift paths get hold repair, but sign-off holds both
constant in every mode and never times a change of either. Their setup
paths are now out of the flow's constraints (hold stays), and the repair
after the tree started from 194 endpoints (trial p). That trial met every
target with the registers held.

The setup paths of the test controls are a false path inside ``pix_clk`` in
the flow's constraints, with no proof or bench assertion behind it: the
tester, not the block, keeps both inputs still while the clocks run. Trial q
bounded them at the tester's 40 ns shift period instead, which is a limit
that needs no such proof. Synthesis then gave another netlist and the flow
another layout, whose clock network read 7.07 mW at 140 MHz and 8.81 mW at
175 MHz, over both targets, with 0.198 ns of skew. The release keeps trial
p's false path, and the README lists the reliance on the tester.

Release 1.5 at 5.714 ns
-----------------------

Run 023 (main with trial p's settings) under ``signoff run --only
timing,power,ir,placement,routing,antenna,macros,grid`` at 5.714 ns, and
``--only timing,power`` at 7.142 ns:

================================= ============== ==============
figure                            140 MHz grade  175 MHz grade
================================= ============== ==============
setup, func, slow                 +1.613 ns      +0.185 ns
setup, shift, slow                +2.945 ns      +2.945 ns
hold, fast                        +0.125 ns      +0.125 ns
clock skew                        0.113 ns       0.113 ns
port skew                         0.043 ns       0.043 ns
power at the workload             53.77 mW       66.19 mW
clock network                     6.98 mW        8.71 mW
static IR drop                    --             0.16%
placed instances                  31,620         31,620
================================= ============== ==============

========================  ================  =======  ================  ==================  =====================================================================================================
class                     endpoints listed  failing  worst slack (ns)  needs for +0.05 ns  worst path
========================  ================  =======  ================  ==================  =====================================================================================================
SRAM read into rd_data_q  192               0        +0.185                                u_lane1_sum_bank1.u_macro/A_DOUT[9] to u_lane1_sum_bank1.rd_data_q[9]/D
fit multiply-accumulate   29                0        +0.268                                u_fit_engine.u_multiplier.operand_b_q[3]/Q to u_fit_engine.u_multiplier.product[33]/D
threshold multiply-add    19                0        +0.291                                u_lane0_threshold.gray_stage3[6]/Q to u_lane0_threshold.high_product[28]/D
bin-update forwarding     11                0        +0.347                                u_lane1_accumulate.match_a3[1]/Q to u_lane1_accumulate.write_sum[29]/D
divider loop              25                0        +0.389                                u_fit_engine.u_divider.lower[31]/Q to u_fit_engine.u_divider.remainder[26]/D
========================  ================  =======  ================  ==================  =====================================================================================================

The worst path of both grades is the SRAM read (``u_lane1_sum_bank1`` into
``rd_data_q[9]``), +0.185 ns at 5.714 ns and +1.613 ns at 7.142 ns. The RTL
did not change: no class needed more than the synthesis and repair for the
faster clock, and the divider loop kept +0.389 ns.

Power by unit and class
-----------------------

``make power-table`` on run 023 (mW at the workload, typical corner). The
classes add up to the sign-off's own figures to 0.001 mW. At 140 MHz:

====================== =========== ========= =========== ============= ====== ===== ====== =========
unit                   clock cells leaf nets gated flops ungated flops  SRAMs logic  total share (%)
====================== =========== ========= =========== ============= ====== ===== ====== =========
front end                    0.292     0.148       0.000         1.623  0.000 0.659  2.722       5.1
accumulate lane 0            0.988     0.357       2.198         0.708 12.912 1.175 18.339      34.1
accumulate lane 1            0.913     0.352       2.215         0.713 12.809 1.265 18.266      34.0
threshold lane 0             0.407     0.282       2.693         0.007  0.000 1.156  4.545       8.5
threshold lane 1             0.418     0.278       2.702         0.006  0.000 1.156  4.561       8.5
fit engine                   0.485     0.258       1.722         0.006  0.000 0.266  2.738       5.1
coefficient store            0.005     0.001       0.017         0.040  0.000 0.002  0.064       0.1
flag counter                 0.029     0.012       0.010         0.084  0.000 0.006  0.142       0.3
read-back responder          0.018     0.005       0.002         0.025  0.000 0.001  0.051       0.1
configuration receiver       0.026     0.005       0.001         0.043  0.000 0.000  0.075       0.1
ring slice                   0.038     0.029       0.000         0.239  0.000 0.027  0.334       0.6
reset control                0.010     0.003       0.000         0.029  0.000 0.000  0.042       0.1
clock trunk                  1.586     0.038       0.000         0.000  0.000 0.000  1.624       3.0
other                        0.000     0.000       0.000         0.000  0.000 0.262  0.262       0.5
total                        5.215     1.769      11.561         3.523 25.721 5.976 53.766     100.0
====================== =========== ========= =========== ============= ====== ===== ====== =========

At 175 MHz:

====================== =========== ========= =========== ============= ====== ===== ====== =========
unit                   clock cells leaf nets gated flops ungated flops  SRAMs logic  total share (%)
====================== =========== ========= =========== ============= ====== ===== ====== =========
front end                    0.365     0.184       0.000         2.010  0.000 0.799  3.358       5.1
accumulate lane 0            1.226     0.443       2.682         0.877 15.923 1.418 22.568      34.1
accumulate lane 1            1.133     0.436       2.692         0.846 15.792 1.530 22.429      33.9
threshold lane 0             0.502     0.348       3.291         0.009  0.000 1.410  5.560       8.4
threshold lane 1             0.516     0.342       3.306         0.008  0.000 1.417  5.589       8.4
fit engine                   0.633     0.340       2.236         0.008  0.000 0.317  3.534       5.3
coefficient store            0.006     0.001       0.021         0.050  0.000 0.002  0.080       0.1
flag counter                 0.036     0.015       0.012         0.105  0.000 0.008  0.176       0.3
read-back responder          0.022     0.006       0.002         0.031  0.000 0.001  0.063       0.1
configuration receiver       0.033     0.007       0.002         0.053  0.000 0.000  0.094       0.1
ring slice                   0.038     0.029       0.000         0.239  0.000 0.027  0.334       0.5
reset control                0.013     0.004       0.000         0.035  0.000 0.000  0.052       0.1
clock trunk                  1.979     0.047       0.000         0.000  0.000 0.000  2.027       3.1
other                        0.000     0.000       0.000         0.000  0.000 0.326  0.326       0.5
total                        6.503     2.203      14.244         4.270 31.715 7.255 66.190     100.0
====================== =========== ========= =========== ============= ====== ===== ====== =========

Everything grows by the clock ratio of 1.25 but the ring slice, which stays
on its 25 MHz clock. Against release 1.4 at 140 MHz (run record 019), the
clock cells take 0.43 mW more (4.79 to 5.22 mW): the SRAM clock cells now
hang from trunk nets one or two stages higher, which adds about 0.2 mW to
the accumulate lanes and 0.14 mW to the trunk. The clock network at
140 MHz is 6.98 mW against its 7.0 mW target, so it has only 0.02 mW in
hand.

Clock tree
----------

================================== =================== ===================
figure                             release 1.4         release 1.5
================================== =================== ===================
``pix_clk`` tree cells             839, 24 gate cells  892, 24 gate cells
levels from the pin to a register  5 to 11             2 to 9 (SRAM pins
                                                       from 2)
register insertion, slow, views    1.486 to 1.646 ns   1.345 to 1.493 ns
register insertion, slow, sign-off 1.526 to 1.679 ns   1.418 to 1.530 ns
extraction
register insertion, fast, views    0.596 to 0.680 ns   0.560 to 0.625 ns
SRAM clock pins, slow, views       0.848 to 1.056 ns   0.596 to 0.792 ns
largest slew at a clock pin, slow  95 ps               97 ps
================================== =================== ===================

``make clock-check`` reads the sign-off's extraction and stays open at
1.530 ns against 1.5 ns. The tree is release 1.4's design; it is shallower
now because the registers stay on the leaves it built for them.

.. image:: pictures/022_layout.png

.. image:: pictures/022_clock.png

Review
------

The review of the specification's section Speed grades (review rows V1 to
V9) found that nothing bounded the ring reset's path from the ring release
flop to the held configuration copy, which the configuration crossing needs
within one ``pix_clk`` period. The functional constraints of both grades now
bound it at the period; on this layout it takes 1.64 ns. The constraint is
read by sign-off only, so the flow built the same layout again (``final.def``
digest f2b559bc), and ``runs/signoff.csv`` was recorded with it (11
exceptions, 3,916 excepted endpoints).

Not run or not met here
-----------------------

These runs left out the decks (DRC and LVS), the bench, coverage, mutants
and the faults, which the release runs (run record 024) cover. The clock
insertion target stays open at 1.530 ns. The clock network at 140 MHz has
0.02 mW in hand.
