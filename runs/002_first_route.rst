002 First route to GDS
======================

The flow was taken from global placement to a filled, routed database and a
GDS. The first attempts failed at global route, and three causes were found
in the layout rather than in the settings.

* The floorplan's partial-density blockages over the channels were treated
  as closed by the detailed placer, which moved cells up to 1.3 mm out of the
  channels and added 67% of wire. They are now made soft after global
  placement (``flow/pre_resize.tcl``): average displacement 2.2 µm.
* About 800 constant SRAM pins (BIST inputs, masks, the unused write pins of
  port A) hung on tie buffers shared across the die. Each SRAM pin now has
  its own tie cell at the pin (``flow/sram_ties.tcl``), and the 192 A2 read
  registers are placed at their SRAM's pins.
* The tree builder clocked the SRAMs up to 0.8 ns after the registers. Each
  SRAM clock pin now gets its own driver, 0.5 ns ahead of the registers' mean
  (``flow/post_cts.tcl``), which fixed the read path into the A2 registers and
  removed up to 2.8 ns of hold padding on port B.

=========================== ========== ======= ========== =========== ============================
stage                       instances  util    WNS (ns)   TNS (ns)    note
=========================== ========== ======= ========== =========== ============================
design repair               36,810     54.7%   -1.78      -208.5      hold -0.35
detailed placement          36,810     54.7%   -0.96      -25.8
clock tree and repair       38,252     55.6%   -0.035     -0.16       hold +0.101
global route and repair     40,351     56.3%   +0.507     0           overflow 0
detailed route              40,351     56.3%                          406 markers to 0 in 10 passes
finish (flow extraction)    40,351     56.3%   +0.297     0           hold +0.030
sign-off                                       +0.021     0           hold +0.020
=========================== ========== ======= ========== =========== ============================

The pix_clk tree had 1,402 buffers in 37 levels, latency 2.42 to 2.71 ns and
293 ps of skew. The ring_clk tree had 40 buffers and 8.5 ps of skew.

Sign-off of the layout groups (``--only slack,electrical,clocks,placement,
macros,grid,routing,antenna``) failed two items::

  fail port_skew/func/slow_1p08V_125C/pix_clk: 0.67911 ns (at most 0.5),
       u_lane0_sum_bank1.rd_data_q[11]$_DFF_P_/CLK at 3.395, mean 2.716; 2 of 109 port registers over
  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane0_sum_bank1.u_macro/B_DIN[7] 0.6413 ns (at most 0.5952)

The slew was fixed with buffers at the SRAM inputs. The port skew comes from
two scan chains that end on A2 read registers, which sit on the SRAM clock
branch: the chain ends must move to ordinary registers (run 003).

The worst remaining paths were the fit engine's SRAM write requests, which
travel 0.9 to 1.4 mm from the east half to the stacks (between -0.33 and
+0.4 ns at sign-off across small changes of the flow). The RTL now registers
those writes in each lane's channel (commit 2312e7c). Next come the threshold
lanes' 35-bit compare (4.9 to 5.2 ns of logic) and the fit engine's
multiplier and accumulator sums (4.1 to 5.2 ns).
