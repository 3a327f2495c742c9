015 ECO 1: flag counts on the release 1.2 layout
================================================

ECO 1 adds the flag counts (read-back items 0x67 to 0x69) to release 1.2's
routed database. The RTL and testbench changes are the patches in ``eco/``,
and the layout change is the scripted stage ``make eco1-layout``
(``eco/layout.mk``), which starts from ``build/flow/final.odb`` as make builds
it. Its DEF has the digest of run 013's (``25914bf6...``), which the import
step records in ``build/eco1/flow/steps/start.sha256``. This record gives the
trials that shaped the stage and their causes. Each trial was judged by
``signoff run`` with ``--only`` on the timing, clock and frozen checks; the
final layout of trial 6 is the one of release 1.3 (runs 017 and 018).

The patch
---------

Synthesis of the patched RTL with the release's script and settings:

=========================== ============= =============
unit                        release 1.2   patched
=========================== ============= =============
front end                   584           583
accumulate lanes 0, 1       1,276, 1,245  1,268, 1,240
fit engine (all parts)      11,308        11,346
coefficient store           2,225         2,231
threshold lanes 0, 1        2,042, 2,050  2,021, 2,040
ring slice and responder    1,847         1,923
flag counter                --            487 (109 flops)
top level                   781           814
total (flat run)            23,343        23,940
registers                   4,279         4,388
=========================== ============= =============

The table is ``make unit-cells`` on both RTLs (a synthesis that keeps the
modules); the small changes outside the counter and the responder are the
synthesis' own, since it optimizes across module borders. The layout does
not take them: only the changed registers' input logic enters the database.

The import found 109 new registers (``u_flag_counter``) and 33 changed ones
(``rb_hold_data`` and ``rb_hold_error``). In their input logic, 196 signals
were found in the start database (by a gate of the same kind on the same
inputs, or by equal values on 4,096 random patterns for a signal that reads
no new register), and 968 gates were copied. The old input logic of the
holding register then drove nothing, and its 610 gates were removed. The
synthesized netlist and the old layout share little structure at the item
select, because synthesis restructured it around the new items, although
the RTL keeps the release 1.2 select and adds the new items after it.

The router's own command that makes a layout take on a new netlist was tried once
first. It paired the registers by name but turned all 4,279 scan flops into
plain flops and took the wires off 11,114 nets (``tools/eco1_update.log``),
so the stage copies the logic itself.

Trials
------

====== ================================================================ ======== ======== ======= ======= =======
trial  change                                                           setup    setup    hold    clock   port
                                                                        func     shift    fast    skew    skew
====== ================================================================ ======== ======== ======= ======= =======
1      copy, centroid placement, leaf buffers from the nearest driver,  +0.456   +1.313   +0.104  0.158   0.055
       repair to 0.8 ns with start cells held
2      setup repaired in functional mode, crossings aimed 1.2 ns        +0.609   +1.896   +0.106  0.180   0.099
       inside, increment read from the registers alone
3      count items selected after the release 1.2 items; port buffers   --       --       --      --      --
4      new cells spread to 0.7 density among the locked start cells     +0.973   +2.294   +0.081  0.174   0.059
5      repair aimed at 1.1 ns setup and 0.15 ns hold                    +1.062   +2.454   +0.128  0.174   0.058
6      start cells locked during repair; nets not reaching new cells    +1.002   +2.316   +0.112  0.175   0.057
       held
====== ================================================================ ======== ======== ======= ======= =======

Trial 1. The worst functional path ran from a flag register through the
counter's 16-bit increment into ``flag_count0[14]`` (+0.456 ns), and the worst
shift path was the read-back crossing from ``rb_index_held`` into
``rb_hold_data`` (+1.313 ns, its functional slack under the crossing bound).
The repair had stopped early: under the flow's constraints, which leave
``scan_mode`` free, the worst end was the reset bypass, a path of start cells
that the repair may not touch (RSZ-0062, "unable to repair all setup
violations"). The new flops were also clocked about 0.4 ns late on average,
because leaf buffers hung from nets whose loads were far away.

Trial 2. Setup is now repaired with ``scan_en`` and ``scan_mode`` held at 0
as sign-off's functional mode holds them, the crossings into ``pix_clk`` are
aimed inside their bound, and each new leaf hangs from the net whose driver
is nearest. In the flow's estimate the new flops then arrived at 2.12 to
2.21 ns at the slow corner, against a mean of 2.12 ns over all registers. The counter path stayed long: the increment was a ripple chain whose
gates stood 100 to 200 µm apart. The cause was crowding. The copied item
select went where the old one stood, and 100 µm bins there reached 90 to 98%
of cell area, so legalization moved 68 cells by over 12 rows.

Trial 3 stopped at the final floorplan check (FLW-0092): the repair had put
an inverter pair between ``flag0_tuser`` and ``flag0_tvalid`` and their pins,
where only buffers may stand. The new logic now reads each port register
through a buffer of its own, and the nets to the pins are held. The RTL patch
also moved the count items behind the release 1.2 select.

Trial 4. After the centroid placement, global placement in incremental mode
spreads the new cells to a density of 0.7 with every start cell locked, then
detailed placement legalizes them. Setup passed the ECO's targets, but hold
on new scan links between the new flops was +0.081 ns: the repair had left
them at 0.098 ns on the global routes, and the extraction read 17 ps less.

Trial 5 met every target, but the frozen check found 35 start cells moved by
0.5 to 4.8 µm, and the repair had inserted 749 buffers, many on nets far from
the change. Both came from the repair working on the whole design: its own
legalization moved neighbours of the cells it sized, and the 1.1 ns aim
reached start paths that had 1.0 ns.

Trial 6 is the ECO as committed. Start cells are locked during the repair,
and every net that does not reach a new cell is held, so the repair works on
the change alone (357 cells). The worst functional path is release 1.2's own
(the multiply-accumulate unit, +1.002 ns against +1.012 ns in run 013).

The final layout
----------------

The sign-off's frozen check (trial 6)::

  PASS  frozen       7 of 7 items passed
  cells_added 1446, cells_removed 619, cells_resized 0, cells_moved 0, nets_rerouted 3115

The 619 removed cells are the old select's 610 gates and 9 repeaters of
scan links that the new flops replaced. The added cells are the 1,083 of the
import (968 gates, 109 flops and 6 port buffers), 14 clock leaf buffers and
the repair's cells. Each step's database is kept under
``build/eco1/flow/steps``.

Scan chains went from 583, 582, 582, 581, 582, 582 and 582 flops to 598,
598, 598, 598, 597, 597 and 597 (0.17% apart); 190 scan inputs were relinked
and chain 7 (205 flops on ``ring_clk``) did not change. Placed instances went
from 31,249 to 32,076. The counter lies beside the read-back responder (the
specification, section Flag counts), and its clock leaves hang 129 to 312 µm
from their drivers.

.. image:: pictures/015_eco1_layout.png

The trials ran only the timing, clock and frozen checks. On trial 6's layout
the sign-off record was then renewed with every check but the lock and DRC
(29 passed, among them LVS, power at 62.9 mW and IR drop at 0.16% and
0.17%), and run 017 ran them all. The picture draws the removed cells at
their old places.
