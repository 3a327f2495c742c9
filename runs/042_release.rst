042 Release 1.9.1
=================

Release 1.9.1 is commit 5d8c1b6. ``make signoff`` ran on a clean clone of
commit b931542 with an empty ``build/`` (run 069); the clone rebuilt both
working layouts byte for byte (``final.def`` digests ade2e827 on the 2.2:1
outline and 452f1763 on the derivative). Commit 5d8c1b6 changes one fault's
command, below, and nothing that the flow reads, so the release runs 070 to
072 ran in the same clone, checked out at 5d8c1b6, on the layouts that run
069 built. CI passed 17 of 17 on a clean clone of b931542 with an empty
``HOME`` (11.8 minutes, beside run 069).

Run 069: make signoff
---------------------

``make signoff`` took 121 minutes, beside CI and the power runs of run
record 041, and ran the three configurations side by side with all 862 of
the kit's DRC rules, then the own checks of each level::

    SIGNOFF FAIL kasungu_ate (not signed off): 29 passed; failed: rtl, faults; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL kasungu_ate_175 (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN kasungu_ate_ar15 (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, levels
    checks FAIL (kasungu_ate): fold-cone-check clock-check spare-check spare-clock-check
    checks FAIL (kasungu_ate_ar15): clock-check spare-clock-check

DRC ran all 862 rules with no marker on both outlines, LVS was clean, and
every goal of the 2.2:1 layout passed at both grades. The derivative failed
only its clock skew goal, which stands open in ``signoff/pending``.

The faults check of the 2.2:1 layout ended in an error::

    error spares_on_the_derivative_grid: the command fails without the fault: make[1]: *** [Makefile:271: spare-check] Error 1

That fault's command holds the spare check's placed ceiling at the layout's
own count, since the check fails on its real ceiling (``placed_ceiling``),
and the count was still release 1.9's 33,353 where the new layout places
33,478. Commit 5d8c1b6 holds it at 33,478. The other 16 faults passed, and
the derivative's two.

The RTL-to-netlist check failed in both 2.2:1 configurations, as in release
1.9's ``make signoff`` (run record 040)::

    FAIL  rtl          4 of 6 items passed, 3626 s
        error registers: 155 of 4603 registers' next states are undecided, with differences elsewhere: u_fit_engine.u_multiplier.product[10], ...
        fail clocks: 1 of 4601 registers' clocks and edges differ from the RTL: u_lane0_memory_test_port.select
        note: 1 registers of the final netlist have no partner: u_lane0_memory_test_port.u_clock_gate.u_cell_copy1

It took an hour here under the load of three sign-offs with the full DRC
deck, CI and three power runs. The release runs below ran the same check on
the same netlist.

The own checks give the open items of ``signoff/pending``. ``make
clock-check`` read 1.633 and 1.819 ns, ``make spare-check`` 33,478
instances without the spares against 33,318 on the 2.2:1 layout (the
derivative passes), ``make spare-clock-check`` nine and five groups out of
reach, and ``make fold-cone-check`` failed on the 203 self-test registers.
``make lef-check``, ``scan-check``, ``select-check``, ``bound-check``,
``idle-check``, ``status-clear-check``, ``fit-time`` (3,912, 5,856 and 7,800
cycles), ``xcheck`` and ``mutant-proofs`` passed.

Runs 070 to 072: release runs
-----------------------------

``signoff run signoff/NAME.toml --release`` for each configuration, side by
side::

    SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS kasungu_ate_175: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL kasungu_ate_ar15 (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, levels
        fail clock_skew_ns: 0.24353 (at most 0.2)

The RTL-to-netlist check passed in all three, 7 of 7 items in 17 minutes on
the 2.2:1 netlist, and the faults passed, 17 of 17 on the 2.2:1 layout with
the mended command and 2 of 2 on the derivative. The release runs ran 590
of the kit's DRC rules (the deck's extra rules are left out above 10,000
cells) with no marker, LVS was clean on both outlines, and the router left
no violation. Every check of the derivative but its clock skew goal passed.

=================================== ============= ============= =============
figure                              2.2:1, 140    2.2:1, 175    1.5:1, 140
=================================== ============= ============= =============
setup, func, slow                   +1.237 ns     +0.144 ns     +1.466 ns
setup, shift, slow                  +2.471 ns     +2.471 ns     +2.814 ns
hold, fast, both modes              +0.107 ns     +0.107 ns     +0.105 ns
clock skew; port skew               0.170; 0.074  0.170; 0.074  0.244; 0.048
power; clock network                52.87; 6.67   65.09; 8.32   52.76; 6.56
                                    mW            mW            mW
static IR drop                      0.145%        0.178%        0.154%
placed instances                    34,613        34,613        33,405
cell area; wire                     588,042 µm²;  one layout    580,915 µm²;
                                    2,347 mm                    2,449 mm
router violations                   0             0             0
coverage, lines and branches        99.85%,       the same      the same
                                    98.64%
mutants, all and control            30/30, 14/20  30/30, 14/20  30/30, 14/20
=================================== ============= ============= =============

The figures equal those of the ``--record`` runs on the working build
(run record 041), whose layouts the clone rebuilt byte for byte.

Open after the release: ``clock_insertion``, ``spare_clock_reach``,
``placed_ceiling``, ``fold_cone_check`` and the derivative's clock skew,
in ``signoff/pending``. Not run: ``make signoff`` on commit 5d8c1b6 itself;
its one change is the fault command that the release run of the 2.2:1
layout at 140 MHz passed.
