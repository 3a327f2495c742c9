044 Release 1.9.2
=================

Release 1.9.2 is commit 7e533fb. ``make signoff`` ran on a clean clone of
commit 1c174df with an empty ``build/`` (run 076). Commit 7e533fb changes
one fault's needs and nothing that the build reads, and the release runs of
the 2.2:1 configurations ran on the same clone after a pull (runs 077 and
078). CI passed 18 of 18 on clean clones of 1362644, 1c174df and ed8bfcd with
an empty ``HOME`` (8 to 9 minutes).

Run 076: make signoff
---------------------

``make signoff`` took 86 minutes, with CI and a rebuild of the working
build's derivative beside it in its first ten minutes and nothing during
its sign-off.
It rebuilt release 1.9's final DEF (d5f0d2b4), the ECO's (0cdb11b6) and the
derivative's (b40d7af4) byte for byte as in the working build, and ran the
three configurations side by side with the same decks as run 069, then the
own checks of each level::

    SIGNOFF FAIL kasungu_ate (not signed off): 30 passed; failed: rtl, faults; not applicable: rebuilt, levels
    SIGNOFF FAIL kasungu_ate_175 (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels
    SIGNOFF OPEN kasungu_ate_ar15 (not signed off): 30 passed; open: goals; not applicable: frozen
    checks FAIL (kasungu_ate): fold-cone-check clock-check spare-check spare-clock-check
    checks FAIL (kasungu_ate_ar15): clock-check spare-clock-check

DRC found no marker on either outline, LVS was clean, the frozen check held
the 2.2:1 layout to its base at both grades, and every goal of the 2.2:1
layout passed at both grades. The derivative failed only its clock skew
goal (0.244 ns), which stands open in ``signoff/pending``.

The RTL-to-netlist check failed in both 2.2:1 configurations, as in runs
057 and 069::

    FAIL  rtl          4 of 6 items passed, 2939 s
            error registers: 155 of 4603 registers' next states are undecided, with differences elsewhere: u_fit_engine.u_multiplier.product[10], ...
            fail clocks: 2 of 4601 registers' clocks and edges differ from the RTL: u_lane0_memory_test_port.select, u_lane1_memory_test_port.select

The netlist is the working build's byte for byte (``final.v`` 99363d5b),
where the same check passed 7 of 7 in 169 s (run 075). Here it ran beside
the DRC of three layouts and took 2,939 s. The differences it reports
all come through the select registers' clocks, which pass through copies
of their port units' clock gates; the check left the multiplier's points
undecided and could not settle those clocks. The release runs below passed
it on the same netlist.

The faults check of the 2.2:1 layout ended in an error::

    error netlist_of_other_segments: the command fails without the fault: make[1]: *** [tools/checks.mk:131: target-check] Error 1

The sign-off's copy of the project leaves out built files over 1 MB unless
a fault needs them, and ``make target-check`` now ties the layout to the
base's synthesis netlist, which the fault did not name. Commit 7e533fb
names it. The other 16 faults passed, and the derivative's two.

The own checks failed on the listed items alone. ``make clock-check`` read
the largest pix_clk register insertion at 1.536 ns on the 2.2:1 layout
(1.390 to 1.536 ns, as release 1.9) and 1.819 ns on the derivative, ``make
spare-clock-check`` six and five groups, ``make spare-check`` 33,370
placed instances without the spares, and ``make fold-cone-check`` the
self-test's registers, as before. The working build's clock check of run
record 043 had read 1.535 ns on parasitics of the earlier views.

Runs 077 and 078: release runs
------------------------------

In the clone, brought to 7e533fb without rebuilding, ``signoff run ...
--release`` of each 2.2:1 configuration ran side by side (about 30
minutes)::

    PASS  rtl          7 of 7 items passed, 853 s
    PASS  frozen       7 of 7 items passed, 135 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       17 of 17 items passed, 273 s
    SIGNOFF PASS kasungu_ate: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS kasungu_ate_175: 31 passed; not applicable: rebuilt, levels, faults

The release runs' DRC ran without the kit's extra rules, which the command
leaves out of a release run of over 10,000 cells, and found no marker; run
076 ran them. Their figures equal run 076's. The derivative had no release
run; its ``make signoff`` result stands (``SIGNOFF OPEN`` on its clock
skew).

Figures
-------

========================================== ============ ============ ============
figure (run 076)                           2.2:1,       2.2:1,       1.5:1,
                                           140 MHz      175 MHz      140 MHz
========================================== ============ ============ ============
setup, func, slow                          +1.175 ns    +0.216 ns    +1.466 ns
setup, shift, slow                         +2.974 ns    +2.974 ns    +2.814 ns
hold, fast                                 +0.122 ns    +0.122 ns    +0.105 ns
power; clock network                       53.19;       65.50;       52.76;
                                           6.83 mW      8.51 mW      6.56 mW
clock skew; port skew                      0.147;       the same     0.244;
                                           0.075 ns                  0.048 ns
static IR drop                             0.130%       0.160%       0.154%
placed instances                           34,486       one layout   33,405
DRC markers; LVS                           0; clean     0; clean     0; clean
coverage, lines and branches               99.85%;      the same     the same
                                           98.64%
mutants, all and control                   30 of 30;    the same     the same
                                           14 of 20
========================================== ============ ============ ============

After the release, commit ed8bfcd renamed the base's equivalence work
folder in ``eco/backgrounds.mk``, which the ECO stage's stamp covers. The
working build redid that stage for it and wrote the same final DEF
(0cdb11b6).

Not run
-------

``make signoff`` was not run again on commit 7e533fb, whose change is a
fault's needs. Density and metal fill are left to the chip (integration
notes).
