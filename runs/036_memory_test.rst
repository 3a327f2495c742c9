036 The memory self-test: design, synthesis and its own checks
==============================================================

Release 1.9 adds a March C- self-test of the eight SRAMs through their test
ports, started and read through the ring (specification, section Memory
self-test). This record covers the RTL, its size and the checks written for
it. The testbench is run record 037 and the layouts run record 038.

Design
------

The controller ``u_memory_test`` keeps the state, steps the backgrounds,
elements and addresses one operation a cycle, and keeps the fail bits and
the first failure. A port unit beside each stack registers the operation
again and drives the test ports of its four macros, and a compare unit takes
each macro's ``rd_data_q`` two edges after the read. The test selects come
from a falling-edge register in each port unit. Ring register 0x09, items
0x6A and 0x6B and identity revision 0x03 are in the ring slice and the
read-back responder. The front end only exports ``in_frame`` and
``opens_frame``, and the top hands the front end and the flag counter
``clear_done & ~hold``. The functional pins of the macros keep their nets.

Three changes came from findings before the testbench was finished (review
table, Q2, Q3 and Q7). A ring reset clears the request toggle, which the
pixel side can take for a request when the reset's synchronizer resolves a
cycle late, so a request is committed three cycles after its capture, a ring
reset seen in that time drops it, and S moved from C + 1 to C + 4. The
results are cleared at that commit and not at the capture. The select
registers lost their asynchronous reset, so that a pixel reset in the high
phase cannot drop them. A fourth change came from the clock power of the
2.2:1 layout (run record 038): each stack's compare unit and select register
share the port unit's gate.

Synthesis
---------

==================================== ========================= =========================
item                                 release 1.8 (f2840c5)     release 1.9 RTL
==================================== ========================= =========================
cells, flat synthesis                24,452                    25,421 at the estimate,
                                                               25,365 as released
registers                            4,398                     4,596; 4,595
controller, unit synthesis           --                        412 cells, 127 flops
compare units                        --                        234 and 226 cells
port units                           --                        18 and 19 cells
==================================== ========================= =========================

The placed-instance goals rise by 969 x 1.2815 = 1,242 (the specification
derives the factor), to 34,616 and 34,528. This estimate was made before any
layout and stays as made. The layouts place 2,018 more instances than
release 1.8 on the 2.2:1 outline and 807 more on the derivative. The
estimate missed the SRAM input buffers of the 368 new test pins, which the
flow gives each driven SRAM input (643 against 336, after pins of one SRAM
on one net were made to share a buffer).

Idle check
----------

``make idle-check`` proves that, with no run ever started, the block's
outputs and the macros' functional pins behave as release 1.8's and the
test selects stay 0. It chains four proofs by k-induction on smtbmc z3 and
one register-by-register comparison of the two tops with the equivalence
checker, each from a reset with every other input free: the ring slice
against release 1.8's copy (``tests/cases/ring_slice_release18.sv``) with no
access to 0x00 or 0x09 and no read-back of 0x6A or 0x6B, and a proof that the
request toggle moves only after a write of 0x09 with bit 8; the self-test
units idle from reset with the toggle held; the read-back responder against
release 1.8's copy; and the two tops with every unchanged unit shared::

    idle_test_ring (rtl) PASS in 5 s
    idle_test_request (rtl) PASS in 2 s
    idle_test_units (rtl) PASS in 2 s
    idle_test_readback (rtl) PASS in 2 s
    idle_test_top (rtl) PASS in 2 s
    idle-check PASS

``make idle-check-bad`` gives each link a bad change (identity leaking to
0x10, a request without bit 8, the hold set at reset, an item with no upper
bound, ``clear_done & test_hold``), and each fails. The sign-off fault
``idle_check_on_a_raised_select`` plants a select stuck at 1::

    idle_test_top (bad) FAIL as expected in 3 s, 10 points outside the macros' unused test pins
    idle-check FAIL: idle_test_units

The proofs take the kit's model for the rule that a macro ignores its test
pins while the selects are 0, model no metastability, and run at 8 segments.
The refusal proof of release 1.8 (release 1.7's ring slice against the RTL's)
now assumes no served access to 0x00 or 0x09 and proves that the request
never leaves; it passes in 1 s and its bad variant still fails.

The select's timing check
-------------------------

The test selects switch the macro's clock too and have no Liberty arc.
``constraints/kasungu_ate.sdc`` gives each of the 16 a data check against
its macro's clock pin in the functional modes: settled before the rising
edge (setup 0) and not changed within half a period after it (hold of half
the period). Two multicycle lines move the timer's pairing of the
falling-edge launch onto those edges, with their reason in the file and the
macro model's assertion of the same rule in every bench run. ``make
select-check`` times the synthesis netlist at both grades and fails unless
all 16 checks exist and pass::

    select-check PASS: constraints/func.sdc: 16 selects, setup at least 2.075 ns, hold of 3.571 ns at least 0.646 ns, at a pix_clk period of 7.142 ns
    select-check PASS: constraints/func_175.sdc: 16 selects, setup at least 1.361 ns, hold of 2.857 ns at least 0.646 ns, at a pix_clk period of 5.714 ns

On a netlist whose select registers take the rising edge (the sign-off fault
``select_on_rising_edge``)::

    select-check FAIL: constraints/func_175.sdc: 16 of 32 checks missing or failing at a pix_clk period of 5.714 ns

Scan
----

Every new flop is on the seven ``pix_clk`` chains. A falling-edge select
register stands one place before a chain's end, where it takes each bit half
a cycle after the flop ahead of it and hands it to the last flop, so it adds
no shift cycle. At the chain's very end it drove ``scan_out`` with half a
cycle and missed the functional output budget by 0.774 ns at 175 MHz in a
trial. In a capture, the flop ahead of it loses its bit. The chain tracing
follows each flop's clock edge to its port and fails on a falling-edge flop
at a chain's head or behind another (fault
``falling_edge_flop_inside_a_chain``). The released layouts' chains are 624
to 627 flops and 213 on ``ring_clk``, and ``make scan-check`` shifts every
chain.

Not checked here: the macros' own behaviour at their test pins beyond the
kit's model, and the select's glitch-free switching beyond the timing check
and the simulation.
