037 The memory self-test in the testbench
=========================================

The testbench gained the self-test's cases, written from the specification
and the interface description by someone other than the RTL's author. The
sign-off allows twelve runs, so each run now takes a list of tests, with
both resets between them, and every test runs in a process of its own (one
process that called every test took 86 s to compile). No case was removed
or loosened. Two old checks changed with release 1.9's interface: the
identity revision reads 0x03, and items 0x6A and 0x6B are checked as valid,
with 0x6C as the unknown item.

The macros' model
-----------------

``tb/sram_macros.sv`` models both kit macros with the kit's ports, the
test-port multiplexer and the kit model's read and write behaviour, and the
sign-off takes it as the macros' model (``[[macro]] model``), so the bench,
the gate-level runs and the mutants all use it. A plusarg list injects one
fault per run in the macro that the instance path names. The model also
asserts the select rule at every change of ``A_BIST_EN`` or ``B_BIST_EN``:
the macro clock is low, and every functional and test enable of both ports
is low at the rising edges before and after. ``tb/memory_test_model.sv``
runs March C- over a faulty memory and predicts the fail bits and the first
failure.

Runs
----

============================================= =================================================================
run                                           new cases
============================================= =================================================================
``reset_pix,memory_reset``                    P3: ``pix_rst_n`` during a run in the high and the low clock phase,
                                              the status after it, the clear and no second run; ``tuser`` beats
                                              at 257 and 258 cycles after the reset; a waiting request dropped
``reset_ring,reset_edges``                    N7 in both modes and for ``memory_test``; N8 at the first and
                                              second ring edge; N9 at -2, +2 and +20 ns with both toggle levels
``errors,memory_frames``                      P1: a request across the frame end of back-to-back frames waits;
                                              P5: a frame during a run applies the pending set, is flagged and
                                              not counted; the frame after a run accumulates from zero
``ring,memory_register``                      reset value, bits 5:0, bit 8 reads 0, writes refused during a
                                              pixel reset, a start across a pixel reset, a ring reset returning
                                              0x3F, the idle items
``late_segment,memory_runs``                  fault-free runs of 3F, 14 and 00; the run length; a start during
                                              a run; a ring reset during a run and around C; a start while
                                              waiting; a run in scan mode; a start just after a pixel reset
``random,memory_faults``                      24 fault runs (below)
============================================= =================================================================

The run length is exact: a ``tuser`` beat at C + 3 opens a frame and one at
C + 4 is refused, so S = C + 4, and a beat at D - 1 is refused and one at D
opens one, for backgrounds 3F and 00. With all six backgrounds D - S is
15,632 = 6 x 2,560 + 272 cycles, against the bound of 20,000, and the bench
prints ``FIGURE memory_test_cycles 15632``. Polls of ``test_status`` read
running at D - 4, D - 2 and D - 1 and done at D + 1, D + 3 and D + 4, as close
as the ring's capture lattice of 5.6 cycles allows.

Faults injected
---------------

Reported equals predicted in all 24 runs, and every fault-free macro's fail
bit stays clear. Macros 0, 1, 4 and 5 are 256 x 16 and 2, 3, 6 and 7 are
256 x 32.

==== =============================== =========== ==================================================
run  fault                           backgrounds macro, address, element, background reported
==== =============================== =========== ==================================================
1    stuck-at 0, bit 3               3F          1, 17, 2, 0
2    stuck-at 1, bit 31              3F          6, 200, 1, 0
3    stuck-at 1, bit 14              02          4, 5, 2, 1
4    stuck-at 0, bit 0               30          3, 128, 1, 4
5    rising transition, bit 5        3F          0, 99, 2, 0
6    rising transition, bit 16       04          7, 254, 1, 2
7    falling transition, bit 0       3F          5, 0, 3, 0
8    falling transition, bit 8       08          2, 31, 2, 3
9    address alias, 10 onto 200      3F          1, 200, 1, 0
10   address alias, 200 onto 10      3F          6, 10, 3, 0
11   coupling, word 64 onto 65       3F          4, 65, 1, 0
12   coupling, word 33 onto 32       3F          0, 32, 3, 0
13   coupling, word 2 onto 3         3F          7, 3, 1, 0
14   coupling, word 129 onto 128     3F          3, 128, 3, 0
15   coupling, bit 0 onto bit 2      3F          5, 77, 3, 2
16   coupling, bit 0 onto bit 2      3F          2, 200, 3, 2
17   the coupling of run 15          3B          pass: background 2 is left out
18   the coupling of run 16          3B          pass: background 2 is left out
19   port A read bit 9 stuck at 1    3F          0, 0, 1, 0
20   port A read bit 30 stuck at 0   3F          7, 0, 2, 0
21   stuck-at 1 in macros 6 and 2    3F          fail bits 0x44, macro 2 reported on the tie
22   a later failure in macro 1      3F          fail bits 0x22, macro 5 reported, the first read
23   stuck-at 1, no background       00          pass
24   none                            3F          pass
==== =============================== =========== ==================================================

Runs 15 to 18 show why the backgrounds are there: the coupling of bit 0
onto bit 2 of one word is exposed only by background 2, in which the two
bits differ.

Bad RTL
-------

Each new case was seen to fail on a bad RTL in a scratch copy: compare always
passing, a wrong element number, the highest macro on a tie, background 2
changed in both units, the last failure kept, swapped mismatch lanes, a run
that starts while a frame is open, a start resent after a pixel reset, a
shortened commit window, a run one cycle short, a ring reset ignored in the
commit window, frames not refused during a run, a pending set not applied
during a run, a ring reset that stops a run, an ignored fit start, a start
that ends a run, a select on the rising edge, bit 8 reading 1, a reset
value of 0x3E, identity 0x02, a non-zero final write, a select not forced
low in scan mode, results kept over a pixel reset, a ``memory_test`` write
taken during a pixel reset, a drop that always returns to done, and three
variants of N7 to N9. Not caught: ``clear_done`` taken out of the start
condition, which cannot fail, because the fit engine is busy through the
SRAM clear.

Figures
-------

========================================= ========================= =========================
item                                      release 1.8 bench         release 1.9 bench
========================================= ========================= =========================
runs, all passing                         12                        12 (16 items)
bench time (build and all runs)           41 s                      38 to 43 s
coverage, lines and branches              99.8%, 98.4%              99.85%, 98.64%
mutants, all and control                  30/30, 14/20              30/30, 14/20
========================================= ========================= =========================

The coverage and mutant figures are from the testbench on the RTL before its
last change (the shared gates of run record 036); the sign-off of release
1.9 (run record 040) gives them on the released RTL. Of the control
survivors, four are the long-standing ones with their formal checks, and two
are new: ``toggle_seen`` without its reset, which follows the synchronizer's
0 within one edge of any reset, and the controller's gate not held open in
reset, whose registers reset asynchronously anyway. No test can reach
either. Each now has a formal check in ``make mutant-proofs``
(``memory_test_toggle_reset``: the outputs are equal when every reset takes
at least one edge, the specification's taking 23; ``memory_test_gate_reset``:
the controller's outputs and every test pin are equal with the port and
compare units in the loop, since a free mismatch input fails at step 3),
and each fails on a bad variant::

    memory_test_toggle_reset (mutant) PASS in 1 s
    memory_test_gate_reset (mutant) PASS in 2 s
    memory_test_toggle_reset (bad) FAIL as expected in 1 s
    memory_test_gate_reset (bad) FAIL as expected in 4 s

Weaknesses: words 128 to 255 being zero after a run is not visible through
any function; the select assertion reads a functional access from the MEN
pins, since the wrapper ties the functional REN and WEN high; at most one
fault per macro per run; S is only bracketed when a run starts after a fit;
after a run in scan mode the first failure is bounded, not exact.
