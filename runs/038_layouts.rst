038 Both outlines laid out with the self-test
=============================================

Release 1.9 lays out the 2.2:1 block and the 1.5:1 derivative again from
the RTL with the self-test, on release 1.8's outlines, pin plans, grids,
spare grids and tree design. Each trial ran the whole flow in the working
build (about 1.5 minutes a level) and the sign-off's slack, clocks and power
groups. The kept layouts are commit 93b7108's, whose DEFs a clean clone
rebuilds byte for byte (``final.def`` digests d5f0d2b4 and ba7983de, run
record 040).

The 2.2:1 layout
----------------

Trial 1 took the first RTL through the release 1.8 flow: setup +0.142 ns at
175 MHz, hold +0.119 ns, skew 0.170 ns, 33,139 instances without the
spares. Its clock report read 4.419 ns of insertion: the two falling-edge
select registers take the clock through an inverter, and their insertion
counted from the rising edge, half a period early. The report now counts it
from the falling edge (1.53 ns) and gives those registers a line of their
own.

Trials 2 and 3 added the select's data checks, the select one place before
its chain's end, the test clock pins joined to their functional pins (the
tree builder had left them on register leaves 0.56 to 0.79 ns after
``A_CLK`` and ``B_CLK``, which move 0.7 ns ahead) and a region for the
controller halfway along the band, where the placer had put it east of the
stacks. Setup read +1.274 and +0.251 ns, but the workload's clock network
read 7.132 and 8.892 mW against 7.0 and 8.8, and 33,423 instances stood
without the spares against a ceiling of 33,318.

The instance count came from the SRAM input buffers of the new test pins
(704 against release 1.8's 336). Pins of one SRAM on one net now share a
buffer (643, trial 4, 33,345 instances). The controller's region at the
band's east end gave 33,764 (trial 5) and was not kept.

The clock power came from the tree, not from the self-test's own branches
(0.07 mW of them in the power table): its root tree ran to level 8 where
release 1.8's stopped at 6, with 62 buffers above the leaves against 40, and
the 16 test clock pins had been sinks of their own. Taking them off before
the tree and joining them after it gave 7.075 mW (trial 6); the compare
units and select registers on their port unit's gate, which took four
always-on sinks off the tree beside the stacks, 7.017 mW (trial 7). The
controller's region at the band's west end, where the front end's branches
already run and its always-on sinks join them, gave 6.831 and 8.516 mW
(trial 8, kept).

================================ ============= ============= =============
figure, 2.2:1 outline            release 1.8   trial 3       trial 8 (kept)
================================ ============= ============= =============
setup, func, 140 MHz; 175 MHz    +1.711;       +1.274;       +1.175;
                                 +0.283 ns     +0.251 ns     +0.216 ns
setup, shift                     +2.970 ns     --            +2.974 ns
hold, fast                       +0.138 ns     +0.120 ns     +0.122 ns
clock skew; port skew            0.159;        --            0.147;
                                 0.095 ns                    0.075 ns
clock network, 140; 175 MHz      6.79; 8.46 mW 7.13; 8.89 mW 6.83; 8.52 mW
power, 140; 175 MHz              53.52;        53.21;        53.19;
                                 65.85 mW      65.52 mW      65.50 mW
instances without the spares     31,335        33,423        33,353
SRAM input buffers               336           704           643
global route wire                2,839 mm      --            3,043 mm
================================ ============= ============= =============

At 140 MHz the worst setup path is now a select's data check (+1.175 ns at
``u_lane0_count_bank0.u_macro/A_BIST_EN``), which has half a period; the
worst register path has more.

The derivative
--------------

The derivative's flow now times it at 140 MHz. Its first layout with the
self-test read +1.298 ns and hold +0.117 ns. With the trials above it kept
its clock network under 7.0 mW (6.945 mW halfway along the band), but its
clock skew and port skew moved with each layout:

================================ ============= ============= ============= =============
figure, 1.5:1 outline            release 1.8   controller    controller    port units in
                                               west end      halfway       the channels
================================ ============= ============= ============= =============
setup, func, 140 MHz             +1.523 ns     +0.872 ns     +1.048 ns     +1.058 ns
setup, shift                     +2.482 ns     +2.606 ns     +2.206 ns     +2.629 ns
hold, fast                       +0.118 ns     +0.129 ns     +0.120 ns     +0.126 ns
clock skew                       0.192 ns      0.205 ns      0.375 ns      0.248 ns
port skew                        0.066 ns      0.099 ns      0.109 ns      0.148 ns
clock network, 140 MHz           6.69 mW       6.74 mW       6.95 mW       6.85 mW
instances without the spares     31,299        32,280        32,751        32,106
================================ ============= ============= ============= =============

On the placement estimate the registers' insertion spread over 0.13 ns
(1.462 to 1.592 ns); on the routed wires one leaf came 0.26 ns late. Halfway
along it was the read registers of ``u_lane0_sum_bank1``, beside the 20 µm
gap between bank 1's count and sum macros, through which the test buses ran
from the band to pins that face the channel. With the port and compare units
in their channels (kept), no test bus crosses the gap, but the channels
fill (33.7% and 32.8% of their free tracks against 26.6% and 24.3%), and the
late leaf is then lane 1's accumulate registers (``bin_a1`` at 1.848 ns
against a mean of 1.677 ns). A scan chain's last flop on that leaf sets the
port skew. Both goals stay open after these three attempts
(``signoff/pending``).

Where the self-test went
------------------------

=============================== ========================== ==========================
registers of                    2.2:1 outline              1.5:1 outline
=============================== ========================== ==========================
controller (131)                band, x 111 to 363 µm      band, x 600 to 706 µm,
                                (its region)               y 446 to 741 µm (region)
port units (18 and 18)          band and each stack's      each stack's channel,
                                channel, x 156 to 1,256 µm x 635 to 670 µm (region)
compare units (14 and 14)       each stack's channel,      with the port units
                                x 487 to 974 µm
select registers                (896, 767) in lane 0's     (635, 1,002) and
                                channel, (902, 484) in the (636, 265), in the
                                band below lane 1's stack  channels
=============================== ========================== ==========================

.. image:: pictures/038_units.png
   :alt: the 2.2:1 block after the clock tree, cells by unit, with the self-test in magenta at the west end of the band and in both channels

.. image:: pictures/038_derivative_units.png
   :alt: the derivative after the clock tree, cells by unit, with the controller halfway along the band and the port and compare units in both channels

Channels
--------

Share of the free tracks used at global route, from ``make
congestion-picture``:

============== ================ ================ ================ ================
area           2.2:1, 1.8       2.2:1, 1.9       1.5:1, 1.8       1.5:1, 1.9
============== ================ ================ ================ ================
lane 0 channel 32.4%            28.8%            26.6%            33.7%
lane 1 channel 29.7%            26.8%            24.3%            32.8%
centre band    17.2%            27.1%            22.0%            20.2%
============== ================ ================ ================ ================

Test ports
----------

Worst paths into the test ports at sign-off (slow and fast corner):

=========================== ============================================= ============ ============ ============
check                       path                                          2.2:1, 140   2.2:1, 175   1.5:1, 140
=========================== ============================================= ============ ============ ============
select data check, setup    port unit's select to ``A_BIST_EN``           +1.175 ns    +0.461 ns    +1.058 ns
select data check, hold     port unit's select to ``A_BIST_EN``           +1.513 ns    +1.513 ns    +1.467 ns
                            (half a period after the rising edge), slow
select data check, hold,    the same                                      +0.564 ns    +0.564 ns    +0.533 ns
fast
setup, slow                 ``test_background`` to ``B_BIST_DIN``          +3.104 ns    +1.676 ns    +2.522 ns
hold, fast                  ``test_addr`` to ``A_BIST_ADDR``               +0.178 ns    +0.178 ns    +0.127 ns
=========================== ============================================= ============ ============ ============

Not checked: the select's switching inside the macro beyond the data check,
which the Liberty does not model.
