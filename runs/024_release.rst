024 Release 1.5
===============

Release 1.5 is commit cf7b94b: release 1.4's RTL and testbench in a layout
closed at the 175 MHz grade (run record 022), signed off at 140 MHz by
``signoff/kasungu_ate.toml`` and at 175 MHz by
``signoff/kasungu_ate_175.toml``. A clean clone of it with an empty
``build/`` was taken through ``make signoff`` (run 024), which builds every
stage from synthesis to GDS, the pictures and the views of both grades, runs
the sign-off command on both configurations side by side and then the own
checks. The same clone then went through the release run of each
configuration, each with its own ``--out`` (runs 025 and 026). The clone sat
beside the locked limits and testbench, so the lock was compared. Its
``final.def`` has the digest of run 023 (``f2b559bc...``), so runs 023 to
026 judge one layout.

Run 024, make signoff
---------------------

``make signoff`` took 107 minutes, most of them in the kit's DRC with its
extra rules, which ran in both configurations side by side (862 rules, no
marker, 5,824 and 5,834 s)::

  SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS kasungu_ate_175: 30 passed; not applicable: frozen, rebuilt, levels, faults
  chain lengths 599 598 600 598 600 598 599 205
  scan-check PASS: every chain returns its pattern after exactly its length
  tm2-check PASS: no TopMetal2 spacing violation (TM2.bR)
  target-check PASS: SEGMENTS, instance count read, pixel-to-flag latency
  clock-check FAIL: largest pix_clk register insertion 1.530 ns over 1.500 ns
  lef-check PASS: build/views/kasungu_ate.lef equals the frozen abstract but for its ANTENNA statements
  bound-check PASS: constraints/func.sdc: 4 bounds, each the pix_clk period of 7.1420 ns
  bound-check PASS: constraints/func_175.sdc: 4 bounds, each the pix_clk period of 5.7140 ns
  fit-time PASS: at most 9000 cycles at 8, 12 and 16 segments
  mutant-proofs PASS
  checks FAIL: clock-check
  sign-off command exit 0 at 140 MHz and 0 at 175 MHz, own checks exit 2

Every check of the sign-off command passed at both grades, the goals of
both configurations among them. ``make checks`` then failed on the one own
target that stands in ``signoff/pending``, ``clock-check`` (1.530 ns against
1.5 ns). Every other own check passed: the scan chains shifted their
patterns after exactly their lengths, no control output was unknown after
reset on the RTL, the synthesized and the final netlist, TopMetal2 kept
TM2.bR, the latency was 8 cycles, the abstract equals release 1.4's but for
its ANTENNA statements, both grades' bounds equal their periods, the
worst-case fit time was 3,912, 5,856 and 7,800 cycles at 8, 12 and 16
segments, and the four formal mutant checks passed.

Run 025, release at 140 MHz
---------------------------

``signoff run signoff/kasungu_ate.toml --release --out build/signoff/release140``
on the same clone, 19 minutes, started while run 024's DRC with the extra
rules was still running::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 630 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  mutants      2 of 2 items passed, 868 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       10 of 10 items passed, 264 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels

The new fault ``crossing_bound_typed`` (a 175 MHz bound typed at 7.142 ns)
made ``make bound-check`` fail, as it must.

Run 026, release at 175 MHz
---------------------------

``signoff run signoff/kasungu_ate_175.toml --release --out
build/signoff/release175``, 14 minutes, beside run 025::

  PASS  lock         3 of 3 items passed
  PASS  goals        12 of 12 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kasungu_ate_175: 30 passed; not applicable: frozen, rebuilt, levels, faults

The faults of the own checks are planted by the 140 MHz configuration, so
this one has none.

Figures
-------

================================= ================== ==================
figure                            run 025, 140 MHz   run 026, 175 MHz
================================= ================== ==================
setup, func, slow                 +1.613 ns          +0.185 ns
setup, shift, slow                +2.945 ns          +2.945 ns
hold, fast (both modes)           +0.125 ns          +0.125 ns
clock skew; port skew             0.113; 0.043 ns    0.113; 0.043 ns
clock slew (typical)              57 ps              57 ps
power at the workload             53.77 mW           66.19 mW
SRAMs, flops, clock, logic        25.72, 15.08,      31.72, 18.51,
                                  6.98, 5.98 mW      8.71, 7.26 mW
static IR drop                    0.13%              0.16%
placed instances                  31,620             31,620
synthesis cells                   24,224             24,224
cell area; wire length            536,734 µm²;       the same
                                  2,285 mm
coverage, lines and branches      99.3%, 97.9%       99.3%, 97.9%
mutants, all and control          30/30, 14/20       30/30, 14/20
fit cycles in the sustained run   3,037              3,110
pixels a cycle                    2.0                2.0
DRC markers; LVS                  0; clean           0; clean
================================= ================== ==================

The six control survivors are the same as in release 1.4 (94, 95, 99, 102,
109 and 110). The sustained run's fit time reads more cycles at 175 MHz
because its ring polls are spaced in nanoseconds, so the bracket around the
engine's own count falls on other cycles; the worst case, counted by
``make fit-time``, does not depend on the clock.

CI
--

``.ci/run`` on a clean clone of cf7b94b with an empty ``HOME`` passed all
10 steps in 5 min 36 s, among them the bound check of both grades and the
early sign-off of both configurations on the placed design.

Verdict
-------

Both configurations end ``SIGNOFF PASS`` in every run, and the own checks
pass but for ``clock-check``. Release 1.5 is therefore not signed off: its
one open item is the register insertion target of release 1.4, 1.530 ns
against 1.5 ns, which ``signoff/pending`` keeps with its cause. Nothing else
was left out; the metal density is left to the chip's fill, as in every
release.
