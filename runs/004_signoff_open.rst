004 Sign-off of the frozen RTL
==============================

The layout of commit 44ddad3 (RTL as of commit 2312e7c, the RTL freeze) went
through the whole sign-off command with ``--record``
(``signoff run signoff/kasungu_ate.toml --out build/signoff/full3 --record``).
The commit after it fixes the outline at the same core, so the layout is the
same. The verdict::

  SIGNOFF OPEN kasungu_ate (not signed off): 29 passed; open: mutants;
  not applicable: frozen, rebuilt, levels, record

Every check but the control mutants passed, DRC with the kit's main and extra
rules (4,515 s) and LVS included.

.. image:: pictures/004_layout.png
   :alt: routed layout of run 005

=================================== ================ ================
figure                              run 003 (full1)  run 004 (full3)
=================================== ================ ================
setup, func, slow (ns)              +0.021           +0.681
setup, shift, slow (ns)             +1.622           +2.488
hold, worst corner (ns)             +0.020           +0.099
port skew, pix_clk (ns)             0.694 (fail)     0.292
clock latency, slow (ns)            2.69             1.96
clock slew (ps)                     84               72
placed instances                    40,345           41,235
utilization                         56.3%            57.0%
power at the workload (mW)          62.0             64.7
static IR drop                      0.21%            0.22%
DRC markers, router violations      0, 0             0, 0
line and branch coverage            99.0%, 97.8%     99.0%, 97.8%
mutants, all and control            97%, 70%         97%, 65%
=================================== ================ ================

The control mutants fell from 14 to 13 of 20 because the bank-mux change
drew a new mutant (``fit_wr_en_q`` never reset) that no port can show: the
SRAM clear after every pixel reset overwrites anything it writes. The other
six survivors are listed with their reasons in ``signoff/pending``. None of
them changes a port's behaviour, so no better test can catch them, and the
item stays open.

Not checked by this run: metal density (the command notes that density was
not checked), and the scan shift and four-state checks, which ``make checks``
runs (scan shift on the final netlist passed: 7 chains of 684 to 689 flops
and chain 7 of 205, every bit returned).

A second run of ``make signoff`` from a clean clone of the commit that froze
the outline rebuilt every stage and gave a byte-identical ``final.def`` and
``final.v``. Its sign-off ended with the same results (29 checks as above,
DRC in 4,882 s, the own checks passed), except that the ``record`` check
found no ``runs/signoff.csv`` yet, which this run then wrote and which is now
committed.
