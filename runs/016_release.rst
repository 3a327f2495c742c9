016 Release 1.3
===============

Release 1.3 is commit 2463b55: release 1.2 with ECO 1 (run record 015). A
clean clone of it with an empty ``build/`` was taken through ``make signoff``
(run 017), which builds release 1.2's layout, the ECO on it and both sets of
views, runs the sign-off command on both configurations and the own checks
of each. The same clone then went through ``signoff run
signoff/kasungu_ate_eco1.toml --release --out build/signoff/release_eco1``
(run 018). The clone sat beside the locked limits and RTL, so the lock was
compared. Release 1.2's ``final.def`` came out with the digest of run 013's
(``25914bf6...``), and the ECO's ``final.def`` is identical to trial 6 of run
015, so runs 015 (trial 6), 017 and 018 judge one layout.

Run 016, the first try
----------------------

The first clean-clone ``make signoff``, of commit a7303f1, built both layouts
and views, and release 1.2's configuration passed every check that had ended
when it was stopped. The ECO's configuration ended at once with an error on
every check::

  ERROR design       0 of 1 items passed, 0 s
          error run: design: there is no file build/eco1/design.json

``make signoff`` made the ECO's synthesis and layout, but not its patched
``design.json`` and testbench, which only ``make eco1-sources`` writes. Commit
2463b55 adds that target to ``make signoff`` and ``make eco1-signoff``, and
the run was stopped and started again from an empty ``build/``.

Run 018, release
----------------

::

  SIGNOFF PASS kasungu_ate_eco1: 32 passed; not applicable: rebuilt, levels
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 124 s
          note: placement: frozen.except allows 619 changes
          note: clock_tree: frozen.except allows 123 changes
  PASS  mutants      2 of 2 items passed, 240 s
  PASS  drc          3 of 3 items passed, 409 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s

The release run took 7 minutes. It allows nothing on the pending list,
which is empty, and its record check found every figure within 2% of the
ECO's rows of ``runs/signoff.csv``, which were renewed from the candidate
layout before the release commit. The control mutants passed at 14 of 20
(bar 14). A release of over 10,000 cells runs the kit's DRC without its
extra rules (no marker); run 017 ran all 862 rules on both configurations.

Run 017, make signoff
---------------------

``make signoff`` took 92 minutes, most of them in the kit's DRC with its
extra rules, which ran for both configurations side by side (862 rules, no
marker, 4,906 s and 4,702 s)::

  SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS kasungu_ate_eco1: 32 passed; not applicable: rebuilt, levels
  checks PASS: scan-check, xcheck (RTL, synthesis and final netlists), tm2-check,
  target-check, fit-time and mutant-proofs
  eco1-checks PASS: scan-check, xcheck (RTL, synthesis and final netlists), tm2-check,
  fit-time, views-check, eco1-target-check and eco1-placement-check
  release 1.2: sign-off command exit 0, own checks exit 0
  ECO 1: views exit 0, sign-off command exit 0, own checks exit 0

Release 1.2's configuration gave run 013's figures again. The ECO's
configuration passed its frozen check with the exceptions of
``signoff/kasungu_ate_eco1_frozen.toml`` (1,446 cells added, 619 removed, 0
resized, 0 moved, 3,115 nets rerouted) and all eleven of its goals. Its own
checks found every scan chain returning its pattern after exactly its
length, the seven ``pix_clk`` chains at 597 to 598 flops (0.17% apart),
32,076 placed instances within the ceiling of 33,000, 8 cycles of latency,
and 31,257 start cells of which none moved. The equivalence tool then proved
the ECO's final netlist equal to the patched RTL on the same clone (``make
eco1-equivalence ECO1_NETLIST=build/eco1/flow/final.v``, exit 0,
EQUIVALENT). The sign-off's RTL check rests 79 of its 15,174 compare points
(bits of the multiply-accumulate unit's product) on 20,000 random cycles
instead of a proof; that proof covers them. The mutant analysis of the
patched RTL caught 30 of 30 over all modules and 14 of 20 in control logic
(bar 14). Its six control survivors (94, 95, 99, 102, 108 and 109) are the
same six changes as release 1.2's and lie outside the new logic; the draw's
two mutants in the new logic were caught.

Figures
-------

======================================= ================= =================
figure                                  release 1.2       release 1.3
                                        (run 017)         (run 017)
======================================= ================= =================
setup, func, slow (ns)                  +1.012            +1.002
setup, shift, slow (ns)                 +2.432            +2.316
hold, fast (ns)                         +0.112            +0.112
clock skew, sign-off (ns)               0.129             0.175
port skew, pix_clk, slow (ns)           0.058             0.057
clock slew (ps)                         45                52
placed instances                        31,249            32,076
synthesis cells                         23,335            23,932
registers                               4,279             4,388
cell area (µm²)                         528,816           542,518
utilization                             50.8%             51.5%
wire length (mm)                        1,918             1,980
power at the workload (mW)              62.1              62.9
  clock, registers, logic, SRAMs (mW)   11.0, 19.9, 5.3,  11.4, 20.5, 5.2,
                                        25.9              25.7
static IR drop, VDD and VSS             0.16%, 0.17%      0.16%, 0.17%
DRC markers, LVS                        0, clean          0, clean
line and branch coverage                99.3%, 98.2%      99.3%, 98.3%
mutants, all and control                30/30, 14/20      30/30, 14/20
======================================= ================= =================

The power rises by 0.8 mW, mostly in the registers and the clock (the 109 new
flops and their 14 leaf buffers, which run in every cycle). The workload of
the patched testbench also reads the new items after every frame, so the two
workloads differ slightly.

Not checked: metal density, as in every release, which is left to the chip's
fill.
