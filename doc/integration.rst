Kasungu-ATE integration notes
=============================

Kasungu-ATE is one flat hardened block in IHP SG13G2, 2241.12 µm wide and
1035.72 µm high, and the chip places four copies of it. It holds about 40,700
cells and eight SRAMs (``RM_IHPSG13_2P_256x16_c2_bm_bist`` and
``RM_IHPSG13_2P_256x32_c2_bm_bist``, two sum banks and two count banks for
each of the two pixel lanes). Pixels come in from the west on ``pix_clk``,
flags leave to the east eight cycles later, and a slice of the chip's
register ring on ``ring_clk`` sits on the north edge. These notes tell the
chip team what we hand over and what the block expects from the chip.

Views
-----

``make views`` builds every view into ``build/views`` from the final layout
of the flow. ``VIEWS_FROM=DIR`` takes the final files (``final.odb``,
``final.def``, ``final.gds`` and ``final.v``) from another folder, for
example a copy of a layout that is kept while the flow runs again. Each view
is written again only when the content of its inputs changes.

================================= =========================================================================
file                              contents
================================= =========================================================================
``kasungu_ate.gds``               final GDS with the SRAM and cell layouts merged, pins on metal
``kasungu_ate.lef``               abstract: size, signal pins on their layers, ``VDD`` and ``VSS`` on
                                  TopMetal1, antenna data, obstructions on Metal1 to TopMetal1
``kasungu_ate.v``                 final netlist, without supply connections, fill or antenna diodes
``kasungu_ate_<corner>.spef``     extracted parasitics of the whole block, for flat timing
``kasungu_ate_<corner>.lib``      timing model of the block as one cell
``kasungu_ate.sdc``               functional constraints of the block, written out as plain SDC
================================= =========================================================================

The views are for these corners:

==================== ========================== ===================================== ====================
corner               cells                      SRAMs (the kit's Liberty)             wires
==================== ========================== ===================================== ====================
``slow_1p08V_125C``  slow, 1.08 V, 125 °C       slow, 1.08 V, 125 °C                  max RC
``typ_1p20V_25C``    typical, 1.20 V, 25 °C     typical, 1.20 V, 25 °C                nominal
``fast_1p32V_m40C``  fast, 1.32 V, -40 °C       fast, 1.32 V, -55 °C                  min RC
==================== ========================== ===================================== ====================

The kit has no fast SRAM view at -40 °C, so the -55 °C one is used, as in
the block's flow and sign-off. The SRAM timing inside the models and in
any flat timing comes from the kit's Liberty views, never from a
characterization of our own.

Extraction uses the platform's RC rules, as the flow's final report does.
The nominal extraction is the typical SPEF. The slow and fast SPEFs are the
same file with the capacitance unit set to 1.12 pF and 0.88 pF, which is how
sign-off reads max RC and min RC on IHP. Resistance is the same at all three
corners.

Each timing model is written in a session that has only its own corner's
Liberty and SPEF loaded. With several corners in one session, the fast model
would get the slow corner's clock-to-output and hide hold misses at the chip.
The models are written from the functional constraints without the
``set_driving_cell`` lines, because the writer would otherwise count the
slow-corner buffer of the block's own SDC into every arc. Clocks are
propagated and the source latency is zero, so the insertion delay of the
block's clock trees is in the models as ``max_clock_tree_path`` and
``min_clock_tree_path``.

``kasungu_ate.sdc`` is the functional SDC as the chip's timing tools read it:
the mode is fixed to functional (``scan_en`` and ``scan_mode`` held at 0),
the procedures that place the port budgets are resolved, and every budget
names the register clock pin that it counts from (``-reference_pin``). It is
written at the slow corner. For a flat timing run of the chip, prefix the pin names with
the instance path of each copy.

``make views`` ends with ``make views-check``. It fails unless the LEF pins
and the netlist ports agree in name and direction, all three Liberty files
have the same pins with the same directions, all three SPEF files list the
same ports, ``VDD`` and ``VSS`` are on TopMetal1 only, and the LEF size
equals the die of the final DEF. ``VIEWS_CHECKED=DIR`` checks another set of
views.

Pins
----

Every signal pin is on the edge named below. The exact positions are in the
LEF.

========= ================================================================= ===========
edge      ports                                                             layer
========= ================================================================= ===========
west      ``pixel0_*``, ``pixel1_*``, in the centre band                     Metal3
east      ``flag0_*``, ``flag1_*``, in the centre                            Metal3
north     ``pix_clk``, ``ring_clk``, ``pix_rst_n``, ``ring_rst_n``,          Metal2
          ``ring_in_*``, ``ring_out_*``, ``scan_*``, over the east half
south     none
========= ================================================================= ===========

Supply
------

``VDD`` and ``VSS`` are pins on the block's TopMetal1 straps. The straps run
north to south from y = 11.12 µm to 1024.6 µm. They are 4 µm wide and come
in pairs, a ``VSS`` strap and a ``VDD`` strap 4 µm apart, every 100 µm. The
``VDD`` strap at x = 517 µm, beside the SRAM stacks, is in four pieces.
TopMetal2 is the chip's. Its straps can run east to west across the block
and connect to the block's pins through TopVia2. The block draws no TopMetal2 and the LEF
obstructs Metal1 to TopMetal1 over the whole die, so no chip wire may cross
the block below TopMetal2. The static drop inside the block is held to 3%
of the supply by the block's sign-off.

Clocks and resets
-----------------

================ ========= =============================================================================
port             period    notes
================ ========= =============================================================================
``pix_clk``      7.142 ns  140 MHz, pixels and flags
``ring_clk``     40 ns     25 MHz, asynchronous to ``pix_clk`` (both run at 40 ns in scan shift)
``pix_rst_n``    --        asynchronous, active low, held low for at least 160 ns
``ring_rst_n``   --        asynchronous, active low, held low for at least 160 ns
================ ========= =============================================================================

A reset must stay low for four ``ring_clk`` cycles (23 ``pix_clk`` cycles),
so that the other domain's synchronizer sees it. The resets may be asserted
at any time, and are released through synchronizers inside the block. After
a release, the block takes no beat for the two ``pix_clk`` cycles of the
synchronizer, and no ring word for two ``ring_clk`` cycles. With
``scan_mode`` at 1 the synchronizers are bypassed and the tester drives the
resets directly.

The clock trees are inside the block. The models give their insertion
delay from the clock port to the registers:

==================== ========================= =========================
corner               ``pix_clk`` (ns)          ``ring_clk`` (ns)
==================== ========================= =========================
``slow_1p08V_125C``  1.11 to 2.63              0.40 to 0.90
``typ_1p20V_25C``    0.69 to 1.67              0.26 to 0.62
``fast_1p32V_m40C``  0.46 to 1.13              0.18 to 0.44
==================== ========================= =========================

The ranges run from ``min_clock_tree_path`` at the smallest input slew to
``max_clock_tree_path`` at the largest. The SRAM clock pins are fed 0.5 ns
ahead of the registers, which makes the ``pix_clk`` range wide. The chip's
tree should balance the block's clock port against the other blocks on the
pixel path with these latencies, not with zero.

Port budgets
------------

All budgets count from the mean clock arrival at the block's registers. An
input budget is the time after the clock edge that the outside takes before
the data reaches the port, and an output budget is the time that the
outside needs after the port before the next edge. The block's sign-off
assumes an ``sg13g2_buf_4`` driving each input and 10 fF on each output.

================================================ ========== ============ ==========
ports                                            clock      max (ns)     min (ns)
================================================ ========== ============ ==========
``pixel0_*``, ``pixel1_*`` (inputs)              pix_clk    3.2          0.0
``flag0_*``, ``flag1_*`` (outputs)               pix_clk    2.9          0.0
``ring_in_*`` (inputs)                           ring_clk   16.0         0.0
``ring_out_*`` (outputs)                         ring_clk   16.0         0.0
``scan_in[0]`` to ``[6]``, ``scan_en``,          pix_clk    3.2          0.0
``scan_mode`` (inputs)
``scan_out[0]`` to ``[6]`` (outputs)             pix_clk    2.9          0.0
``scan_in[7]``, ``scan_en``, ``scan_mode``       ring_clk   16.0         0.0
(inputs)
``scan_out[7]`` (output)                         ring_clk   16.0         0.0
================================================ ========== ============ ==========

For example, a pixel launched by a chip register on the same ``pix_clk``
edge must reach the west pins within 3.2 ns of that edge, measured at the
block's mean register arrival. The block then has 7.142 - 3.2 = 3.94 ns,
less uncertainty, to its first register. The resets are bounded at one
``pix_clk`` period (7.142 ns) from the port to every flop of their domain,
with no hold check.

Behaviour at the ports
----------------------

Every input is registered before any logic, and every output comes from a
flop. A flag beat follows its pixel beat by exactly 8 ``pix_clk`` cycles,
with ``tuser`` and ``tlast`` passed along, and ``flagN_tvalid`` is low in
every other cycle. The pixel inputs have no ``tready``, so the chip must
accept a flag beat in every cycle.

The ring slice forwards every word two ``ring_clk`` cycles after it arrives.
Packets are three words, a header with ``ring_in_first`` set and two data
words. The packet format, the registers and the read-back are given in the
interface description (*Kasungu-ATE interface*, sections *Ring packets*,
*Registers* and *Read-back*).

Known limits
------------

* The models hold the functional mode only. Scan shift, with both clocks at
  40 ns, is timed by the block's own sign-off, not through these views.
* The model writer leaves out path exceptions with ``-to`` or ``-through``
  (LPN-0006). Those are the block's clock-crossing bounds, which lie on
  internal paths, so the port arcs are complete, but the models'
  ``minimum_period`` may be tighter than the block's real limit.
* The largest input loads are ``pixel1_tvalid`` (0.092 pF) and
  ``pixel0_tvalid`` (0.075 pF) at the slow corner, because their nets reach
  many registers. The other pixel inputs are below 0.061 pF and the ring and
  scan inputs about 0.004 pF.
* The pixel inputs need up to 1.67 ns of hold at the block's clock port at the
  slow corner (0.78 ns at the fast corner), because the data has a short way to
  its registers while the clock has the block's whole tree. The chip must
  account for the block's insertion delay on these paths.
* The SPEFs scale capacitance only. Resistance does not change between
  corners.
* The antenna data in the LEF comes from the router's database. The block's
  nets were repaired against the kit's rules, but a chip wire that reaches a
  block pin must still be checked at the chip.

State of the views
------------------

The figures above come from the views of the layout of commit 44ddad3 (the
outline frozen in the commit after it), made with ``make views``. The block's
own sign-off of that layout (run 005 of the run records) passed every check
but the control mutants, so the layout is not signed off, but its timing,
DRC and LVS are clean: setup +0.681 ns and hold +0.099 ns at the worst corner,
no DRC marker, LVS clean.
