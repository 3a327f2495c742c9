009 Pin plan, port registers and the idle-lane check
====================================================

Up to release 1.0 the floorplan gave each group of pins an edge window, and
the flow's own pin step ordered them within it after global placement, on
Metal2 for the north edge. The order followed the cells, so it moved with
the netlist between runs 005 and 006. Run 009 replaces that by a committed
pin plan (``flow/pin_plan.csv``, reasons in the specification's floorplan
section) and takes the layout through seven trials, each to a routed,
filled layout and a sign-off run of ``slack``, ``electrical`` and
``clocks``. The netlist is that of release 1.0 throughout.

Trials
------

===== ================================================ ========= ========= =========== ========== ============
trial change                                           setup     hold      port skew   electrical instances
                                                       (ns)      (ns)      (ns)
===== ================================================ ========= ========= =========== ========== ============
1     pins fixed from the plan, flags in the centre    +0.481    +0.067    0.159       fail       not counted
2     port registers held at their pins                +0.311    +0.090    0.148       fail       41,584
3     SRAM-output diodes only beyond 50 µm             +0.300    +0.074    0.163       pass       41,128
4     3, setup repair to 0.5 / 0.6 ns                  +0.917    +0.093    0.104       pass       41,561
5     flags level with the threshold lanes,            +0.621    +0.081    0.406       pass       41,489
      registers held after the power grid, 0.5 / 0.6
6     5, late port register leaves moved up the tree   +0.574    +0.079    0.090       pass       41,624
7     6, setup repair to 0.6 / 0.8 ns                  +0.764    +0.082    0.152       pass       42,006
===== ================================================ ========= ========= =========== ========== ============

Setup is the functional mode at the slow corner, hold the fast corner, port
skew that of ``pix_clk`` at the slow corner against its limit of 0.5 ns.
Run 006 had +0.800, +0.083 and 0.184 ns with 40,782 instances. Trial 7 is
the layout of release 1.1 (runs 010 and 011), byte for byte.

Causes and fixes
----------------

*Port registers.* With the pins fixed, the pixel input registers still sat
where the placer pulled them: the tvalid, tuser and tlast registers about
1,300 µm east of their pins and the data registers up to 250 µm away. The
flag registers sat 800 µm west of theirs. Every pixel and flag register is
now placed beside its pin before global placement and held there
(``flow/port_registers.tcl``). Placed in the floorplan, the south flag
registers kept a row under an SRAM halo whole and the SRAM grid stopped
(PDN-0008), so they are placed after the power grid. The stage checks
caught hold delay cells between some pixel pins and their registers, which
are now allowed there.

*SRAM output capacitance.* Trials 1 and 2 failed ``electrical``::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
  u_lane1_count_bank0.u_macro/A_DOUT[12] 65.53 fF (at most 64)

The read register sat at its pin, but the antenna diode placed beside it
found no room in the full row of read registers and was legalized 370 µm
away. A diode is now added only where the gate lies more than 50 µm from
the SRAM output. No read register is that far, so no diode is added.

*Setup.* Holding the port registers moved the front end's stages, and the
accumulate loop of lane 0 (``match_a3`` to ``write_sum``, the loop the
requirements name) came out at +0.30 ns, where the flow's repair, aimed at
+0.3 ns on the routes, stopped. Repair aims at 0.6 ns after the tree and
0.8 ns on the routes now, which took the loop to +0.798 ns. The worst path
is now in the fit engine (``lane0_count_q`` to the accumulator, +0.764 ns).
It costs about 880 cells against trial 3, and 380 against trial 6.

*Flag pins.* In trials 1 to 4 the flags sat in the centre of the east edge,
but the threshold lanes settle beside the coefficient store in the south of
the east half. From trial 5 each flag group is level with its lane (trial
7: lane 0's named cells centred 243 µm up and lane 1's 168 µm, against the
pin groups' centres at 285 and 210 µm). Lane 0 stays west of the
coefficient store, about 800 µm from its flag registers, which the
register-to-register cycle covers.

*Port skew.* With the registers at the far west edge, their leaf cells were
the latest sinks of the tree, 0.41 ns after the registers' mean in trial 5.
After the tree is built, each leaf that clocks a port register more than
0.15 ns late has its input moved up the tree to the net nearest the mean,
as the SRAM clock pins already were (trial 7: eight leaves, from 2.45 ns to
1.91 to 2.06 ns against a mean of 2.00 ns).

Pictures
--------

The pictures are of trial 7, whose layout is release 1.1's (run 010). The
placement after the clock tree, coloured by unit, with the pins on the die
edge (``make unit-picture``). Registers, clock gates and SRAMs are
attributed by name and other cells by tracing the netlist:

.. image:: pictures/010_units.png

The global route's usage, wire tracks over free tracks on the fullest layer
of each 7.2 µm gcell (``make congestion-picture``). The fullest gcells are
the channels' west and east mouths and the west column beside the stacks,
at up to 100% with no gcell over:

.. image:: pictures/010_congestion.png

Checks of the plan
------------------

Each of the floorplan's stops was seen once on a bad plan: a port left out
(FLW-0080), a pin 0.24 µm off its track (FLW-0085) and two pins on one track
(FLW-0087). ``make views-check`` reported all 154 pins of the release 1.0
LEF as off the plan, and the sign-off's ``faults`` check moves ``pix_clk``
by one position in a copy of the LEF and sees ``views-check FAIL``.

Not run in these trials: DRC, LVS, power, IR drop and the function checks.
Runs 010 and 011 run them on the same layout.
