028 Release 1.6
===============

Release 1.6 is commit 7044a15. Its layout is trial h of run record 027: the
clean clone rebuilt it byte for byte (``final.def`` digest 19555f35). Two
candidates came before it and failed for causes in the project's own checks,
not in the layout, and both are kept here. Every run was made from a clean
clone of main with an empty ``build/``.

Candidates
----------

Run 028, ``make signoff`` on a clone of 45d9e91, stopped after the flow,
when the views check read the shift constraints::

    views-check: build/views/kasungu_ate_shift.sdc holds scan_en at no value, not 1 as mode shift needs
    views-check: build/views/kasungu_ate_shift.sdc holds scan_mode at no value, not 1 as mode shift needs
    views-check FAIL: 2 disagreements

The check still wanted the test controls held at 1 in shift, which the shift
mode no longer does. Commit 3960fa8 makes it want them free.

Run 029, ``make signoff`` on a clone of 3960fa8, passed every check of the
sign-off command that it reached but DRC, and was stopped during DRC once the
release runs of the same clone had shown the fault below. Run 031, the
release run of the 175 MHz grade, ended ``SIGNOFF PASS`` with 30 passed.
Run 030, the release run of the 140 MHz grade, failed on its faults::

    ERROR faults       0 of 11 items passed, 10 s
        error netlist_of_other_segments: the project could not be copied: [Errno 28] No space left on device: ...
        error spare_tie_ninth_pin: the command fails without the fault: make: *** [Makefile:187: spare-check] Error 1

The disk was full, because the faults copy the project with its build and
the cache held the folders of earlier trials; those were removed. The spare
fault's command also failed on the clean copy, since nothing made the copy
of the final DEF that the fault plants its ninth pin in. Commit 7044a15 lets
``make spare-check`` make that copy when it is named and missing, and the
fault's command then passes without the fault and fails with it.

Release runs
------------

Run 032 is ``make signoff`` on a clone of 7044a15, both grades side by side
with the own checks after them. Runs 033 and 034 are ``signoff run ...
--release`` of each configuration on the same clone, each with its own
``--out``, started while run 032's DRC with the kit's extra rules was still
running.

Run 032::

    make signoff
    PASS  drc          3 of 3 items passed, 6012 s          (ran 862 KLayout rules, 0 markers)
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       11 of 11 items passed, 352 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  drc          3 of 3 items passed, 5908 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kasungu_ate_175: 30 passed; not applicable: frozen, rebuilt, levels, faults
    scan-check PASS: every chain returns its pattern after exactly its length
    target-check PASS: SEGMENTS, instance count read, pixel-to-flag latency
    clock-check FAIL: largest pix_clk register insertion 1.532 ns over 1.500 ns
    lef-check PASS: build/views/kasungu_ate.lef equals the frozen abstract but for its ANTENNA statements
    spare-check PASS: build/flow/final.def: groups, ties, open outputs, reach, area, reset and placed instances
    spare-clock-check FAIL: build/flow/final.def: clock
    fit-time PASS: at most 9000 cycles at 8, 12 and 16 segments
    checks FAIL: clock-check spare-clock-check
    sign-off command exit 0 at 140 MHz and 0 at 175 MHz, own checks exit 2

The sign-off command passed every check at both grades, DRC with all 862
rules of the kit and 0 markers included, and the faults, spare_tie_ninth_pin
among them. The own checks failed on exactly the two targets that stand in
``signoff/pending``: the register insertion (1.532 ns against 1.5 ns) and
the spare groups' clock reach (four groups without an ungated trunk net with
a free pin within 150 µm). The scan check traced the chains at 599, 598,
600, 598, 600, 598, 599 and 205 flops with the 110 spare flops tied and off
them, and the other own checks (xcheck on the RTL, the synthesis and the
final netlist, tm2-check, bound-check of both grades, the formal mutant
checks) passed. The run took about 110 minutes, 100 of them in DRC.

Run 033::

    signoff run signoff/kasungu_ate.toml --release --out build/signoff/release140 -j 5
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 700 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 473 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       11 of 11 items passed, 301 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=53.513 period_ns=7.142 setup_slack_ns=1.5958 hold_slack_ns=0.12688 ...
    SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels

Run 034::

    signoff run signoff/kasungu_ate_175.toml --release --out build/signoff/release175 -j 5
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=65.868 period_ns=5.714 setup_slack_ns=0.16782 hold_slack_ns=0.12688 ...
    SIGNOFF PASS kasungu_ate_175: 30 passed; not applicable: frozen, rebuilt, levels, faults

========================================== ================== ==================
figure (release runs)                      140 MHz, run 033   175 MHz, run 034
========================================== ================== ==================
setup, func, slow                          +1.596 ns          +0.168 ns
setup, shift, slow                         +2.880 ns          +2.880 ns
hold, fast                                 +0.127 ns          +0.127 ns
power at the workload; clock network       53.51; 6.68 mW     65.87; 8.32 mW
clock skew; port skew                      0.159; 0.078 ns    0.159; 0.078 ns
clock slew                                 57 ps              57 ps
static IR drop                             0.14%              0.17%
placed instances                           32,535             32,535
coverage, lines and branches               99.3%, 97.9%       99.3%, 97.9%
mutants, all and control                   30/30, 14/20       30/30, 14/20
DRC (without the extra rules); LVS         0; clean           0; clean
========================================== ================== ==================

The six control mutants that survive are release 1.5's (94, 95, 99, 102,
109 and 110).
