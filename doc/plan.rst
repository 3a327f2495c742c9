Kasungu-ATE specification
=========================

Kasungu-ATE is the segmented auto-threshold engine of the inspection ASIC's
image processor. For every segment of a wafer image it learns how the squared
die-to-reference difference grows with the reference gray level, and it flags
the pixels that lie above k² times that trend. Two pixel lanes arrive from the
west at 140 MHz, or at 175 MHz in the faster speed grade. Each pixel is squared and added into a per-bin histogram in
SRAM, and in the same cycle it is compared with the thresholds of its segment.
After each frame the fit engine reduces the histograms to one straight line
per segment, and the new thresholds take over two frames later.

The block is hardened once, flat, in IHP SG13G2, and the chip places four
copies of it. The ports and ring registers are listed in the interface
description (``doc/interface.rst``). This document gives the behaviour, the
number formats and the derived sizes.

Names and parameters
--------------------

============================ ================================ ==============================================
item                         name                             value
============================ ================================ ==============================================
top module                   ``kasungu_ate``                  one flat block
pixel clock                  ``pix_clk``                      7.142 ns (140 MHz) or 5.714 ns (175 MHz), by
                                                              speed grade
ring clock                   ``ring_clk``                     40 ns (25 MHz), asynchronous to ``pix_clk``
modes                        ``func``, ``shift``              ``shift`` runs both clocks at 40 ns
resets                       ``pix_rst_n``, ``ring_rst_n``    active low
segments per engine          ``SEGMENTS``                     8 as hardened (12 planned, 8 to 16 allowed)
gray bins per segment                                         16, bin index ``gray[9:6]``
frame                                                         32 lines, nominally 512 beats a line
pixel to flag latency                                         8 ``pix_clk`` cycles
============================ ================================ ==============================================

``SEGMENTS`` is a parameter of the top module. It is fixed for a hardened
copy and can be read back through the ring (the identity register). The plan
put it at 12. The first placement counted well over the planned 30,000
instances at any allowed value, so the block is hardened at 8, the value
nearest the estimate. Run record 001 keeps that decision with its counts, and
``make target-check`` stops if the netlist was built with another value.
With the smaller fit engine of release 1.2 the block places 31,249
instances at 8, still above the estimate, and the count grows with
``SEGMENTS``, so 8 stays the nearest value (run record 012). Release 1.3
adds the flag counter and places 32,076 instances (run record 015), and
release 1.4, with the flag counter in the RTL and the new clock gates, places
31,069 (run 020).

Data flow
---------

.. code-block:: text

   west pins -> front end --+--> accumulate lane 0 --> lane 0 banks --+
                            |                                          +--> fit engine --> coefficient store
                            +--> accumulate lane 1 --> lane 1 banks --+                           |
                            |                                                                    v
                            +-------------------------------------------> threshold lanes 0, 1 --> east pins

Pixel format
------------

Each lane carries one beat a cycle, ``tdata = {segment[3:0], difference[10:0], gray[9:0]}``.
The difference is two's complement. The front end forms:

* ``magnitude = min(|difference|, 511)`` (so -1024 gives 511),
* ``square = magnitude²``, 18 bits, at most 261,121 (bit 1 of a square is
  always 0, so the pipelines carry only the other 17),
* ``bin = {segment, gray[9:6]}``, 8 bits,
* ``segment_ok = segment < SEGMENTS``.

A beat with ``segment_ok`` low is never accumulated and never flagged (flag 0,
margin 0), and it sets status bit ``bad_segment``.

Frames
------

Frame timing comes from lane 0. We keep an ``in_frame`` state and a line
count, updated by lane 0 beats only:

* A lane 0 beat with ``tuser`` starts a frame: the beat belongs to the frame
  and the line count restarts at 0. If a frame was open (fewer than 32 lines
  seen), status bit ``short_frame`` is set, and that frame's beats stay in the
  bank: there is no frame end for it.
* A lane 0 beat without ``tuser`` belongs to the frame if ``in_frame`` is set.
* A lane 0 beat with ``tlast`` that belongs to a frame increments the line
  count. The beat that brings it to 32 is the last beat of the frame. After
  it, ``in_frame`` clears, and the *frame end* event occurs. A ``tuser`` beat
  is never the last beat of a frame: with ``tlast`` it ends the first line of
  the new frame, whose line count is then 1, even when the open frame had 31
  lines.
* A beat that belongs to no frame is not accumulated, is still thresholded,
  and sets status bit ``outside_frame``.

Lane 1's beat in the same cycle belongs to the frame exactly when lane 0's
does. A lane 1 beat in a cycle without a lane 0 beat uses ``in_frame`` as it
stands. Whenever ``pixel1_tvalid`` differs from ``pixel0_tvalid``, or both are
valid and ``tuser`` or ``tlast`` differ, status bit ``lane_misaligned`` is set.

After ``pix_rst_n`` the eight SRAMs are cleared (256 cycles). ``in_frame``
cannot be set before that clear has finished, so accumulation starts with the
first ``tuser`` beat after it. The reset synchronizer's two edges come first,
and the interface description gives the first edge that can open a frame.

Accumulation
------------

Each lane owns a count bank (256 x 16) and a sum bank (256 x 32), each built
twice, as bank 0 and bank 1. Word ``bin`` of the count bank holds how many
beats of that bin were accumulated, and of the sum bank the sum of their
squares. The *open bank* (0 after reset) receives the beats; the other bank is
the fit engine's.

A lane accumulates its beat when all of these hold: the beat is valid, it
belongs to a frame, ``segment_ok`` is set, and fewer than 16,384 beats have
been accumulated into this lane's open bank since it was opened. A beat that
fails only the last condition sets status bit ``guard``. The guard keeps
``count`` within 16 bits and ``sum`` below 16,384 x 261,121 < 2³², so the
adders never overflow.

Every accumulated beat adds exactly 1 to the count and its square to the sum
of its bin. Back-to-back beats on one bin lose nothing (see the pipeline
below). The bank bit is fixed when a beat enters the lane, so beats in flight
at a bank swap finish in their own bank.

Pipeline of an accumulate lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===== ==================================================================================
stage work
===== ==================================================================================
A0    bin, square, bank bit and accumulate-enable from the front end
A1    port A of the bank samples the bin address. The read is suppressed when port B
      writes the same bin of the same bank on that edge
A2    read data is registered at the macro pins, on the ungated SRAM clock
A3    count + 1 and sum + square, each taken from the A2 register or from the youngest
      in-flight write of the same bank and bin
A4    port B writes the result
===== ==================================================================================

Beat p cannot see the writes of p-1, p-2 and p-3 in the SRAM, so A3 forwards
from three write registers. A match needs both beats valid (accumulating),
the same bank bit and the same bin. Matches are compared one stage early and
registered, so the loop that closes in one cycle is the select and the adders
(16 bits for the count, 32 for the sum).

Bank swap and fit start
~~~~~~~~~~~~~~~~~~~~~~~

At a frame end, if the fit engine is idle, the open bank flips and the engine
starts on the bank just closed, as soon as the beats of that frame have left
both accumulate pipelines. If the engine is busy (merging, fitting, waiting,
folding or clearing), the banks do not swap: the next frame accumulates into
the same open bank, up to the guard, and status bit ``overrun`` is set. The
16,384-beat guard count of a lane restarts only when its open bank flips.

Fit engine
----------

The engine owns both ports of the closed bank's four SRAMs. Its write
requests are registered in each lane's channel, next to the SRAMs, so a write
reaches port B one cycle after the engine issues it. It samples the
pixel-side copy of the ring configuration (k², ratio, minimum count, probe
bin) when it starts, and works in phases.

Merge
~~~~~

For every bin of the segments in use (``SEGMENTS`` x 16 bins, in address
order), with ``c0, s0`` and ``c1, s1`` the two lanes' count and sum:

* ``C = c0 + c1`` (at most 32,768, 16 bits), ``S = s0 + s1`` (33 bits),
* ``Y = floor(16 x S / C)`` when ``C >= 1``, else ``Y = 0`` with no division.
  ``Y`` is the mean square with 4 fraction bits, at most 4,177,936 (22 bits).
* Lane 0's count bank takes ``C`` and its sum bank takes ``Y``. Lane 1's words
  of that bin are cleared.
* When the bin is the probe bin, ``C`` and ``S`` go to the probe working
  registers.

Fit
~~~

Each segment is fitted on its own, in segment order. For bin ``j`` (0 to 15)
the gray level is the bin centre ``g(j) = 64 j + 32``. A bin takes part in
the first pass when ``C(j) >= max(minimum count, 1)``. With the set ``P`` of
bins taking part, the engine forms over ``j`` in ``P``

=========== =============================== ==============
sum         definition                      bound
=========== =============================== ==============
``W``       Σ C(j)                          < 2^16
``G``       Σ C(j) g(j)                     < 2^25
``Q``       Σ C(j) g(j)²                    < 2^35
``Y1``      Σ C(j) Y(j)                     < 2^37
``P1``      Σ C(j) g(j) Y(j)                < 2^47
=========== =============================== ==============

and solves ``Y = α + β g`` by weighted least squares, in integers:

* ``D = W Q - G²``, which is never negative and is a multiple of 1024.
* ``Nb = W P1 - G Y1``, signed, below 2^61 in magnitude.
* If ``P`` has fewer than two bins, or ``D = 0``, then ``βq = 0``.
  Otherwise ``V0 = D / 256`` (exact), ``sh = max(0, bitlength(V0) - 33)``,
  ``V = V0 >> sh``, ``X = |Nb| >> sh``, ``M = min(floor(X / V), 2^25 - 1)``,
  and ``βq = M`` with the sign of ``Nb``. ``βq`` is the slope in ``Y`` units
  per gray level with 8 fraction bits.
* ``Na = 256 Y1 - βq G``, signed. ``M = min(floor(|Na| / (16 W)), 2^31 - 1)``,
  and ``αq = M`` with the sign of ``Na``. ``αq`` is the intercept at gray 0 in
  ``Y`` units with 4 fraction bits.

Both divisions truncate toward zero. ``bitlength(x)`` is the position of the
highest set bit plus one. The divisor of every division fits in 33 bits.

Passes. Pass 1 fits the bins described above. Before pass ``p`` (2 to 4), the
fit of pass ``p - 1`` gives ``F(j) = 16 αq + βq g(j)`` (8 fraction bits) and a
bin of ``P`` is dropped when ``Y(j) x 2^20 > ratio x F(j)``, compared as
signed integers (``ratio`` has 12 fraction bits). Dropped bins stay dropped.
If no bin is dropped, or every bin is, the segment ends with the fit of pass
``p - 1``. Otherwise pass ``p`` fits the remaining bins. A segment therefore
ends after one to four fits, and its pass count is the number of fits made.
A segment with no bin in the first pass gets no fit: its pass count is 0 and
its coefficients in the next set are left as they are.

Fold
~~~~

With ``k2`` the unsigned k² register (8 fraction bits),

* ``a = sat24((k2 x αq + 2^11) >> 12)``, 4 fraction bits,
* ``b = sat24((k2 x βq + 2^7) >> 8)``, 12 fraction bits,

where ``>>`` is an arithmetic shift, so the rounding is half up, and
``sat24`` clamps to -2^23 .. 2^23 - 1. The fold writes ``a`` and ``b`` of every
fitted segment into the next coefficient set, then *coefficients ready*
occurs: the fit sequence number increments, the probe count and sum and the
pass counts are copied from their working registers to the readable ones, and
the fit time is recorded.

The engine never writes the next set while it holds a set that has not yet
been applied. It waits before the fold, and resumes at the frame start that
applies the older set. Back-to-back frames never wait.

Clear
~~~~~

After the fold the engine zeroes every word of the closed bank's four SRAMs
(256 cycles, both lanes at once), and is idle again.

Fit schedule
~~~~~~~~~~~~

The fit is built around one multiply-accumulate unit and the divider. The
unit multiplies an unsigned 26-bit operand by an unsigned 16-bit one and adds
the product to, or subtracts it from, a signed 64-bit accumulator. A wider
product is formed over several cycles, high 16-bit chunk first, with the
accumulator shifted left by 16 bits between chunks. Signs are applied by
adding or subtracting magnitudes, and a magnitude for the divider is a
conditional negation of the accumulator. A constant or a stored value is
added as a step of its own after the last chunk (``2^11`` for ``a``, ``8 Y1``
for ``Na``, ``2 ratio x βq`` for the drop line), except ``2^7`` for ``b``,
whose product has one chunk and starts from it. A product is in the
accumulator three cycles after it is issued.

The scan never forms ``G``, ``Q`` or ``P1`` directly. It reads the 16 bins in
order ``j = 0`` to 15 and keeps, besides ``W`` and ``Y1``, running totals of
the running sums. Every bin adds the sum so far, taken or not, so with
``u = 16 - j`` the totals after bin 15 are

=========== =============================== ==============
total       value                           bound
=========== =============================== ==============
``T1``      Σ C(j) u                        < 2^20
``T2``      Σ C(j) u (u + 1) / 2            < 2^23
``TY``      Σ C(j) Y(j) u                   < 2^41
=========== =============================== ==============

With ``g(j) = 32 (33 - 2u)`` the solve's integers follow exactly:
``G = 32 (33 W - 2 T1)``, ``D = 4096 (W (2 T2 - T1) - T1²)``,
``Nb = 64 (T1 Y1 - W TY)`` and ``Na = 32 (8 Y1 - βq G / 32)``. The offset
of the gray scale cancels in ``D`` and ``Nb``, which is why no product with a
constant is needed. The results are the integers of the Fit section, so the
coefficients are bit-exact with the definitions above.

A pass takes 73 cycles. Cycles count from the first bin read of the pass:

========= ==============================================================
cycle     work
========= ==============================================================
0 to 15   read the segment's 16 bins from lane 0 (merged count and mean)
3 to 18   selection or drop test of each bin, and ``C x Y`` on the unit
20        ``W``, the kept and dropped counts are complete; the segment
          ends here when the pass would not change the fit
21 to 23  ``D / 4096``, the ``T1²`` product in two chunks
24 to 30  ``Nb / 64`` in three chunks, then its magnitude
26        normalization shift and slope divisor taken from ``D``
33 to 46  slope division, 26 quotient bits
47 to 50  ``Na / 32``, then its magnitude
51, 52    ``ratio x βq`` and ``k2 x βq + 2^7``
53 to 69  intercept division, 32 quotient bits
56        ``b`` written to lane 1
70 to 75  ``ratio x αq + 2 ratio x βq`` (the drop line of the next pass)
          and ``k2 x αq + 2^11``
72        last cycle of the pass; the next pass reads from cycle 73
79        ``a`` written to lane 1, during the next pass
========= ==============================================================

The unit and the divider are each used by one step at a time, and the
next pass's first product (``C x Y`` of bin 0, cycle 76) follows the last
one of the pass before. After a segment's last pass the next segment starts
at once. After the last segment, eight cycles let its ``a`` reach lane 1
before the fold reads it.

Fit time
~~~~~~~~

The fit time is counted in ``pix_clk`` cycles from the frame end to
coefficients ready, waiting included. The largest and the last are readable.

============== ======= ======= ======= ===========================================
phase          8 seg.  12 seg. 16 seg. basis
============== ======= ======= ======= ===========================================
drain          8       8       8       the accumulate pipelines empty
merge          1,541   2,309   3,077   12 cycles a bin (load and 11 steps), and 5
                                       to fill and empty the merge pipeline
fit            2,336   3,504   4,672   73 cycles a segment and pass, 4 passes
tail and fold  27      35      43      8 for the last ``a``, then 2 a segment and
                                       3 for the copy into the next set
total          3,912   5,856   7,800   against 9,000
============== ======= ======= ======= ===========================================

These are the worst cases, with every segment taking four passes and no
wait, and they are what the fit-time test (``make fit-time``) measured at
8, 12 and 16 segments in run 013 of release 1.2. The time grows by 486 cycles a segment, so every allowed value of
``SEGMENTS``, up to 16, meets the budget. The radix-4 divider retires two
quotient bits a cycle as two chained restoring subtracts on a 34-bit partial
remainder. The merge needs 22 quotient bits (11 cycles), the slope 26 (13
cycles) and the intercept 32 (16 cycles).

Coefficient store and thresholds
--------------------------------

The store holds two sets, *next* and *active*, each ``SEGMENTS`` x (a, b).
After ``pix_rst_n`` every entry of both sets is ``a = 2^23 - 1, b = 0``, so no
pixel is flagged until a fit applies and a segment that no fit has reached
stays that way.

The next set replaces the active one when a lane 0 ``tuser`` beat reaches the
lookup stage, provided that the fit that wrote it has completed and this is
at least the second frame start since the frame end that began that fit. The
``tuser`` beat itself, and lane 1's beat in its cycle, use the new set. For
the fit of frame ``n`` that is the start of frame ``n + 2``, however far
apart frames are. A fit that completes
later applies at the first frame start after it completes.

Each threshold lane looks up its beat's segment and forms, with the beat's
own gray level ``g``,

* ``T = 256 a + b g``, signed, 12 fraction bits,
* ``flag = 4096 x square > T``,
* ``margin = sat16((4096 x square - T) >> 12)``, the floor of the difference,
  clamped to -32,768 .. 32,767.

The output beat leaves exactly 8 cycles after the input beat, with the input
beat's ``tuser`` and ``tlast``. Every input beat gives an output beat.

Ring slice
----------

The slice is a node of the chip's register ring, on ``ring_clk``. It forwards
every word with a fixed latency of two ring cycles. The packet format, the
registers and the indirect read-back are in the interface description.

Configuration crossing. A write of k², ratio, minimum count or probe bin
updates a held copy and toggles a request. The pixel side synchronizes the
toggle (two flops) and, in the cycle after the synchronized toggle changes,
captures the held copy into a staged register. Three ``pix_clk`` cycles later
the staged values are committed to the configuration that the fit engine
reads. Writes come at most one a packet (three ring cycles), so the held copy
is stable for three ring cycles when it is captured, and a capture is always
committed before the next one.

A ring reset clears the held copy asynchronously, so a capture that meets it
can take some bits from the old values and some from the defaults. The
pixel side sees the same reset through its own two-flop synchronizer within
two cycles of that capture, or three when the first flop goes metastable. A
ring reset seen in the three cycles between capture and commit therefore
drops the staged values, and the configuration returns to the defaults
instead. A fit that starts before the commit uses the configuration from
before the write, and one that starts after the reset is seen uses the
defaults, so no fit uses a mix. This holds as long as the ring-side reset
reaches the held copy within one ``pix_clk`` period of the ring release flop.
The functional constraints of each grade bound that path at the grade's
period (section Speed grades), and on release 1.5's layout it takes at most
1.64 ns. Simulation has no delays, so it shows the drop and the commit
timing but not bits resolving at different times.

Read-back crossing. A write of the read-back index clears ``ready``, marks a
request pending and toggles a request toward the pixel side. The pixel side
captures the item into a holding register and toggles an answer. The ring
side copies the holding register into read-back data and sets ``ready``.

Clocks, resets and crossings
----------------------------

``pix_clk`` runs everything but the ring slice. The SRAM clocks and the A2
read registers are taken from ``pix_clk`` ahead of the clock gates, because
the fit engine reads a bank while its lane is idle. Each accumulate lane, each
threshold lane and the fit engine has its own clock gate
(``sg13g2_slgcp_1``), enabled while it holds or receives work. The gates'
test enable is ``scan_en``. A threshold lane's gate is enabled while a beat
is in the lane, from the front end's stage 2 to the flag register, and while
``pix_rst_n`` holds the lane in reset. Between beats the lane's clock stops,
so ``flagN_tdata`` keeps the value of the last beat. This is the one effect of
the gating that the ports show, and ``doc/interface.rst`` gives its exact edges.

The coefficient store, the configuration receiver, the flag counter, the
read-back responder and both bank selects also have gates, one for each
register group that loads seldom. The sign-off power table of the workload
showed these registers clocked in every cycle while they seldom load. Such a
gate opens at every edge at which a register of its group can change value,
and every register keeps its own load condition, so the function does not
depend on the gate and the ports show nothing of it. Like the others, each
gate is open while the pixel-side reset is asserted and for the first edge
after it.

============================================ ================================ ============================== ============================
gate                                         registers behind it              enable                         why
============================================ ================================ ============================== ============================
``u_laneN_accumulate.u_clock_gate``          stages A1 to A3, the three write a beat to accumulate or in     idle while no beat is
                                             registers and the guard count    flight, or ``guard_restart``   accumulated
                                             (263)
``u_laneN_threshold.u_clock_gate``           stages 3 to 8 (361)              a beat from stage 2 to the     idle between beats
                                                                              flag register
``u_fit_engine.u_clock_gate``                the engine (1,431)               ``busy | start``               idle between fits
``u_coefficient_store.u_next_clock_gate``    ``next_a``, ``next_b`` (48 x     ``coef_wr_en``                 written once per fitted
                                             ``SEGMENTS``)                                                   segment and fit
``u_coefficient_store.u_active_clock_gate``  ``active_a``, ``active_b`` (48 x ``apply``                      copied at most once a frame
                                             ``SEGMENTS``)
``u_config_receiver.u_staged_clock_gate``    ``staged_k2``, ``staged_ratio``, ``ring_in_reset | update``     loads at a configuration
                                             ``staged_min_count``,                                           write or a ring reset
                                             ``staged_probe_bin`` (56)
``u_config_receiver.u_committed_clock_gate`` ``cfg_k2``, ``cfg_ratio``,       ``ring_in_reset | commit``     as the staged copy
                                             ``cfg_min_count``,
                                             ``cfg_probe_bin`` (56)
``u_flag_counter.u_count_clock_gate``        ``running[0]``, ``running[1]``   ``opens_frame``, or a lane's   changes only at a flagged
                                             (32)                             counted beat while its count   beat or a frame opening
                                                                              is below 0xFFFF
``u_flag_counter.u_publish_clock_gate``      ``flag_count0``,                 ``frame_end``                  loads once a frame
                                             ``flag_count1``,
                                             ``frame_sequence`` (64)
``u_readback_responder.u_hold_clock_gate``   ``rb_hold_data``,                ``capture && !ring_in_reset``  loads once a read-back
                                             ``rb_hold_error`` (33)
``u_laneN_bank_mux.u_write_clock_gate``      ``fit_wr_addr_q``,               ``fit_wr_en | fit_wr_en_q``    changes only in an engine
                                             ``fit_wr_sum_q``,                                               write cycle and the cycle
                                             ``fit_wr_count_q`` (46 on lane                                  after
                                             0, 32 on lane 1)
``u_memory_test.u_clock_gate``               the self-test controller (131)   a request waiting or a run     idle but for a self-test
                                                                              active, or a request's capture
``u_laneN_memory_test_port.u_clock_gate``    the port and compare units and   the run active (S to D)        idle but for a self-test
                                             the select register (33 on
                                             lane 0)
============================================ ================================ ============================== ============================

Take the bank select as an example. Its write registers take the engine's
write address and data at every edge, with no enable of their own. The
engine drives zeros on these outputs in every cycle in which it does not
write, so the registers can change only in a write cycle or in the cycle
after one, and that is what the enable covers.

The other registers of these units stay on the ungated clock. The
synchronizers and the toggle edge detectors must see every edge. The rest
are groups of fewer than about 16 flops, which are not worth a gate: the
store's fit and pending counts, the receiver's commit count, the
responder's answer toggle, the flag counter's frame tracker and
``clear_done`` delay, and each bank select's ``own_write`` and
``fit_wr_en_q``.

Each reset is asserted asynchronously in its own domain and released through
a two-flop synchronizer. Each domain's local reset also reaches the other domain
through a two-flop synchronizer that is asserted and released synchronously,
and there it clears the crossing ends synchronously. A domain is therefore
seen in reset by the other until its own synchronizer has released it. The toggles pass through three
stages (two synchronizer flops and the edge detector), one more than the
reset, so a clear always arrives ahead of a toggle that the reset caused.

=============================== ==============================================================
event                           outcome
=============================== ==============================================================
``pix_rst_n`` alone             pixel side: pipelines, fit engine, both coefficient sets,
                                status and configuration copy return to reset values, then
                                the SRAMs are cleared. Ring side: crossing ends cleared; a
                                pending read-back completes with ``ready`` and ``error``;
                                read-back requests get an error response until the pixel
                                side is out of reset; then the configuration is sent again
``ring_rst_n`` alone            ring side: registers to defaults, no word accepted, no word
                                sent. Pixel side: its configuration copy returns to the
                                defaults (a fit already running keeps what it sampled),
                                a configuration capture not yet committed is dropped,
                                crossing ends cleared, pixel traffic continues
both                            both sides return to reset values; the ring side sends the
                                configuration once both are released
=============================== ==============================================================

Each reset must be held low for at least four ``ring_clk`` cycles (160 ns,
23 ``pix_clk`` cycles), so that the other domain's synchronizer sees it.
No port accepts a beat or a word while its domain is in reset, and output
valids are low then.

In ``scan_mode`` the reset synchronizers are bypassed, so the tester controls
the resets directly.

Status
------

Pixel-side status bits are sticky. They are read through the read-back item
``pixel_status``, and from release 1.7 on the read clears the bits it
returns, at the edge at which the item is captured. An event at that edge
stays set for the next read, so each event is returned by exactly one
completed read. ``pix_rst_n`` clears every bit. In releases 1.0 to 1.6 only
``pix_rst_n`` clears them. The interface description gives the exact edges
and the outcome of resets during a read.

The clear takes one bit from the ring side, the decode flop
``rb_index_status`` of section ECO 2, and no other ring register. A ring
reset during the read-back of another item therefore cannot clear the
status.

======= ================== =========================================================
bit     name               set when
======= ================== =========================================================
0       bad_segment        a valid beat's segment tag is at or above ``SEGMENTS``
1       lane_misaligned    the lanes' valid or markers differ
2       overrun            a frame ends while the fit engine is busy
3       short_frame        a ``tuser`` beat arrives while a frame is open
4       outside_frame      a valid beat belongs to no frame
5       guard              a beat is not accumulated because of the 16,384 guard
6       fit_waited         the engine waited for an older set to be applied
======= ================== =========================================================

Flag counts
-----------

From release 1.3 on, the block counts each lane's flagged beats in every
frame, so the host can watch the defect rate and notice a threshold set that
has gone wrong without counting flags downstream. The read-back items
``flag_count[0]``, ``flag_count[1]`` and ``frame_sequence``, their timing and
their outcomes at resets and short frames are in the interface description,
section Read-back.

The counts are kept by ``flag_counter``, beside the flag registers. It runs a
second frame tracker on the flag ports' own registers (``flagN_tvalid``,
``flagN_tuser``, ``flagN_tlast``) with the rules of section Frames. Those
registers carry every beat's markers exactly 7 cycles after the front end's
pin registers, and tvalid, tuser and tlast are low together between beats.
The front end's decision also depends on the fit engine's ``clear_done``, so
the counter takes ``clear_done`` through seven flops. Both trackers then make
the same decision for every beat, and the counter needs no new signal from
the west half. ``clear_done`` rises once, 256 cycles after a pixel reset,
and stays high.

Per lane, a 16-bit running count restarts at the beat that opens a frame
(at 1 if that beat is flagged, else at 0) and adds each flagged beat that
belongs, saturating at 0xFFFF. In the cycle in which the tracker sees the
frame's last beat, the running counts including that beat are copied into
the published counts, and ``frame_sequence`` increments. The three
registers therefore change at one edge, the first after the one that puts
the last beat on the ports. A ``tuser`` beat while a frame is open restarts
the running counts and publishes nothing. The frame tracker and the
``clear_done`` delay run on the ungated ``pix_clk``, while the running and
the published counts each sit behind a clock gate (section Clocks, resets
and crossings). The counter is reset by the pixel-side local reset only.

============================== ====== ====================================================
register                       bits   use
============================== ====== ====================================================
``clear_delay``                7      ``clear_done`` delayed to the flag ports
``in_frame``, ``line_count``   1, 5   frame tracker on lane 0's flag port markers
``running[0]``, ``running[1]`` 16     flagged beats of the open frame
``flag_count[0]``, ``[1]``     16     published counts
``frame_sequence``             32     complete frames, wrapping
============================== ====== ====================================================

The read-back responder selects the three items as members 7 to 9 of its
fit group, next to ``pixel_status``. A capture reads the registers as they
stand before its edge, so a capture at the edge of a change returns the old
values.

The counter sits beside the read-back responder, about x = 1,470 to 1,800 µm
and y = 400 to 680 µm, and not at the flag pins. Its logic reaches the flag
registers through six buffers, one for each port register that it reads, so
the nets from those registers to their pins keep the loads they had. The
east edge beside the flag pins is the fullest part of the block (threshold
lane 1's region reached 100% of its global-route tracks in run 013), while
the responder's old item select, which the change replaces, leaves room
where the counter's outputs are used. The placement of the ECO puts each new
cell at the mean position of what it connects to and then spreads the new
cells to a density of 0.7 among the start cells, so it settled there by
itself. The marker paths from the flag registers are about 400 µm long and
have more than a nanosecond of slack (run record 015). How the change enters
the release 1.2 layout is given in section ECO 1.

Memory self-test
----------------

Scan reaches no SRAM cell, so from release 1.9 on the block tests its eight
macros itself, through the macros' own test ports. The chip's tester starts a
run and reads its result through the register ring, and the block gains no
pin. The register, the two read-back items and their exact edges are in the
interface description, section Memory self-test.

Algorithm
~~~~~~~~~

A run applies March C- to all eight macros in parallel, once for each data
background selected, in the order 0 to 5:

    {⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0)}

``w0`` writes the background word *P*, ``w1`` its complement, and each read
compares the word with the one that it expects. Reads go through port A and
writes through port B, one operation a cycle and in strict order, so an
element with two operations reads word *i* in one cycle and writes it in the
next. No edge ever carries a read and a write of the same word, which the
macro does not arbitrate. After the last background the run writes zero to
every word, so the banks are left as after the clear that follows a pixel
reset.

The backgrounds are the ceil(log2 32) + 1 = 6 words 0x0000_0000,
0x5555_5555, 0x3333_3333, 0x0F0F_0F0F, 0x00FF_00FF and 0x0000_FFFF. The
256 x 16 macros take bits 15:0, where the last background is solid ones and
only repeats the first. With them every pair of bits in a word takes both
unequal value pairs in some background, which a word-oriented memory needs to
expose couplings inside a word.

======================================= ==========================================
item                                    cycles
======================================= ==========================================
one background                          10 x 256 = 2,560
final zero write                        256
start and end (select, pipeline, drain) 16
run with all six backgrounds            6 x 2,560 + 272 = 15,632
bound                                   20,000
======================================= ==========================================

A run therefore takes 111.7 µs at 140 MHz and 89.3 µs at 175 MHz.

Faults found
~~~~~~~~~~~~

The macros are two-port and word-oriented, with 256 words of 16 or 32 bits.
The following table says which fault classes a run detects and locates.

============================================ ========= =======================================================
fault class                                  detected  why
============================================ ========= =======================================================
stuck-at 0 or 1 of a cell                    yes       each cell is read as 0 and as 1 in every background
transition fault, rising or falling          yes       each cell is written up and down and read after each
address decoder faults (no access, several   yes       March C- reads every word after each ascending and
words at one address, one word at several              descending write sweep, so an alias shows as a word
addresses)                                             that changed before its turn
coupling between words (idempotent,          yes       the ascending and descending elements excite and
inversion, state) at one bit position                  read every aggressor and victim order
coupling between two bits of one word        yes       the backgrounds give every bit pair unequal values, so
                                                       an aggressor transition can meet a victim that differs
stuck bit of the port A read path            yes       reads expect both values at every bit
port B write path (data, address, enable)    yes       seen as cell or decoder faults by the port A reads
data retention                               no        there is no pause element
read disturb and destructive read            partly    each read is followed by another operation only in
                                                       elements 1 to 4
faults between the two ports (a read and a   no        the run never uses both ports on one word on one edge,
write of one word on one edge)                         which the functional logic never does either
port A write path, port B read path          no        unused by the function, and not tested
linked and neighbourhood pattern faults      partly    only those that March C- covers
functional paths into the macro pins         no        the test ports bypass them; scan covers the logic up to
                                                       the functional pins, but not the pins' own wiring
============================================ ========= =======================================================

Structure
~~~~~~~~~

The self-test is a controller, ``memory_test``, in the west half between
the two stacks, a port unit ``memory_test_port`` beside each stack and a
compare unit ``memory_test_compare`` beside each stack. The controller keeps
the state, steps through the backgrounds, elements and addresses, and keeps
the fail bits and the first failure. It sends each operation as an
address, read and write enables, the background number and the polarity.
Each port unit registers these again beside its stack and forms the 16 or
32-bit word there, so only a dozen wires cross to each stack, and drives the
test ports of its four macros: ``A_BIST_MEN``, ``A_BIST_REN`` and
``A_BIST_ADDR`` for the reads, ``B_BIST_MEN``, ``B_BIST_WEN``,
``B_BIST_ADDR`` and ``B_BIST_DIN`` for the writes. The other test inputs
are tied, the write masks high. ``A_BIST_CLK`` and ``B_BIST_CLK`` are on the
macro's own SRAM clock net, the same as ``A_CLK`` and ``B_CLK``. The
compare unit takes each macro's read data from its existing read register
``rd_data_q``, two edges after the read, forms the expected word from the
delayed background and polarity, and reports a mismatch of each macro to the
controller.

The functional address, data and enable paths into the macros are unchanged,
since the macro selects its test inputs itself. Neither the accumulate loop
nor the fit engine's paths gain logic.

``A_BIST_EN`` and ``B_BIST_EN`` also switch the macro's clock between
``A_CLK`` and ``A_BIST_CLK``. Both carry the same clock, but a select that
changes while the clock is high can clip the pulse below its minimum width,
and the Liberty gives the pin no timing arc, so no ordinary check sees it.
Each port unit therefore drives the select from a register clocked on the
falling edge of ``pix_clk``, so it changes only while the macro clock is low.
The controller requests the change with every test and functional enable of
the macros low at the edges before and after it. The select is forced low
while ``scan_mode`` is 1 and whenever no run is active. The constraints hold
it with a data check at each macro's clock pin: the select must settle before
the rising edge and must not change within half a period after it. The
macro model of the testbench checks the same at every change. The
derivative's flow times only the setup of that check and leaves its hold to
sign-off, since with ``scan_mode`` free in the flow the hold also applied to
``scan_mode``'s path through the select's gate, which the repair then padded
with delay cells. The 2.2:1 block's layout is release 1.9's, whose flow
timed both (section Backgrounds ECO).

While the run is active the controller holds the fit engine's
``clear_done`` low for the front end and the flag counter, so that both
frame trackers refuse every frame, as in the clear after a pixel reset.
This is why a run starts only when no frame is open, no fit start is pending
and the engine is idle: the frame end's bank swap and fit always come
first. Once two frames have been fitted, the engine keeps each new fit
waiting for the frame start that applies the older set, so in a stream of
fitted frames it is idle only while a frame is open. A fit whose older set
was applied already, as after an overrun frame, does not wait. A run is
therefore started after a pixel reset, or in a pause after the first frame,
and a request under a running stream waits.

The controller has its own clock gate, with ``scan_en`` as its test enable,
open while a request waits or a run is active and in the capture cycle of a
request. Each stack's port unit has a gate, open while a run is active, and
its compare unit and its falling-edge select register share it. The
request's synchronizer and edge detector run on the ungated clock. A gate of
their own for the compare units and ungated select registers had added four
sinks to the ungated tree beside the stacks and about 0.06 mW of clock power
at 140 MHz. Every new flop is a scan flop on the seven
``pix_clk`` chains. The two falling-edge select registers each stand one
place before the end of a chain, where they add no shift cycle and leave
the chain's last flop, a rising-edge one, to drive ``scan_out`` with its
full budget. In a capture the flop ahead of each loses its bit.

A ``pix_rst_n`` resets the controller and the port and compare units at
once, so a run ends with the reset. The select registers have no reset of
their own: they take the cleared request at the next falling edge, so that a
reset asserted in the clock's high phase cannot clip a pulse either. The request crosses
from the ring side as a toggle, like a configuration write, and its
synchronizer and edge detector are held while either side is in reset. A
ring reset clears the toggle, which the pixel side can take for a request
when the reset's own synchronizer resolves a cycle late. As for a
configuration write, the controller therefore commits a captured request
only three cycles later, and a ring reset seen in those cycles drops it and
keeps the results of the last run. A ring reset never stops a committed
request or a run. The controller copies the backgrounds at the capture, as
the configuration receiver stages the configuration, because a ring reset
that the pixel side sees only after the commit has cleared the ring
register to 0x3F by then. The ring register is therefore a held copy like
the configuration's, and its reset pins get the same bound (section Ring
slice).

Size
~~~~

The placed-instance goal of each outline rises by the self-test's share,
estimated from synthesis before any layout. The flat synthesis of the
release 1.9 RTL has 25,421 cells with 4,596 registers, against release
1.8's 24,452 and 4,398, so the self-test and its ring register and items
add 969 cells. Synthesized by unit, the controller takes 412 cells, the
compare units 234 and 226 and the port units 18 and 19. Release 1.8 placed
31,335 instances without the spares from its 24,452 cells, 1.2815 for each,
so the self-test is estimated at 969 x 1.2815 = 1,242 placed instances. The
ceiling without the spares becomes 32,076 + 1,242 = 33,318, and the goals
with the spares 33,318 + 59 x 22 = 34,616 on the 2.2:1 outline and
33,318 + 55 x 22 = 34,528 on the derivative.

Scan
----

Every flop is a scan flop. The ``pix_clk`` flops form seven chains (0 to 6)
balanced within 5%. The ``ring_clk`` flops form chain 7. No chain mixes
clocks, and no chain ends on a synchronizer's first stage. The scan ports are
declared in the RTL, with ``scan_out`` tied low until the chains are stitched
in the layout.

Floorplan
---------

The outline follows from a starting utilization of 53% and an aspect of
about 2.2:1. Each lane's four SRAMs form a 2 x 2 stack in the west half:
sum bank and count bank side by side, bank 0 above bank 1, the two rows with
their pin edges facing one channel of 140 µm. Lane 0's stack is on the north
edge and lane 1's on the south edge. Halos are 10 µm on the channel sides and
20 µm elsewhere. The centre band between the stacks carries the front end
and the beats east.

The east half follows the data flow. The fit engine lies against the east
ends of both SRAM stacks, where the channel mouths (x = 1,253 µm, y = 158 to
278 µm for lane 1 and 757 to 877 µm for lane 0) bring in the banks that it
reads and writes. The threshold lanes stand against the east edge beside
their flag pins, lane 0 above and lane 1 below y = 247.6 µm, the line midway
between the two flag groups. The coefficient store lies between the fit
engine and the lanes. Each lane reads the whole active set (384 bits at 8
segments) in every cycle, while the fit engine writes one segment's ``a`` and
``b`` at a time, so each lane's lookup sits at the store and only the
selected 48 bits travel into the lane. The ring slice stands against the
north edge under the ring pins, with the configuration receiver beside it.

The placer finds the fit engine's and the store's places by itself, but not
those of the lanes or the ring slice. Left alone, lane 0 settled 644 to
846 µm west of its flag registers, and once the lanes moved east the ring
slice followed the store's read-back path about 580 µm away from its pins
(run record 012).
These three units therefore get placement regions for global placement
(``flow/unit_regions.tcl``), each sized from the unit's cell area at the
placement density plus a tenth. A cell counts as a unit's when the nearest
registers on both sides of it are that unit's, so logic between units, such
as a lane's lookup, stays free. The regions are released before detailed
placement. A pixel still takes 8 cycles from pin to pin, and the long way
from the front end in the centre band is now the path into each lane's stage
3, which has a full cycle for it.

Pixels enter on the west edge in the centre band, flags leave on the east
edge, and the ring, scan, clocks and resets are on the north edge over the
east half. Signals route on Metal1 to Metal5. The grid is Metal1 rails, Metal5
horizontal straps over the cells and the SRAM supply pins, and TopMetal1
vertical straps, which carry the block's supply pins. TopMetal2 is the chip's.
Static IR drop is at most 3% per rail.

The sizes follow from the SRAMs and the cell area of the synthesized
netlist, with flops counted at the area of their scan twins:

=============================== ===================== =========================================
item                            size                  derivation
=============================== ===================== =========================================
SRAM, count bank                419.95 x 136.97 µm    kit macro, 256 x 16
SRAM, sum bank                  702.83 x 136.97 µm    kit macro, 256 x 32
stack width                     1,142.78 µm           count + 20 µm halo + sum
stack height                    413.94 µm             two SRAMs + the 140 µm channel
rows in a channel               120 µm                140 µm less two 10 µm halos
cells (scan flops)              572,695 µm²           synthesis at 8 segments
SRAMs                           615,149 µm²           eight macros
core                            2,220.96 x 1,013.04   (cells + SRAMs) / 0.53 at 2.2:1, rounded
                                µm                    up to sites and rows; 52.8% at floorplan
die                             2,241.12 x 1,035.72   core plus a 10 µm margin, on the grid
                                µm
centre band                     145.2 µm              core height less two stacks and their
                                                      20 µm outer halos
east half                       about 980 µm          core width less the 80 µm west column
                                                      and the stacks with their halos
=============================== ===================== =========================================

The outline was fixed at RTL freeze and is kept by the floorplan script even
if the cell area moves later.

Pin plan
~~~~~~~~

Every signal pin has a fixed edge, layer, track and order, listed in
``flow/pin_plan.csv``, which ``flow/pin_plan.py`` writes. The plan follows the
data flow: a beat enters on the west edge, crosses the centre band and leaves
on the east edge, and the ring and test ports sit on the north edge over the
logic that uses them. It is frozen from release 1.1 on, and the integration
notes give it as the pin map.

======= ======== ======================== ===================================================================
edge    layer    position (µm)            pins in order
======= ======== ======================== ===================================================================
west    Metal3   y = 581.28 down to       lane 0: ``pixel0_tvalid``, ``pixel0_tuser``, ``pixel0_tlast``,
                 535.92                   ``pixel0_tdata[24]`` down to ``pixel0_tdata[0]``
west    Metal3   y = 499.80 down to       lane 1 in the same order
                 454.44
east    Metal3   y = 301.14 down to       lane 0: ``flag0_tvalid``, ``flag0_tuser``, ``flag0_tlast``,
                 269.22                   ``flag0_tdata[16]`` down to ``flag0_tdata[0]``
east    Metal3   y = 225.96 down to       lane 1 in the same order
                 194.04
north   Metal4   x = 1267.20 to 1349.76   ring group: ``ring_in_valid``, ``ring_in_first``, ``ring_in_data[0]``
                                          to ``[15]``, ``ring_rst_n``, ``ring_clk``, ``ring_out_valid``,
                                          ``ring_out_first``, ``ring_out_data[0]`` to ``[15]``,
                                          ``scan_in[7]``, ``scan_out[7]``
north   Metal4   x = 1436.16 to 1472.64   pixel group: ``pix_rst_n``, ``pix_clk``, ``scan_en``, ``scan_mode``,
                                          ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
======= ======== ======================== ===================================================================

Neighbouring pins stand four tracks apart (1.68 µm on Metal3, 1.92 µm on
Metal4), and each clock and reset has one free position on either side. Every
pin is a 0.2 µm by 0.72 µm shape at the die edge, centred on a track of its
layer.

On the west edge, lane 0's pins lie above the band's centre line, on the side
of its SRAM stack and channel, and lane 1's below it, so the two lanes' paths
from the front end to their channels do not cross. Both lanes keep the same
order, so the difference-image block's two lanes reach them by one shift of
81.48 µm. On the east edge each flag group is level with the threshold lane
that drives it, lane 0's above lane 1's, and each lane's region is placed on
its side of the line between the groups.

The north edge is grouped by clock domain. The ring group lies over the ring
slice, with ``ring_clk`` over the ring registers. The pixel group holds the
pixel-side reset, the clock and the scan ports of the seven ``pix_clk``
chains, and ``pix_clk`` stands over the mean position of its sinks, where the
clock tree's trunk starts (x = 1,440 µm against 1,449 µm in run 010). Chain 7
is the ``ring_clk`` chain, so its ports are in the ring group. ``scan_en`` and
``scan_mode`` serve both domains and sit with the pixel group.

Each pixel input register and flag output register is placed beside its pin
before global placement and held there, so a port's budget covers only the
way from the pin to the flop, with at most a buffer and hold delay cells
between them. After the tree is built, a leaf cell whose port register is
clocked more than 0.15 ns after the registers' mean is moved up the tree. A
moved leaf, like an SRAM clock pin's, is driven through a tap cell at the
driver of its new net, so the trunk carries one short load more instead of
a long wire, and every tree cell is held in place before the later
legalizations.

The floorplan script places the pins only from the plan. It stops if a port
is missing from the plan, lies off its layer's tracks or outside its edge's
window, breaks the order, or stands closer to its neighbour than the layer's
width plus spacing. The flow's own pin step after global placement is
skipped. The floorplan check of every stage compares the pins and the port
registers with the plan, and ``make views-check`` compares the hand-off LEF
with it.

Clock tree
----------

``pix_clk`` reaches 4,192 registers and 16 SRAM clock pins, and ``ring_clk``
206 registers (205 before release 1.8). Since release 1.4, 3,766 of the ``pix_clk`` registers sit
behind one of 14 clock gates (section Clocks, resets and crossings). Most of
the clock power is in the leaf nets and the cells that drive them, because
the registers of a unit are spread over the core and the tree's wire (about
99 mm) is set by where they lie. We therefore keep the leaf cells small,
keep registers that seldom load behind gates, and place each gate at its
registers, so that a closed gate stops its leaves and their wire.

The tree has these parts, from the pin down:

============== ================================================================
part           design
============== ================================================================
root           a ``sg13g2_buf_16`` at the ``pix_clk`` pin, which the pin plan
               puts over the mean position of the sinks
trunk          ``sg13g2_buf_16`` and ``sg13g2_buf_8`` cells at most 600 µm
               apart, from the root to every gate and to the ungated leaf
               groups, built and balanced by the tree builder
gates          each clock gate, or its copies, at the centre of the registers
               it drives
leaves         a ``sg13g2_buf_4`` for each group of five to eight sinks, a
               ``sg13g2_buf_2`` for a group of four or fewer
SRAM clocks    a cell of their own for each SRAM clock pin, moved up the tree
               to arrive about 0.7 ns ahead of the registers' mean
port registers leaves of port registers later than 0.15 ns after the mean
               moved up the tree, through tap cells
============== ================================================================

Leaves
~~~~~~

A leaf drives at most eight clock pins, the kit's fanout limit. Eight flop
clock pins are 8 x 2.75 fF, and the wire of a group of eight neighbouring
registers is about 100 µm, 20 fF, so a leaf carries about 42 fF. A
``sg13g2_buf_4`` drives that with a delay of 0.20 ns and an edge of 91 ps at
the slow corner, near the tree builder's aim of 84 ps at the clock pins and
well under sign-off's 150 ps at the typical corner. Its input is 3.5 fF. The
``sg13g2_inv_8`` that the tree builder chose for most leaves of release 1.3
has 21 fF, and the ``sg13g2_buf_8`` has 8 fF, so with about 640 leaves the
level above carries about 10 pF less than in release 1.3, which at 1.2 V and
140 MHz is 2 mW. Inverters are left out of the tree for the same reason.

The tree builder's clusters follow the gates and the placement, and about a
third of the leaves clock four pins or fewer. On the derivative those
leaves take a ``sg13g2_buf_2`` once the tree is built and before the
repair (``SMALL_LEAF_PINS`` in its outline description): such a leaf has at
most half the pins of a full one, and the ``buf_2`` half the drive of the
``buf_4``. On a new 2.2:1 layout of release 1.9.1 that resized 220 leaves
and took the clock network at the workload from 7.05 to 6.67 mW at 140 MHz,
but added about 0.1 ns of insertion (run record 041). The 2.2:1 block keeps
release 1.9's tree, with ``buf_4`` leaves throughout.

Trunk
~~~~~

A ``sg13g2_buf_16`` driving 600 µm of Metal4 and the next ``sg13g2_buf_16``
carries about 140 fF, with a delay of 0.17 ns and an edge of 76 ps at the
slow corner. At the 250 µm of release 1.3 the trunk held chains of up to
nine repeaters between branch points. The tree builder builds the trunk and
balances every gated branch against the ungated ones, with a skew bound of
0.12 ns on its own estimate. A trunk of our own to eight taps, with the tree
builder building only below them, was tried: the tree builder then balances
each tap on its own, and the registers spread from 1.2 to 2.8 ns (run record
019).

Gates
~~~~~

Each gate is placed at the centre of the registers it drives before the
tree is built. A gate whose registers spread over more than 400 µm, or that
drives more than 512 registers, is copied, one copy for each cluster of its
registers (k-means on their positions, with as many clusters as the spread
over 400 µm or the count over 512, rounded up, and fewer while a cluster
would hold fewer than eight). Each copy drives its cluster from the
cluster's centre. A cluster then lies within one trunk cell's reach of its
copy, so no gated subtree needs a repeater, and at most three levels of
eight lie below a copy. A copy takes the gate's enable, test enable and
clock nets, so it opens and closes exactly as the gate does, and its enable
path is timed from the same enable logic. The gates of the fit engine, the
accumulate lanes and lane 0's bank select are copied, because their
registers lie both in the SRAM channels and in the east half:

=========================================== ========== ======== ======
gate                                        registers  spread   cells
=========================================== ========== ======== ======
``u_fit_engine.u_clock_gate``               1,431      1,563 µm 5
``u_lane0_accumulate.u_clock_gate``         263        1,215 µm 4
``u_lane1_accumulate.u_clock_gate``         263        1,168 µm 3
``u_lane0_bank_mux.u_write_clock_gate``     46         843 µm   2
every other gate                            32 to 384  91 to    1
                                                       374 µm
=========================================== ========== ======== ======

Scan shift passes every gate and copy through its test enable on
``scan_en``, so the chains shift on every edge whatever the enables hold.

SRAM clocks and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM clock pin is driven by a cell of its own, moved up the tree to
the net that brings it nearest the registers' mean less 0.7 ns (0.5 ns
before release 1.5) without coming more than 50 ps later. The nets up the
tree are a stage apart, so the advance comes out between 0.70 and 0.81 ns
at the slow corner on release 1.5's layout. The read at 5.714 ns needs about
0.45 ns of it (section Speed grades). It gives the read path
from ``A_DOUT`` into ``rd_data_q`` that much more time and takes most of the
SRAMs' input hold at the fast corner, though some data inputs still get
hold cells. The registers of the pixel and flag ports stay beside their
pins, and a leaf that clocks one more than 0.15 ns after the mean is moved up
the tree, through a tap cell at the driver of its new net.

Every cell that drives a clock net is held where the tree put it from the
start of the clock stage. The channel and band caps are soft blockages at
this stage, and the detailed placer clears every cell out of them, so they
are lifted while the cells added after the tree are legalized. Without this
the legalization moved registers by up to 458 µm and spread their arrivals
by 0.33 ns.

``ring_clk``
~~~~~~~~~~~~

The ring clock drives the 206 registers of the ring slice under its pin with
the same cells, in three levels: six ``sg13g2_buf_16`` and 29
``sg13g2_buf_4`` leaves, with about 3.3 mm of wire. Its crossings into
``pix_clk`` are bounded by the constraints without clock latency, so its
insertion does not enter them.

Insertion
~~~~~~~~~

The deepest branches set the insertion, since the tree builder balances
every other branch to them. About 40 branch roots (24 gate cells and the
ungated leaf groups) need three levels of eight below the root, about
0.55 ns at the slow corner after the root's 0.14 ns. A gate adds 0.23 ns,
and a cluster of 300 to 570 registers needs three levels below it, about
0.6 ns. The expected insertion is therefore about 1.5 ns at the slow corner,
which is also the target. The layout reaches the fit engine's copies at
0.79 ns, and their registers at up to 1.65 ns. Copies of at most 64 or 256
registers took 0.08 to 0.09 ns off the mean but added 1.3 to 1.9 mW of clock
power, past its target (run record 019), so the insertion target stays open
(``signoff/pending``).

Figures
~~~~~~~

===================================  ===================  ===================  ======================
figure                               release 1.3 (run     release 1.4 (run     release 1.5 (run 023)
                                     018)                 020)
===================================  ===================  ===================  ======================
``pix_clk`` tree cells               about 940, 5 gates   815, 24 gate cells   892, 24 gate cells
levels from the pin to a register    16 to 20             5 to 11              2 to 9 (to any sink)
register insertion at slow (views)   1.886 to 2.058 ns    1.486 to 1.646 ns    1.345 to 1.493 ns
register insertion at fast (views)   --                   0.596 to 0.680 ns    0.560 to 0.625 ns
clock network power at the workload  11.4 mW              6.6 mW               7.0 mW at 140 MHz, 8.7
                                                                               mW at 175 MHz
===================================  ===================  ===================  ======================

The insertion is given as ``make views-report`` reads it on the hand-off
views. On the sign-off's own extraction it is 1.526 to 1.679 ns at slow and
0.638 to 0.718 ns at fast on release 1.4, and 1.418 to 1.530 ns and 0.606
to 0.693 ns on release 1.5. The tree cells of release 1.5 are counted by
``make clock-report`` and include the SRAM clock cells and the leaves' taps.

Speed grades
------------

Since release 1.5 the block is signed off in two speed grades from one
layout: 140 MHz for the sensors of the first product and 175 MHz for the
faster sensor, whose TDI tap clock gives 350 Mpixel/s an instance. The chip
picks the grade by the clock it gives ``pix_clk``. Outline, pins, abstract,
GDS and netlist are the same for both, and so is everything counted in
``pix_clk`` cycles: two pixels a cycle, eight cycles from pixel to flag, a
frame of 16,384 cycles and a fit time of at most 3,912 cycles at 8 segments
(7,800 at 16, section Fit time).

============================== ====================================== ======================================
item                           140 MHz grade                          175 MHz grade
============================== ====================================== ======================================
``pix_clk`` period             7.142 ns                               5.714 ns
functional constraints         ``constraints/func.sdc``               ``constraints/func_175.sdc``
sign-off configuration         ``signoff/kasungu_ate.toml``           ``signoff/kasungu_ate_175.toml``
crossing and reset bounds      7.142 ns                               5.714 ns
timing models                  ``kasungu_ate_CORNER.lib``             ``kasungu_ate_175_CORNER.lib``
port budgets                   pixels in 3.2 ns, flags out 2.9 ns,    the same
                               ring 16 ns each way, from the mean
                               clock arrival
scan shift                     ``constraints/shift.sdc``, both        the same
                               clocks at 40 ns
minimum reset length           160 ns, 23 ``pix_clk`` cycles          160 ns, 29 ``pix_clk`` cycles
============================== ====================================== ======================================

The neighbours' budgets stay in nanoseconds, because their registers and
wires do not get faster with the clock. At 175 MHz a port path inside the
block therefore keeps 1.428 ns less than at 140 MHz, and so does every
``pix_clk`` path between registers.

Constraints
~~~~~~~~~~~

Both grades share ``constraints/kasungu_ate.sdc``. Each grade's functional
file sets its period and sources it, and the layout flow reads it with the
175 MHz period. The crossings between the clocks and the reset ports are
bounded by one functional ``pix_clk`` period, and the file takes that bound
from the grade's period instead of a typed value. A reset copy that is
slower than one period can reach the pixel side after the configuration
toggle and mix old and new configuration bits (section Clocks, resets and
crossings), so a 175 MHz file that kept 7.142 ns would pass sign-off and
still be wrong. ``make bound-check`` reads each grade's functional file into
the static timer and fails if any maximum delay differs from that grade's
``pix_clk`` period. It was seen to fail on a 175 MHz file whose bound was
typed at 7.142 ns, which is also one of the sign-off faults. The same
bound holds the ring reset's path from the ring release flop to the held
configuration copy (section Ring slice), which is otherwise only a
``ring_clk`` recovery check of 40 ns.

Scan shift keeps a bound of 7.142 ns for both grades. In shift both clocks
run at 40 ns, no handshake crosses and the tester drives the resets, so the
bound only has to keep the reset paths finite. At 5.714 ns the reset ports'
spread to every flop would take the shift margin below the 2.0 ns that the
shift mode is held to.

Budgets at 175 MHz
~~~~~~~~~~~~~~~~~~

The table gives the slow corner, with 5% on-chip variation and 0.21 ns of
setup uncertainty.

=========================== ==========================================================================
path                        budget at 5.714 ns
=========================== ==========================================================================
SRAM read into              access 5.25 to 5.40 ns, 5.58 ns with the derate, then 0.31 ns of setup at
``rd_data_q``               the scan flop and the uncertainty: 6.10 ns in all. The SRAM clocks run
                            ahead of the registers by about 0.7 ns (section Clock tree) to make up the
                            difference and the wire.
SRAM inputs                 address, data and mask have a negative setup (about −0.7 ns) and keep
                            about the period despite the early clock. The enables need up to
                            0.97 ns of setup, so a request into ``MEN``, ``WEN`` or ``REN`` has
                            about 1.1 to 1.6 ns less than the period (+0.74 ns of slack, run 023).
bin-update loop             select and a 32-bit add, 4.7 ns from clock to D with +0.35 ns of slack
                            (run 023), not split. A change to the forwarding select must be closed
                            at 5.714 ns again.
divider loop                two 34-bit conditional subtracts, 4.7 ns from clock to D with the
                            adders that synthesis picks for 5.714 ns (+0.39 ns, run 023)
threshold multiply          a 24 x 5 multiply in one stage, the longest logic of the lanes
clock-gate enables          the gate cells sit a gate and three levels above their registers, so an
                            enable from a register has about 0.8 ns less than a register path
synchronizers               the first stage has the period less clock-to-output and setup, about
                            5.0 ns, to settle
pixel inputs                5.714 − 3.2 − 0.21 ns less the register's setup (0.34 ns) and its clock
                            offset from the mean, about 1.8 ns from the pin to D
flag outputs                5.714 − 2.9 − 0.21 ns, about 2.6 ns from the register to the pin
crossings and reset ports   5.714 ns from launch to capture, clock latency ignored
fit time                    9,000 cycles are 51.4 µs at 175 MHz, against a frame of 93.6 µs
=========================== ==========================================================================

Closing the layout at 175 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's layout, timed at 5.714 ns, missed setup by 0.380 ns on 144
endpoints, mostly in the threshold multiply, the fit engine's
multiply-accumulate and the divider loop (run record 022). Synthesis and
layout for 5.714 ns closed these without an RTL change, so the RTL stays
as frozen. The layout changed in these ways, each for a cause that a path
report or a trial showed:

=============================== ==================== ==================== ===============================================
item                            release 1.4          release 1.5          why
=============================== ==================== ==================== ===============================================
synthesis and flow period       7.142 ns             5.714 ns             the faster grade sets every register path
SRAM clock advance              0.5 ns               0.7 ns               the SRAM read above, +0.185 ns at sign-off
setup repair aims               0.6 ns after the     0.15 ns after the    the repair's timing now foretells sign-off's;
                                tree, 0.95 ns on     tree, 0.2 ns on      the old aims bought about 2,000 buffers at
                                routes               routes               5.714 ns, past the instance ceiling
registers in the clock stage    moved by the repair  held                 the repair moved 838 registers by over
                                                                          100 µm from their leaves and doubled the
                                                                          clock pins' slew
test controls in the flow       setup and hold       hold only            sign-off never times a change of ``scan_en``
                                timed                                     or ``scan_mode``
SRAM tie cells                  one a pin, 1,584     shared by up to 8    the plan's sharing, 1,256 cells fewer
                                                     pins within 20 µm,
                                                     328
output port nets                repaired freely      sizing only          the repair put two inverters between a flag
                                                                          register and its pin
=============================== ==================== ==================== ===============================================

The clock tree is release 1.4's in every other respect. Its insertion target
of 1.5 ns stays open, at 1.530 ns on the sign-off's extraction
(``signoff/pending``).

Power and supply at 175 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power at the workload grows with the clock, since the same activity comes
1.25 times as often. From release 1.4's 52.5 mW that gives about 65.6 mW.
The release 1.5 layout reads 53.77 mW at 140 MHz and 66.19 mW at 175 MHz
(run 023), against the targets of 58.0 and 72.0 mW. Its clock network
reads 6.98 and 8.71 mW against 7.0 and 8.8 mW, so it has only 0.02 and
0.09 mW in hand: the SRAM clock cells hang higher in the tree than in
release 1.4, and any cell added to the tree can break the goal of both
grades. That also rules out the smaller gate clusters that were tried for
the insertion target (section Insertion). The static IR drop at 175 MHz is
0.16% a rail, against 3%.

Abstract
~~~~~~~~

The abstract LEF of release 1.5 has release 1.4's size, pins, layers and
obstructions. Its ANTENNA statements (the partial metal, cut and diffusion
areas of the port pins) follow the routes from each pin to the first cells
inside, which every layout built anew changes, so the target is the LEF
without them, and ``make lef-check`` compares that part with release 1.4's
digest. The chip's antenna check must read the new file.

Derivative on a 1.5:1 outline
-----------------------------

A second inspection die stacks the chip's four sections in two rows, so
each instance there gets a slot of about 1.5:1 instead of 2.2:1, with the
same neighbours on the same edges. The derivative ``kasungu_ate_ar15`` is
the same block on that slot: the same netlist, clocks, port budgets and
SRAMs, graded at 140 MHz alone. Only the outline and what the outline sets
change. Each outline has a description (``flow/levels/NAME.mk``) with its
frozen core and die, pin positions, strap pitches, spare grid and the
bounds of its checks, and one set of scripts lays out both
(``make LEVEL=kasungu_ate_ar15``, built in ``build/ar15``).

Outline
~~~~~~~

The outline follows the 2.2:1 block's rule, a starting utilization of 53%,
at an aspect of 1.5 with the long side east-west. The cell area is that of
the synthesis of ECO 2's RTL as released, before the decode flop of section
Status, with every flop counted at its scan twin's area.
That netlist is smaller than the one that the 2.2:1 outline was frozen with
(463,358 against 572,695 µm²), so the 2.2:1 block now starts at 47.9%. Its
outline stays as frozen.

=============================== ===================== ==============================================
item                            size                  derivation
=============================== ===================== ==============================================
cells (scan flops)              463,358 µm²           synthesis at 8 segments, 24,468 cells
SRAMs                           615,149 µm²           the eight macros
core area                       2,034,918 µm²         (cells + SRAMs) / 0.53
core before rounding            1,747.11 x 1,164.74   aspect 1.5
                                µm
core                            1,747.20 x 1,168.02   3,640 sites of 0.48 µm and 309 rows of
                                µm                    3.78 µm (308 rows fall 0.5 µm short); aspect
                                                      1.496, 52.8% at the floorplan
die                             1,767.36 x 1,190.70   core plus the 10 µm margin, rounded up to
                                µm                    sites and rows
die area                        2,104,396 µm²         90.7% of the 2,321,200 µm² that the
                                                      specification allows (the 2.2:1 die)
centre band                     300.14 µm             core height less two stacks and their 20 µm
                                                      outer halos
east region                     504.05 µm             core width less the 80 µm west column and
                                                      the stacks with their halos
=============================== ===================== ==============================================

Inside
~~~~~~

The two 2 x 2 SRAM stacks are the 2.2:1 block's (1,142.78 x 413.94 µm, the
140 µm channel, halos of 10 and 20 µm), at the same x against the west
column, lane 0's on the north edge and lane 1's on the south edge. The
centre band between them is 300 µm high and holds the front end at the
pixel pins. The east region, 504 µm wide over the whole height, takes the
fit engine against both channels' mouths (x = 1,253 µm, y = 158 to 278 µm
and 912 to 1,032 µm, 754 µm apart), the coefficient store, the two threshold
lanes against the east edge and the ring slice under the north pins. The
channel and band caps and the unit regions are the 2.2:1 block's.

At the 2.2:1 block's placement density of 0.60 a third of the fit engine
spread through the band and into the west column, and its wires to the
channels crossed the stacks: global route overflowed by 6,937 tracks (run
record 034, trial 0). The derivative is therefore placed at a density of
0.70, which took the fit engine out of the west column and cut the overflow
to a few tracks. About a quarter of the fit engine's registers still stand in
the centre band (379 of 1,432 in the final layout, against 62 on the 2.2:1
block), and the cells east of the keep-out take 339,131 µm².

The release netlist, with the decode flop, has 462,877 µm² of cells and
would derive a core one site narrower (1,746.72 µm). The floorplan keeps the
frozen core and says so in a warning (FLW-0006), as on the 2.2:1 block.

Pins
~~~~

The pins keep the 2.2:1 block's edges, layers, order and spacing. Their
positions on this outline come from one global placement without unit
regions (run record 034), in which the units settled where their own wiring
took them.

======= ======== ============================ =======================================================
edge    layer    position (µm)                group and source
======= ======== ============================ =======================================================
west    Metal3   y = 658.56 down to 613.20    lane 0 pixels, above the band's centre line
west    Metal3   y = 577.08 down to 531.72    lane 1 pixels, 81.48 µm below lane 0 as on the 2.2:1
                                              block
east    Metal3   y = 282.66 down to 250.74    lane 0 flags, centred on lane 0's cells (y = 266.6 µm)
east    Metal3   y = 151.20 down to 119.28    lane 1 flags, centred on lane 1's cells (y = 135.2 µm)
north   Metal4   x = 1,267.20 to 1,349.76     ring group, at the north window's west end
north   Metal4   x = 1,353.60 to 1,390.08     pixel group, ``pix_clk`` at 1,357.44
======= ======== ============================ =======================================================

Both threshold lanes settled in the south of the east region, lane 1 in
the south-east corner and lane 0 above it, so both flag groups are lower
than on the 2.2:1 block. The ``pix_clk`` sinks averaged x = 1,156 µm, west of
the north window, which starts at the stacks' keep-out (1,253 µm), and the
ring registers settled at x = 1,672 µm. The north edge keeps its order, ring
group first, so both cannot have their places: a ring group over the ring
registers puts ``pix_clk`` 566 µm east of its sinks, and with it the tree's
root, which gave 0.244 ns of clock skew against the 0.2 ns limit and a
largest insertion of 1.758 ns. The ring paths have 16 ns budgets in a 40 ns
period and the crossings a full ``pix_clk`` period, so the ring group stands
at the window's west end as on the 2.2:1 block, with the ring slice's region
under it, and ``pix_clk`` takes the first place after it that keeps a free
position beside ``pix_rst_n``, 202 µm from its sinks' mean. The plan is
frozen in ``flow/pin_plan_ar15.csv`` and given to the chip team in the
integration notes.

Power grid and spares
~~~~~~~~~~~~~~~~~~~~~

The grid is the 2.2:1 block's design. Its pitches are set by the SRAM
supply pins and the straps' routing share, neither of which depends on the
outline (Metal4 50 µm, Metal5 52.92 µm, TopMetal1 100 µm). Metal4 and
TopMetal1 count from the core's west edge, where both outlines have their
stacks, so every SRAM meets the same straps (offsets 24 and 20 µm). The
Metal5 pairs count from the north edge, with the last pair flush with the
core's top, which gives an offset of (H − 4.88) mod 52.92 µm for a core
height H: 2.68 µm on the 2.2:1 core and 51.82 µm on the derivative's. The
rows below the lowest pair reach Metal5 through the Metal4 straps 50 µm
apart, which drops well under a millivolt.

The spare grid follows section Spare cells, Grid, on the derivative's free
rectangles:

=============== ==================== =============== =========================== ========
rectangle       size (µm)            rows            pitch along the row (µm)    points
=============== ==================== =============== =========================== ========
west column     60.16 x 1,168.02     1, upright      194.7                       6
lane 1 channel  1,182.99 x 120.00    1               169.0                       7
centre band     1,182.99 x 300.14    2, staggered    169.0                       15
lane 0 channel  1,182.99 x 120.00    1               169.0                       7
east region     504.05 x 1,168.02    8, staggered    252.0                       20
total                                                                            55
=============== ==================== =============== =========================== ========

One point of the east region reaches no cell of the design in the layout and
gets no group, so the derivative has 54 groups. The placed-instance ceiling
without the spares stays at 32,076, since the netlist is the same, and with
the spares it is 32,076 + 55 x 22 = 33,286.

Timing
~~~~~~

From release 1.9 on each level's flow takes the constraints of its own
grades. The derivative's flow times it at 140 MHz (``constraints/flow_140.sdc``,
which sets the period and takes the rest from the block's constraints, so
the crossing and reset bounds follow the period), and its repairs aim at
+1.00 ns after the tree and +1.05 ns on the routes, 0.10 and 0.15 ns above
its target of +0.90 ns, as the 2.2:1 block's aims stand above its own at
175 MHz. The derivative lays out the RTL's netlist, synthesized at
175 MHz, and repairs hold in a round of its own after the routed repair,
timed on the open extractor's parasitics of the routes, which sign-off uses
(run record 041). The 2.2:1 block lays out release 1.9's netlist with
release 1.9's settings and takes the change of release 1.9.1 as an ECO
(section Backgrounds ECO).
In release 1.8 the derivative's flow shared the 175 MHz constraints and
aimed at −0.43 and −0.38 ns for the same target. On release 1.8's netlist
the flow at its own grade came to +1.02 ns at global route with 435 fewer
instances than those aims gave (31,770 against 32,239), the old aims having
held the layout about 0.5 ns above its target. Sign-off times the
derivative at 140 MHz with the 2.2:1 block's functional and shift
constraints.

Each level's floorplan and spare checks take their bounds from the level:
an aspect of 1.45 to 1.55 and the stacks' east edge at most 0.72 of the core
width for the derivative (2.0 to 2.6 and 0.6 for the 2.2:1 block), its die
and its 55 grid points. Each was seen to fail on the other level's values,
and those runs stand as sign-off faults.

Spare cells
-----------

Release 1.6 places spare cells for metal-only changes. Once the chip's base
layers are made, a late fix can only change the metal and via masks, so the
layout must already hold the gates and flops that such a fix would use. The
spares sit in groups of one fixed mix, spread so that every cell of the
design has a group within 150 µm (Manhattan), and each group is wired so
that none of its cells does anything until a change connects it.

A metal-only change may alter the signal shapes on Metal1 to Metal5 and
Via1 to Via4. The base layers are all layers up to and including Cont
(wells, active, poly, implants and contacts). The whole supply grid stays as
it is: the Metal1 rails, the Metal4 and Metal5 straps, the via stacks
between them, TopVia1 and TopMetal1. A change therefore cuts a spare's tie
connection on Metal1 or Via1, routes its inputs from the design's nets and
its output to the loads, and leaves the unused spares tied.

Group mix
~~~~~~~~~

The mix follows the fixes that this design's control and datapath logic
would need. The cells are the ones the design already uses most, at drive 2
where a new wire of up to 150 µm may hang on the output.

========================= ===== ===============================================================
cell                      count reason
========================= ===== ===============================================================
``sg13g2_sdfrbpq_1``      2     the design's own flop (4,297 of the 4,397 flops, the rest at
                                drive 2): a missed pipeline stage, a state bit or a delayed
                                enable
``sg13g2_nand2_2``        2     any small function, and gating a condition
``sg13g2_nor2_2``         2     the same in the other polarity
``sg13g2_inv_2``          2     polarity of an enable, a select or a reset
``sg13g2_mux2_2``         1     a select fix, such as a forwarding or configuration choice
``sg13g2_xor2_1``         1     compare and parity terms (bin match, counters)
``sg13g2_xnor2_1``        1     equality terms
``sg13g2_a21oi_2``        1     an and-or term of the control decode
``sg13g2_o21ai_1``        1     an or-and term, one of the design's most used cells
``sg13g2_buf_4``          1     the clock tree's leaf cell: a new leaf for a spare flop on a
                                trunk net, or a buffer for a long new wire
``sg13g2_buf_2``          1     the group's reset tap, which is not a spare (below)
``sg13g2_tielo``          4     32 tied-low inputs, eight a tie
``sg13g2_tiehi``          1     the two flops' ``RESET_B``
========================= ===== ===============================================================

A group holds 19 spare cells with their ties and a reset tap, 20 cells and
315.7 µm². Every input of a spare is tied: a flop's ``D``, ``SCD``, ``SCE``
and ``CLK`` low and its ``RESET_B`` high, so a spare flop is never clocked
or reset, keeps its power-up value and drives nothing, joins no scan chain,
and the tree builder, the clock power and the chains do not change. Every
output is open. A tie drives at most eight pins, the kit's fanout limit, and
its net is kept from the repair, which would otherwise split it into a tie a
pin (run record 022, trials d to g).

A spare flop takes its clock from an ungated ``pix_clk`` trunk net with a
free pin, through the group's ``buf_4`` as a new leaf, and its reset from
the group's reset tap. The pixel reset nets reach only the registers that
have a reset, so without the taps 13 of the 59 groups, in the datapath of
the channels and the west column, had no reset net with a free pin within
150 µm (run record 027). Each group therefore holds a reset tap, the one
cell of the group whose input is connected: it hangs on the pixel reset
network behind the reset multiplexer, and the repair builds the buffers that
feed the taps (15 in the release 1.6 layout), which count with the spares.
Its output is open, so a later change finds a reset driver with eight free
pins inside the group. The reset does not toggle in operation, so the taps
cost no power.

The clock is not tapped in the same way: a tap on a trunk net toggles at the
clock rate and hangs a long branch on the tree. Seven such taps, one for
each group without a trunk net within reach, took the clock skew to 0.202 ns
and the 140 MHz clock network to 6.999 mW (run record 027, trial e), against
0.2 ns and 7.0 mW. Four groups in stretches of the die without registers
therefore have no ungated trunk net with a free pin within 150 µm, and that
item stays open (``signoff/pending``).

Grid
~~~~

The groups stand on staggered rows over the free standard-cell area. The
core less the SRAM keep-outs (the halos included) falls into five
rectangles: the west column between the core edge and the stacks, the two
channels, the centre band and the east block. Each is covered on its own,
with the groups laid for a reach of 145 µm, which leaves 5 µm for the
legalization of a group's cells.

A single row of groups along the middle of a band of width ``w`` reaches
every point of it if the groups stand at most ``2 (145 − w / 2)`` apart.
A wider area takes ``m`` staggered rows at a pitch of ``2a`` along the row,
odd rows offset by ``a``. The inside is then reached if the rows are at most
``2 × 145 − a`` apart and the outer rows stand at most ``145 − a`` from the
edge, which gives ``a ≤ (2 × 145 m − h) / (m + 1)`` for an area of height
``h``, and the row count with the fewest groups is taken.

=============== ==================== =============== =========================== ========
rectangle       size (µm)            rows            pitch along the row (µm)    groups
=============== ==================== =============== =========================== ========
west column     60.16 x 1,013.04     1, upright      202.6                       5
lane 1 channel  1,182.99 x 120.00    1               169.0                       7
centre band     1,182.99 x 145.16    1               131.4                       9
lane 0 channel  1,182.99 x 120.00    1               169.0                       7
east block      977.81 x 1,013.04    7, staggered    244.5, rows 161.3 apart     31
total                                                                            59
=============== ==================== =============== =========================== ========

At about 25% standard-cell density the global placement leaves parts of the
east block's edges empty, so a grid point whose reach holds no cell of the
design gets no group. In the release 1.6 layout two points on the south edge
and two in the north-east corner are empty, which leaves 55 groups and
1,100 spare cells, 3.1% of the standard-cell area against at most 4%. The
spare count of the full grid is 59 points at 20 cells and at most two tap
feeders a point, 1,298, so the placed-instance goal of both configurations
is 32,076 plus 1,298, at most 33,374.

Insertion
~~~~~~~~~

The flow adds the groups after global placement and the scan stitch, at the
start of the repair before detailed placement (``flow/spare_cells.tcl``).
Each group's cells are put on legal sites in three rows around its grid
point, inside the point's rectangle and clear of the port registers that are
already held at the pins, and the group is held in place from then on, so
that detailed placement moves the design's cells around it. Release 1.6 left
the groups to the legalizer, and on the folded RTL's first layout a group at
the lane 1 flag pins spread over 64 µm (run record 033). The spares have no
nets but their ties, so holding them costs no wire. The logic cells, ties
and taps are also kept from the repair, and the tie nets kept. The spare
flops are not kept from the repair, because the tree builder stops on a
register kept so.

A grid point without cells in its reach gets no group, but a later repair can
still put a buffer there. On the same layout a scan-enable inverter landed
232 µm from the nearest group in the north-east corner. Every stretch of a
row that lies beyond 145 µm of all kept grid points is therefore blocked for
placement once the groups are in, so every later cell stays within reach.
Spare cells are
named ``spare_NN_CELL`` with ``NN`` the group, for example ``spare_07_mux``
or ``spare_07_flop1``, so that a later change and its ``[frozen]`` table
find them.

``make spare-check`` reads the final DEF and checks the groups against this
section: the mix and names, every input on a tie of its own group with the
right value, every reset tap on the pixel reset network, at most eight pins
on a tie, every output open, every cell of the design within 150 µm of a
group's outline, every group within 60 by 40 µm, the spares' share of the
standard-cell area, a reset driver with a free pin within 150 µm of every
group, and the placed instances against 32,076 without the spares and the
tap feeders and 33,374 with them.
It also prints the worst distance from a design cell to the nearest spare of
each kind in the mix, which is not a target. It was seen to fail on a tie
net given a ninth pin, which is one of the sign-off faults, on a spare
output joined to a net and on an open spare input. ``make
spare-clock-check`` checks the clock item alone, an ungated trunk net with a
free pin within 150 µm of every group, measured to the net's wiring or pins.

Test-control timing
-------------------

``scan_en`` and ``scan_mode`` come from the chip's tester. Functional mode
holds both at 0, as the chip does in operation, so the scan multiplexers and
the clock gates' test enables stay on their functional inputs and the resets
pass through their synchronizers. Shift mode leaves both free, so that
sign-off times a change of either at the 40 ns test clock, from the port to
every scan enable, clock-gate test enable and reset pin it reaches, with
``scan_mode`` into the reset pins as a recovery and removal check. With
``scan_en`` free the shift mode times capture too, the functional paths
between registers at 40 ns.

Each test control has a budget on both clocks: 3.2 ns after the mean
``pix_clk`` arrival, the pixel side's, at ``pix_clk`` flops, and 16 ns after
the mean ``ring_clk`` arrival, the ring's, at ring flops. The two clocks are
asynchronous, so a change on one clock's budget cannot be timed against the
other clock's flops. Sign-off still needs a bound on every path between the
clocks, and a false path there fails its check, so the shift constraints
bound every path from a test control at one test period, 40 ns with clock
latency ignored. The tester changes a test control at most once a test
cycle, and the change must settle at every flop within that cycle.

The layout flow leaves the test controls' setup paths out, as release 1.5
did. At 5.714 ns they read up to 2.6 ns short and drew thousands of repair
buffers, and a bound of 40 ns in the flow gave another netlist whose clock
network went over both clock power targets (run record 022, trial q).
Sign-off's shift mode now times those paths where they apply, so this is no
longer an untimed exception inside one clock. The flow keeps their hold
paths, so the repair pads the shift paths.

The reset pins stay asynchronous inputs in every mode. They are bounded at
one functional period (7.142 ns in shift) from the pin to every flop of
their domain, with no removal check. The reset bypass gets its own crossing
entry for shift mode: with ``scan_mode`` at 1 the reset pins reach every
reset of their domain without the synchronizers, so the tester must change
them only with the clocks stopped, a rule that the integration notes give.
Capture across a reset is not simulated by the testbench, which is locked in
this release.

ECO 1
-----

Release 1.3 added the flag counts as the block's first functional ECO, made
on release 1.2's routed database by layout steps of its own, with the RTL
and testbench changes as patches (run record 015). Release 1.4 takes the
patched RTL and testbench into ``rtl/`` and ``tb/`` unchanged, so main now
builds the whole layout with the flag counts from synthesis on, and the
ECO's scripts, patches and configuration stay in release 1.3's commit.


ECO 2
-----

Release 1.7 added the clear-on-read pixel status (section Status and the
interface description) as a metal-only change on release 1.6's routed
layout. Its RTL and testbench changes were patches, and the logic was built
by hand from 34 spares, so only the masks of Metal1 to Metal5 and Via1 to
Via4 changed. Release 1.7's commit keeps the patches and the layout steps,
and its specification lists the gates and the spares that they used.
Release 1.8 carries the change in ``rtl/`` and builds it
from synthesis on, with the function of release 1.7 and two changes in the
logic.

The first is a decode flop in the ring slice. ``rb_index_status`` is loaded
with ``rb_index_held``, at the same ``ring_clk`` edges, with the value
(new index == 0x66), and the ring reset clears both. The pixel side's clear
is now

``status_clear = capture && !ring_in_reset && rb_index_status``

so the status depends on one ring-domain register, where release 1.7
compared all eight bits of ``rb_index_held`` with 0x66. The flop has no
synchronizer of its own. It crosses as ``rb_index_held`` does, and the pixel
side reads it only in the capture cycle, which the synchronized request
toggle qualifies. A synchronizer would be wrong here. Its pixel-side copy
would stay set after ``ring_rst_n`` falls and clear the status when item
0x00 is captured.

===================== ============ ===== ======================================= ==================================
register              clock        reset loads                                   used by
===================== ============ ===== ======================================= ==================================
``rb_index_status``   ``ring_clk`` 0     (index == 0x66) at every load of        the status clear on the pixel
                                         ``rb_index_held``, from the same index  side, in the capture cycle
===================== ============ ===== ======================================= ==================================

A ring reset clears the eight bits of ``rb_index_held`` at slightly
different times, and in release 1.7 an index such as 0x67 could pass
through 0x66 on its way to 0. A capture at that moment, during another
item's read-back, cleared the status and lost its events. Now the decode
flop is 0 during every other item's read-back and the reset can only clear
it, so no capture of another item clears the status. During a
``pixel_status`` read-back the flop falls once, and a capture at that
moment clears the bits or keeps them, with the answer lost either way.

The second change drops a redundant term. The refused ``rb_index`` write
compared both ``rb_index_held`` and ``rb_index`` with 0x66 while busy.
While busy, a held 0x66 means ``rb_index`` is 0x66 as well, since every
write in that time is refused, so only the ``rb_index`` compare is left.
A formal proof shows the ring slice equal to release 1.7's at every output
in every cycle from reset (``make refusal-proof``).


Backgrounds ECO
---------------

Release 1.9.1 made the self-test controller copy the backgrounds into
``requested_backgrounds`` at the capture that moves it from idle or done to
waiting, and the commit take them from that copy (section Memory self-test).
Release 1.9.2 carries that change onto release 1.9's routed 2.2:1 layout,
whose tree, spare reach and instance count a new layout had made worse (run
record 043). The base is rebuilt from release 1.9's RTL, which
``eco/base_rtl.patch`` makes from ``rtl/``, with the flow settings that the
2.2:1 outline description gives, and ``eco/backgrounds.tcl`` lays the change
into its routed database before fill. The derivative is laid out from the RTL
as it stands.

In release 1.9's netlist each ring register bit reaches the commit's logic
for ``remaining`` and ``backgrounds`` through a buffer chain of its own from
the ring slice. The ring register resets to 1, so its flop holds the
complement, and the logic takes bit 0 inverted and bits 1 to 5 true. The ECO
moves the logic's pins from each chain to the new register and lets the
chain feed the register's load multiplexer.

=========================== ======= ===================================================
cell                        count   use
=========================== ======= ===================================================
``sg13g2_sdfrbpq_1``        6       ``requested_backgrounds[5:0]``, on leaves of the
                                    controller's gated clock, on its reset, and in scan
                                    chain 0 in front of ``was_done``
``sg13g2_mux2_1``           6       load at the enable, hold otherwise
``sg13g2_xor2_1``           1       the request toggle against ``toggle_seen``
``sg13g2_xnor2_1``          1       state idle or done
``sg13g2_and3_1``           1       the enable, with the ring-running synchronizer
``sg13g2_inv_1``            2       bit 0 into the register and out to the commit's logic
=========================== ======= ===================================================

No cell of the base moves, and the six registers are the clock tree's only
new sinks, which the sign-off's ``[frozen]`` table of both grades holds.
