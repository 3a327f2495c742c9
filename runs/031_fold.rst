031 ECO 2 folded into the RTL, with two fixes
==============================================

Release 1.7 made the clear-on-read pixel status as a metal-only change, so
its RTL and bench lived in patches on release 1.6's. Release 1.8 takes the
patch into ``rtl/`` as released (commit cfcd66e), and the locked bench is now
release 1.6's with the status read-back cases. Two RTL changes follow, both
from release 1.7's review and its listed weaknesses.

The redundant term
------------------

The refusal of an ``rb_index`` write while a status read-back is busy was
``rb_busy && (rb_index_held == 0x66 || rb_index == 0x66)``. While busy,
``rb_index`` always names the item in flight or the one that a waiting
restart will send, so the first term adds nothing, and a mutant that dropped
it had been proved equivalent. It is gone now.

``tests/formal/ring_slice_refusal`` runs release 1.7's ring slice
(``tests/cases/ring_slice_release17.sv``, the module renamed) beside the new
one from reset, with every input free, and proves every output equal at
every cycle by k-induction (depth 2, basecase and induction both pass). It
runs inside ``make mutant-proofs``, so CI runs it. A bad variant that also
drops the ``rb_index`` term fails at step 6 (``packet_error`` differs first,
and with the state assertions removed, ``ring_out_data`` at the same step)::

    ring_slice_refusal (rtl) PASS in 1 s
    ring_slice_refusal (bad) FAIL as expected in 0 s

The status clear through 0x66
-----------------------------

The pixel side cleared the status on ``capture && !ring_in_reset &&
rb_index_held == 0x66``, with ``rb_index_held`` an eight-bit ring-domain
register. A ring reset clears those bits asynchronously and not all at the
same moment, so an index such as 0x67 can pass through 0x66 while another
item is captured, and the status would be cleared without being returned.

The ring slice now decodes the status item into one flop,
``rb_index_status``, at the same edges that load ``rb_index_held``, and
resets it with the index. The pixel side clears on that bit alone. A
one-bit register can only fall on a reset, so no intermediate value can
look like the status item. The flop crosses as the index does, qualified by
the request toggle, and has its own ``[[crossing]]`` entry. No synchronizer
was added: a decode bit with a synchronizer of its own would still be set
for two ``pix_clk`` edges after ``ring_rst_n`` falls and would clear the
status while item 0x00 is taken.

No simulation without gate delays can show the glitch, so the fix is
covered by structure. ``make status-clear-check`` reads a synthesized
netlist in the timer and counts the ``ring_clk`` registers in the fan-in of
the seven status registers' data pins. It passes on one,
``u_ring_slice.rb_index_status``, and fails on release 1.7's synthesis
(made from 762ce6f's RTL and ECO patch with the same synthesis call)::

    status-clear-check PASS: the 7 status registers depend on one ring_clk register, u_ring_slice.rb_index_status
    status-clear-check FAIL: the status registers depend on 8 ring_clk registers, not on
      u_ring_slice.rb_index_status alone: u_ring_slice.rb_index_held[0], ..., u_ring_slice.rb_index_held[7]

It also fails on a missing netlist and on a file that is not Verilog. CI
runs it on the synthesis netlist.

Equivalence with release 1.7
----------------------------

``make fold-cone-check`` synthesizes release 1.7's patched RTL from commit
762ce6f and compares it register by register with the folded RTL's
synthesis. The new flop exists on one side only, so it is given a stand-in
on release 1.7's side and must be named in the changed cones. The points not
proved equal are exactly the fix's:

============================================ ===========================================
point                                        cause
============================================ ===========================================
``u_ring_slice.rb_index_status`` (one side)  the new decode flop
``u_ring_slice.rb_index_status``             its data input, against the stand-in
``u_pixel_front_end.status[0]`` to ``[6]``   the clear now taken from the flop
``u_ring_slice.packet_error``                the refusal without the redundant term
``u_ring_slice.ring_out_data[13]``           the same, through the response
``u_ring_slice.ring_status[3]``              the same, through the access error bit
============================================ ===========================================

::

    fold-cone-check PASS: the 11 points not proved equal lie in the changed cones, and so do
      the registers of one side (u_ring_slice.rb_index_status)

The check failed with the status bits left out of the cone list (7 of 12
outside), with the new flop left out (2 of 12), without the stand-in, and on
a commit that does not exist. It needs a clone with history, since it reads
release 1.7 from git.

Function
--------

Synthesis gives 24,452 cells and 4,398 registers (release 1.7's patched
RTL: 24,476 and 4,397). Both grades' bench, the RTL against the locked
bench, and the own checks of the RTL and netlist:

================================== ========================= ==========================
item                               release 1.7               release 1.8 RTL
================================== ========================= ==========================
bench, both grades                 pass                      pass
coverage, lines and branches       99.8%, 98.4%              99.83%, 98.36%
mutants, all and control           30/30, 14/20              30/30, 14/20
fit time at 8, 12 and 16 segments  3,912, 5,856, 7,800       3,912, 5,856, 7,800
equivalence of the synthesis       proved                    proved
xcheck, bound-check                pass                      pass
================================== ========================= ==========================

The control survivors are the same six (94, 95, 99, 102, 109 and 110), each
with its formal check. Mutants drawn on the new lines were killed by the
``ring`` run. The sustained workload gives 2.0 pixels a cycle and a fit of
3,037 cycles (CI, run 039).

Not covered: the ring reset's own timing (index bits clearing at different
moments) is not simulated, only the structure that makes it harmless. The
crossing entry of the new flop is checked by the sign-off of the layouts
(run record 035).
