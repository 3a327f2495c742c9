041 Self-test backgrounds at C, and both outlines laid out again
================================================================

Release 1.9's controller took the self-test backgrounds from the ring
register at the commit, edge *C* + 3. A ring reset clears that register to
0x3F at once, while the pixel side sees the reset only at the third
``pix_clk`` edge after ``ring_rst_n`` falls. A fall in the cycle after
*C* + 1 or *C* + 2 therefore let the commit go ahead with 0x3F: a start of
background 0x01 ran all six backgrounds and ended at *S* + 15,632 instead
of *S* + 2,832, and a clear that met *C* + 3 itself could leave the run and
``test_status`` bits 21:16 with different backgrounds. Commit 872e0e7 copies
the backgrounds into ``requested_backgrounds`` at the capture that moves the
state to waiting, and the commit takes them from there. The commit window is
unchanged.

The configuration receiver stages its values at its own capture and the
read-back responder takes its index at its capture edge, so the controller
was the only place where the pixel side read a ring register later than its
capture.

Tests of the mend
-----------------

``memory_frame_trial`` in the testbench takes an optional ring reset of the
minimum length (four ring cycles) falling 1.7 ns after edge *C* + *n*. Four
new trials start background 0x01 on an idle block, with the fall after
*C* + 1 and after *C* + 2, and check ``test_status`` during the run
(0x0001_0002), after it (0x0001_0007), and *D* = *S* + 2,832 with ``tuser``
beats at *D* - 1 and *D*. On release 1.9's RTL they fail, in the simulator
and in Verilator alike::

    ERROR at 1440814000: test_status 003f0002 during a run of backgrounds 01 after a ring reset
    ERROR at 1461734000: run of backgrounds 01 with a ring reset ended with test_status 003f0002 and test_failure 00000000
    ERROR at 1490854000: a tuser beat at edge D + 0 must open a frame
    BENCH FAIL

With the mend the ``memory_runs`` run prints::

    tuser beat taken at edge D - 1 of a run of backgrounds 01, ring reset after edge C + 1: test_status 00010002 in the run and 00010007 after it, frame_sequence 0
    tuser beat taken at edge D + 0 of a run of backgrounds 01, ring reset after edge C + 1: test_status 00010002 in the run and 00010007 after it, frame_sequence 1

and the sign-off's bench passes 16 of 16 (33 s). Coverage stays at 99.854%
of lines and 98.638% of branches, and the mutants at 30 of 30 and 14 of 20
control, with the same six survivors. The two survivor proofs on
``memory_test`` hold the new register equal between their two copies, as
their induction needs, and ``make mutant-proofs`` passes.

The ring register is now a held copy like the configuration's, so the
functional constraints' bound from the ring release flop reaches its six
reset pins too, 62 pins at both grades and on the derivative. ``make
bound-check`` now also requires that bound on every reset pin of each ring
register that the pixel side captures. On release 1.9's constraints it
fails::

    bound-check FAIL: /var/cache/kasungu/r20/boundbad/func.sdc: the held-copy bound misses u_ring_slice.test_backgrounds[0]$_DFFE_PP1P_/RESET_B

and the sign-off fault ``held_copy_bound_without_backgrounds`` plants the
same. The crossing entries of ``u_ring_slice.test_backgrounds`` give the
reason that the RTL now has.

The 2.2:1 layout
----------------

Each trial ran the whole flow in the working build (about 2.5 minutes a
level) and the sign-off's slack and electrical groups, and the power and
clocks groups from trial 7 on. Trials 3 to 6 and 8 ran in a scratch copy of
the checkout with the setting on make's command line.

Trial 1 took the mended RTL through release 1.9's flow. The lane 1 select's
data check read +0.884 ns at 140 MHz, under the +0.90 ns goal. Its path
carried a hold buffer after the select's gate, and scan_mode's net into both
gates ten delay cells: in the flow, where scan_mode is free, the select's
half-period hold check also applied to scan_mode's path from its port, which
function holds at 0. The flow now takes only the check's setup and leaves its
hold to sign-off's functional mode (trial 2, commit 8dbcee8), where the
selects' own hold had 0.62 ns or more in hand at the fast corner on trial 1. The same
check then read +1.288 ns, but the layout placed 34,821 instances against
the goal of 34,616.

The count came from two repairs. After the tree the setup repair stopped at
+0.002 ns against its aim of 0.15 ns, and after global route it added 568
buffers to fit-engine paths, where release 1.9's repair removed 231. Sign-off
then read those paths at +0.24 ns and more, behind the SRAM read path's
+0.18 ns, which only the clock advance sets. On the routes, the repair's hold
pass added 201 buffers to lift its own estimate from +0.081 to +0.101 ns.
Sign-off read the routed database without them at +0.096 ns, with one
endpoint under +0.10 ns and 19 under +0.11 ns.

On the derivative the hold pass had the opposite fault (below): it read
+0.10 ns where sign-off read +0.082 ns. Lowering its margin to 0.085 ns
(trial 3) saved 104 buffers on the 2.2:1 layout but left the derivative at
+0.040 ns, and raising it to 0.12 ns left the derivative at +0.091 ns, so
the routed repair's own hold estimate could not be steered either way. The
flow's hold round (commit e6fb1a2) times hold on OpenROAD's extraction of
the repaired routes instead, the extraction sign-off runs, and buffers each
endpoint short of 0.11 ns; the routed repair now skips hold (commit
47ddc82). The setup aim after the tree and on global routes became 0.10 ns
(trial 7). An aim of 0.15 ns kept for the floorplan's own repair alone
(trial 8) gave 34,152 instances but a clock network of 7.243 mW and a skew of
0.290 ns, and was not kept.

Trial 7 met every goal but the clock network at 140 MHz, 7.052 mW against
7.0 mW. Its root tree had 46 cells above the leaves where release 1.9's had
32 (0.28 mW more), and 763 leaves where release 1.9 had 716. 229 of the
buf_4 leaves clocked four pins or fewer, since the clusters follow the gates
and the placement. Those leaves now take a buf_2 after the tree (commit
b3b3e9e, trial 9, kept): 220 leaves on this layout, clock network 6.674 mW.

==================================== ========== ========== ========== ========== ==========
figure, 2.2:1 outline                release    trial 1    trial 2    trial 7    trial 9
                                     1.9                                         (kept)
==================================== ========== ========== ========== ========== ==========
setup, func, 140 MHz                 +1.175 ns  +0.884 ns  +1.288 ns  +1.095 ns  +1.237 ns
setup, func, 175 MHz                 +0.216 ns  +0.170 ns  +0.184 ns  +0.123 ns  +0.144 ns
hold, fast                           +0.122 ns  +0.119 ns  +0.124 ns  +0.103 ns  +0.107 ns
clock network, 140; 175 MHz          6.83;      --         --         7.05;      6.67;
                                     8.52 mW                          8.79 mW    8.32 mW
clock skew; port skew                0.147;     --         --         0.177;     0.170;
                                     0.075 ns                         0.063 ns   0.074 ns
placed instances (goal 34,616)       34,469     35,164     34,821     34,596     34,613
==================================== ========== ========== ========== ========== ==========

==================================== ========== ========== ========== ==========
trial on the 2.2:1 outline           instances  setup 140; hold       kept
                                                175 MHz
==================================== ========== ========== ========== ==========
3: routed hold margin 0.085 ns       34,717     --         +0.105 ns  no
4: as 3, aim 0.10 ns after the tree  34,234     +1.426;    +0.105 ns  no
                                                +0.173 ns
5: aim 0.10 ns after the tree        34,339     +1.426;    +0.119 ns  no
                                                +0.173 ns
6: hold round by the repair          34,836     --         --         no
8: floorplan's aim 0.15 ns           34,152     +1.426;    +0.109 ns  no
                                                +0.171 ns
==================================== ========== ========== ========== ==========

Trial 6 ran the router's ``repair_timing -hold`` on OpenROAD's parasitics
as the hold round. It lifted the derivative to +0.138 ns, but put 185
buffers on 16 endpoints there and 127 on four on the 2.2:1 layout. The round
now puts one buffer in front of a short endpoint's pin for each 35 ps that
it lacks: 37 endpoints and buffers on trial 7 and 43 on trial 9, and 18
endpoints and 19 buffers on the kept derivative.

The derivative
--------------

The derivative's first layout of the mended RTL read +1.381 ns and hold
+0.106 ns with 33,492 instances. Its flow constraints source the shared
file, whose change in commit 8dbcee8 the derivative's stages did not see at
first: the floorplan stage now names it among its inputs. Its layout after
the change read hold +0.082 ns at the fast
corner on a scan path into lane 0's accumulate branch, where the routed
repair read +0.10 ns. On the same routes OpenROAD's extraction gives the
capture path's second clock net 0.15 ns of delay and the router's 0.08 ns, with
the same capacitance. OpenSTA reads the path at +0.15 ns on a SPEF that
the router wrote and at +0.08 ns on OpenROAD's, so the difference is the
extraction. The hold round reads that path at +0.08 ns
as sign-off does and mends it.

==================================== ========== ========== ========== ==========
figure, 1.5:1 outline                release    inputs     hold round kept
                                     1.9        (8dbcee8)  (e6fb1a2)  (b3b3e9e)
==================================== ========== ========== ========== ==========
setup, func, 140 MHz                 +1.058 ns  +1.218 ns  +1.218 ns  +1.466 ns
hold, fast                           +0.126 ns  +0.082 ns  +0.105 ns  +0.105 ns
clock network                        6.85 mW    --         6.93 mW    6.56 mW
clock skew (goal 0.2 ns)             0.248 ns   --         0.236 ns   0.244 ns
port skew (goal 0.1 ns)              0.148 ns   --         0.110 ns   0.048 ns
placed instances (goal 34,528)       33,220     33,396     33,317     33,405
==================================== ========== ========== ========== ==========

The port skew goal is now met. The clock skew goal is not: the tree builder
and the clock stage's moves balance the tree on the router's parasitics, and the
extraction difference above makes sign-off see later leaves in the
channels. That is a cause that no earlier attempt addressed, and it stays
open with the derivative's skew (``signoff/pending``).

Power during a self-test run
----------------------------

The sign-off's power and IR groups with the run's activity (``-D
power_run=+test=memory_power``) on the kept layouts read 27.59 mW and
0.124% of drop at 140 MHz and 34.20 mW and 0.155% at 175 MHz on the 2.2:1
layout, and 26.99 mW and 0.114% on the derivative, against 27.9, 34.5 and
27.2 mW in release 1.9 (run record 039).

Pictures
--------

.. image:: pictures/041_layout_small.png

.. image:: pictures/041_derivative.png

Not checked here
----------------

The trials ran no DRC, LVS or faults; the release runs (run record 042) ran
them. The hold round's buffers are timed on estimates for their own new
nets, which is why its margin is 10 ps over the goal; sign-off read the kept
layouts at +0.107 and +0.105 ns.
