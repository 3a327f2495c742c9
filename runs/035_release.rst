035 Release 1.8
===============

Release 1.8 is commit f2840c5. Every run below was made from a clean clone
of it with an empty ``build/``. The clone rebuilt both working layouts byte
for byte (``final.def`` digests 8553c3ae on the 2.2:1 outline and 29ee06e4
on the derivative).

Before the release
------------------

A ``make signoff`` of the working build was stopped after its first groups
to save the time of its DRC, once the records were known to be needed. The
sign-off's faults, run alone on the working build, then failed on one item::

    FAIL  faults       12 of 13 items passed, 234 s
        fail spare_tie_ninth_pin: the command exited with 0 and did not print 'spare-check FAIL'

The sign-off copies the project without its built files over 1 MB, the
flow's stamps among them, and in that copy the rule that makes the spare
check's planted DEF depended on the final DEF, so make rebuilt the whole
layout and copied it over the planted ninth pin. The rule now has no
prerequisite and only copies a missing file (commit 15564d1); the faults
then passed, 13 of 13. The figures of runs/signoff.csv were written by
``--record`` runs of the working build (commit f2840c5).

Run 047: make signoff
---------------------

``make signoff`` built synthesis, both outlines to GDS and their views, ran
the three configurations side by side and then the own checks of each level,
in 73.5 minutes::

    SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS kasungu_ate_175: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kasungu_ate_ar15: 31 passed; not applicable: frozen, rebuilt, levels
    checks FAIL (kasungu_ate): clock-check spare-clock-check
    checks FAIL (kasungu_ate_ar15): clock-check spare-clock-check
    2.2:1 layout: sign-off command exit 0 at 140 MHz and 0 at 175 MHz, own checks exit 2
    1.5:1 derivative: layout and views exit 0, sign-off command exit 0, own checks exit 2

DRC ran all 862 rules of the kit on both layouts with no marker, and LVS was
clean on both. The faults of the 2.2:1 configuration (13, the two on the
derivative's bounds among them) and of the derivative (2) all failed their
checks, and the record compared 17 figures of each configuration. The own
checks that failed are the two open targets::

    clock-check FAIL: largest pix_clk register insertion 1.717 ns over 1.500 ns
    spare-clock-check FAIL: build/flow/final.def: clock
    clock-check FAIL: largest pix_clk register insertion 1.668 ns over 1.500 ns
    spare-clock-check FAIL: build/ar15/flow/final.def: clock

Every other own check passed, among them::

    status-clear-check PASS: the 7 status registers depend on one ring_clk register, u_ring_slice.rb_index_status
    fold-cone-check PASS: the 11 points not proved equal lie in the changed cones, and so do the registers of one side (u_ring_slice.rb_index_status)
    fit-time PASS: at most 9000 cycles at 8, 12 and 16 segments
    lef-check PASS: build/views/kasungu_ate.lef equals the frozen abstract but for its ANTENNA statements
    lef-check PASS: build/ar15/views/kasungu_ate.lef equals the frozen abstract but for its ANTENNA statements
    spare-check PASS: build/ar15/flow/final.def: outline, groups, ties, open outputs, reach, area, reset and placed instances

Release runs
------------

Runs 048, 049 and 050 are ``signoff run ... --release`` of the three
configurations on the same clone, each with its own ``--out``, started as
run 047's own checks began.

::

    signoff run signoff/kasungu_ate.toml --release --out build/signoff/release140
    SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels
    signoff run signoff/kasungu_ate_175.toml --release --out build/signoff/release175
    SIGNOFF PASS kasungu_ate_175: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff run signoff/kasungu_ate_ar15.toml --release --out build/signoff/release_ar15
    SIGNOFF PASS kasungu_ate_ar15: 31 passed; not applicable: frozen, rebuilt, levels

Each compared the lock, held its goals (12 each), ran its faults (13 on the
2.2:1 configuration at 140 MHz, 2 on the derivative's) and compared its 17
recorded figures. The release runs leave out the kit's extra DRC rules, as
the command does above 10,000 cells: they ran 590 rules, with no marker,
where run 047 ran all 862. Their figures equal run 047's to the last digit
that the reports give.

Figures
-------

============================================ ==================== ==================== ====================
figure                                       2.2:1, 140 MHz       2.2:1, 175 MHz       1.5:1, 140 MHz
============================================ ==================== ==================== ====================
setup, func, slow                            +1.711 ns            +0.283 ns            +1.523 ns
setup, shift, slow                           +2.970 ns            +2.970 ns            +2.482 ns
hold, fast, func and shift                   +0.138 ns            +0.138 ns            +0.118 ns
power at the workload; clock network         53.52; 6.79 mW       65.85; 8.46 mW       52.20; 6.69 mW
clock skew; port skew                        0.159; 0.095 ns      0.159; 0.095 ns      0.192; 0.066 ns
clock slew at a clock pin                    60 ps                60 ps                65 ps
static IR drop, VDD; VSS                     0.134%; 0.129%       0.166%; 0.159%       0.143%; 0.147%
largest pix_clk register insertion, slow     1.717 ns             one layout           1.668 ns
placed instances                             32,450               one layout           32,393
cell area; wire length                       548,018 µm²;         one layout           556,974 µm²;
                                             2,245 mm                                  2,240 mm
die area                                     2,321,173 µm²        one layout           2,104,396 µm²
coverage, lines and branches                 99.8%, 98.4%         the same             the same
mutants, all and control                     30/30, 14/20         the same             the same
fit time in the sustained run                3,037                3,110                3,037
============================================ ==================== ==================== ====================

CI passed 15 of 15 steps on a clean clone of f2840c5 in about ten minutes.

Not run: a gate-level simulation with delays, a density check (left to the
chip's fill) and any check of the chip around the block.
