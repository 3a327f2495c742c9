Kasungu-ATE interface
=====================

This is what the block shows at its ports and ring registers, stated fully
enough to verify from. The behaviour behind it is in the specification
(``doc/plan.rst``).

Ports
-----

====================================== ===== ===== ======== ===========================================================
port                                   dir   width clock    use
====================================== ===== ===== ======== ===========================================================
``pix_clk``                            in    1              pixel clock, 140 MHz or 175 MHz by speed grade
``ring_clk``                           in    1              ring clock, 25 MHz, asynchronous
``pix_rst_n``                          in    1     async    pixel-side reset, active low
``ring_rst_n``                         in    1     async    ring-side reset, active low
``pixel0_tvalid``, ``pixel1_tvalid``   in    1     pix_clk  beat valid; there is no ``tready``
``pixel0_tdata``, ``pixel1_tdata``     in    25    pix_clk  ``{segment[3:0], difference[10:0], gray[9:0]}``
``pixel0_tuser``, ``pixel1_tuser``     in    1     pix_clk  first beat of a frame
``pixel0_tlast``, ``pixel1_tlast``     in    1     pix_clk  last beat of a line
``flag0_tvalid``, ``flag1_tvalid``     out   1     pix_clk  the input beat's valid, 8 cycles later
``flag0_tdata``, ``flag1_tdata``       out   17    pix_clk  ``{flag, margin[15:0]}``, margin signed
``flag0_tuser``, ``flag1_tuser``       out   1     pix_clk  the input beat's ``tuser``
``flag0_tlast``, ``flag1_tlast``       out   1     pix_clk  the input beat's ``tlast``
``ring_in_valid``                      in    1     ring_clk word valid
``ring_in_first``                      in    1     ring_clk first word of a packet
``ring_in_data``                       in    16    ring_clk word
``ring_out_valid``                     out   1     ring_clk word valid
``ring_out_first``                     out   1     ring_clk first word of a packet
``ring_out_data``                      out   16    ring_clk word
``scan_en``                            in    1              shift enable, also the clock gates' test enable
``scan_mode``                          in    1              test mode: reset synchronizers bypassed
``scan_in``                            in    8              chain inputs (7 is the ``ring_clk`` chain)
``scan_out``                           out   8              chain outputs
====================================== ===== ===== ======== ===========================================================

Every input is registered before any logic, and every output comes from a
flop. Flag outputs follow their input beat by exactly 8 ``pix_clk`` cycles,
and ``flagN_tvalid`` is low in every other cycle. ``flagN_tuser`` and
``flagN_tlast`` are low in every cycle in which ``flagN_tvalid`` is low.
``flagN_tdata`` is undefined while ``flagN_tvalid`` is low, as AXI4-Stream
allows, and the defect-merge block takes it only with a beat. It can change
only at a ``pix_clk`` edge *k* for which ``pixelN_tvalid`` was taken high at
one of the edges *k* - 8 to *k* - 2, and it keeps its value at every other
edge, because the lane's clock gate is open only while a beat is in the lane.
For example, a lone lane 0 beat taken at edge 100 is on the flag outputs from
edge 107 to edge 108, and ``flag0_tdata`` can change at edges 102 to 108 only.

While ``pix_rst_n`` is low, and for the two cycles of its synchronizer after
it rises, no beat is taken and the flag valids are low. The SRAMs are then
cleared, and a ``tuser`` beat opens a frame only when it is taken at the
258th ``pix_clk`` edge after ``pix_rst_n`` rises or later (the 256th with
``scan_mode`` at 1). Beats taken before that belong to no frame. With ``scan_mode`` at
1 the reset synchronizers are bypassed, so a beat is taken in the first cycle
after ``pix_rst_n`` rises, and a ring word in the first ``ring_clk`` cycle
after ``ring_rst_n`` rises. ``flagN_tdata`` has no reset, and the reset holds
the clock gates open. ``flagN_tdata`` can therefore change at every edge while
``pix_rst_n`` is low and at the first three edges after it rises, the third
of which is the first that can take a beat. With ``scan_mode`` at 1 this
holds for the first edge after the rise only. The rule above holds only with
``scan_en`` low, because ``scan_en`` opens every clock gate.

Ring packets
------------

A packet is three words: a header with ``ring_in_first`` set, then two data
words. Words of a packet may be separated by cycles without ``valid``. A word
with ``first`` set always starts a new packet. A data word that arrives
outside a packet is forwarded unchanged and sets status bit
``malformed_packet``.

======= ================ ==============================================================
bits    field            meaning
======= ================ ==============================================================
15      write            1 for a write, 0 for a read
14      response         set by the node that served the packet
13      error            set by that node when the access failed
12:8    hop              hops to go; the node that sees 0 serves the packet
7:0     address          register address
======= ================ ==============================================================

The second word is ``data[31:16]`` and the third ``data[15:0]``.

The slice forwards every word two ``ring_clk`` cycles after it arrives, with
``valid`` and ``first`` unchanged. A word taken at ``ring_clk`` edge *t* is
on the outputs from edge *t* + 1, and a read takes the register's value as
it stands after edge *t*. For a request (``response`` clear):

* with ``hop`` not 0, the header leaves with ``hop - 1`` and the data words
  unchanged,
* with ``hop`` 0, the slice serves it. The header leaves with ``response``
  set, ``hop`` 0 and ``error`` as below, and clear otherwise, so an
  ``error`` bit that a request brings is not kept. A read replaces the data
  words with the register's value, taken when the header arrives. A write
  takes its data when the third word arrives and forwards the data words
  unchanged.

A response (``response`` set) is forwarded unchanged. An access to an
address not in the table, a write to a read-only register, a read-back
index write while the pixel side is in reset, or (release 1.7 on) a
read-back index write while a read-back of ``pixel_status`` is busy, gets
``error`` set and changes nothing; a read that fails returns 0.

While ``ring_rst_n`` is low, and for the two cycles of its synchronizer after
it rises, no word is taken and all three ring outputs are 0.

The ring side learns that the pixel side runs through a synchronizer that a
ring reset also clears, one cycle behind the ring side's own release. In the
first cycle in which words are taken again, the pixel side therefore still
counts as in reset: a read-back index write whose header arrives in that
cycle gets ``error`` and sets ``access_error``, and ``pixel_reset_seen``
stays 0. A header one cycle later is taken. The host repeats a refused
write.

The ring outputs are defined in every cycle. A word is ``ring_in_valid``,
``ring_in_first`` and ``ring_in_data`` together, valid or not. Every word that
arrives while the slice is out of reset leaves two ``ring_clk`` cycles later,
and only a valid word's data is ever changed, as above. So between packets
``ring_out_first`` and ``ring_out_data`` repeat the input of two cycles
earlier, and the chip's next node sees exactly what this node received. In
the two output cycles that follow words that arrived during reset, all three
outputs are 0.

Registers
---------

======== ================ ====== ======= ===============================================================
address  name             access reset   content
======== ================ ====== ======= ===============================================================
0x00     ``identity``     r      --      ``{16'h4B41, 8'(SEGMENTS), 8'h03}``; bits 7:0 are the revision
0x01     ``k2``           rw     0x0900  k², unsigned, 8 fraction bits (bits 15:0)
0x02     ``ratio``        rw     0x2000  rejection ratio, unsigned, 12 fraction bits (bits 15:0)
0x03     ``min_count``    rw     16      minimum merged count for a bin to take part (bits 15:0)
0x04     ``probe_bin``    rw     0       bin whose merged count and sum are kept (bits 7:0); a bin at or
                                         above ``SEGMENTS`` x 16 reads count and sum 0
0x05     ``rb_index``     rw     0       read-back item (bits 7:0); a write starts a read-back
0x06     ``rb_data``      r      0       the item read back
0x07     ``rb_status``    r      0       bit 0 ``ready``, bit 1 ``error``, bit 2 ``busy``
0x08     ``ring_status``  r/w1c  0       sticky ring-side status, a write of 1 clears a bit
0x09     ``memory_test``  rw     0x003F  bits 5:0 ``backgrounds``; bit 8 ``start``, a write of 1 starts
                                         a memory self-test and the bit reads 0 (release 1.9 on)
======== ================ ====== ======= ===============================================================

The revision in ``identity`` bits 7:0 is 0x03 from release 1.9 on, 0x02 in
releases 1.7 and 1.8 and 0x01 in releases 1.0 to 1.6, so the host can tell
whether a die clears ``pixel_status`` on a read and whether it has the memory
self-test. In releases before 1.9 address 0x09 answers ``error`` like any
address that is not listed.

Only the listed bits of a register are kept; other bits read as 0. A write
of k², ratio, minimum count or probe bin is sent to the pixel side, where the
next fit to start uses it. A fit that has already started keeps the values it
sampled.

The ring side toggles its request at the ``ring_clk`` edge after the one that
takes the write's third word. Counting ``pix_clk`` edges strictly after that
toggle edge, the pixel side captures the written value at the third edge and
applies it at the sixth. A fit samples its configuration at the second
``pix_clk`` edge after the edge that takes the frame's last beat (when the
engine is idle), and it takes the value held before that edge. A fit that
samples at the seventh edge or later therefore uses the new value. The pixel
side sees a ring reset at the third ``pix_clk`` edge after ``ring_rst_n``
falls, when its configuration returns to the defaults, so a fit that samples
at the fourth edge after the fall or later uses the defaults. If the reset
edge comes after the capture and no later than the apply, the capture is
dropped. A fit therefore uses the configuration from before the write, the
written one, or the defaults, never a mix of them.

``ring_status`` bits: 0 ``pixel_reset_seen`` (the pixel side was in reset),
1 ``readback_error`` (a read-back finished with ``error``), 2
``malformed_packet``, 3 ``access_error`` (a request got ``error``). An event
in the cycle of a write that clears its bit leaves the bit set. After a ring
reset, ``pixel_reset_seen`` is set only if the pixel side is still in reset
in the second cycle in which words are taken, so a pixel reset that ends
while the ring side is still in reset leaves it 0.

Read-back
---------

A write of ``rb_index`` (while the pixel side is out of reset) clears
``ready`` and ``error``, sets ``busy``, and asks the pixel side for the item.
When it returns, ``rb_data`` holds it, ``ready`` is set and ``busy`` clears.
The round trip takes at most 24 ``ring_clk`` cycles. The ring side toggles
its request at the ``ring_clk`` edge after the one that takes the write's third
word, and the pixel side captures the item at the third ``pix_clk`` edge
strictly after that toggle edge, as for a configuration write. While the fold
writes the next set, the capture waits until the first edge after it ends. If the pixel side is reset
while ``busy`` is set, the read-back ends with ``ready`` and ``error`` set and
``rb_data`` 0. A write of ``rb_index`` while ``busy`` is set restarts the
read-back with the new index. The older answer is discarded when it arrives
and the new request is sent then, so a restarted read-back can take two
round trips. A read-back of ``pixel_status`` is the exception from release
1.7 on: its capture clears the bits it returns, so it is never restarted.
It is busy from the write of 0x66 that starts it, or that restarts another
item's read-back, until ``ready`` is set. An ``rb_index`` write in that time
gets ``error`` and is not taken. ``rb_index`` keeps its value,
``ring_status`` bit ``access_error`` is set, and the read-back goes on and
returns the item. The check is made when the write's header arrives: the
write is refused if a read of ``rb_status`` in that cycle would still show
``busy``, which includes the cycle in which the answer is copied.

============= ==================== ================================================================
item          name                 content
============= ==================== ================================================================
0x00 + s      ``coef_a[s]``        ``a`` of segment ``s`` in the next set, sign-extended to 32 bits
0x20 + s      ``coef_b[s]``        ``b`` of segment ``s`` in the next set, sign-extended
0x40 + s      ``passes[s]``        pass count of segment ``s`` in the last fit (0 to 4)
0x60          ``probe_count``      merged count of the probe bin in the last fit
0x61          ``probe_sum_low``    merged sum of the probe bin, bits 31:0
0x62          ``probe_sum_high``   merged sum of the probe bin, bit 32 (bit 0 of the item)
0x63          ``fit_sequence``     fits completed since ``pix_rst_n``, 32 bits, wrapping
0x64          ``fit_cycles_last``  fit time of the last fit, ``pix_clk`` cycles
0x65          ``fit_cycles_max``   largest fit time since ``pix_rst_n``
0x66          ``pixel_status``     the pixel-side status bits of the specification, bits 6:0;
                                   a read clears the bits it returns (release 1.7 on)
0x67          ``flag_count[0]``    flagged beats of lane 0 in the last complete frame, 16 bits,
                                   saturating at 0xFFFF, zero-extended (release 1.3 on)
0x68          ``flag_count[1]``    the same for lane 1 (release 1.3 on)
0x69          ``frame_sequence``   complete frames since ``pix_rst_n``, 32 bits, wrapping
                                   (release 1.3 on)
0x6A          ``test_status``      state, result and fail bits of the memory self-test
                                   (release 1.9 on, section Memory self-test)
0x6B          ``test_failure``     the self-test's first failure (release 1.9 on)
============= ==================== ================================================================

``s`` runs from 0 to ``SEGMENTS - 1``. Any other item returns 0 with
``error`` set. The next set is the most recent fit's set, which becomes
active at the frame start given in the specification.

The probe count, probe sum, pass counts and fit times change in the one
cycle of *coefficients ready*, together with ``fit_sequence``. The fold writes
the next set in the cycles just before, and read-back answers wait while it
does, so a read-back sees all of these items change at once. A
reader that clears ``ring_status`` bit ``pixel_reset_seen``, reads
``fit_sequence``, then the items, then ``fit_sequence`` again, and finds it
unchanged and the bit still clear has read items of one fit. The bit is
needed because a pixel reset starts ``fit_sequence`` again from 0.

Pixel status
~~~~~~~~~~~~

The pixel-side status bits are listed in the specification's section Status.
A bit is set at the ``pix_clk`` edge that registers its event. For
``bad_segment``, ``lane_misaligned`` and ``outside_frame`` that is the edge
after the one that takes the beat. From release 1.7 on a bit stays set until
a read-back of ``pixel_status`` returns it or ``pix_rst_n`` clears it. In releases 1.0 to 1.6 only ``pix_rst_n`` clears
the bits.

The capture edge *E* of a ``pixel_status`` read-back is the edge at which
the holding register takes the item, the same edge as for every other item.
At *E* the item takes the bits as they were before the edge, and the status
keeps only the bits that are set at *E* itself. So an event at an edge before
*E* is returned by this read, and an event at *E* or later by the next one.
For example, a beat with a bad segment taken at edge 499 sets
``bad_segment`` at edge 500. A capture at edge 520 returns the bit, and the
bit is clear from edge 520 on. Had the beat been taken at edge 519, the bit
would be set at edge 520, so this read would return 0 and the next one 1. Every event is returned by exactly one completed read of
``pixel_status``, except those cleared by a pixel reset and those lost with
a ring reset (below). A bit that is set again before it is read is returned
once. Reading any other item never changes the status.

A read returns the bits when its answer is copied into ``rb_data``, where
they stay until the next read-back's answer replaces them or a ring reset
clears them, so the host reads ``rb_data`` before it starts another
read-back. A capture waits while the fold writes the next set, and the
clear waits with it: it happens at the delayed capture edge, and events
during the wait are returned by that read.

``pix_rst_n`` clears the bits at once, as before. A read-back that the ring
side still sees as busy when it sees the pixel reset ends with ``ready`` and
``error`` set and ``rb_data`` 0. If ``pix_rst_n`` falls after the
``ring_clk`` edge at which the first flop of the ring side's synchronizer
takes the answer toggle, the answer is copied two ``ring_clk`` edges later
and the read completes with the captured bits. Either
way no event is returned twice, and the events that the reset cleared are
lost. A ring reset during a ``pixel_status`` read-back loses the answer, as
for every item. A capture before ``ring_rst_n`` falls has cleared the bits
it took, and they are lost with the answer. After the fall, the index has
returned to 0, so a capture before the pixel side sees the reset (at the
third ``pix_clk`` edge after the fall) takes item 0x00 and clears nothing.
A capture edge that meets the fall itself either clears the bits, which are
then lost with the answer, or leaves them set for the next read.

The clear depends on a single ring-side bit, which is set while the index
last sent to the pixel side is 0x66 and which the ring reset clears with
the index. During the read-back of any other item that bit is 0, so a ring
reset then never clears the status, however the eight index bits reach 0.
In release 1.7 the clear compared the index itself, and a capture edge that
met the reset's clear of another item's index could see 0x66 for a moment
and clear the status.

Flag counts
~~~~~~~~~~~

Items 0x67 to 0x69 exist from release 1.3 on. In releases 1.0 to 1.2 they
return 0 with ``error`` set, like every item above 0x66.

A beat of lane *N* counts in ``flag_count[N]`` when it leaves on the flag
ports with ``flagN_tvalid`` and the flag bit (``flagN_tdata[16]``) both 1, and
it belongs to a frame as the specification's section Frames defines it. Lane
1's beats belong by the same rule as there: a lane 1 beat in a cycle with a
lane 0 beat belongs exactly when the lane 0 beat does, and one in a cycle
without a lane 0 beat belongs when a frame is open. Beats outside a frame
are not counted, and neither is a beat with an out-of-range segment, whose
flag is always 0. The line length does not matter. A frame of 32 lines of
4,096 beats, every beat flagged, ends with ``flag_count[N]`` = 0xFFFF.

A count starts at the beat that opens a frame (the ``tuser`` beat) and is
published at the frame end. At the *frame end*, ``flag_count[0]``,
``flag_count[1]`` and ``frame_sequence`` change together, at the first
``pix_clk`` edge after the edge that puts the frame's last beat on the flag
ports. Counted from the pixel inputs, that is the eighth edge after the edge
that takes the last beat. For example, if the last beat of a frame is taken
at edge 1,000, it is on the flag ports from edge 1,007, and the three items
change at edge 1,008. A read-back whose item is captured at that edge
returns the values from before the change, and one captured at a later edge
returns the new values. A reader that clears ``pixel_reset_seen``,
reads ``frame_sequence``, then the counts, then ``frame_sequence`` again, and
finds it unchanged and the bit still clear has read counts of one frame.

A frame that is cut short by a new ``tuser`` beat has no frame end. Its
counts are dropped, the new frame's counts start at its ``tuser`` beat, and
nothing changes in the three items. ``pix_rst_n`` clears all three and drops
the counts of an open frame. A ring reset leaves them as they are. The
counting does not depend on the fit engine, so a frame that ends while the
engine is busy (``overrun``) is counted and published like any other.

Memory self-test
----------------

From release 1.9 on the block can test its eight SRAMs through their own test
ports. The host starts a run with a ring write of ``memory_test`` and follows
it through the read-back items ``test_status`` and ``test_failure``. A run
tests all eight macros in parallel with March C- over the data backgrounds
selected in ``memory_test`` bits 5:0, and it ends with every word of every
macro zero. The algorithm and the faults that it finds are in the
specification, section Memory self-test.

A write of ``memory_test`` stores bits 5:0 and, when bit 8 is 1, asks the
pixel side for a run with those backgrounds. Bit 8 is not stored and reads 0.
The request crosses like a configuration write: the ring side toggles its
request at the ``ring_clk`` edge after the one that takes the write's third
word, and the pixel side captures the request, with the backgrounds, at the
third ``pix_clk`` edge strictly after that toggle edge. We call that edge *C*.
A write while the pixel side is in reset gets ``error``, sets
``access_error`` and changes nothing, as for ``rb_index``. ``memory_test``
is not part of the configuration that the ring side sends again after a
pixel reset, so a reset never starts a run. A ring reset returns bits 5:0 to
0x3F. One whose ``ring_rst_n`` falls before edge *C* drops the request,
and the state then reads as it did before the request. One that falls in the
cycle after *C* can do either, since the reset passes a synchronizer, and
one that falls after edge *C* + 1 does not stop or change the request or the
run.

========== ==================================================================
background word written by ``w0``, in a 256 x 32 macro (a 256 x 16 macro
           takes bits 15:0)
========== ==================================================================
0          0x0000_0000
1          0x5555_5555
2          0x3333_3333
3          0x0F0F_0F0F
4          0x00FF_00FF
5          0x0000_FFFF
========== ==================================================================

The macros are numbered as follows in the items below.

====== ===========================
macro  instance
====== ===========================
0      ``u_lane0_count_bank0``
1      ``u_lane0_count_bank1``
2      ``u_lane0_sum_bank0``
3      ``u_lane0_sum_bank1``
4      ``u_lane1_count_bank0``
5      ``u_lane1_count_bank1``
6      ``u_lane1_sum_bank0``
7      ``u_lane1_sum_bank1``
====== ===========================

States and edges
~~~~~~~~~~~~~~~~

``test_status`` bits 1:0 give the state: 0 idle, 1 waiting, 2 running,
3 done. A pixel reset returns the state to idle and clears every result.

* At *C*, a request in the idle or done state moves the state to waiting.
  A request that is captured while the state is waiting or running is
  ignored, so no run is ever restarted or started twice. The state before
  edge *C* decides, so a request captured at *D* is ignored.
* The request is committed at edge *C* + 3, which clears ``pass``,
  ``fail``, the fail bits and ``test_failure``, and the run takes the
  backgrounds captured at *C*. A ring reset that the pixel side sees at
  *C* + 1, *C* + 2 or *C* + 3 drops the request instead and returns the state to idle or done, as it was, with
  the results kept. The ring reset clears the request toggle, which can look
  like a new request, and its synchronizer can resolve a cycle after the
  toggle's, so the three cycles keep a ring reset from ever starting a run
  or clearing a result.
* The run starts at the first edge *S* after *C* + 3 such that, in the cycle
  before *S*, no frame is open, no lane 0 ``tuser`` beat is in the front
  end's pin registers opening a frame, the fit engine is idle, no fit start
  is pending and the SRAM clear after a pixel reset has ended. The state is
  running from *S*. With the block idle, *S* is *C* + 4. A frame end
  therefore always starts its fit and swaps its bank before a run can start,
  and a request made under a stream that never pauses stays waiting.
* Once two frames have been fitted, the fit engine keeps each new fit
  waiting, and busy, until the frame start that applies the older set, so
  in a stream of fitted frames it is idle only while a frame is open. A
  request then stays waiting through pauses as well, until a pixel reset
  drops it. For example, with two frames each followed by a pause of 6,000
  cycles, a request made in the second pause never starts. A fit whose
  older set was applied already, as after an overrun frame, does not wait.
  At 8 segments, for example, after twelve frames of 640 cycles back to
  back and a pause of 4,500 cycles, a start written in the pause runs. The
  host therefore starts a run after a pixel reset, before the first frame,
  or in a pause after the first frame.
* From *S* to the end of the run the block behaves as in the SRAM clear
  after a pixel reset. A ``tuser`` beat taken at the pins at edge *S* or
  later opens no frame, so it is not accumulated and the flag counts do not
  count it or the beats after it. Every beat is still thresholded with the
  active coefficients and leaves on the flag ports 8 cycles later, and
  ``outside_frame`` is set for valid beats as outside any frame. A ``tuser``
  beat during a run is still a frame start for the coefficient store, so a
  pending next set is applied by it as at any other frame start.
* The run ends at edge *D* = *S* + 2,560 *B* + 272, where *B* is the number
  of backgrounds selected. The state is done from *D*, with ``pass`` or
  ``fail`` set. A ``tuser`` beat taken at edge *D* or later opens a frame
  again, so accumulation and flag counting start with the first frame after
  the run. With all six backgrounds a run takes 15,632 ``pix_clk`` cycles,
  111.7 µs at 140 MHz and 89.3 µs at 175 MHz. With no background selected
  the run only writes every word zero and ends with ``pass``.

Coefficient sets, ring registers, configuration, fit results, flag counts
and the other status bits keep their values through a run. ``pixel_status``
gains no new bit. The SRAM contents are lost: every word is zero when the
run ends, as after the clear that follows a pixel reset.

A ``pix_rst_n`` during a run ends it at once. The host sees the reset as
``ring_status`` bit ``pixel_reset_seen``, and ``test_status`` then reads
idle with every result clear. The test selects fall at the first falling
edge of ``pix_clk`` after the reset is asserted, while the clock is low, as
at the end of a run. The SRAM clear of the reset follows as usual, and no
run starts again until the host writes ``start`` once more. A waiting
request is dropped by a pixel reset in the same way. A ``start`` write
whose header is taken before the ring side sees a pixel reset, and whose
third word arrives after it, stores bits 5:0 and gets no ``error``, but no
request is sent. ``pixel_reset_seen`` and an idle ``test_status`` then show
the host that it must write ``start`` again.

A run needs ``scan_mode`` at 0, as in every functional use. With
``scan_mode`` at 1 the test selects are held low, so a run writes nothing
and ends with every macro's fail bit set.

Items
~~~~~

======== ====== ===============================================================================
item     bits   content
======== ====== ===============================================================================
0x6A     1:0    state: 0 idle, 1 waiting, 2 running, 3 done
0x6A     2      ``pass``: done, and no macro failed
0x6A     3      ``fail``: done, and at least one macro failed
0x6A     15:8   fail bits, bit 8 + *m* for macro *m*, set during the run by its first mismatch
0x6A     21:16  the backgrounds captured at *C*, shown from the commit at *C* + 3; a request dropped in
                the commit window leaves them as they were; 0 after a pixel reset
0x6B     7:0    address of the first failing read
0x6B     10:8   macro of the first failing read, the lowest number when several fail on that read
0x6B     14:12  March element of that read (1 to 5, below)
0x6B     18:16  background of that read (0 to 5)
0x6B     31     ``valid``: a failure was found in this run
======== ====== ===============================================================================

Bits not listed read 0. Both items follow the rule of every item: the
capture takes the values as they stand before its edge. The fail bits and
``test_failure`` change during a run and are final from *D*. ``pass`` and
``fail`` are set at *D*. ``test_failure`` holds the first mismatch in the
order of the run's reads, whichever macro it is in.

============ ==================== ==========================================
element      operations           address order
============ ==================== ==========================================
0            ``w0``               ascending
1            ``r0``, ``w1``       ascending
2            ``r1``, ``w0``       ascending
3            ``r0``, ``w1``       descending
4            ``r1``, ``w0``       descending
5            ``r0``               ascending
============ ==================== ==========================================

``w0`` writes the background's word and ``w1`` its complement, and ``r0``
and ``r1`` expect them. Each background runs the six elements in order, and
after the last background the run writes zero to every word in ascending
order. For example, a stuck-at-1 bit 3 in word 17 of macro 4 with all
backgrounds selected fails the first ``r0`` of word 17, so ``test_failure``
reads ``valid``, background 0, element 1, macro 4 and address 17, and
``test_status`` has bit 12 and, at *D*, ``fail`` set.

A read of ``test_status`` or ``test_failure`` does not change them. Reading
them while the state is running is allowed and returns the values of the
capture edge.

Where requests meet
-------------------

=============================================== ===================================================================
case                                            outcome
=============================================== ===================================================================
two beats of one lane on one bin, in any        every beat is counted; the write of the younger reads the older's
spacing                                         result through forwarding or the SRAM
the two lanes on one bin in one cycle           each lane has its own banks, so both are counted; the merge adds them
a bank swap with beats in flight                beats finish in the bank they entered with
a frame end while the fit engine is busy        no swap; the next frame accumulates into the same bank, ``overrun``
a ring write of the configuration during a fit  the running fit keeps its sampled values; the next fit uses the new
a read-back of the next set while the engine    the item is captured in one ``pix_clk`` cycle and is either the old or
folds                                           the new value; ``fit_sequence`` tells which fit it belongs to
a read-back while ``pix_rst_n`` is low          the request gets an error response and changes nothing; a header
                                                taken at the first ``ring_clk`` edge after the fall is still
                                                accepted and ends as a pixel reset during a pending read-back
a pixel reset during a pending read-back        ``ready`` and ``error`` are set, ``rb_data`` is 0; if the fall comes
                                                after the ``ring_clk`` edge that takes the answer toggle into the
                                                ring side's synchronizer, the read completes with the item
an ``rb_index`` write in the first ring cycle   ``error``, ``access_error`` set, ``pixel_reset_seen`` 0; a write one
in which words are taken after ``ring_rst_n``   cycle later is taken
rises
a ring reset during a read-back                 the read-back is lost with the ring registers; ``ready`` is 0
a next set apply and an engine write            the engine never writes while a set waits to be applied, so the
                                                apply always copies a complete set
two writes of one register in one packet        not possible: a packet carries one access
a read-back of a flag count or                  a capture at the edge at which the three items change returns the old
``frame_sequence`` at the frame end             values; a capture at any later edge returns the new ones
a pixel reset in the middle of a frame          the three items read 0 and the open frame's counts are dropped; the
                                                first frame that opens after the SRAM clear is counted from its
                                                ``tuser`` beat
a ``tuser`` beat while a frame is open          the open frame's counts are dropped and nothing is published, also
(short frame)                                   when the ``tuser`` beat has ``tlast`` and the open frame has 31 lines;
                                                the new frame counts from its ``tuser`` beat
a ``tuser`` beat during the SRAM clear after a  opens no frame, as for accumulation, so its beats and those that follow
pixel reset                                     it are not counted until the next ``tuser`` beat after the clear
beats outside a frame                           not counted; ``outside_frame`` is set as before
lane 1 beats misaligned with lane 0             a lane 1 beat counts when it belongs to a frame by the rule above, even
                                                with its own ``tuser`` or ``tlast`` different; ``lane_misaligned`` is set
two frames back to back                         the first frame's counts are published at its frame end, and the
                                                second frame's ``tuser`` beat, one cycle later, starts new counts
a frame end while the fit engine is busy        counted and published; ``overrun`` is set as before
more than 65,535 flagged beats in a frame       the count stays at 0xFFFF until the frame end
a ring reset                                    the three items keep their values; a read-back in progress is lost
                                                as for every item
a status event at edge *E* − 1 of a             returned by that read, and clear from *E* on (release 1.7 on)
``pixel_status`` capture at edge *E*
a status event at the capture edge *E*          the read returns the bit as it was before *E*; the bit stays set and
                                                the next read returns it
a status event at edge *E* + 1                  set from *E* + 1 on and returned by the next read
an ``rb_index`` write while a ``pixel_status``  ``error`` response, ``rb_index`` unchanged, ``access_error`` set; the
read-back is busy                               read-back goes on and returns the item with the bits it cleared
an ``rb_index`` write of 0x66 while another     the read-back restarts as before; the status is captured and cleared
item's read-back is busy                        only when the new request is served
a pixel reset during a ``pixel_status``         the bits are cleared by the reset; the read-back ends with ``ready``
read-back                                       and ``error`` set and ``rb_data`` 0, or completes with the captured
                                                bits if the answer was copied before the ring side saw the reset
a ring reset during a ``pixel_status``          the read-back is lost; bits captured before ``ring_rst_n`` fell are
read-back                                       lost with it, a capture at the fall clears them or keeps them for the
                                                next read, and a later capture takes item 0x00 and clears nothing
a ring reset during a read-back of another      the read-back is lost and the status bits are kept, whatever the
item                                            index passes through on its way to 0 (release 1.8 on)
an ``rb_index`` write while a restart to 0x66   ``error``; a restart to ``pixel_status`` counts as a busy
waits for another item's answer                 ``pixel_status`` read-back
a ``pixel_status`` capture held by the fold     the capture and the clear happen together at the first edge after the
                                                fold ends, and the read returns every event before that edge
a read-back of any other item                   never changes the status bits
a ``start`` write while a frame is open, the     the request waits; the run starts at the first edge after a cycle with
engine is busy or a fit start is pending        no frame open, the engine idle and no start pending, so the frame end's
                                                fit and bank swap always come first
a ``start`` write under back-to-back frames     the request waits, and ``test_status`` reads waiting, as long as the
                                                stream does not pause
a ``tuser`` beat in the cycle before *S*        it opens its frame and the run waits for that frame and its fit
a ``tuser`` beat at *S* or later, before *D*    opens no frame; beats are thresholded and leave as usual, are not
                                                accumulated or counted, and ``outside_frame`` is set
a ``start`` write while a run is waiting or     ignored; the run goes on with the backgrounds captured at its own *C*
running
a ``start`` write while the pixel side is in    ``error``, ``access_error`` set, nothing changes, and no run starts
reset
``pix_rst_n`` during a run or while a request   the run ends, ``test_status`` reads idle with every result clear,
waits                                           ``pixel_reset_seen`` is set, the SRAM clear follows, and no run starts
                                                until ``start`` is written again
``ring_rst_n`` during a run                     the run goes on and ends as without the reset; ``memory_test`` bits
                                                5:0 return to 0x3F
``ring_rst_n`` falling between a ``start``      the request is dropped and the state and results read as before it;
write and edge *C*                              a fall in the cycle after *C* may drop it, and a later fall leaves the
                                                request, its backgrounds and its run as they are
a read-back of ``test_status`` or               returns the values before the capture edge; a capture at *D* returns
``test_failure`` at *D*                         running, a capture after *D* returns done and the result
=============================================== ===================================================================
