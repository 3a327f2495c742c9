013 Release 1.2
===============

Release 1.2 is commit f777887. A clean clone of it with an empty ``build/``
was taken through ``make signoff`` (run 013: flow to GDS, the hand-off
views, the whole sign-off command and the own checks), and then through
``signoff run signoff/kasungu_ate.toml --release --out
build/signoff/release`` (run 014). The clone sat beside the locked limits,
so the lock was compared. Its ``final.def`` is identical to that of trial 5
of run 012, so runs 012 (trial 5), 013 and 014 judge one layout.

Run 014, release
----------------

::

  SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  lock         3 of 3 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 468 s
  PASS  drc          3 of 3 items passed, 554 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  record       17 of 17 items passed, 0 s

The release run took 14 minutes. It allows nothing on the pending list,
which is empty, and its record check found every figure within 2% of
``runs/signoff.csv``, which was renewed from the candidate layout before
the release commit. The control mutants passed at 14 of 20 (bar 14). A
release of over 10,000 cells runs the kit's DRC without its extra rules
(590 rules, no marker); run 013 ran all 862.

Run 013, make signoff
---------------------

``make signoff`` took 81 minutes, 72 of them in the kit's DRC with its
extra rules (862 rules in 4,298 s, no marker)::

  SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels
  checks PASS: scan-check, xcheck (RTL, synthesis and final netlists), tm2-check,
  target-check, fit-time and mutant-proofs
  sign-off command exit 0, own checks exit 0

Every scan chain returned its pattern after exactly its length (583, 582,
582, 581, 582, 582 and 582 flops on ``pix_clk``, 205 on ``ring_clk``), the
target check counted 31,249 placed instances and 8 cycles of latency on
both lanes, the fit-time test gave 3,912, 5,856 and 7,800 cycles at 8, 12
and 16 segments, and the four formal mutant checks passed. The sign-off's
RTL check notes that 70 of its 14,847 compare points (bits of the
multiply-accumulate unit's product) rest on 20,000 random cycles instead of
a proof; CI's equivalence check of the placed netlist proves them. The
mutant analysis caught 30 of 30 over all modules and 14 of 20 in control
logic (bar 14). Its six control survivors are the same six changes as in
release 1.1, renumbered by the new draw: 94 (the scan's ``b_valid`` never
reset), 95 (the fit phase also reads lane 1), 99 (the merge count loaded in
every cycle but the valid one), 101 (the pass register takes the fit arm in
every state), 107 (lane 1's read enable stuck at 1) and 108 (the bank
select's ``fit_wr_en_q`` never reset).

Figures
-------

======================================= ================= =================
figure                                  release 1.1       release 1.2
                                        (run 011)         (run 014)
======================================= ================= =================
setup, func, slow (ns)                  +0.764            +1.012
setup, shift, slow (ns)                 +1.883            +2.432
hold, fast (ns)                         +0.082            +0.112
clock skew, sign-off (ns)               0.896             0.129
port skew, pix_clk, slow (ns)           0.152             0.058
clock slew (ps)                         75                45
placed instances                        42,006            31,249
synthesis cells                         32,496            23,335
cell area (µm²)                         669,138           528,816
utilization                             57.1%             50.8%
wire length (mm)                        2,673             1,918
power at the workload (mW)              65.5              62.1
static IR drop, VDD and VSS             0.20%, 0.19%      0.16%, 0.17%
DRC markers, LVS                        0, clean          0, clean
line and branch coverage                99.0%, 97.9%      99.3%, 98.2%
mutants, all and control                30/30, 14/20      30/30, 14/20
fit time, sustained run (cycles)        2,855             3,037
fit time, worst case at 8 / 12 / 16     3,590 / 5,374 /   3,912 / 5,856 /
                                        7,158             7,800
======================================= ================= =================

The functional worst path is now the divider's loop (``lower`` into
``remainder``), which the requirements name as the path that sets the
clock, with 1.012 ns left. The sign-off's own power split is clock 11.02 mW,
registers 19.95 mW, combinational logic 5.27 mW and SRAMs 25.91 mW, with
52.05 mW internal, 10.09 mW switching and 0.01 mW leakage (run record 012
compares it with release 1.1).

Pictures
--------

The routed layout, the placement by unit after the clock tree, and the
global route's usage (fullest layer per gcell, no gcell over 100%):

.. image:: pictures/013_layout.png

.. image:: pictures/013_units.png

.. image:: pictures/013_congestion.png

Not run or not checked
----------------------

Metal density was not checked, as in every release: the block draws filler
cells and no metal fill (integration notes, section Metal fill and
density). The mutant analysis did not decide survivor 99, and no own check
of it has finished. The release run left out the kit's extra DRC rules (a
release of over 10,000 cells); run 013 ran them on the same GDS.
