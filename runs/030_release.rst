030 Release 1.7
===============

Release 1.7 is commit 762ce6f, release 1.6 with ECO 2 (run record 029).
Every run below was made from a clean clone of that commit with an empty
``build/``.

``make signoff``
----------------

Run 036 rebuilt release 1.6's layout through the unchanged flow, and the
ECO's first step found its ``final.def`` digest to be release 1.6's
(19555f35), so the edits were made on the layout that they were written
for. It then made the ECO, the views of both layouts, and ran the sign-off
command on the four configurations side by side, three cores each, and the
own checks of both releases. It took 85 minutes, most of it the DRC decks' extra rules.

The four verdict lines and the summary of ``make signoff``::

    SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS kasungu_ate_175: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kasungu_ate_eco2: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS kasungu_ate_eco2_175: 31 passed; not applicable: rebuilt, levels, faults
    release 1.6: sign-off command exit 0 at 140 MHz and 0 at 175 MHz, own checks exit 2
    ECO 2: views exit 0, sign-off command exit 0 at 140 MHz and 0 at 175 MHz, own checks exit 2

Each of the four ran DRC with all 862 rules of the kit with no marker, and
LVS compared 297,713 instances, 33,009 nets and 156 ports without a fault.
The ECO configurations' frozen check passed its ten items (no cell added,
removed, moved or resized, 80 nets rerouted, the base layers, ports, pins,
pin order, outline, clock tree and the layers above Metal5 unchanged), their
19 goals passed, and the 140 MHz configuration's eleven faults each failed
their check. Both releases' own checks failed on the same two items and
passed on every other::

    checks FAIL: clock-check spare-clock-check
    eco2-checks FAIL: eco2-clock-check eco2-spare-clock-check
    clock-check FAIL: largest pix_clk register insertion 1.532 ns over 1.500 ns
    eco2-lef-check PASS: build/eco2/views/kasungu_ate.lef equals build/views/kasungu_ate.lef byte for byte
    eco2-wiring-check PASS: build/eco2/flow/final.def differs from build/flow/final.def only in the changed nets

Those two are release 1.6's open items (``signoff/pending``), with release
1.6's figures on both layouts: 1.532 ns, and four spare groups (28, 43, 51
and 54) without an ungated trunk net with a free pin within 150 µm. So
``make signoff`` exits 2, and release 1.7 is not signed off as a whole.

Release runs
------------

Runs 037 and 038 ran ``signoff run signoff/kasungu_ate_eco2.toml --release
--out build/signoff/release140`` and the same for
``signoff/kasungu_ate_eco2_175.toml`` into ``build/signoff/release175``,
with the lock, the goals, the faults (140 MHz) and the record compared::

    SIGNOFF PASS kasungu_ate_eco2: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS kasungu_ate_eco2_175: 31 passed; not applicable: rebuilt, levels, faults

Their figures equal run 036's and the recorded ones:

================================== ======================== ========================
figure                             run 037, 140 MHz         run 038, 175 MHz
================================== ======================== ========================
setup, func, slow                  +1.595 ns                +0.167 ns
setup, shift, slow                 +2.880 ns                +2.880 ns
hold, fast                         +0.128 ns                +0.128 ns
clock skew; port skew              0.159; 0.078 ns          0.159; 0.078 ns
clock slew                         57 ps                    57 ps
power at the workload; clock       53.47; 6.68 mW           65.79; 8.32 mW
static IR drop                     0.14% (1.69 mV)          0.17% (2.07 mV)
placed instances                   32,535                   32,535
cells added, removed, resized,     0, 0, 0, 0; 80           0, 0, 0, 0; 80
moved; nets rerouted
coverage, lines and branches       99.8%, 98.4%             99.8%, 98.4%
mutants, all and control           100%, 70%                100%, 70%
DRC                                590 rules, 0 markers     590 rules, 0 markers
================================== ======================== ========================

Release 1.6's own configurations in run 036 read +1.596 and +0.168 ns,
hold +0.127 ns, 53.51 and 65.87 mW, as in runs 033 and 034.

What was not run
----------------

The release runs leave out the kit's extra DRC rules, as the command does
above 10,000 cells; run 036 ran all 862 rules on both layouts. Metal density
is left to the chip's fill. Gate-level simulation with delays was not run,
so the asynchronous clear of the read-back index meeting a capture edge
rests on reasoning (README, weaknesses).
