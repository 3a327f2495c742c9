005 Capture window, register clean-up and the control mutants
=============================================================

This record covers the work between sign-off run 005 (layout of 44ddad3) and
run 006, a ``make signoff`` from a clean clone of commit ea4f2e4 with an
empty ``build/``.

Configuration capture under a ring reset
----------------------------------------

A ring reset clears the ring-side held configuration asynchronously. If it
landed while the pixel side was capturing that configuration on a
synchronized toggle, the copy that the fit engine reads could take some bits
old and some from the defaults and keep them for up to three cycles, until
the synchronized clear. We now capture into a staged register and commit
three ``pix_clk`` cycles later, and a ring reset seen by the pixel side in
those cycles drops the capture. The specification gives the edges exactly
(capture at the third ``pix_clk`` edge after the ring toggle, apply at the
sixth, defaults from the third edge after ``ring_rst_n`` falls).

The window rests on the ring-side reset reaching the held copy well within one
``pix_clk`` period. In run 006 the path from the ring release flop's output to
the reset pins of the held k², ratio, minimum count, probe bin and toggle
registers takes at most 1.16 ns at the slow corner (OpenROAD's
``report_checks`` on the slow SPEF of the views, worst of 57 pins).

The ``reset_ring`` run ends with 40 points: the pixel side sees the ring
reset from two edges before a capture to five after it, and the fit samples
from the capture to four edges after it. Every point reads the coefficients
back through the ring and matches the model, which uses the old, the new or
the default k² as the specification gives::

  sweep: reset seen at capture-2, fit samples at capture, k2 default, a fff8161f b 0009f858

A copy of the RTL that commits at the capture edge fails this run. Bits that
resolve at different times cannot be simulated and stay covered by reasoning
only.

Register report
---------------

Synthesis keeps every register, because the sign-off's RTL check pairs them
by name. ``make register-report`` synthesizes the same RTL once more under
the tool's default policy and lists, by module, what that policy would drop
as constant, equal or complementary.

====================== ======== ===================== ====================
report                 kept     would be removed      of which constant,
                                                      equal, complement
====================== ======== ===================== ====================
RTL of 54d4fcd         5,074    91                    28, 61, 2
RTL of ea4f2e4         4,980    9                     0, 7, 2
====================== ======== ===================== ====================

We removed in the RTL what was real redundancy: the fit accumulator's stage-B
count and mean, which duplicated the engine's merge registers (38 bits), bit 1
of the square, always 0, through both lanes' pipelines (14), the sign bits of
partial products that cannot use them (6), bit 0 of the negated slope and
intercept (2), and the fit-write register bits of the bank selects that the
engine never sets (34, now sized by parameters). Nine bits remain, and we keep
them:

* four clock-gate reset holds equal to a fifth. Each of the five gates sits
  with its own logic, up to about 2 mm apart, and holds its own reset;
* three address bits of lane 0's fit-write register equal to lane 1's. Each
  lane's register sits in its own channel, north and south, on purpose;
* two segment-tag bits complementary to the in-range flags. They are equal
  only at ``SEGMENTS = 8`` and differ at 9 to 16.

Control mutants
---------------

Three attempts were made, in this order. The design and the draw were not
changed for them.

*Attempt 1, what the command concluded.* For each survivor its own proof
(``dprove``, 20 s of CPU) and its own set-aside search (``pdr``, 12 s of CPU)
were read from ``mutants/proofs`` of run 005 and run 006, which agree.

====== =================================================== ======================== ========================
mutant change                                              proof                    set-aside
====== =================================================== ======================== ========================
91     threshold lane 0 clock-gate enable stuck at 1       differs in cycle 0       change found, cycle 7
92     fit accumulator ``b_valid`` never reset             undecided, frame limit   cut at the CPU limit
93     fit phase reads lane 1's bank                       undecided, frame limit   cut at the CPU limit
97     merge count loaded in every cycle but the valid one undecided, frame limit   change found, cycle 314
99     pass register takes the fit arm in every state      undecided, frame limit   cut at the CPU limit
105    lane 1 read enable stuck at 1                       differs in cycle 0       cut at the CPU limit
106    bank select ``fit_wr_en_q`` never reset             differs in cycle 1       change found, cycle 1
====== =================================================== ======================== ========================

*Attempt 2, patience.* With ``patience = 10`` the mutants check ran again
(179 s). The proof and the set-aside kept their CPU limits of 20 s and 12 s,
so nothing changed: the same seven survived. The setting was not kept.

*Attempt 3, outputs in every cycle.* The specification now says that
``flagN_tuser`` and ``flagN_tlast`` are low without a beat, that
``flagN_tdata`` is undefined then (as AXI4-Stream allows; the defect-merge
block takes it only with a beat), and that the ring node forwards every word,
valid or not. The bench checks the markers and the ring outputs in every
cycle and drives random markers and ring words between beats and packets.
This caught the one survivor of the draw over all modules (``word_first``
never reset, now 30 of 30), but no control survivor. Mutant 91 changes
``flag0_tdata`` only while ``flag0_tvalid`` is low, which the specification
leaves free.

*Own checks.* For 92, 93, 99 and 105 the command's proof and set-aside both
stopped at their limits. ``make mutant-proofs`` (part of ``make checks``)
stands in for them with formal checks on the module, each with the one
mutation applied to a copy, run with SymbiYosys. Each was seen to fail on a
mutation of the same module that does change an output (``make
mutant-proofs-bad``, and a ``[[fault]]`` entry of the sign-off configuration).

====== ============================================ ============================================== ========
mutant what is proved                               assumed or left out                            time
====== ============================================ ============================================== ========
92     fit_accumulator's outputs and registers      ``bin_valid`` low during reset (the engine's    1 s
       equal under the same reset (k-induction)     read valid is reset); a second reset while
                                                    ``b_valid`` is high
99     fit_engine equal: 4,073 of 4,076 signals     datapath results feeding the pass count cut     6 s
       matched structurally, ``pass`` by pdr        to free values (only harder to prove)
105    the lane's SRAM writes and every output but  no beat reads a bank the engine owns; write     5 s
       ``rd_en`` equal, with an SRAM model whose    data compared only where write-enabled
       read output holds between reads
93     merge results, probe registers, divider and  coefficient data compared where                 99 s
       coefficient writes equal (structural match   write-enabled; the clock gate modelled open
       and pdr), same SRAM model
====== ============================================ ============================================== ========

Mutant 97 was also put to such a check. A first version mutated the write
address with the count and found the shift that the bench also catches; the
sign-off's mutant changes the count register alone, and with that mutation
the check's pdr proof was still open after 60 minutes (frame 218) and was
stopped. It is not part of ``make mutant-proofs``, and 97 stays a survivor
on the command's verdict.

Read registers at the SRAM outputs
----------------------------------

The first layout of the new RTL failed the capacitance check on three SRAM
outputs (up to 68.7 fF against 64 fF). Legalizing the buffers and diodes that
go in front of global routing had pushed two read registers 420 µm from their
SRAM pins. The 192 registers that SRAM outputs drive are now held in place
during that step. The worst SRAM output then carried 61.7 fF.

Run 006
-------

::

  make signoff  (clean clone of ea4f2e4, empty build/, 69 min)
  SIGNOFF FAIL kasungu_ate (not signed off): 28 passed; failed: record; open: mutants;
  not applicable: lock, frozen, rebuilt, levels
  fail excepted_endpoints: 3582, recorded as 3466 (within 0.02)
  sign-off command exit 1, own checks exit 0

The record check failed only because the figures of ``runs/signoff.csv``
were those of run 005. They were renewed with ``--record`` on the same layout
and committed. ``lock`` is not applicable in a clone outside the project's
working folder, where the locked files cannot be found; CI and the working
copy compare them.

.. image:: pictures/006_layout.png
   :alt: routed layout of run 006

=================================== ================ ================
figure                              run 005          run 006
=================================== ================ ================
setup, func, slow (ns)              +0.681           +0.800
setup, shift, slow (ns)             +2.488           +2.517
hold, worst corner (ns)             +0.099           +0.083
port skew, pix_clk, slow (ns)       0.292            0.184
clock slew (ps)                     72               89
worst SRAM output load (fF)         under 64         61.7
placed instances                    41,235           40,782
registers                           5,074            4,980
synthesis cells                     32,408           32,496
utilization                         57.0%            56.7%
power at the workload (mW)          64.7             64.9
static IR drop, worst rail          0.22%            0.26%
DRC markers (main and extra rules)  0                0
LVS                                 clean            clean
line and branch coverage            99.0%, 97.8%     99.0%, 97.9%
mutants, all and control            29/30, 13/20     30/30, 13/20
scan chains (pix_clk, ring_clk)     684 to 689, 205  679 to 684, 205
=================================== ================ ================

The pins stay in the same windows of the same edges and layers, but the pin
placer orders them by the placement, so their exact positions moved with the
netlist (``pix_clk`` from x = 1264.8 to 1253.3 µm, for example). The
integration notes give those of run 006.

Not checked: metal density (no fill is drawn in the block).
