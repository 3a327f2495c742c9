001 First synthesis and placement, and the choice of SEGMENTS
===============================================================

The first complete RTL was synthesized at the planned 12 segments and placed
on the designed floorplan (two 2 x 2 SRAM stacks in the west half, 140 µm
channels, scan flops swapped in and stitched). We then built it again at 8
segments, the lowest value the specification allows, because the count was
well above the planned 30,000 instances.

========================================== ============== ==============
figure                                     SEGMENTS = 12  SEGMENTS = 8
========================================== ============== ==============
synthesis cells                            34,700         32,137
placed instances at global place, 8 SRAMs  35,767         33,574
core (µm)                                  2250.2 x 1024  2213.3 x 1009
utilization at placement                   53.6%          53.4%
scan chains (pix_clk x 7, ring)            729 x 7, 205   671 x 7, 205
channel density                            18.4%          17.5%
========================================== ============== ==============

One segment is worth about 520 placed instances here, not the 290 of the
plan, because the fit engine's read-back and lookup muxes and the
coefficient store grow with it. Even at 8 segments the count stays above
the estimate: the fit engine alone is about 19,800 synthesis cells (its
48 x 26 multiplier, the bin-scan multiply-accumulate and the 34-bit divider),
and synthesis keeps every register by name for the sign-off RTL check. We
therefore set ``SEGMENTS = 8``, the value nearest the estimate, and correct the
planned size to about 40,000 placed instances after the clock tree, hold
repair and the SRAM tie cells. No function was removed or added to move the
count.

At 8 segments the worst-case fit time is 3,590 cycles (12 segments: 5,374;
16: 7,158; from the fit engine's own unit test), well within 9,000.

The placed picture showed the lanes' pipelines in their channels and the fit
engine filling the east half. Setup at global placement is not meaningful yet
(-18 ns on the unbuffered reset and scan-enable nets), so timing is judged
from run 002 on.
