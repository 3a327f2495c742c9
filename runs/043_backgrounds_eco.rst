043 The backgrounds change as an ECO on release 1.9's 2.2:1 layout
===================================================================

Release 1.9.1 laid the 2.2:1 outline out anew for the self-test mend of run
record 041, and its layout came out worse than release 1.9's on three of the
own checks' listed misses. On clean clones, ``make finish`` and the own checks
read:

================================================ ============ ============= ==========
own check                                        goal         release 1.9   release
                                                                            1.9.1
================================================ ============ ============= ==========
``clock_insertion`` (largest pix_clk register)   1.5 ns       1.536 ns      1.633 ns
``spare_clock_reach`` (groups without a trunk)   none         6 of 55       9 of 55
``placed_ceiling`` (without spares and feeders)  33,318       33,353        33,478
================================================ ============ ============= ==========

The mend itself is six registers with a load enable and a new source for the
commit's two loads. The rest came from the new placement and tree and the
flow changes made for them (run record 041), so we went back to release
1.9's routed database and laid the mend into it as an ECO.

The base
--------

The outline descriptions now carry the settings that release 1.9.1 changed:
the hold round (``HOLD_ROUND``, and with it the routed repair's
``-skip_hold``), the buf_2 leaves (``SMALL_LEAF_PINS``), the flow's hold of
the select data checks (``SELECT_HOLD_IN_FLOW``) and the setup aim, which the
derivative sets itself. The 2.2:1 outline takes release 1.9's values and the
derivative keeps release 1.9.1's. ``eco/base_rtl.patch`` turns a copy of
``rtl/`` into release 1.9's RTL, which is synthesized into ``build/base``.
With that netlist the flow rebuilt release 1.9's final DEF byte for byte
(digest d5f0d2b4), and the derivative rebuilt its release 1.9.1 DEF
(452f1763). Its synthesis equals release 1.9's netlist byte for byte
(digest 67122ef3).

The change in gates
-------------------

In release 1.9's netlist each bit of ``u_ring_slice.test_backgrounds`` reaches
the commit's logic for ``remaining`` and ``backgrounds`` through a buffer
chain of its own, which runs from the ring slice in the north-east to the
controller in the west band. The ring register resets to 1, which the kit's
flops give only by holding the complement, so the commit's logic takes bit 0
inverted and bits 1 to 5 through an inverter, true. ``eco/backgrounds.tcl``
finds these chains by query, checks that their last nets lead to that bit's
two commit registers and nothing else, and then:

* adds ``u_memory_test.requested_backgrounds[0..5]`` (``sg13g2_sdfrbpq_1``)
  beside the commit's logic, each behind a ``sg13g2_mux2_1`` that loads the
  chain's bit when the enable is high and holds otherwise;
* builds the enable, a capture while idle or done, from ``toggle_seen``, the
  toggle synchronizer, ``state[1:0]`` and the ring-running synchronizer
  (``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_and3_1``);
* moves the commit's pins from each chain's last net to the new register,
  with one inverter on each side for bit 0;
* hangs each new register on the nearest leaf of the controller's gated
  clock, reset and scan enable net with a pin to spare, and puts the six in
  front of ``u_memory_test.was_done`` in its scan chain, chain 0, which grows
  from 627 to 633 flops;
* legalizes the 17 new cells with every other cell held, and routes the 38
  touched nets again.

The hold round on OpenROAD's extraction then found no register short of
0.11 ns; its only entries were two flag outputs at +0.103 and +0.109 ns on
the flow's own constraints, which it does not buffer and which sign-off
reads at the block's hold. Fill, the final database and the GDS follow in the
flow variant ``backgrounds``. The kept ECO gave the same final DEF
(0cdb11b6) in the working build, again after the review's fixes below, and
in the clean clone of run 076.

The first run had the polarity of the ring register the wrong way round, so
the new registers held the complement of the RTL's value. Sign-off's
equivalence checks caught it::

    FAIL  equiv        5 of 6 items passed, 107 s
            fail registers: 18 of 4613 registers' next states differ from the synthesised netlist: u_memory_test.backgrounds[0], ...
    FAIL  rtl          4 of 6 items passed, 155 s
            fail registers: 13 of 4598 registers' next states differ from the RTL: u_memory_test.backgrounds[0], ...

With the polarity taken from the cell's reset value (commit 1454825), the
worst paths are the base's, a test select's data check at 140 MHz and an
SRAM read at 175 MHz::

    1.1752 u_lane0_memory_test_port.select$_DFF_N_ -> u_lane0_count_bank0.u_macro
    0.2160 u_lane1_sum_bank1.u_macro -> u_lane1_sum_bank1.rd_data_q[29]$_DFF_P_

and the logic checks pass::

    PASS  frozen       7 of 7 items passed, 48 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  equiv        6 of 6 items passed, 53 s
    PASS  rtl          7 of 7 items passed, 169 s

A review of the first working build (design review, section Review of the
backgrounds ECO) found that the script took any reset net of a controller
register not driven by a tie cell as a candidate. The controller's registers
without a reset sit on buffered tie-high nets, and for bits 1 and 2 such a
net lay nearer than the one chosen; only its full fanout kept it out. The
script now takes a reset net only if it comes from the state register's
reset through buffers and inverters with its polarity (22 nets, where the
first run counted 30), and a scan enable net only from ``scan_en``. The
review also moved the base's final stage check off the hand-off name
``final.def`` and made the hold round skip output ports instead of counting
buffers it could not place. The rebuild after these fixes gave both 2.2:1
DEFs unchanged. The derivative's DEF changed only in the names of its 17
hold-round buffers, which the round numbers and which had counted the two
skipped ports before; every cell and wire stands where it stood (digest
b40d7af4, against release 1.9.1's 452f1763).

The sign-off configurations of both grades hold the layout to its base in a
``[frozen]`` table: ports, pins, pin order, outline, placement and clock
tree, with the six new registers as the tree's only new sinks. The record
run gives ``cells_added`` 17 and no cell removed, resized or moved.

Before and after
----------------

Figures of the working build at commit 1454825: the own checks (the
insertion from ``make signoff``, run 076, below), the
``--record`` runs with every group but DRC, LVS and faults (runs/signoff.csv),
and the power group with a self-test run's activity (``-D
power_run=+test=memory_power``).

==================================== ========== ========== ==========
figure, 2.2:1 outline                release    release    ECO
                                     1.9        1.9.1
==================================== ========== ========== ==========
largest pix_clk register insertion   1.536 ns   1.633 ns   1.536 ns
spare groups without a trunk net     6          9          6
placed instances without spares      33,353     33,478     33,370
placed instances (goal 34,616)       34,469     34,613     34,486
setup, func, 140 MHz                 +1.175 ns  +1.237 ns  +1.175 ns
setup, func, 175 MHz                 +0.216 ns  +0.144 ns  +0.216 ns
setup, shift                         +2.974 ns  +2.471 ns  +2.974 ns
hold, fast                           +0.122 ns  +0.107 ns  +0.122 ns
clock network, 140; 175 MHz          6.83;      6.67;      6.83;
                                     8.52 mW    8.32 mW    8.51 mW
power, 140; 175 MHz                  53.19;     52.87;     53.19;
                                     65.50 mW   65.09 mW   65.50 mW
clock skew; port skew                0.147;     0.170;     0.147;
                                     0.075 ns   0.074 ns   0.075 ns
static IR drop, 140; 175 MHz         0.130;     0.145;     0.130;
                                     0.160%     0.178%     0.160%
power during a self-test run,        27.9;      27.6;      27.9;
140; 175 MHz                         34.5 mW    34.2 mW    34.6 mW
==================================== ========== ========== ==========

The three figures are release 1.9's again, plus what the 17 cells add to the
count. The working build's clock check first read 1.535 ns, on the
sign-off parasitics that its folder still held from release 1.9.1's layout;
run 076 read 1.536 ns (1.390 to 1.536 ns) on the ECO layout's own. We held the count to release 1.9's plus the mend's own cells, which
synthesis counts at 62, and the ECO needs 17. The
insertion stays 36 ps over the specification's 1.5 ns, the six groups stay
without a trunk net and the count stays 52 over the ceiling of 33,318, so
the three rows stay in ``signoff/pending`` with these figures. The
derivative keeps its release 1.9.1 layout, which was no worse there.

The scan chains shift in ``make scan-check`` on the final netlist (chains
of 624 to 633 flops on ``pix_clk``, within the 5% balance that the floorplan
check holds, and 213 on ``ring_clk``), and the abstract's LEF and
views pass ``make views-check``.

Picture
-------

.. image:: pictures/043_layout_small.png

The ECO's 17 cells sit with the self-test controller at the west end of the
centre band and do not show at this scale.

Not checked here
----------------

The own equivalence proof of the final netlist against the RTL (``make
equivalence NETLIST=build/flow/final.v``) ended without an answer (exit 2)
on the kept ECO, with the 110 spare flops and the clock gates' copies
unpaired in the reference; CI's proofs run on the placed netlists, which
have neither.

The working build's runs left out DRC, LVS and the faults; the release runs
(run record 044) ran them. The new registers' paths were not looked at one
by one: sign-off's worst setup and hold are the base's.
