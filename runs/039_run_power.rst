039 Power and static IR drop during a self-test run
===================================================

The sign-off measures power at the workload, with no run. The power of a
run, and the static IR drop at its activity, come from the sign-off's own
power and IR analysis with the workload set to the bench test
``memory_power``, which is not one of the bench's twelve runs::

    signoff run signoff/kasungu_ate.toml --only power,ir -D power_run=+test=memory_power --out build/signoff/run_power_kasungu_ate

The test resets the block, writes ``start`` with all six backgrounds, waits
for the run to end and reads both items, which must read pass. Its
simulation lasts 117.7 µs at 140 MHz, of which the run takes 111.7 µs (95%),
and the power is averaged over all of it. A trial with the window cut to
the run itself (from S to D, by figures that the test prints) read 28.70 mW
at 140 MHz against 27.86 mW over the whole test. These are the working
build's layouts of commit 93b7108, whose DEFs a clean clone rebuilds byte for
byte (run record 040).

====================== ============= ============= =============
figure                 2.2:1, 140    2.2:1, 175    1.5:1, 140
====================== ============= ============= =============
power during the test  27.86 mW      34.53 mW      27.23 mW
clock network          4.08 mW       5.08 mW       3.79 mW
SRAMs                  14.67 mW      18.14 mW      14.67 mW
registers              4.92 mW       6.10 mW       4.92 mW
logic                  4.19 mW       5.21 mW       3.86 mW
static IR drop         0.134%        0.167%        0.145%
                       (1.61 mV)     (2.00 mV)     (1.74 mV)
====================== ============= ============= =============

A run draws about half the workload's 53.2 mW, because one operation a cycle
reaches each SRAM where the workload's two lanes read and write every bank
in every cycle, and the accumulate and threshold lanes and the fit engine
stand still. By unit at 140 MHz, the SRAMs take 14.67 mW, the self-test's
own units 3.11 mW, the clock trunk 1.54 mW and the front end 2.70 mW (its
pin registers see the idle stream). The IR drop stays under the
specification's 3% per rail by a wide margin, as at the workload.

Not run: the drop with the chip's real supply connections (the sign-off
feeds every TopMetal1 pin shape at the ideal supply), and a run at the fast
corner's leakage.
