006 Release 1.0
===============

Release 1.0 is commit 7f86ace. A clean clone of it with an empty ``build/``
was taken through ``make signoff`` (run 007: flow to GDS, the hand-off views,
the whole sign-off command and the own checks), and, once the flow had
written its final files, through ``signoff run signoff/kasungu_ate.toml
--release --out build/signoff/release`` (run 008). The flow's ``final.def``
and ``final.v`` are identical to those of run 006, so runs 006, 007 and 008
judge one layout.

Run 008, release
----------------

::

  SIGNOFF FAIL kasungu_ate (not signed off): 30 passed; failed: mutants;
  not applicable: frozen, rebuilt, levels
  fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

A release allows nothing on the pending list, so the control mutants, open in
every earlier run, fail it. The other 30 checks passed, the lock comparison
included. A release of over 10,000 cells runs the kit's DRC without its
extra rules (590 rules in 783 s, no marker)::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells
  note: density was not checked

The extra rules are covered by runs 006 and 007, which ran all 862 rules on
the same layout with no marker.

Run 007, make signoff
---------------------

``make signoff`` took 74 minutes, 65 of them in the kit's DRC with its
extra rules (862 rules in 3,935 s, no marker)::

  SIGNOFF OPEN kasungu_ate (not signed off): 30 passed; open: mutants;
  not applicable: frozen, rebuilt, levels
  checks PASS: scan-check, xcheck (RTL, synthesis and final netlists), tm2-check,
  target-check and mutant-proofs
  sign-off command exit 0, own checks exit 0

Only the control mutants are open, on the pending list, with the same seven
survivors as in run 006. The record check passed against the figures renewed
from run 006, and the six fault entries each turned a passing check into a
failing one. The same run built the hand-off views and passed
``views-check``.

Figures
-------

=================================== ================
figure                              run 008
=================================== ================
setup, func, slow (ns)              +0.800
setup, shift, slow (ns)             +2.517
hold, worst corner (ns)             +0.083 (fast)
port skew, pix_clk, slow (ns)       0.184
clock slew (ps)                     89
placed instances                    40,782
utilization                         56.7%
die area (µm²)                      2,321,173
power at the workload (mW)          64.9
static IR drop, VDD and VSS         0.22%, 0.26%
DRC markers, LVS                    0, clean
line and branch coverage            99.0%, 97.9%
mutants, all and control            30/30, 13/20
=================================== ================

What the runs leave out or only sample:

* metal density, because the block carries no metal fill (integration
  notes, section Metal fill and density);
* the sign-off's RTL-to-netlist check proved 4,780 of the 4,980 registers and
  covered the other 200 (the fit accumulator's count-times-mean products) with
  64 random runs of 20,000 cycles. The equivalence of the placed netlist with
  the RTL is proved in full by ``make equivalence`` in CI, and the command's
  own check proves the final netlist equal to the synthesized one;
* the insides of the SRAMs, which DRC and LVS take as the kit's black boxes.

The hand-off files are in ``build/views`` of the release clone: the GDS, the
abstract LEF, the final netlist, SPEF and Liberty for the three corners, and
the SDC of the functional and the shift mode, all checked by ``make
views-check``.
