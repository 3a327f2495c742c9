Runs
====

One line for every run that decided something. Slack figures are at the slow
corner (``slow_1p08V_125C``) in the functional mode unless a column says
otherwise. "Sign-off" figures come from the sign-off command on extracted
parasitics; "flow" figures are the layout flow's own estimate. SRAM timing
comes from the kit's Liberty views, which have slow, typical and fast corners.

===== ========= ======================== ============ ========= ========= ========= ======== ===== ============== ================================
run   commit    stage reached            instances    WNS (ns)  TNS (ns)  hold (ns) overflow DRC   core area µm²  record
===== ========= ======================== ============ ========= ========= ========= ======== ===== ============== ================================
001   b050cf3   global placement, S=12   35,767       --        --        --        --       --    2,305,105      `001 <001_first_placement.rst>`_
002   d3e655c   global placement, S=8    33,574       --        --        --        --       --    2,233,884      `001 <001_first_placement.rst>`_
003   476fc5e   GDS, sign-off layout     40,351       +0.021    0         +0.020    0        0     2,234,259      `002 <002_first_route.rst>`_
004   476fc5e   full sign-off            40,345       +0.021    0         +0.020    0        0     2,234,259      `003 <003_full_signoff.rst>`_
005   44ddad3   full sign-off            41,235       +0.681    0         +0.099    0        0     2,249,916      `004 <004_signoff_open.rst>`_
006   ea4f2e4   full sign-off, clean     40,782       +0.800    0         +0.083    0        0     2,249,921      `005 <005_closure.rst>`_
007   7f86ace   full sign-off, clean     40,782       +0.800    0         +0.083    0        0     2,249,921      `006 <006_release.rst>`_
008   7f86ace   release sign-off         40,782       +0.800    0         +0.083    0        0     2,249,921      `006 <006_release.rst>`_
009   706b15c   GDS, slack checks (7)    42,006       +0.764    0         +0.082    0        --    2,249,921      `009 <009_pin_plan.rst>`_
010   45c4321   full sign-off, clean     42,006       +0.764    0         +0.082    0        0     2,249,921      `010 <010_release.rst>`_
011   45c4321   release sign-off, PASS   42,006       +0.764    0         +0.082    0        0     2,249,921      `010 <010_release.rst>`_
012   0796b6c   GDS, slack checks (5)    31,249       +1.012    0         +0.112    0        --    2,249,921      `012 <012_fit_engine_area.rst>`_
013   f777887   full sign-off, clean     31,249       +1.012    0         +0.112    0        0     2,249,921      `013 <013_release.rst>`_
014   f777887   release sign-off, PASS   31,249       +1.012    0         +0.112    0        0     2,249,921      `013 <013_release.rst>`_
015   0b0aac5   ECO 1, slack checks (6)  32,076       +1.002    0         +0.112    0        --    2,249,921      `015 <015_eco1.rst>`_
016   a7303f1   sign-off, ECO part ERROR 32,076       +1.002    0         +0.112    0        --    2,249,921      `016 <016_release.rst>`_
017   2463b55   full sign-off, clean     32,076       +1.002    0         +0.112    0        0     2,249,921      `016 <016_release.rst>`_
018   2463b55   ECO release, PASS        32,076       +1.002    0         +0.112    0        0     2,249,921      `016 <016_release.rst>`_
019   3ce7aa2   clock power, trials (10) 31,069       +1.048    0         +0.128    0        --    2,249,921      `019 <019_clock_power.rst>`_
020   2d47aa9   sign-off PASS, own FAIL  31,069       +1.048    0         +0.128    0        0     2,249,921      `020 <020_release.rst>`_
021   2d47aa9   release sign-off, PASS   31,069       +1.048    0         +0.128    0        0     2,249,921      `020 <020_release.rst>`_
022   2d47aa9   timing at 5.714 ns       31,069       -0.380    -20.32    +0.128    --       --    2,249,921      `022 <022_speed_grade.rst>`_
023   50acc89   layout groups, 2 grades  31,620       +0.185    0         +0.125    0        --    2,249,921      `022 <022_speed_grade.rst>`_
024   cf7b94b   sign-off PASS x2, own    31,620       +0.185    0         +0.125    0        0     2,249,921      `024 <024_release.rst>`_
                FAIL
025   cf7b94b   release 140 MHz, PASS    31,620       +1.613    0         +0.125    0        0     2,249,921      `024 <024_release.rst>`_
026   cf7b94b   release 175 MHz, PASS    31,620       +0.185    0         +0.125    0        0     2,249,921      `024 <024_release.rst>`_
027   f0b6f45   spare trials (8)         32,535       +0.168    0         +0.127    0        --    2,249,921      `027 <027_spares.rst>`_
028   45d9e91   views check FAIL         32,535       +0.168    0         +0.127    0        --    2,249,921      `028 <028_release.rst>`_
029   3960fa8   sign-off, stopped        32,535       +0.168    0         +0.127    0        --    2,249,921      `028 <028_release.rst>`_
030   3960fa8   release 140 MHz, FAIL    32,535       +1.596    0         +0.127    0        0     2,249,921      `028 <028_release.rst>`_
031   3960fa8   release 175 MHz, PASS    32,535       +0.168    0         +0.127    0        0     2,249,921      `028 <028_release.rst>`_
032   7044a15   sign-off PASS x2, own    32,535       +0.168    0         +0.127    0        0     2,249,921      `028 <028_release.rst>`_
                FAIL
033   7044a15   release 140 MHz, PASS    32,535       +1.596    0         +0.127    0        0     2,249,921      `028 <028_release.rst>`_
034   7044a15   release 175 MHz, PASS    32,535       +0.168    0         +0.127    0        0     2,249,921      `028 <028_release.rst>`_
035   83cd7d1   ECO 2 trials, sign-off   32,535       +0.167    0         +0.128    0        0     2,249,921      `029 <029_eco2.rst>`_
                x2 stopped in DRC
036   762ce6f   sign-off PASS x4, own    32,535       +0.167    0         +0.128    0        0     2,249,921      `030 <030_release.rst>`_
                FAIL
037   762ce6f   ECO release 140 MHz,     32,535       +1.595    0         +0.128    0        0     2,249,921      `030 <030_release.rst>`_
                PASS
038   762ce6f   ECO release 175 MHz,     32,535       +0.167    0         +0.128    0        0     2,249,921      `030 <030_release.rst>`_
                PASS
039   0b8c884   CI, fold RTL, 15 of 15   --           --        --        --        --       --    --             `031 <031_fold.rst>`_
040   e251114   2.2:1 trial a, routed    31,914       +0.073    0         +0.138    0        --    2,249,921      `033 <033_main_layout.rst>`_
041   cf8f1ea   2.2:1 trial b, spares    33,076       +0.239    0         +0.137    0        --    2,249,921      `033 <033_main_layout.rst>`_
                FAIL
042   9b2a644   2.2:1 trial d, kept      32,450       +0.283    0         +0.138    0        --    2,249,921      `033 <033_main_layout.rst>`_
043   cf8f1ea   1.5:1 placement, no      --           --        --        --        --       --    2,040,764      `034 <034_derivative.rst>`_
                regions
044   cf8f1ea   1.5:1 trial 0, global    --           --        --        --        6,937    --    2,040,764      `034 <034_derivative.rst>`_
                route stopped
045   703e079   1.5:1 trial 7, kept      32,393       +1.523    0         +0.118    8        --    2,040,764      `034 <034_derivative.rst>`_
046   f2840c5   records of 3             32,450       +0.283    0         +0.118    0        --    2,249,921      `035 <035_release.rst>`_
                configurations
047   f2840c5   sign-off PASS x3, own    32,450       +0.283    0         +0.118    0        0     2,249,921      `035 <035_release.rst>`_
                FAIL
048   f2840c5   release 140 MHz, PASS    32,450       +1.711    0         +0.138    0        0     2,249,921      `035 <035_release.rst>`_
049   f2840c5   release 175 MHz, PASS    32,450       +0.283    0         +0.138    0        0     2,249,921      `035 <035_release.rst>`_
050   f2840c5   release 1.5:1, PASS      32,393       +1.523    0         +0.118    0        0     2,040,764      `035 <035_release.rst>`_
051   0949d8e   2.2:1 trial 1, routed    34,252       +0.142    0         +0.119    --       --    2,249,921      `038 <038_layouts.rst>`_
052   c72dbfa   2.2:1 trial 3, routed    34,557       +0.251    0         +0.120    --       --    2,249,921      `038 <038_layouts.rst>`_
053   6f5935c   2.2:1 trial 8, kept      34,469       +0.216    0         +0.122    4        --    2,249,921      `038 <038_layouts.rst>`_
054   6f5935c   1.5:1, region west end   33,395       +0.872    0         +0.129    --       --    2,040,764      `038 <038_layouts.rst>`_
055   6f5935c   1.5:1, region halfway    33,866       +1.048    0         +0.120    --       --    2,040,764      `038 <038_layouts.rst>`_
056   68bde7b   1.5:1, ports in          33,220       +1.058    0         +0.126    6        --    2,040,764      `038 <038_layouts.rst>`_
                channels, kept
057   ce6c80c   make signoff: 2.2:1 FAIL 34,469       +0.216    0         +0.122    0        0     2,249,921      `040 <040_release.rst>`_
                on rtl, 1.5:1 OPEN
058   ce6c80c   release 140 MHz, PASS    34,469       +1.175    0         +0.122    0        0     2,249,921      `040 <040_release.rst>`_
059   ce6c80c   release 175 MHz, PASS    34,469       +0.216    0         +0.122    0        0     2,249,921      `040 <040_release.rst>`_
060   ce6c80c   release 1.5:1, FAIL on   33,220       +1.058    0         +0.126    0        0     2,040,764      `040 <040_release.rst>`_
                two skew goals
061   872e0e7   2.2:1, mended RTL        35,164       +0.170    0         +0.119    --       --    2,249,921      `041 <041_backgrounds.rst>`_
062   8dbcee8   2.2:1, select hold left  34,821       +0.184    0         +0.124    --       --    2,249,921      `041 <041_backgrounds.rst>`_
                to sign-off
063   e6fb1a2   2.2:1, hold round        34,596       +0.123    0         +0.103    --       --    2,249,921      `041 <041_backgrounds.rst>`_
064   b3b3e9e   2.2:1, small leaf cells  34,613       +0.144    0         +0.107    --       --    2,249,921      `041 <041_backgrounds.rst>`_
065   872e0e7   1.5:1, mended RTL        33,492       +1.381    0         +0.106    --       --    2,040,764      `041 <041_backgrounds.rst>`_
066   8dbcee8   1.5:1, inputs mended     33,396       +1.218    0         +0.082    --       --    2,040,764      `041 <041_backgrounds.rst>`_
067   e6fb1a2   1.5:1, hold round        33,317       +1.218    0         +0.105    --       --    2,040,764      `041 <041_backgrounds.rst>`_
068   b3b3e9e   1.5:1, small leaf cells  33,405       +1.466    0         +0.105    --       --    2,040,764      `041 <041_backgrounds.rst>`_
069   b931542   make signoff: 2.2:1 FAIL 34,613       +0.144    0         +0.107    0        0     2,249,921      `042 <042_release.rst>`_
                on rtl and a fault,
                1.5:1 OPEN
070   5d8c1b6   release 140 MHz, PASS    34,613       +1.237    0         +0.107    0        0     2,249,921      `042 <042_release.rst>`_
071   5d8c1b6   release 175 MHz, PASS    34,613       +0.144    0         +0.107    0        0     2,249,921      `042 <042_release.rst>`_
072   5d8c1b6   release 1.5:1, FAIL on   33,405       +1.466    0         +0.105    0        0     2,040,764      `042 <042_release.rst>`_
                clock skew
073   3d0d9d3   2.2:1 base rebuilt, DEF   34,469       --        --        --        --       --    2,249,921      `043 <043_backgrounds_eco.rst>`_
                equal to release 1.9's
074   3d0d9d3   ECO, 25 cells, slack and  34,494       +0.216    0         +0.122    --       --    2,249,921      `043 <043_backgrounds_eco.rst>`_
                power PASS, equiv FAIL
075   1454825   ECO, 17 cells, record     34,486       +0.216    0         +0.122    --       --    2,249,921      `043 <043_backgrounds_eco.rst>`_
                runs, logic PASS
076   1c174df   make signoff: 2.2:1 FAIL 34,486       +0.216    0         +0.122    0        0     2,249,921      `044 <044_release.rst>`_
                (rtl), 1.5:1 OPEN
077   7e533fb   release 140 MHz, PASS    34,486       +1.175    0         +0.122    0        0     2,249,921      `044 <044_release.rst>`_
078   7e533fb   release 175 MHz, PASS    34,486       +0.216    0         +0.122    0        0     2,249,921      `044 <044_release.rst>`_
===== ========= ======================== ============ ========= ========= ========= ======== ===== ============== ================================

Instances are the standard cells of the layout, ties, antenna diodes and
clock and repair buffers included, with fill cells and the eight SRAMs left
out. This is the sign-off's placed-cell count, and ``make target-check``
counts the same way since release 1.1. Runs 004 to 009, 012 and 015 give that
count (runs 009, 012 and 015 for their last trial). Runs 015 to 018 are of the
ECO configuration (release 1.3); runs 016 and 017 also ran release 1.2's. Run 019's figures are those of
its trial 7, the release 1.4 layout. Runs 022 to 024 and 026 are timed at the 175 MHz grade's
5.714 ns; runs 023 and 024 read +1.613 ns at 7.142 ns, as run 025 does. From run 027 on,
the instances include the spare cells, their reset taps and the taps' feeder buffers (1,115 in
runs 027 to 038), and the WNS column gives the 175 MHz grade, or the 140 MHz grade in its
release runs 030, 033 and 037. Runs 035 to 038 are of the ECO configurations (release 1.7) and
run 036 also ran release 1.6's; run 035's DRC count comes from a run of the same configuration on
its layout. Runs 001 and 002 give the target check's count
at global placement, which then included the SRAMs, and run 003 the layout
flow's own count after global route.

Runs 043 and 044 ran in the derivative's working build on commit cf8f1ea
with the level settings that commit 703e079 then took in. Row 047 gives the
2.2:1 layout's figures, the worst slack over its two grades, and the worst
hold of the three configurations; the derivative's are in row 050.

Runs 051 to 056 ran in the working build, with the flow settings that the
named commit or the next one took in (run record 038). Their WNS is the
175 MHz grade's for the 2.2:1 layout and the 140 MHz grade's for the
derivative.

Runs 061 to 068 ran in the working build on the named commit (run record
041), with the same WNS columns as runs 051 to 056.

Runs 073 to 075 ran in the working build on the named commit (run record
043), with the same WNS columns as runs 051 to 056.

Pictures are made from the DEF of each run by ``scripts/layout_picture.tcl``
(``make final-pictures``) and kept in ``runs/pictures/``. Global placement slack is not listed, because the nets are not yet buffered
at that stage (the reset and scan enable trees read -18 to -180 ns).
