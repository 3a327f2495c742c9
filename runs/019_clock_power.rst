019 Clock power: gated registers and the clock tree
====================================================

Release 1.4 starts from release 1.3's RTL and testbench, with ECO 1's
patches applied to ``rtl/`` and ``tb/`` unchanged (commit b2bde92). The
layout flow of release 1.3 built it from synthesis to GDS without change,
and that layout gives this job's starting figures. We then split the
sign-off's power at the workload by unit and class (``make power-table``),
put the registers that the table showed clocked in every cycle but seldom
loading behind clock gates, and designed the tree. Each trial was judged by
``signoff run --only slack,clocks,electrical,power`` on a routed layout, and
the register insertion by ``make clock-report`` on the sign-off's extracted
parasitics. The final configuration is trial 7, which the full sign-off of
run 020 judged in full.

Where the power went
--------------------

``make power-table`` on the starting layout (power in mW at the typical
corner, workload run of the testbench, 62.55 mW in all):

====================== =========== ========= =========== ============= ====== ===== ======
unit                   clock cells leaf nets gated flops ungated flops SRAMs  logic total
====================== =========== ========= =========== ============= ====== ===== ======
front end              0.174       0.096     0.000       1.680         0.000  0.696 2.646
accumulate lane 0      1.296       0.423     2.077       0.987         12.913 1.004 18.700
accumulate lane 1      0.890       0.345     2.104       0.895         12.809 0.661 17.705
threshold lane 0       0.515       0.282     2.701       0.006         0.000  1.164 4.668
threshold lane 1       0.572       0.282     2.731       0.006         0.000  1.273 4.864
fit engine             0.474       0.262     1.735       0.006         0.000  0.251 2.728
coefficient store      1.253       0.627     0.000       3.890         0.000  0.001 5.771
flag counter           0.092       0.064     0.000       0.610         0.000  0.005 0.771
read-back responder    0.010       0.007     0.000       0.213         0.000  0.001 0.231
configuration receiver 0.158       0.088     0.000       0.708         0.000  0.000 0.954
ring slice             0.026       0.029     0.000       0.240         0.000  0.028 0.324
reset control          0.000       0.000     0.000       0.029         0.000  0.000 0.029
clock trunk            2.627       0.332     0.000       0.000         0.000  0.000 2.960
other                  0.000       0.000     0.000       0.000         0.000  0.201 0.201
total                  8.087       2.836     11.348      9.271         25.722 5.285 62.550
====================== =========== ========= =========== ============= ====== ===== ======

The five gates of release 1.3 were open 93.8% of the workload on the lanes
and 20.3% on the fit engine. Of the 1,709 registers on ungated branches,
1,363 toggled their output in under 1% of their cycles: the coefficient
store (773 of 773), the configuration receiver (117), the flag counter
(105), the read-back responder (37) and the bank selects (82). Each costs
about 5 µW of clock-pin power and 2.5 µW of tree, so they were the first
cause, at about 5.6 mW. The second was the tree itself: 866 buffers and
inverters, most leaves ``sg13g2_inv_8`` with a 21 fF input, and a trunk of
repeater chains 11 to 18 cells deep.

Trials
------

Trials 1 to 3 ran on the RTL without the new gates, and trial 4 and later on the gated
RTL (commit 39961c0). Trials with copies of at most 512 registers, and at
most 512 in every cluster, gave trial 7's layout byte for byte and are not
listed; neither is a copy of at most eight registers (gates as leaves),
which read 10.77 mW of clock power. Insertion is the largest ``pix_clk`` register arrival
at the slow corner without derates; skew is the sign-off's ``clock_skew_ns``.

===== ============================================================== ====== ====== ====== ====== ====== ====== =====
trial change                                                         power  clock  setup  setup  hold   skew   ins.
                                                                     (mW)   (mW)   func   shift  (ns)   (ns)   (ns)
===== ============================================================== ====== ====== ====== ====== ====== ====== =====
start release 1.3's flow on the folded RTL                           62.55  10.92  +1.093 +1.987 +0.127 0.192  1.863
1     buf_4 leaves, buf_8 and buf_16 above, no inverters, 600 µm     60.27  8.83   +0.843 +1.973 +0.132 0.163  1.457
      between trunk cells, skew bound 0.12 ns; gates copied per
      400 µm cluster
2     crossings repaired 1.4 ns inside their bound, setup on the     --     --     +0.997 +2.680 +0.137 0.235  1.626
      routes to 0.95 ns (new synthesis, new placement)
3     clusters of 250 µm                                             61.36  9.09   +1.002 --     +0.134 0.487  1.627
4     the gated RTL                                                  52.59  6.69   +0.949 +2.387 +0.121 0.207  1.685
5     the tree evened out by the tree builder after the SRAM and     53.42  6.84   +1.070 +2.655 +0.130 0.446  --
      port moves
6     copies of at most 64 registers                                 54.64  7.92   +1.006 +2.397 +0.129 0.483  --
7     tree cells held from the start of the clock stage, channel     52.46  6.59   +1.048 +2.487 +0.128 0.153  1.679
      caps lifted for its legalization
8     copies of at most 64 registers, on trial 7                     55.00  8.52   +1.085 +2.699 +0.118 0.271  --
9     the tree builder's slew aim at 130 ps                          53.42  6.97   +0.965 +2.509 +0.110 0.225  --
10    copies of at most 256 registers, 1,000 µm between trunk cells  54.34  7.91   +1.009 +2.389 +0.123 0.212  --
===== ============================================================== ====== ====== ====== ====== ====== ====== =====

Trial 1 took the clock power from 10.92 to 8.83 mW by the cells alone. Its
setup miss was the fit divider's loop, whose launch and capture registers
came out on different leaves of one gated subtree 0.15 ns apart; the repair
aim on the routes was raised from 0.8 to 0.95 ns. Its shift miss was the
read-back item select, a crossing bounded at one ``pix_clk`` period, which at
4.5 ns lay above the repair's aim; the flow now repairs the crossings 1.4 ns
inside their bound, and sign-off keeps the bound of the specification.

The skew of trials 3, 5 and 6 came from one cause, found on trial 6 by
measuring the spread after each step of the clock stage on the placement
estimate: after the tree, 1.56 to 1.76 ns; after the SRAM and port moves,
1.59 to 1.73 ns; after the legalization that follows them, 1.50 to 2.02 ns.
That legalization moved 6,126 cells by more than 5 µm, registers among
them by up to 458 µm, because the channel and band caps are soft blockages
by then and the detailed placer clears every cell out of them. With the
caps lifted for that legalization only 7 cells moved. The same cause had
been fixed for the global-route stage in release 1.2. Trial 5's evening by
the tree builder also read the SRAM pins' advance as skew, and made it
worse.

Gated RTL
---------

Nine gates on the registers that seldom load (commit 39961c0) took the
power from 60.27 to 52.59 mW between trials 1 and 4, 3.9 mW of it in
registers and 2.1 mW in the clock network. The new gates are open 0.1% to
5% of the workload:

======================================= ========= ========== ============
gate                                    registers duty       branch (mW)
======================================= ========= ========== ============
``u_coefficient_store`` next set        384       0.1%       0.006
``u_coefficient_store`` active set      384       0.1%       0.018
``u_config_receiver`` staged, committed 56, 56    0.1%       0.003 each
``u_flag_counter`` counts, published    32, 64    4.9%, 0.1% 0.018, 0.004
``u_readback_responder`` holding        33        0.9%       0.005
``u_laneN_bank_mux`` write              46, 32    3.0%       0.023, 0.014
======================================= ========= ========== ============

Insertion
---------

The specification's target is at most 1.5 ns at the slow corner. Trial 1
met it at 1.457 ns with the five gates of release 1.3; with the nine new
gates the tree has about 40 branch roots, and every trial read 1.63 to
1.69 ns. The fit engine's copies set it in trial 7: they are reached at
0.79 ns, through the root and four trunk cells, and their 446 to 463
registers need a gate and three levels below it, 0.85 ns. The tree builder
balances every other branch to them. Attempts to reach the target:

1. Cells and trunk spacing (trial 1 and the starting layout): 1.863 to
   1.457 ns on the RTL of release 1.3, 1.685 ns on the gated RTL.
2. Smaller gated clusters, which take a level off below a gate: copies of
   at most 64 registers (trials 6 and 8) and 256 registers (trial 10). The
   mean insertion fell by 0.08 to 0.09 ns, the clock power rose by 1.3 to
   1.9 mW past its target of 7.0 mW, and the skew rose to 0.21 to 0.27 ns.
3. A trunk of our own: eight or four taps at clusters of the sinks, with the
   tree builder building only below them (``-clk_nets``), read 1.20 to
   2.78 ns on the placement estimate, since each tap is then balanced on its
   own; building the gated subtrees first and the top after read 1.58 to
   1.73 ns; ungated groups of up to 256 registers under branch buffers read
   1.48 to 1.65 ns with twice the clock power.
4. A slew aim of 130 ps instead of the libraries' 84 ps (trial 9): the mean
   fell by 0.12 ns, but the skew (0.225 ns), the port skew (0.127 ns) and
   the clock power (6.97 mW) went to or past their targets.

The insertion therefore stays open at 1.679 ns (trial 7, run 020), with
``signoff/pending`` giving the figure and cause. Without gates the tree
builder reaches 1.28 to 1.38 ns on the same placement with 1,000 µm
between trunk cells, so the gates' own delay (0.23 ns) and the deeper
gated subtrees account for the rest.

Before and after
----------------

``make power-table`` on trial 7, the release layout (52.46 mW in all):

====================== =========== ========= =========== ============= ====== ===== ======
unit                   clock cells leaf nets gated flops ungated flops SRAMs  logic total
====================== =========== ========= =========== ============= ====== ===== ======
front end              0.204       0.126     0.000       1.627         0.000  0.558 2.515
accumulate lane 0      0.881       0.360     2.087       0.709         12.913 0.890 17.840
accumulate lane 1      0.818       0.346     2.107       0.718         12.810 0.845 17.643
threshold lane 0       0.396       0.278     2.692       0.006         0.000  1.187 4.559
threshold lane 1       0.401       0.279     2.711       0.006         0.000  1.215 4.613
fit engine             0.496       0.262     1.725       0.006         0.000  0.230 2.720
coefficient store      0.029       0.005     0.018       0.040         0.000  0.004 0.095
flag counter           0.008       0.001     0.012       0.084         0.000  0.007 0.113
read-back responder    0.008       0.004     0.002       0.025         0.000  0.001 0.041
configuration receiver 0.053       0.008     0.001       0.043         0.000  0.000 0.104
ring slice             0.040       0.029     0.000       0.239         0.000  0.028 0.336
reset control          0.005       0.002     0.000       0.029         0.000  0.000 0.036
clock trunk            1.450       0.102     0.000       0.000         0.000  0.000 1.552
other                  0.000       0.000     0.000       0.000         0.000  0.294 0.294
total                  4.789       1.803     11.357      3.531         25.722 5.258 52.460
====================== =========== ========= =========== ============= ====== ===== ======

The coefficient store fell from 5.77 to 0.10 mW, the clock trunk from 2.96
to 1.55 mW, and the accumulate lanes' clock cells from 2.19 to 1.70 mW. The
threshold lanes' and the fit engine's registers and the SRAMs are as
before: their gates were open as often, and no RTL change touched them.


============================================ ================== ==================
figure                                       start (folded RTL) trial 7
============================================ ================== ==================
power at the workload                        62.55 mW           52.46 mW
clock network                                10.92 mW           6.59 mW
registers                                    20.62 mW           14.89 mW
logic                                        5.29 mW            5.26 mW
SRAMs                                        25.72 mW           25.72 mW
``pix_clk`` tree cells                       866 and 5 gates    815 and 24 gates
cells by kind                                497 ``inv_8``,     620 ``buf_4``,
                                             335 ``buf_8``,     150 ``buf_8``,
                                             34 ``buf_16`` ...  45 ``buf_16``
levels from the pin to a register            11 to 18           5 to 11
register insertion at slow                   1.670 to 1.863 ns  1.526 to 1.679 ns
register insertion at fast                   0.716 to 0.810 ns  0.638 to 0.718 ns
clock skew (sign-off)                        0.192 ns           0.153 ns
clock slew (sign-off, typical)               44 ps              60 ps
placed instances                             32,222             31,069
============================================ ================== ==================

Cells of the ``pix_clk`` tree by level from the pin (level: count), gates
included:

* start: 1:1 2:1 3:1 4:1 5:5 6:6 7:7 8:8 9:9 10:19 11:32 12:27 13:31 14:41
  15:91 16:363 17:182 18:46
* trial 7: 1:1 2:1 3:2 4:5 5:15 6:36 7:31 8:79 9:388 10:271 11:10

The start's first nine levels hold 39 cells, most of them with one load:
the chains of repeaters at 250 µm. Trial 7 branches from the third level on.

.. image:: pictures/019_clock.png
   :alt: clock trees of the final layout: trunk cells by level, clock gates and copies in red, leaf cells and sinks gated and ungated

The picture is ``make clock-picture`` on the layout of trial 7, which run 020
rebuilt byte for byte. In the starting layout (``runs/pictures/019_clock_start.png``)
the five gates drive subtrees across the die from chains of repeaters; here
the gates and their copies sit among their registers, and the trunk reaches
them in three to five cells.

Not met or not checked
----------------------

* The insertion target, above.
* The port step moves only west and east port registers that come late;
  scan-chain ends and early registers are left to the sign-off's port skew
  goal (review row C1).
* Twice, in trials on other settings, an antenna diode of the global-route
  stage landed beside a held tree cell and the placement check stopped the
  stage (DPL-0033). The release configuration does not meet it, but the
  flow has no guard against it.
