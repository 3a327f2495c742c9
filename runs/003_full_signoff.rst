003 First full sign-off
=======================

The first routed layout (commit 476fc5e) went through the whole sign-off
command in both modes at every corner (``signoff run signoff/kasungu_ate.toml
--out build/signoff/full1``). It was not yet a clean run: the bank-mux change
of commit 2312e7c reached the working tree while it ran, so the RTL check
compared the layout with newer RTL.

==================== ======= ==================================================================
check                result  lines from the report
==================== ======= ==================================================================
lock, design, size   pass
bench, coverage      pass    ``bench_pixels_per_cycle=2 bench_fit_cycles=2855``
gatesim              pass    24 of 24 items, synthesized and final netlists
mutants              pass    control survivors 91, 92, 93, 97, 99, 105 (see signoff/pending)
equiv                pass    6 of 6 items
rtl                  fail    ``264 of 1952 macro inputs differ from the RTL``, newer RTL (above)
structure            fail    ``8 nets with drivers that can fight ...: scan_out[0] ... scan_out[7]``
crossings            fail    ``363 crossings with no [[crossing]] entry``
placement, macros    pass
grid, antenna        pass
routing              pass    0 router violations
power, ir            pass    static drop 0.19% on VDD at the workload's power
slack                pass    setup +0.392 ns slow, hold +0.010 ns fast
clocks               fail    ``port_skew/func/slow_1p08V_125C/pix_clk: 0.69358 ns (at most 0.5)``
electrical, sdc      pass
lvs                  pass    11 of 11 items
drc                  --      the kit's main rules and five of six extra rule sets ended with no
                             marker; the sixth had not ended after an hour
==================== ======= ==================================================================

Fixes that followed:

* The stitch now removes the RTL's tie drivers of ``scan_out`` and ends every
  chain on a register with a reset, on the ungated clock, at least 80 µm from
  the SRAMs, never on an A2 read register or a synchronizer stage. Port skew
  fell from 0.694 to 0.292 ns.
* The crossings are listed in the configuration: three toggles into two-flop
  synchronizers, the reset pins and the released resets seen across, and the
  held configuration, read-back index and read-back answer as qualified data.
* The pix_clk tree was rebuilt from size-8 and size-16 cells with a 0.2 ns
  skew bound: 985 cells in 16 to 19 levels instead of 1,402 in 37, and 1.96 ns
  of mean latency instead of 2.4 to 2.7 ns. Setup rose to +0.681 ns and hold to
  +0.099 ns on the next layout (run 004).
