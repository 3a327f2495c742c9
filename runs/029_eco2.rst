029 ECO 2: clear-on-read pixel status on release 1.6's layout
==============================================================

Release 1.7 adds the clear-on-read pixel status (specification, sections
Status and ECO 2) as a metal-only change on release 1.6's routed layout.
``rtl/`` and ``tb/`` stay at release 1.6, and the unchanged flow rebuilds its
layout: the ECO's first step found the start DEF's digest to be release
1.6's, 19555f35. The layout steps are ``eco/layout.mk``. The trials below
ran in the working build, and run 035 is the whole sign-off of both ECO
configurations on the final trial.

The change in gates
-------------------

The patched RTL needs a compare of ``rb_index_held`` with 0x66 for the
clear, the same compare of ``rb_index`` for a waiting restart, a clear into
each status bit and the two identity bits. ``eco/eco2_edits.tcl`` builds
them from 34 spares by 107 pin moves, on 80 nets (46 existing nets, design
nets and spare ties, and 34 new ones):

* ``rb_index_held`` = 0x66, group 49: ``nor0`` (bits 7, 4) and ``nor1``
  (bits 3, 0) give the low bits, ``nand0`` (6, 5) and ``nand1`` (2, 1) the
  high ones negated, ``aoi`` with both and-inputs on ``nand0``'s output is
  the nor of the two nands, ``mux`` with A0 on its tie is the and of the two
  nors, and ``oai`` with A2 on its tie gives ``eco2_held_status_n``.
* ``rb_index`` = 0x66, group 52: the same seven cells give
  ``eco2_index_status_n``.
* Refused write, group 48: ``nand0`` of the two negated matches (either
  index is 0x66), ``aoi`` with ``rb_busy`` and the pixel-in-reset inverter
  ``_33660_`` on B1, ``inv0``; its output replaces the pixel-in-reset input
  of ``_35500_``, the nand3 of the access error's read-back index term.
* Clear, group 50: ``nor0`` of ``eco2_held_status_n`` and ``_01655_`` (low
  in the cycle in which the holding register takes an item) is the clear,
  and ``inv0`` negates it.
* Status bits, group 41: each bit's own feedback pin in its next-state gate
  takes the bit and the negated clear. Bits 0 and 1 through ``nand`` and
  ``inv``, bit 2 through ``aoi`` into the inverted input of its o21ai (the
  old inverter ``_36921_`` is left with an open output), bit 3 through
  ``oai`` and ``nor0``, bit 4 through ``xor`` (an inverter on the tie-high)
  and ``nor1`` with the clear from ``xnor``, bit 6 through ``mux``; ``buf``
  repeats the negated clear to group 36.
* Status bit 5, group 36: ``nand0`` and ``inv0``.
* Revision 0x02, group 52: the identity term (``_15689_``, address 0) leaves
  the C1 input of read-back bit 0's a221oi for a tie-low and joins bit 1's
  value through ``xor``.

Spares used, with the farthest design pin that each group's spares connect
to (the driver of an input or a load of the output, centre to centre)::

    group 36:  2 used, 12 left, farthest design pin 108.8 um (status[5])
    group 41: 12 used,  2 left, farthest design pin 120.7 um (status[1])
    group 48:  3 used, 11 left, farthest design pin 232.9 um (the pixel-in-reset inverter)
    group 49:  7 used,  7 left, farthest design pin 162.7 um (rb_index_held[2])
    group 50:  2 used, 12 left, farthest design pin  91.4 um (the holding register's load enable)
    group 52:  8 used,  6 left, farthest design pin 141.2 um (read-back bit 1)

Groups 48 and 49 reach past 150 µm on the ring side, where the paths have
over 35 ns in hand, and on the read-back index, whose crossing bound keeps
1.667 ns at 175 MHz.

Loads of the tapped nets
------------------------

The first step writes the load report of every changed net and stops on a
ninth load. The tapped design nets after the change (pins counted with the
driver)::

    net                                               pins loads  driver
    _01655_                                              8     7  _21460_/Y sg13g2_nand2_1
    _13855_                                              6     5  _33660_/Y sg13g2_inv_1
    _15689_                                              4     3  _35494_/Y sg13g2_nor2_1
    _15727_                                              2     1  _35532_/Y sg13g2_nand4_1
    _17116_                                              1     0  _36921_/Y sg13g2_inv_1
    u_pixel_front_end.status\[0\]                        4     3  u_pixel_front_end.status\[0\]$_DFF_PP0_/Q sg13g2_sdfrbpq_1
    u_ring_slice.rb_busy                                 7     6  u_ring_slice.rb_busy$_DFFE_PP0P_/Q sg13g2_sdfrbpq_1
    u_ring_slice.rb_index\[0\]                           5     4  u_ring_slice.rb_index\[0\]$_DFFE_PP0P_/Q sg13g2_sdfrbpq_1
    u_ring_slice.rb_index\[7\]                           5     4  u_ring_slice.rb_index\[7\]$_DFFE_PP0P_/Q sg13g2_sdfrbpq_1
    u_ring_slice.rb_index_held\[0\]                      3     2  u_ring_slice.rb_index_held\[0\]$_DFFE_PP0P_/Q sg13g2_sdfrbpq_1
    u_ring_slice.rb_index_held\[7\]                      3     2  u_ring_slice.rb_index_held\[7\]$_DFFE_PP0P_/Q sg13g2_sdfrbpq_1

Only the first and last bit of each bus are shown; the others read the same,
but ``status[2]``, which has four loads.

The tapped nets keep at most seven loads, the new nets too (the negated
clear), and the spare ties at most seven.

Trials
------

a. The first edits used the a21oi as an and of the two low-bit nors, which
   it is not: it gives the nor of its and-term and B1. The equivalence
   checker compared the edited netlist with the patched RTL and found ten
   differing points, all status bits and their clear, with the decode named
   as the cause. An independent reading of the edits found the same by a
   sweep of all 256 indices on the kit's cell models (design review, L1).
   The decode was rebuilt with the a21oi as a nor and the mux as an and.
b. The same reading found the restart race (design review, L2), so the RTL
   patch also refuses a write while a restart to 0x66 waits, and a second
   decode on ``rb_index`` went into group 52 with the combining gates in
   group 48. The sign-off's ``equiv`` (the edited netlist against the
   patched resynthesis) and ``rtl`` passed; ``rtl`` rests 65 of 15,201
   points (multiplier product bits) on random cycles, as for release 1.6.
   The equivalence checker itself gave no answer on the edited netlist, and
   none on release 1.6's own final netlist either (the clock-gate copies of
   the tree and the spare flops have no partner), so the final netlists rest
   on the sign-off's two checks.
c. The routing step held 32,149 nets as special wiring (535,992 shapes) and
   routed the 80 changed nets in seconds with no violation and no antenna
   violation: 7,680 µm, nearly all on Metal4 and Metal5. Writing the DEF of
   that scratch session failed on held patches of odd size, which special
   wiring may not have, so the held nets drop their shapes before it is
   written; their wiring is taken from the edited DEF.
d. The first database was read from the spliced DEF. Its abstract LEF held
   the same lines as release 1.6's but put the supply pins first, since a
   database read from a DEF orders the pins as the DEF does. The database is
   now release 1.6's own with the edits made in it and the changed nets'
   wiring laid in path by path from the routing step. It writes the spliced
   DEF exactly, and its LEF equals release 1.6's byte for byte. Moving a
   spare's pin in that database needs the spare's and its tie's hold lifted
   for the move, and it is put back.
e. The ``[frozen]`` table first named Metal1 to Metal5 and Via1 to Via4 as
   its layers, and the check failed on every changed net: it holds the
   layers it names unchanged. It now names the layers above Metal5 (TopVia1
   and TopMetal1 with the supply grid, TopVia2 and TopMetal2), beside the
   base layers, ports, pins, pin order, outline and clock tree. The wiring
   on Metal1 to Metal5 outside the change is held by ``make
   eco2-wiring-check``.

Before and after
----------------

Release 1.6 from its release runs 033 and 034; the ECO from run 035, the
sign-off of both ECO configurations in the working build.

==================================  ============================  ========================  ========================
figure                              release 1.6 (runs 033, 034)   ECO, 140 MHz (run 035)    ECO, 175 MHz (run 035)
==================================  ============================  ========================  ========================
cells added, removed, moved,                                      0, 0, 0, 0                0, 0, 0, 0
resized
placed instances                    32,535                        32,535                    32,535
nets rerouted (frozen check)                                      80                        80
synthesis cells (files.synth)       24,224                        24,468                    24,468
setup, func, slow                   +1.596 ns; +0.168 ns          +1.595 ns                 +0.167 ns
setup, shift, slow                  +2.880 ns                     +2.880 ns                 +2.880 ns
hold, fast                          +0.127 ns                     +0.128 ns                 +0.128 ns
clock skew; port skew               0.159; 0.078 ns               0.159; 0.078 ns           0.159; 0.078 ns
clock slew                          57 ps                         57 ps                     57 ps
power at the workload               53.51; 65.87 mW               53.47 mW                  65.79 mW
clock network power                 6.68; 8.32 mW                 6.68 mW                   8.32 mW
wire length                         2,243 mm                      2,249 mm                  2,249 mm
bench fit cycles                    3,037; 3,110                  3,037                     3,110
==================================  ============================  ========================  ========================

Worst paths through the change's new nets (``scripts/eco_paths.tcl`` on the
sign-off's layout and extraction, setup at ``slow_1p08V_125C``, hold at
``fast_1p32V_m40C``)::

    175 MHz, func:  +1.667 ns  u_ring_slice.rb_index_held[0] -> u_pixel_front_end.status[5] (crossing bound 5.714 ns)
    140 MHz, func:  +3.095 ns  the same path (crossing bound 7.142 ns)
    shift:          +3.095 ns  the same path
    hold, func and shift: +0.339 ns through eco2_status_kept_0
    ring side:      +35.4 ns   u_ring_slice.rb_index_held[0] -> u_ring_slice.ring_out_data[13]

The crossing path runs through the held-index decode of group 49, whose
o21ai drives the clear 240 µm east to group 50 and the refused write 230 µm
west to group 48 (1.31 ns), then to groups 41 and 36. The worst paths of
both grades are release 1.6's, the SRAM read into ``rd_data_q``.

Checks
------

Own checks of the ECO in the working build (``make eco2-checks``)::

    scan-check PASS: every chain returns its pattern after exactly its length
    xcheck PASS: build/eco2/flow/final.v outputs are known in every cycle after reset
    tm2-check PASS: no TopMetal2 spacing violation (TM2.bR)
    fit-time PASS: at most 9000 cycles at 8, 12 and 16 segments
    eco2-target-check PASS: SEGMENTS, placed instances, pixel-to-flag latency
    clock-check FAIL: largest pix_clk register insertion 1.532 ns over 1.500 ns
    spare-clock-check FAIL: build/eco2/flow/final.def: clock
    eco2-lef-check PASS: build/eco2/views/kasungu_ate.lef equals build/views/kasungu_ate.lef byte for byte
    spare-check PASS: build/eco2/flow/final.def: groups, ties, open outputs, reach, area, reset and placed instances
    eco2-wiring-check PASS: build/eco2/flow/final.def differs from build/flow/final.def only in the changed nets

The two failures are release 1.6's open items with release 1.6's figures
(``signoff/pending``). The spare check's used-spare line reads::

    used spares: 34 cells in 6 groups (spare_36 2 used 12 left, spare_41 12 used 2 left, spare_48 3 used 11 left,
    spare_49 7 used 7 left, spare_50 2 used 12 left, spare_52 8 used 6 left), 1 design pins on spare ties: ok

``make eco2-cone-check`` found 12 points that differ between release 1.6's
synthesis and the patched one, none undecided, all in the patch's cones
(``status[0]`` to ``status[6]``, ``read_value[0]`` and ``[1]``,
``packet_error``, ``ring_out_data[13]`` and ``ring_status[3]``), so
``files.synth`` is the patched synthesis. The wiring check and the spare
check were each seen to fail on a planted fault (a Metal3 wire of ``_00001_``
moved by one track; a spare listed as used but left on its ties), and both
are sign-off faults of the 140 MHz ECO configuration, which passed 11 of 11
in the working build. Run 035 ran every sign-off check of both ECO
configurations but DRC, goals, faults and record, and was stopped in DRC
once the clean rebuild (run 036) was started; a separate run of the same
configuration on the same layout passed DRC with all 862 rules (0 markers)
and LVS. The figures were recorded with ``--record``.

Picture
-------

``make eco2-picture`` draws the routed layout with the change's wiring by
layer and the used spares (``runs/pictures/029_eco2.png``).

.. image:: pictures/029_eco2.png
   :width: 100%
