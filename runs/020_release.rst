020 Release 1.4
===============

Release 1.4 is commit 2d47aa9: release 1.3's function with the flag counts
in the RTL, nine clock gates on registers that seldom load, and the clock
tree of the specification's section Clock tree (run record 019). A clean
clone of it with an empty ``build/`` was taken through ``make signoff``
(run 020), which builds every stage from synthesis to GDS, the pictures and
the views, runs the sign-off command and then the own checks. The same
clone then went through ``signoff run signoff/kasungu_ate.toml --release
--out build/signoff/release`` (run 021). The clone sat beside the locked
limits and testbench, so the lock was compared. Its ``final.def`` has the
digest of trial 7 of run 019 (``16abd796...``), so runs 019 (trial 7), 020
and 021 judge one layout.

Run 020, make signoff
---------------------

``make signoff`` took 115 minutes, most of them in the kit's DRC with its
extra rules (862 rules, no marker, 6,363 s)::

  SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels
  chain lengths 599 599 599 599 599 598 599 205
  scan-check PASS: every chain returns its pattern after exactly its length
  tm2-check PASS: no TopMetal2 spacing violation (TM2.bR)
  target-check PASS: SEGMENTS, instance count read, pixel-to-flag latency
  clock-check FAIL: largest pix_clk register insertion 1.679 ns over 1.500 ns
  lef-check FAIL: build/views/kasungu_ate.lef differs from the frozen abstract in its ANTENNA statements only
  fit-time PASS: at most 9000 cycles at 8, 12 and 16 segments
  mutant-proofs PASS
  checks FAIL: clock-check lef-check
  sign-off command exit 0, own checks exit 2

Every check of the sign-off command passed, its goals among them (power
52.46 mW, clock power 6.59 mW, setup +1.048 and +2.487 ns, hold +0.128 ns,
clock skew 0.153 ns, port skew 0.056 ns, 31,069 placed instances), and so
did the record against ``runs/signoff.csv``. ``make checks`` then failed
on exactly the two own targets that stand in ``signoff/pending``: ``clock-check`` (1.679 ns against 1.5 ns) and
``lef-check`` (the abstract differs from release 1.3's in its ANTENNA
statements only). Every other own check passed: the scan chains shifted
their patterns after exactly their lengths (599 flops on six ``pix_clk``
chains, 598 on the seventh, 205 on ``ring_clk``), no control output was
unknown after reset on the RTL, the synthesized and the final netlist,
TopMetal2 kept TM2.bR, the latency was 8 cycles, the worst-case fit time
was 3,912, 5,856 and 7,800 cycles at 8, 12 and 16 segments, and the four
formal mutant checks passed.

Run 021, release
----------------

::

  SIGNOFF PASS kasungu_ate: 31 passed; not applicable: frozen, rebuilt, levels
  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 355 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  mutants      2 of 2 items passed, 395 s
  PASS  goals        12 of 12 items passed, 0 s
  PASS  faults       9 of 9 items passed, 313 s
  PASS  record       17 of 17 items passed, 0 s

The release run took 12 minutes. It was started while run 020's DRC with
the extra rules was still running, on the same finished build. The lock
compared the limits and the locked testbench, the record found every figure
within 2% of ``runs/signoff.csv``, and all twelve goals held. The two
pending rows name own checks, which the command does not run, so its
verdict is a pass. Release 1.4 is nevertheless not signed off, because the
own checks of run 020 failed on those two targets.

Views
-----

``make views-report`` on the views of run 020, one corner a session, gives
the figures of the integration notes: ``pix_clk`` register insertion 1.486
to 1.646 ns at slow (mean 1.575 ns), 0.915 to 1.030 ns at typical and 0.596
to 0.680 ns at fast, and setup slack at slow of 2.380 ns on the pixel
inputs and 2.836 ns on the flag outputs. The LEF has release 1.3's size,
pins, layers and obstructions (``make lef-check``).

CI (``.ci/run``) passed 8 of 8 steps on a clean clone of commit 2d47aa9 in
9 minutes.
