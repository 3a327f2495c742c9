Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone. Concrete cases were worked through it, and only faults that a case
could show were reported. A second reading of the plan and the requirements
later added four cases (S1 to S4), and the remainder of S1 (S1a) was closed
after RTL freeze. Each row gives the failing case, its severity, the fix that
went into the specification and the testbench run or layout run that covers
it. Run names are the
testbench's ``+test=`` names.

First review
------------

==== ========================================================= ======== ============================================================ ==============================
id   failing case                                              severity fix                                                          covered by
==== ========================================================= ======== ============================================================ ==============================
R1   With a gap between frames longer than the fit time, fit   high     The engine never writes the next set while an older one      ``gaps``
     n+1 overwrote fit n before frame n+2 started, so fit n             waits to be applied. It waits before the fold and resumes
     never applied, and repeated gaps kept the reset set.               at the frame start that applies the older set.
R2   Toggle crossings ignored a reset of one side: a stale     high     Each reset reaches the other domain through a synchronizer   ``reset_pix``,
     k² copy after a ring reset, a stale answer or a hung               and clears both ends of every crossing. The ring side        ``reset_ring``,
     read-back after a pixel reset.                                     resends the configuration, and read-back requests during a   ``reset_both``
                                                                        pixel reset get an error response.
R3   The probe bin's merged sum reaches 8,556,412,928, which   high     Read-back items are 32 bits and the merged sum is two        ``one_bin``
     needs 33 bits.                                                     items.
R4   A2 read registers behind the lane clock gate read stale   medium   The A2 registers sit on the ungated SRAM clock and serve     ``one_bin`` (fit with idle
     data when the lanes are idle during the fit.                       both the lanes and the fit engine.                           lanes), placed timing of the
                                                                                                                                     SRAM read paths
R5   A minimum count of 0 let empty bins take part (0/0), and  medium   A bin takes part only with a count of at least               ``min_count_zero``
     a one-bin segment gave a zero determinant and saturated            max(minimum count, 1). Empty bins get Y = 0 without a
     coefficients.                                                      division. Fewer than two bins or D = 0 take the β = 0 path.
R6   A 120 µm channel with 40 µm halos left 40 µm of rows for  medium   Channel of 140 µm, halos of 10 µm on the channel sides and   first placement record,
     the lane cells.                                                    20 µm elsewhere.                                             floorplan check in CI
R7   SEGMENTS moves the count by only about ±1,200 instances,  medium   Count placed instances before setting SEGMENTS, share ties   first placement record
     less than ties and repair buffers add.                             up to fanout 8, correct the planned size if needed.
R8   A forwarding match on bank and address alone forwarded    low      Valid is part of every match and of the read suppression.    ``forwarding``
     an empty slot between two beats of one bin.
R9   Nothing readable changed at coefficients ready, so the    low      A fit sequence number increments at coefficients ready.      ``workload``
     testbench could not bracket the engine's fit time.
R10  The ring_clk flops cannot fill a chain equal to seven     low      Seven balanced pix_clk chains and one short ring_clk chain.  scan shift simulation,
     pix_clk chains.                                                                                                                 floorplan check in CI
==== ========================================================= ======== ============================================================ ==============================

Second reading
--------------

==== ========================================================= ======== ============================================================ ==============================
id   failing case                                              severity fix                                                          covered by
==== ========================================================= ======== ============================================================ ==============================
S1   An asynchronous clear of the configuration copy by        high     The other domain's reset is synchronized on assertion too    ``reset_ring``
     ring_rst_n could land inside the fit's sampling window             and clears the crossing ends synchronously, ahead of any
     and give a mixed k² (for example 0).                               toggle it causes.
S1a  Remainder of S1: a ring reset that lands on a legitimate  high     A capture is staged and committed three cycles later, and a  ``reset_ring`` (ring reset in
     configuration capture clears the held copy while it is             ring reset seen by the pixel side in those cycles drops it.  each cycle around a capture).
     sampled, so the copy can hold a mix of old and default             The fit then uses the configuration from before the write    Bits that resolve at
     bits for up to three cycles, and a fit that starts then            or the defaults.                                             different times cannot be
     uses it for a whole frame.                                                                                                      simulated.
S2   A pixel reset during an accepted read-back lost the       high     The pending state lives in the ring domain. A pixel reset    ``reset_pix``
     request and its answer, leaving ready low for ever.                seen while it is set ends the read-back with ready and
                                                                        error.
S3   The probe sum, pass counts and sequence number could mix  medium   Probe count, probe sum and pass counts are kept in working   ``random``, ``workload``
     two fits: the high and low words of the sum from                   registers and copied to the readable ones in the cycle that
     different fits with an unchanged sequence number.                  increments the sequence number. Read-back answers wait
                                                                        while the fold writes the next set.
S4   A segment absent from the first frame took the next       medium   Both coefficient sets reset to a = 2^23 - 1, b = 0.          ``late_segment``
     set's reset value (zero) and flagged every pixel.
==== ========================================================= ======== ============================================================ ==============================

After release 1.0
-----------------

Two cases came up after release 1.0. They changed the floorplan and the
specification, not the RTL.

==== ========================================================= ======== ============================================================ ==============================
id   failing case                                              severity fix                                                          covered by
==== ========================================================= ======== ============================================================ ==============================
T1   The placer ordered the pins within their edge windows,    medium   A committed pin plan gives every port's edge, layer, track   floorplan check of every
     so the pin order moved with the netlist between runs               and order. The floorplan places the pins from it and stops   stage, ``make views-check``
     005 and 006, and the chip could not fix its routing to             on a missing, off-track or crowded pin. Port registers are   and its moved-pin fault,
     the four copies.                                                   held beside their pins.                                      run 009
T2   ``flagN_tdata`` was undefined between beats, so a         medium   The specification states the edges at which                  every testbench run,
     threshold lane's clock gate that never closes changed              ``flagN_tdata`` may change, and the bench checks it in       control mutant 91
     nothing that the bench checked, although power at the              every cycle on both lanes.
     workload counts on the gating.
==== ========================================================= ======== ============================================================ ==============================


Fit schedule of release 1.2
---------------------------

The fit schedule of release 1.2 (one multiply-accumulate unit, a bin scan of
running totals, a 73-cycle pass) was read by one reviewer against the
specification and the RTL, with an engine-level testbench and a reference
written from the Fit and Fold sections (1,879 fits at 8, 9, 12, 13, 15 and
16 segments), a monitor for two steps on the unit or the divider in one
cycle, the largest values of the bounds tables and the configuration limits.
No fault of the RTL was found. Three findings were fixed in the documents and
the fit-time test.

==== ========================================================= ======== ============================================================ ==============================
id   failing case                                              severity fix                                                          covered by
==== ========================================================= ======== ============================================================ ==============================
F1   The schedule said that the fold's rounding constants are  low      The specification says which constants start the             engine-level check of ``a``
     the accumulator's starting value. For ``a``, whose                 accumulator (``2^7`` for ``b``) and which are added after    in the review; every
     product has two chunks, a start of 2^11 would be                   the last chunk (``2^11`` for ``a``, ``8 Y1``, the drop       testbench run
     shifted to 2^27 (k2 0x900, αq 262,144: a = 180,224                 line's ``2 ratio x βq``), as the RTL does.
     instead of 147,456).
F2   The specification states that every allowed SEGMENTS      low      The run at 16 segments is held to 9,000 cycles too. The      ``make fit-time``
     meets the budget, but the fit-time test gave 16                    time is linear in SEGMENTS, so 8 and 16 bound the range.
     segments no limit: a 92-cycle pass gave 9,016 cycles
     at 16 and still passed.
F3   The README's fit-time row gave release 1.1's figures.     low      Renewed from the release 1.2 record.                         run record 013
==== ========================================================= ======== ============================================================ ==============================

Cases worked through that held: four passes in every segment; segments
ending at cycle 20 in each pass, one after another; one bin and no bin; the
largest count and mean square in one bin and a merged sum past 2^32; k2,
ratio and minimum count at 0 and 0xffff; saturation of ``a`` and ``b``; the
identities for ``G``, ``D``, ``Nb`` and ``Na`` and every chunk boundary; the
fold never reading ``a`` or ``b`` before their write; a configuration write
and a ring reset during a fit, an overrun frame and a wait for an older set.
The reviewer did not run synthesis, timing or gate-level simulation.

Review of ECO 1 (release 1.3)
-----------------------------

The specification of the flag counts (interface description, sections
Read-back and Where requests meet; specification, sections Frames, Flag
counts and ECO 1) was reviewed before the RTL and testbench patches by a
reviewer who had no part in it. The reviewer worked the cases at limits and
mode changes by hand, ran a tracker written from the text beside the release
1.2 RTL (seven seeds of 0.7 to 1.2 million beats, with pixel resets in
``scan_mode`` 0 and 1, ``scan_en`` pulses, short frames, misaligned lanes and
one-beat and long lines, no mismatch; two wrong trackers were caught), and
read the release 1.2 layout for the chains and clock leaves. The claim that
the counter's tracker and the front end decide alike for every beat held.

==== ========================================================= ======== ============================================================ ==============================
id   failing case                                              severity fix                                                          covered by
==== ========================================================= ======== ============================================================ ==============================
E1   The first edge at which a ``tuser`` beat can open a frame medium   The interface gives it: the 258th ``pix_clk`` edge after     reset_pix (``scan_mode`` 0)
     after a pixel reset was given only as "the 256 cycles of           ``pix_rst_n`` rises, the 256th with ``scan_mode`` at 1.      and reset_both (``scan_mode``
     the clear". A bench that counts 256 cycles from the first                                                                       1) runs: one edge early opens
     beat that can be taken expects ``frame_sequence`` 0 where                                                                       nothing, the edge opens a
     the design gives 1.                                                                                                             frame
E2   The edge at which the pixel side captures a read-back     medium   The interface gives it: the third ``pix_clk`` edge after the every read-back's capture
     item was not specified, so "a capture at the edge of the           ``ring_clk`` edge that toggles the request, later while the  edge; forwarding run (sweep
     change returns the old values" could not be checked from           fold writes.                                                 with the change at 1, 0, -1
     the ports.                                                                                                                      and -2 edges from the capture)
E3   Stitching each new flop into the nearest chain and        high     Each new flop goes between the neighbours where it adds the  ``make eco1-checks`` (chain
     keeping the chains within 1% cannot both hold: the flops           least wire, then the chains are evened by moving flops       balance), run 015
     near the flag groups are all on chain 6, which would grow          across the joins between neighbouring chains.
     from 582 to at least 627 against 581.
E4   "The nearest existing leaf buffer" would put the new      medium   New leaf buffers of up to eight flops each, hung from the    sign-off clocks (skew); the
     flops on one leaf (8 sinks to 53), since 154 of the 188            net above an ungated leaf, so no existing leaf gains a sink. ``[frozen]`` clock tree
     ungated leaves already drive 8 flops.
E5   "The mean position of the pins it connects to" is         low      The mean is taken in rounds, so such cells follow once their ECO placement step (stops on a
     undefined for new cells that connect only to new cells.            neighbours have a place.                                     cell with no placed neighbour)
E6   The reader rule accepts counts of two frames when a pixel low      Both reader rules (fit and frame) also ask that              reset_pix run (a pixel reset
     reset falls between the reads, because ``frame_sequence``          ``pixel_reset_seen`` is cleared first and still clear after  between the reads)
     starts again from 0.                                               the last read.
E7   A ``tuser`` beat with ``tlast`` at line count 31 could be medium   Frames says that a ``tuser`` beat is never the last beat of  forwarding run (31 lines, a
     read as the end of the open frame, which publishes an              a frame; with ``tlast`` it ends the new frame's first line.  ``tuser`` and ``tlast`` beat,
     extra frame; a tracker built so differed from the front                                                                         31 lines; every sweep frame
     end at cycle 939.                                                                                                               starts with one)
==== ========================================================= ======== ============================================================ ==============================

Cases worked through that held: a capture in the cycle of the change; a
pixel reset in mid-frame and in the first cycles after a reset, in both
``scan_mode`` values; short frames; beats outside a frame; misaligned lanes;
back-to-back frames; saturation; ``scan_en`` pulses; a ring reset during
counting and during a read-back; a frame that ends during a fit (overrun).
The reviewer ran no timing for E4 and no port-level simulation of E2's edge.

Review of the clock tree (release 1.4)
--------------------------------------

The specification's sections Clock tree and Clocks, resets and crossings,
with the flow scripts that build the tree and the constraints, were read by
a reviewer who had no part in them. The reviewer worked the cases at limits
and mode changes through a trial layout of the same scripts (run record 019,
trial 4), with timing sessions of their own at the three corners in both
modes, and traced the netlist.

==== ========================================================= ======== ============================================================ ==============================
id   failing case                                              severity fix                                                          covered by
==== ========================================================= ======== ============================================================ ==============================
C1   The flow moves only west and east port registers that     medium   Port skew is a sign-off goal of at most 0.1 ns, so a layout  sign-off goals (port skew),
     come more than 0.15 ns late. Sign-off also counts the              that misses it fails. The flow's port step is unchanged, and every run of record 019
     scan-chain ends at the north scan ports, and early                 the weakness is listed in the README.
     registers. Trial 3 read 0.117 ns on the last flop of
     chain 0 (``rb_ack_toggle``, 1.262 ns against a mean of
     1.379 ns), and trial 4 0.078 ns on chain 5's last flop.
C2   The SRAM clock advance is not the 0.5 ns that the text    low      The text gives the advance as about 0.5 ns at slow (0.4 to   sign-off hold at fast and
     gave: the move accepts any net that is not more than 50            0.8 ns) and about 0.25 ns at fast, and says that some SRAM   setup at slow, every run
     ps late, so trials read 0.41 to 0.81 ns at slow and 0.23           data inputs still get hold cells. The overshoot costs
     to 0.33 ns at fast, and 25 hold cells went onto ``B_DIN``          nothing at the present margins (SRAM input setup at least
     of two sum banks, against the claim of no padding.                 1.64 ns, read path at least 1.48 ns at slow).
C3   The ``ring_clk`` tree's cell counts in the text did not   low      The text gives the counts of the release layout.             run record 019 (clock report)
     match the layout (6 buf_16 and 29 buf_4 leaves, no
     buf_8).
==== ========================================================= ======== ============================================================ ==============================

Cases that held: scan shift through every gate and copy (each test enable
traces to ``scan_en`` through an even number of inverters, every copy
shares its gate's enable net, the registers behind each gate match the RTL);
the enable path to a moved gate (worst enable setup 2.83 ns at slow, the
farthest copy 590 µm from its enable buffer with 4.41 ns); hold at fast with
the shorter tree (worst 0.121 ns, a ring port; 0.131 ns inside ``pix_clk``;
SRAM inputs 0.134 ns); the crossings and the flow-only tighter bound, which
sign-off does not read and which only adds margin; the port budgets, which
count from the mean arrival; and the registers without reset behind the new
gates (the read-back holding register keeps its own load condition, and the
bank-select write registers are used only while the delayed write enable,
held at 0 by reset, is high). The reviewer noted that the mean insertion
fell from 1.960 to 1.595 ns at slow and from 0.837 to 0.677 ns at fast, so
the integration notes must give the new figures.

Speed grades
------------

The plan for the 175 MHz grade was reviewed before it was handed over, and
the fixes went into the plan (G1 to G5).

====  ====================================================  ========  ========================================================  ==============================
id    failing case                                          severity  fix                                                       covered by
====  ====================================================  ========  ========================================================  ==============================
G1    The plan held the fit time to 9,000 cycles at 12      high      The divider keeps two quotient bits a cycle in a one-     ``make fit-time`` (3,912,
      segments only, while the specification holds 8, 12              cycle loop, and the fit time stays at most 9,000 cycles   5,856 and 7,800 cycles), the
      and 16. A divider at radix 2, or with a multicycle              at 8, 12 and 16 segments. The RTL did not change, since   bench's sustained run
      loop, takes about 9,360 cycles at 12 segments.                  the loop kept +0.389 ns at 5.714 ns.
G2    The plan counted the flag outputs' 2.9 ns against     medium    Ports left out of the known classes, and port leaves      port slacks of both grades
      the clock pin, so insertion entered it. The limits              stay where the tree puts them.                            (integration notes), the port-
      count port budgets from the mean arrival: +2.836 ns                                                                       skew goal of both
      at 140 MHz on release 1.4, about +1.41 ns at 175                                                                          configurations
      MHz, and moving port leaves earlier only raises port
      skew.
G3    The crossing and reset bounds were the literal 7.142  medium    Each grade's functional bounds are taken from its         ``make bound-check`` and its
      ns. A 175 MHz file that changed only the period                 period, shift keeps its own with the reason, and a check  fault ``crossing_bound_typed``
      would keep them and pass sign-off, and a reset copy             compares them.
      of 7.0 ns would land after the configuration toggle
      (case S1). A 5.714 ns bound in shift would take the
      shift slack under 2.0 ns.
G4    The divider example (candidate remainders side by     medium    2D and 3D registered when the divisor loads, with a       no divider change was needed
      side) needs 3D, and formed from the divisor register            divider bench against its model, if the loop is changed.  (run record 022)
      it puts a 35-bit adder in series with the
      subtractor.
G5    The plan said the lock holds the instance ceiling,    low       The 32,076 ceiling is a goal of both configurations.      goals of both configurations
      but it holds only the 60,000 synthesis cells.                                                                             in the release runs
====  ====================================================  ========  ========================================================  ==============================

The specification's section Speed grades was then read by a reviewer who had
no part in it, with the sign-off reports of the release 1.5 layout at both
grades (run 023) and timing sessions of their own on its slow extraction.

====  ====================================================  ========  ========================================================  ==============================
id    failing case                                          severity  fix                                                       covered by
====  ====================================================  ========  ========================================================  ==============================
V1    The configuration crossing needs the ring reset to    medium    The functional constraints bound the release flop's path  the path in sign-off's timing
      reach the held copy (56 reset pins of ``k2``,                   to the held copy's reset pins at the grade's period       of both grades; ``make bound-
      ``ratio``, ``min_count`` and ``probe_bin``) within              (assertion and release share one buffer tree), and        check`` reads four bounds a
      one ``pix_clk`` period of the ring release flop, and            section Ring slice states it as a constraint.             grade
      no constraint bounded it. The path was a
      ``ring_clk`` recovery check of 40 ns, and the timer
      does not time assertion through the release flop's
      clear. It took 1.64 ns on this layout, but a layout
      that took 6 ns would have passed sign-off and ``make
      bound-check``.
V2    The section gave the clock network at 175 MHz as      medium    The section gives the measured figures and margins, and   the ``clock_power_mw`` goals
      about 8.2 mW (release 1.4's 6.6 mW times 1.25),                 says that smaller gate clusters for the insertion target  of both configurations; ``make
      which suggests 0.6 mW in hand. The layout reads 8.71            would break the clock power goal of both grades.          power-table``
      mW (0.09 mW in hand) and 6.98 mW at 140 MHz (0.02
      mW).
V3    28 ``pix_clk`` cycles at 175 MHz are 159.99 ns,       low       29 cycles, in the specification and the integration       the bench holds each reset for
      short of the 160 ns minimum reset length.                       notes.                                                    four ``ring_clk`` cycles and 1
                                                                                                                                ns, 161 ns at both grades
V4    Section Clock tree still gave the SRAM clock advance  low       Section Clock tree gives the 0.7 ns aim, the measured     sign-off setup of the SRAM
      as about 0.5 ns (0.4 to 0.8 ns), and at 0.4 ns the              0.70 to 0.81 ns and the 0.45 ns that the read needs.      read at slow, +0.185 ns
      read at 5.714 ns would keep 14 ps for its wire.
V5    The SRAM requests were said to have about 0.7 ns      low       Address, data and mask (negative setup) and the enables   sign-off setup on the SRAM
      less than the period, which leaves out the SRAM's               (up to 0.97 ns of setup) are given apart.                 pins, +0.736 ns on ``A_MEN``
      own setup. A request into ``A_MEN`` (setup +0.44 ns)
      has 1.55 ns less than the period.
V6    The bin-update loop was given as about 3 ns; it       low       The budget is 4.7 ns, and a change to the forwarding      sign-off setup at slow, 175
      takes 4.67 ns from clock to D with +0.347 ns of                 select must be closed at 5.714 ns again.                  MHz
      slack.
V7    The pixel inputs were given about 2.3 ns from pin to  low       1.8 ns from pin to D.                                     sign-off port budgets, +1.001
      register, which leaves out the register's setup                                                                           ns
      (0.34 ns) and clock offset; pin to D is 1.8 ns.
V8    The gate copy table listed 4 cells for the fit        low       The table gives release 1.5's counts and spreads.         the flow's gate placement
      engine's gate and 4 for lane 1's accumulate gate;                                                                         report (FLW-0070) of the
      the layout has 5 and 3.                                                                                                   release layout
V9    The interface description gave ``pix_clk`` as 140     low       140 MHz or 175 MHz by speed grade.                        the bench runs at both periods
      MHz only.                                                                                                                 in the sign-off of both
                                                                                                                                configurations
====  ====================================================  ========  ========================================================  ==============================

Cases that held: the crossings at 5.714 ns (worst +1.852 ns, the read-back
index into the holding register); the reset ports (+5.144 and +5.191 ns);
the ring reset's copy into the pixel side (0.68 ns of 5.714 ns); the
synchronizers' settling time (about 5.0 ns, +4.80 ns); the SRAM read
(+0.185 ns), SRAM input hold at fast with the larger advance (at least
0.190 ns) and SRAM address setup (+1.211 ns); the clock-gate enables, whose
gates are clocked 0.69 to 0.85 ns ahead of their launching registers
(+1.196 ns); the flag outputs (2.64 ns from register to pin, +1.651 ns);
scan shift, where a 5.714 ns bound would leave +1.517 ns, so keeping
7.142 ns is right; the divider loop (+0.389 ns) and the threshold multiply
(+0.291 ns); the fit time (9,000 cycles are 51.4 µs of a 93.6 µs frame);
power (66.19 mW against 72.0 mW) and the static IR drop (0.163%); and the
minimum reset at 140 MHz (23 cycles, 164.3 ns). The reviewer ran no
simulation, and the layout runs that were read had left out the bench,
equivalence, crossings, DRC and LVS, which the release runs cover.

Spare cells and test-control timing
-----------------------------------

The plan for release 1.6, spare cells for metal-only changes and sign-off
timing of a change of ``scan_en`` and ``scan_mode``, was reviewed before it
was handed over, and the fixes went into the plan (H1 to H5).

====  ====================================================  ========  ========================================================  ==============================
id    failing case                                          severity  fix                                                       covered by
====  ====================================================  ========  ========================================================  ==============================
H1    The plan had the flow bound the test controls' setup  high      The flow keeps leaving those setup paths out, and the     sign-off timing and power
      paths at 40 ns and kept the clock power goals.                  comment beside the exception names the check that now     goals of both grades (runs 033
      Release 1.5's trial q did that: synthesis gave                  times them, sign-off's shift mode at 40 ns. The flow's    and 034)
      another netlist, and the clock network read 7.07 and            constraints are otherwise unchanged, so its netlist is
      8.81 mW against 7.0 and 8.8 mW.                                 too.
H2    One tie of each kind a group puts about 17 of its     high      Four tie-low cells of eight pins and one tie-high cell a  ``make spare-check`` (at most
      tied pins on one net, over the fanout limit of 8,               group, their nets kept from the repair. The ceiling is    8 pins a tie, fault
      and the repair splits shared ties. About 19 cells a             32,076 plus the specification's spare count (1,298), and  ``spare_tie_ninth_pin``),
      group at 60 groups exceed a ceiling set before the              spares take at most 4% of the standard-cell area.         placed-instance goals of both
      count was known.                                                                                                          configurations
H3    Freed in shift, each test control carries its 16 ns   medium    The same false paths in shift failed sign-off's check     sign-off timing of both
      ring_clk budget into pix_clk flops under the 7.142              that every path between the clocks keeps a bound (5,677   grades; worst test-control
      ns crossing bound, about 8.9 ns short, and its 3.2              and 408 endpoints), and a bound with ``-through`` the     path into pix_clk flops +16.6
      ns pix_clk budget into ring flops. The cross-clock              ports matched no path in its audit. Shift therefore       ns, into ring flops +18.1 ns
      false paths that keep each budget to its own clock              bounds every path from a test control to each clock's
      exist only in the flow.                                         flops at one test period, 40 ns, and each budget still
                                                                      applies at its own clock's flops.
H4    With scan_en free, shift also covers capture, where   medium    A shift-mode crossing entry for the reset pins (scheme    sign-off crossings of both
      the scan bypass carries the reset pins into                     other) with its reason, and the released-reset entries    grades
      functional logic, and the reset crossings were                  for both modes. The bench is locked, so capture across a
      listed for func only.                                           reset stays a listed weakness.
H5    A spare flop is usable only if a clock net and a      medium    A ``buf_4`` in each group, to hang a new leaf on a trunk  ``make spare-check``; ``make
      reset driver with a free pin lie near it. Leaves                net, and a reset tap in each group on the pixel reset     spare-clock-check`` fails on
      drive at most eight pins, and the mix had no buffer.            network. The check finds a reset driver with a free pin   four groups
                                                                      within 150 µm of every group. Four groups have no         (``signoff/pending``)
                                                                      ungated trunk net with a free pin within 150 µm, which
                                                                      stays open.
====  ====================================================  ========  ========================================================  ==============================

The specification's sections Spare cells and Test-control timing were then
read by a reviewer who had no part in them, with the flow scripts, the spare
check, the constraints and a trial layout with its partial sign-off at both
grades (run record 027). The fixes below were made before the release runs.

====  ====================================================  ========  ========================================================  ==============================
id    failing case                                          severity  fix                                                       covered by
====  ====================================================  ========  ========================================================  ==============================
K1    Detailed placement after the clock tree pulled        high      Every spare is held in place from the stage after the     ``make spare-check``, group
      groups apart: group 09's logic went 180 to 345 µm               tree on. The check fails a group wider than 60 µm or      outlines at most 48 by 34 µm
      east of its flops, 25 of 55 groups were over 100 µm             taller than 40 µm and prints the distance to the nearest
      across, and the check, measuring to each group's                spare of each kind.
      outline, still passed.
K2    The clock tap hung on a gated leaf net of the fit     medium    The clock tap was dropped. Trials with taps on ungated    ``make spare-clock-check``
      engine, 241 µm away, so a spare flop would run only             trunk nets took the clock skew and the clock network      (open on four groups), clock
      while that gate is open, and the long branch gave               over their targets. The clock item now counts ungated     skew and power goals
      those registers the worst clock-pin slew. The check             trunk nets alone and is a check of its own.
      counted gated leaf nets as clock nets.
K3    Every reset tap hung on the reset root, and the       medium    The repair's tap feeders count with the spares, at most   ``make spare-check`` (15
      repair added 106 buffers whose fanout ends on taps              two a grid point, and the check counts them apart. The    feeders), placed-instance
      alone, which counted against the 32,076 design                  spare count is 59 points at 20 cells and two feeders,     goals
      cells. The clock tap fell outside the spare count.              1,298, so the goal is 33,374.
K4    The section said that shift times the reset bypass    medium    The section says that the reset pins are asynchronous     sign-off timing (``scan_mode``
      as recovery and removal. The reset pins have no                 inputs bounded at one period with no removal check, and   removal +0.288 ns at fast),
      removal check in any mode, the tester rule behind               the integration notes give the tester rule that the       integration notes section
      that was not published, and only ``scan_mode`` is               resets change only with the clocks stopped in test.       Scan; listed as a weakness
      timed for removal.
K5    The layer statement kept only the grid on Metal5 and  low       The whole supply grid stays; a change may alter only      the specification
      TopMetal1, while the grid also has Metal1 rails,                signal shapes on Metal1 to Metal5 and Via1 to Via4.
      Metal4 straps and via stacks on Via1 to Via4.
K6    The integration notes still said that no mode times   low       Sections Port budgets and Scan give the shift-mode        integration notes
      a change of a test control, that capture has no                 timing and list the spare flops apart.
      constraints and that every flop is on a chain.
K7    A spare flop was said to hold 0, the empty grid       low       A spare flop keeps its power-up value; two empty points   the specification, run record
      points were placed wrongly, the flop counts matched             on the south edge and two in the north-east corner;       027
      neither netlist, and a run record was cited before              4,297 of 4,397 flops; run record 027 added.
      it existed.
====  ====================================================  ========  ========================================================  ==============================


Cases that held: the five free rectangles, the reach formulas and their edge
condition, and the grid of 59 points, every point of every rectangle within
145.00 µm of one; the group of 20 cells and 32 tied-low and two tied-high
pins; at most eight pins a tie; the spare flops neither clock sinks nor
chain members; fanout, slew and capacitance at both grades; the 40 ns bound
from a test control in both directions and both grades; ``scan_en`` reaching
all 4,421 scan and test enables in shift; ``scan_mode``'s removal checked
at 1,664 reset pins; shift hold +0.125 ns and shift setup +2.957 ns on the
trial; every exception with a reason and a path; and the functional, power
and skew targets of the trial. The reviewer ran no flow and no sign-off.


Metal-only ECO of release 1.7
-----------------------------

The plan for ECO 2, the clear-on-read pixel status as a metal-only change
on release 1.6's layout, was reviewed before it was handed over, and the
fixes went into the plan (J1 to J5). The ECO's make targets and
configurations named below are release 1.7's (commit 762ce6f); release 1.8
carries the change in the RTL and left them.

====  ====================================================  ========  ========================================================  ==============================
id    failing case                                          severity  fix                                                       covered by
====  ====================================================  ========  ========================================================  ==============================
J1    With overrun set, the host writes rb_index = 0x66     high      An rb_index write while a pixel_status read-back is busy  bench run ring: a write in
      and at once another index. The pixel side captures              gets error and is not taken; the read-back goes on and    each ring cycle of a round
      and clears the bits, the ring side marks a restart              returns the item.                                         trip, an event in every cycle,
      and drops the answer, so the overrun is never seen.                                                                       each event in exactly one read
J2    A spare input on a full net, such as a pixel reset    medium    The change taps only nets that keep at most eight loads.  load report (most: seven, on
      net with eight loads, gives it a ninth and breaks               The ECO's first step writes a load report of every        the holding register's load
      the fanout limit, and no buffer can be added.                   changed net and stops on a ninth load.                    enable); sign-off electrical
                                                                                                                                of both grades
J3    Release 1.6's gates and the patched resynthesis may   medium    Before any layout work, release 1.6's synthesis was       make eco2-cone-check (CI);
      map unchanged logic (the multiplier) differently,               compared with the patched resynthesis. Twelve points      sign-off equiv and rtl of both
      and an undecided point fails equivalence.                       differ, all in the patch's cones, and none is undecided,  ECO configurations
                                                                      so files.synth stays the patched resynthesis.
J4    The router reroutes neighbours and clock trunks too,  medium    Only the changed nets are routed. Every other net is      make eco2-wiring-check (fault
      which moves skew and changes the port nets' ANTENNA             held as special wiring and the routed nets are spliced    wire_moved_outside_the_change)
      statements.                                                     back. The ECO's database is release 1.6's own with the    ; make eco2-lef-check, byte
                                                                      changed nets' wiring laid in.                             for byte; skew goals
J5    A registered clear loses an event set at the capture  medium    One capture edge; the clear is not registered and acts    bench run ring: events at E-1,
      edge or moves every item's capture one edge later.              at that edge.                                             E and E+1 (a registered clear
                                                                                                                                fails it); timing through the
                                                                                                                                change at both grades and in
                                                                                                                                shift
====  ====================================================  ========  ========================================================  ==============================


The new interface and specification text and the RTL patch were then read
by a reviewer who had no part in them, with small simulations of their own
on the patched RTL and the kit's cell models. The fixes below were made
before the release runs.

====  ====================================================  ========  ========================================================  ==============================
id    failing case                                          severity  fix                                                       covered by
====  ====================================================  ========  ========================================================  ==============================
L1    The first netlist edits used an a21oi as an and of    high      The decode was rebuilt from the spare mix: an a21oi with  sign-off equiv and rtl of both
      the two low-bit nors. Index 0x66 decoded as no match            both and-inputs on one net as a nor, a mux2 with a tied   ECO configurations
      and 16 other indices as a match, so a read of 0x67              data input as an and. The equivalence check had already
      would have cleared the status.                                  failed on the first edits.
L2    A restart to 0x66 waits behind an older answer while  high      The refusal also covers a waiting restart to 0x66         bench run ring: a refusal
      rb_index_held still holds the older index, so a                 (rb_index = 0x66 while busy), and the text says that      behind a read held by the fold
      third write is accepted. Its restart drops the 0x66             such a read-back is busy from the write that starts or    (the first patch fails it)
      answer after the capture has cleared the bits.                  restarts it.
L3    A ring reset after the pixel side took the request    low       The text gives both outcomes. The second needs gate       bench run reset_ring: resets
      clears the index to 0, and the capture then takes               delays and stays a listed weakness.                       seen from E-2 to E+4; the
      item 0x00 and clears nothing, against the text. The                                                                       weakness is in the README
      asynchronous clear of the index can also meet a
      capture edge of another item and look like 0x66 for
      a moment.
L4    A pixel reset within about one ring cycle after the   low       The text gives both outcomes; either way no event is      bench run reset_pix: a reset
      answer toggle is taken still lets the read complete,            returned twice.                                           at three points of the round
      against the text that promised error.                                                                                     trip
L5    Returned bits live only in rb_data, where the next    low       The text says so, and that the host reads rb_data before  the interface description; no
      read-back's answer or a ring reset replaces them.               it starts another read-back.                              bench case of its own
====  ====================================================  ========  ========================================================  ==============================


Cases that held: the capture-edge rule for events at E-1, E and E+1; a
capture held by the fold clearing at the delayed edge; a restart to 0x66
with no later write; the refused write leaving rb_index, rb_status and
readback_error as they were and setting only access_error; rb_index_held
stable at every normal capture; a pixel reset before the toggle or between
toggle and capture; a ring reset between capture and answer losing the bits
as written; scan shift and the first functional capture after it; and the
identity change touching bits 7:0 only. The reviewer ran no flow, no
sign-off and no gate-level simulation.

Review of the plan for release 1.8
----------------------------------

The plan for release 1.8 (ECO 2 folded into the RTL with two fixes, the
2.2:1 layout redone, and a derivative on a 1.5:1 outline) was reviewed
before the work by one reviewer who had no part in it, hunting faults in
ordinary operation, at limits and mode changes, and against the budgets.
The plan was fixed before the work began.

====  ====================================================  ========  ========================================================  ====================================
id    failing case                                          severity  fix                                                       covered by
====  ====================================================  ========  ========================================================  ====================================
M1    The floorplan check fails outside an aspect of 2.0    high      Each level's outline description gives the floorplan      sign-off faults
      to 2.6 and when a bank's east edge passes 0.6 of the            check's aspect window (1.45 to 1.55 for the derivative),  floorplan_on_the_derivative_bounds,
      core width (1,233 µm against 1,108 µm on a 1,837 µm             bank-edge share (0.72), utilization window, the spare     spares_on_the_derivative_grid,
      core), and it runs at every stage, so the derivative            grid's point count, the ceiling and the die. The spare    floorplan_on_the_main_bounds and
      stops at its floorplan. The spare grid count, the               grid formula gives the derivative 55 points on its 1,747  spares_on_the_main_grid (run record
      placed-instance ceiling and the goal built on them              x 1,168 µm core (the review counted 60 on a larger one),  032); placed-instance goals of both
      are constants.                                                  so its goal is 32,076 + 55 x 22 = 33,286.                 levels
M2    Copying the locked bench with its pending list        high      The lock was copied without its pending list, as the      signoff lock and every
      leaves a second list of open items beside                       first commit of the release, and the open rows stay in    configuration's run in CI
      signoff/pending, and the sign-off refuses to run.               signoff/pending.
M3    The main's core area on a 1.5:1 outline rounds up to  high      The derivative's outline follows from 53% of the folded   the floorplan check's utilization
      a die over the locked 2,321,200 µm², and the main's             netlist's cells (flops at their scan twins' area) and     (53.0% at the floorplan) and the
      outline now starts near 48%, not 53%.                           the SRAMs at 1.5:1, rounded to sites and rows: core       sign-off goal die_area_um2 of the
                                                                      1,747.20 x 1,168.02 µm, die 2,104,396 µm². The main's     derivative
                                                                      outline stays as frozen, and the specification states
                                                                      that it now starts at 47.9%.
M4    Neither planned RTL change can fail a test on         medium    The term's removal is covered by a k-induction proof      make mutant-proofs
      release 1.7: dropping the redundant term changes no             that release 1.7's ring slice and the new one give equal  (ring_slice_refusal, its bad variant
      output, and the glitch through 0x66 needs the index             outputs. The decode flop loads at the edges that load     failing), make status-clear-check
      bits to clear at different times, which no                      rb_index_held, with no synchronizer, and the pixel side   (CI), the locked bench's ring-reset
      delay-free simulation shows. A decode flop with a               clears on it alone; make status-clear-check counts the    sweep, make fold-cone-check (run
      synchronizer of its own would clear the status while            ring_clk registers in the status registers' fan-in and    record 031)
      item 0x00 is taken.                                             fails on release 1.7's synthesis with eight.
M5    The pin positions and the unit regions built from     medium    The flow was made per level first and gave the main's     the comparison in run record 032;
      them come from placements of the 2.2:1 layout, so               pin plan and floorplan DEF byte for byte from the same    the placement without regions and
      copied pins only show where the pins were put, and              netlist. The derivative was then placed once without      the pin plan in run record 034
      every edit to the shared scripts restarts the main's            unit regions, its flag groups set from where its lanes
      layout.                                                         settled and its north groups from its sinks and ring
                                                                      slice, and its pin plan frozen before both outlines were
                                                                      laid out from the folded RTL.
====  ====================================================  ========  ========================================================  ====================================


Cases that held: the derivative's name and its include meet the lock rule;
both 2 x 2 stacks fit one above the other; the east region keeps about 500 µm
against the floorplan script's 400 µm minimum; the north edge still holds
both pin groups over the east part; and the locked bench equals release
1.6's with ECO 2's patch applied and passes on the folded RTL.

The derivative's floorplan derivation and pin plan and the fold's new
specification and interface text were then read by a reviewer who had no
part in them, who recomputed the figures from the layouts and logs and ran
zero-delay simulations of the RTL of their own. The fixes below are in the
documents; no RTL or layout changed for them.

====  ====================================================  ========  ========================================================  ====================================
id    failing case                                          severity  fix                                                       covered by
====  ====================================================  ========  ========================================================  ====================================
N1    The specification said that a density of 0.70 keeps   medium    The text now says what 0.70 did: the fit engine left the  run record 034 (trials 0 and 1, and
      the fit engine in the east region, which holds about            west column and the overflow fell to a few tracks, while  the kept layout's placement
      395,000 µm² of cells. In the derivative's layout 379            a quarter of its registers stay in the band. No region    figures); the derivative's sign-off
      of the fit engine's 1,432 registers stand in the                was added, since the derivative meets its timing with     slack
      centre band (62 on the 2.2:1 block), and the cells              +1.52 ns at 140 MHz.
      east of the keep-out take 339,131 µm².
N2    The outline table gave 463,358 µm² and 24,468 cells   low       The table names the netlist the outline was frozen from   the floorplan log's FLW-0005 and
      as the folded RTL's synthesis; the release netlist              (ECO 2's RTL as released, before the decode flop), and    FLW-0006 lines of each level
      has 462,877 µm² and would derive a core one site                the text gives the release netlist's figure and the kept
      narrower, which the floorplan already warns of                  core.
      (FLW-0006).
N3    pix_clk at 1,357.44 µm was given as 198 µm from its   low       Corrected to 202 µm.                                      recomputed from the placement
      sinks' mean of 1,155.7 µm; it is 202 µm.                                                                                  without regions (run record 034)
N4    The derivative's spare grid table gave each rule's    low       The table gives the pitches used (194.7, 169.0, 169.0,    the spare script's FLW-0140 lines;
      largest pitch (229.8 µm in the west column, 6 x                 169.0 and 252.0 µm) and says that one point gets no       make spare-check of the derivative
      229.8 µm longer than the column) where the 2.2:1                group.                                                    (54 groups on 55 points)
      table gives the pitch used.
N5    Run record 034 was cited before it was committed and  low       The record is committed with its pictures and has its     runs/index.rst
      had no row in the run table.                                    rows in the run table.
N6    The clock tree section and the integration notes      low       Corrected to 206, with the chain lengths of the release   the tree stage's sink count; make
      gave 205 ring_clk registers and a chain 7 of 205;               1.8 layout.                                               scan-check's traced chains
      the decode flop makes 206.
N7    After a ring reset, an rb_index write whose header    low       The interface description states the case in Ring         the reviewer's zero-delay simulation
      arrives in the first cycle in which words are taken             packets and in "Where requests meet"; the host repeats a  of the RTL in both modes; from
      again gets error, because the ring side's view of               refused write. The RTL did not change.                    release 1.9 reset_ring,reset_edges
      the pixel side, behind a synchronizer that the ring
      reset also clears, still reads in reset. The text
      promised error only while the pixel side is in
      reset.
N8    A read-back header taken at the first ring_clk edge   low       The row gives that boundary: such a request ends as a     the reviewer's simulation with the
      after pix_rst_n falls is accepted, against the row              pixel reset during a pending read-back.                   header at the first and second ring
      that promised an error for a read-back while the                                                                          edges after the fall; from release
      pixel reset is low.                                                                                                       1.9 reset_ring,reset_edges
N9    The status text said that a read completes if the     low       The exact rule is stated in Pixel status and in the       the reviewer's sweep of the fall
      pixel reset falls within about one ring_clk cycle               general row for a pixel reset during a pending            time around that edge; the locked
      after the answer toggle is taken; simulation showed             read-back.                                                bench's reset_pix run covers three
      the exact rule: the read completes whenever the fall                                                                      points of the round trip; from
      comes after the ring edge whose first synchronizer                                                                        release 1.9 reset_ring,reset_edges
      flop takes the toggle.                                                                                                    at -2, +2 and +20 ns
====  ====================================================  ========  ========================================================  ====================================


Cases that held: the outline arithmetic (core, rows and sites, die area
against the limit, band and east region, the stacks' east edge at 0.700 of
the core width); the Metal5 offset rule on both outlines; the spare grid of
55 and 59 points and the instance goal; every pin on its track, in order,
inside its window and four tracks from its neighbours, with a free position
beside each clock and reset; the repair aims against the 140 MHz target; the
unit regions; the status clear, the decode flop's loads and reset, the
restart and the single-compare refusal as written, in simulation; and a
ring reset around a status capture, which captures item 0x00 without a clear
or clears the bits and loses the answer, as written. The reviewer did not
read the run records or the testbench, and ran no layout or sign-off.


Review of the memory self-test (release 1.9)
--------------------------------------------

The plan for release 1.9 (a memory self-test of the eight SRAMs through
their test ports, started and read through the ring, on both outlines) was
reviewed before design work by one reviewer who had no part in it, hunting
faults at limits, errors and mode changes and against the budgets. The plan
was fixed before it was handed over.

====  ====================================================  ========  ========================================================  ====================================
id    failing case                                          severity  fix                                                       covered by
====  ====================================================  ========  ========================================================  ====================================
P1    A waiting request that checks only for no open frame  high      A run starts only when, in the cycle before, no frame is  errors,memory_frames: a request
      and an idle engine starts on the edge at which a                open or opening, the engine is idle, no fit start is      across the frame end of back-to-back
      frame end's fit start is registered, and the test               pending and the clear after a reset has ended; the        frames waits, and the frames'
      ports take the banks from the fit's merge.                      request waits otherwise and test_status shows it.         coefficients and flags equal the
                                                                                                                                model's; late_segment,memory_runs:
                                                                                                                                starts while a frame is open
P2    A pipelined March C- reads and writes one word on     high      Strict order, one operation a cycle, reads on port A and  random,memory_faults: 24 runs, every
      one edge at each element's turn, which the macro                writes on port B, six backgrounds; 15,632 cycles with     class located in macros of both
      does not arbitrate, and solid and checkerboard                  all six.                                                  sizes, the bit 0 to 2 coupling found
      backgrounds miss couplings between bits of equal                                                                          only with background 2 and passing
      parity.                                                                                                                   without it;
                                                                                                                                late_segment,memory_runs: fault-free
                                                                                                                                runs and the exact length
P3    An aborted bit in the pixel status is cleared by the  medium    Start is a write-one trigger, never resent; a pixel       reset_pix,memory_reset: the reset in
      reset that aborts, and a start held as configuration            reset ends the run and the host sees pixel_reset_seen     both clock phases during a run, the
      would be resent after the reset.                                with test_status idle.                                    status after it, the clear and no
                                                                                                                                second run; a waiting request
                                                                                                                                dropped
P4    The test select also selects the macro's clock and    medium    The select comes from a falling-edge register beside      make select-check (FAIL on a rising-
      has no Liberty arc; launched after the rising edge              each stack, with every enable low at the edges around a   edge select, sign-off fault
      it can clip a pulse, and no check sees it.                      change, and a data check at each macro's clock pin holds  select_on_rising_edge); the data
                                                                      it to the low phase.                                      checks in the sign-off's timing at
                                                                                                                                both grades; the macro model's
                                                                                                                                assertion in every bench run
P5    The flag counter opens frames from clear_done         medium    clear_done is held low for both trackers from S to D.     errors,memory_frames: a tuser beat
      delayed by seven flops, so a tuser beat during a run                                                                      during a run, the flag counts and
      would publish counts of a frame never accumulated.                                                                        frame_sequence after it equal to the
                                                                                                                                model's; a frame after the run
                                                                                                                                accumulates from zero
====  ====================================================  ========  ========================================================  ====================================

Cases that held: scan with ``scan_mode`` forcing the test ports off keeps
the macros on their functional clock in shift and capture; the power of a
run gives a static IR drop well under 3%; the placed-instance headroom of
either outline covers a controller of the expected size.

The specification, interface text and RTL of the self-test were then read by
a reviewer who had no part in them, who also ran zero-delay simulations of
the RTL of their own. Q7 was found by the RTL's designer while writing it.
The RTL fixes of Q2, Q3 and Q7 and the text fixes of the others went in
before the testbench was finished, and the testbench covers each.

====  ====================================================  ========  ========================================================  ====================================
id    failing case                                          severity  fix                                                       covered by
====  ====================================================  ========  ========================================================  ====================================
Q1    From the second fitted frame on, the engine stays     high      The interface says that once two frames have been fitted  the reviewer's simulation (two
      busy waiting for the frame start that applies the               a request waits through pauses too, until a pixel reset   frames, a pause of 6,000 cycles, a
      older set, so a request never starts in a pause,                drops it, and that a run is started after a pixel reset   start that stays waiting);
      while the interface said it waits only under a                  or in a pause after the first frame. The RTL did not      errors,memory_frames and
      stream that never pauses.                                       change.                                                   reset_pix,memory_reset for a start
                                                                                                                                after a reset
Q2    A ring reset clears the request toggle; with its      medium    Results are cleared and the backgrounds taken at the      late_segment,memory_runs: ring
      synchronizer a cycle late the pixel side takes that             commit edge C + 3, and a request dropped in the commit    resets around C, the drop on an idle
      for a request, and the capture cleared a finished               window returns the state it found with its results.       block and after a run; make idle-
      run's results.                                                                                                            check
Q3    The select register's asynchronous reset dropped the  medium    The select has no reset and takes the cleared request at  reset_pix,memory_reset: the reset in
      test selects in the clock's high phase when                     the next falling edge, while the reset holds its gate     the high and low phase, with the
      pix_rst_n fell during a run.                                    open.                                                     macro model's select assertion
Q4    With scan_mode at 1 the selects are held low but a    medium    The interface states that a run needs scan_mode at 0 and  late_segment,memory_runs: a run in
      run goes on and reports every macro failed.                     what a run in scan mode reports. The RTL did not change.  scan mode reads every fail bit set
Q5    The interface placed the ring reset's undecided       low       The interface gives the window as it is: a fall before C  late_segment,memory_runs: ring
      window before C, while the RTL drops a request for a            drops the request, a fall in the cycle after C may, a     resets around C
      fall in the cycle after C.                                      later one does not.
Q6    A start whose header is taken before the ring side    low       Stated in the interface: pixel_reset_seen and an idle     ring,memory_register: a start across
      sees a pixel reset and whose third word comes after             test_status tell the host to write start again.           a pixel reset
      it gets no error, stores bits 5:0 and sends no
      request.
Q7    A ring reset toggles the request as it clears it;     high      The controller commits a captured request three cycles    late_segment,memory_runs: ring
      the reset's synchronizer can resolve a cycle after              later, and a ring reset seen in that time drops it; S is  resets around C and the exact S;
      the toggle's, so a ring reset alone could start a               C + 4 on an idle block.                                   make idle-check
      run that nobody asked for (found while the RTL was
      written).
====  ====================================================  ========  ========================================================  ====================================

Cases that held in the reviewer's simulation: C is the third edge after the
toggle and S is C + 4 on an idle block; D - S is 272, 2,832, 5,392 and
15,632 for zero, one, two and six backgrounds at both grades; the March C-
order, addresses and data match a model trace on a 16-bit and a 32-bit
macro, backgrounds run lowest first and every word is zero at D; the
enables are low at the edges around both select changes, also after an
overrun frame; the first-failure record and its tie to the lowest macro;
frames refused from S to D - 1 and opened at D; a second start ignored; a
ring reset during a run and a pixel reset ending it. The reviewer did not
run the project's testbench, synthesis, timing or layout.

Review of the backgrounds ECO (release 1.9.2)
----------------------------------------------

The ECO that lays release 1.9.1's self-test change into release 1.9's 2.2:1
layout was reviewed on its first working build by one reviewer who had no
part in it, hunting functional differences from the RTL, wrong net choices,
timing and scan effects, reproducibility and false statements. The findings
were fixed before the release.

====  ====================================================  ========  ========================================================  ====================================
id    failing case                                          severity  fix                                                       covered by
====  ====================================================  ========  ========================================================  ====================================
E1    The ECO took every reset net of a controller          medium    A reset net is taken only if it comes through buffers     equiv and rtl of both grades; run
      register whose own driver is not a tie cell. The                and inverters from the state register's reset with its    record 043
      registers without a reset sit on buffered tie-high              polarity, and a scan enable net only from the scan_en
      nets, which passed; for two new registers such a net            port.
      was the nearest, and only its full fanout kept it
      from being chosen, which would have held them out of
      reset.
E2    The README credited release figures to a make         medium    Figures name the working build's record runs until make   make signoff, run record 044
      signoff run and run record that did not exist yet,              signoff of a clean clone ran; its DRC, LVS and faults
      and the ECO layout had no sign-off DRC or LVS.                  are in run record 044.
E3    The README said the constraints were release          low       The README says that only the part the flow reads         the sign-off's sdc and timing groups
      1.9.1's, while their flow part changed (the select              changed; the functional and shift modes are unchanged.
      check's hold under SELECT_HOLD_IN_FLOW).
E4    The size row put a count of the sign-off's synthesis  low       Both counts are the sign-off's (25,419 and 25,357).       runs/signoff.csv, run 058
      beside one of the flow's synthesis.
E5    The base's final stage check wrote its DEF under the  low       The base's check takes the stage name base_final, and     a rebuild of the working build, with
      ECO's output name final.def, and the ECO's checks               the ECO's checks run in the ECO's variant with its own    both final DEFs unchanged
      wrote into the base's logs, so a stopped ECO could              logs and reports.
      leave the base's DEF under the hand-off name.
E6    The hold round counted a buffer for each endpoint     low       Output ports are reported and skipped.                    the hold round's log of the rebuild
      short of its margin, output ports included, where no
      buffer can be placed, and logged two buffers it
      never added.
====  ====================================================  ========  ========================================================  ====================================

Cases that held: the enable equals a capture while idle or done, since the
ring-running synchronizer is the inverse of ring_in_reset; bit 0 inverted
and bits 1 to 5 true into the commit's logic; the new registers on the
controller's gated clock, its reset and scan_en; chain 0 from 627 to 633
flops with its ends unchanged; setup into the new registers +4.08 and +2.65
ns at 140 and 175 MHz, hold +0.46 ns on D and +0.19 ns on the scan input at
the fast corner, in the reviewer's timing on the sign-off's parasitics; 17
cells added and none moved; the base's RTL equal to release 1.9's. The
reviewer did not check DRC, LVS or metastability.
