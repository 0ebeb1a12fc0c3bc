R56 the router's timing against sign-off's on release 1.5's layouts
===================================================================

The top's setup margin of 20 ps was set to cover the 18.94 ps by which the flow's
final reading put the crossbar path from tile 11's ``link_out_data[3]`` to
``u_crossbar.g_destination[3].data_q[3]$_DFF_P_/D`` ahead of sign-off at func SS
(117.05 against 98.11 ps, R53's endpoint comparison). This run took the difference
apart on R52's build, whose final DEFs R53 built again (sha256 isp_tile 07016269b4e4,
isp_top 6c3240d82adf). R52's build was read in place. Every session wrote into
``build/r56`` and ran on 4 threads.

We timed the five worst setup endpoints at func SS and the two worst hold endpoints at
func FF in sessions that swap one input at a time:

- the router's final reading, set up as ``scripts/endpoint_slacks.tcl`` sets it up, on
  the flow's ``6_final.spef``;
- sign-off's top timing session, rebuilt in OpenROAD from its own ``sta.tcl`` (its
  library list in its order, its ``layout/final.odb``, its SPEF read before and after
  the constraints, on-chip variation). It reproduced all seven of sign-off's figures
  to 0.01 ps and its worst setup of +36.10 ps;
- each timer on the other's SPEF, and sign-off's timer on an OpenROAD extraction
  without the cut resistances that sign-off sets.

Cause
-----

The whole difference lies in the parasitics. The router's timer on sign-off's SPEF
reads 98.13 ps, and sign-off's timer on the router's SPEF reads 117.08 ps. Neither the
tile's view nor the timers make it: the view's arc from ``clk`` to
``link_out_data[3]`` is 299.61 ps in the router and 299.65 ps in sign-off, the load on
the tile pin 5.29 against 5.20 fF, the slew at the tile's clock pin 34.0 against 35.3
ps, and the derates (5% in both, from the constraints), the uncertainty, the setup
checks and the libraries of the cells on the path agree. Launch and capture split at
the clock port, so neither reading gives pessimism credit. The paths run through the
tile's view only because the crossbar's long paths start at tile pins.

The flow extracted with the router's own engine, and sign-off extracts with OpenROAD's
from the DEF, with the kit's via resistances set on the cut layers, which the
technology LEF leaves at zero. Both read ``rcx_patterns.rules``, and the router's
nets carry about sign-off's resistance (the south trunk's nets 1,221 to 2,597 ohm
against 1,226 to 2,607). Their capacitance differs net by net: the median over the
9,512 nets above 5 fF is 5.8% higher in the router, but the south clock trunk, which
clocks tile 11, reads 6.5 to 11.6% lower (11.64 against 12.52 fF on its first stage).
The launch clock therefore reaches tile 11 12.4 ps later in sign-off and the capture
register only 4.6 ps later. OpenROAD's extraction without the cut resistances reads
101.87 ps, so the vias are worth 3.8 ps of sign-off's figure and the two engines'
capacitance the other 15.2 ps. The hold differences at FF have the same cause: the
capture clock there comes through the south trunk, 10.7 ps later in sign-off.

A second, smaller term lies in the order of reading. The flow read its constraints
before the extracted wires, and the port budgets take their reference register from
the clock arrivals at the moment they are read (``at_mean_arrival``). Sign-off reads
the wires first. With the first fix alone, paths from ``m_axis*_tready`` still read
7.27 ps (SS) and 6.73 ps (FF) better in hold and 7.59 ps worse in setup than in
sign-off.

Worst endpoints side by side
----------------------------

Func SS setup and func FF hold, in ps, each term with the derate as the timers report
it: the router's final reading and sign-off's session on R52's build. "Launch clock"
ends at the start pin (the tile's ``clk`` or the register's ``CLK``), "start arc" is
the view's clock-to-output arc or the register's clock to QN, and "capture clock" is
the arrival at the end register's ``CLK`` less the period.

``u_crossbar.g_destination[3].data_q[3]$_DFF_P_/D`` from tile 11 ``link_out_data[3]``:

==================================  ======  ========  ==========
term                                router  sign-off  difference
==================================  ======  ========  ==========
launch clock at tile 11 ``clk``     275.63  288.00    +12.37
view arc to ``link_out_data[3]``    299.61  299.65    +0.04
data path, cells                    300.27  303.72    +3.44
data path, wires                    37.80   45.29     +7.49
capture clock                       401.25  405.83    +4.58
pessimism credit                    0.00    0.00      0.00
uncertainty                         -20.00  -20.00    0.00
library setup                       -17.89  -18.07    -0.18
slack                               117.05  98.11     -18.94
==================================  ======  ========  ==========

``u_crossbar.g_destination[14].data_q[3]$_DFF_P_/D`` from tile 11 ``link_out_data[3]``:

==================================  ======  ========  ==========
term                                router  sign-off  difference
==================================  ======  ========  ==========
launch clock at tile 11 ``clk``     275.63  288.00    +12.37
view arc to ``link_out_data[3]``    299.61  299.65    +0.04
data path, cells                    323.94  327.13    +3.18
data path, wires                    36.98   44.42     +7.43
capture clock                       400.06  404.26    +4.21
library setup                       -17.97  -18.07    -0.10
slack                               92.92   74.00     -18.92
==================================  ======  ========  ==========

``u_crossbar.g_destination[1].data_q[11]$_DFF_P_/D`` from tile 11
``link_out_data[11]`` (pin load 1.35 against 1.33 fF):

==================================  ======  ========  ==========
term                                router  sign-off  difference
==================================  ======  ========  ==========
launch clock at tile 11 ``clk``     275.63  288.00    +12.37
view arc to ``link_out_data[11]``   288.09  288.28    +0.19
data path, cells                    333.40  334.15    +0.76
data path, wires                    37.79   46.68     +8.88
capture clock                       403.88  408.34    +4.47
library setup                       -16.36  -16.54    -0.18
slack                               99.61   81.71     -17.91
==================================  ======  ========  ==========

``u_crossbar.g_destination[3].data_q[11]$_DFF_P_/D`` from tile 11
``link_out_data[11]``:

==================================  ======  ========  ==========
term                                router  sign-off  difference
==================================  ======  ========  ==========
launch clock at tile 11 ``clk``     275.63  288.00    +12.37
view arc to ``link_out_data[11]``   288.09  288.28    +0.19
data path, cells                    331.16  331.72    +0.56
data path, wires                    36.32   45.16     +8.84
capture clock                       400.82  405.42    +4.60
library setup                       -18.09  -18.17    -0.07
slack                               98.52   81.09     -17.43
==================================  ======  ========  ==========

``u_crossbar.g_destination[1].data_q[15]$_DFF_P_/D`` from tile 10
``link_out_data[15]`` (clock pin slew 34.6 against 36.3 ps, pin load 3.77 against
3.40 fF):

==================================  ======  ========  ==========
term                                router  sign-off  difference
==================================  ======  ========  ==========
launch clock at tile 10 ``clk``     275.78  288.63    +12.85
view arc to ``link_out_data[15]``   293.51  293.05    -0.46
data path, cells                    344.68  348.89    +4.21
data path, wires                    26.76   30.12     +3.36
capture clock                       403.80  408.27    +4.47
library setup                       -16.20  -16.39    -0.18
slack                               93.86   78.19     -15.67
==================================  ======  ========  ==========

Func FF hold, ``u_cfg_decoder.g_stage_column[4].addr_q[3]$_DFF_P_/SI`` from
``g_channel[1].u_linebuf.g_write_lane[1].lane_q[11]``, launched on the north trunk
and captured on the south:

==================================  ======  ========  ==========
term                                router  sign-off  difference
==================================  ======  ========  ==========
launch clock                        259.96  263.93    +3.97
clock to QN                         29.66   29.10     -0.57
data path, cells                    44.96   43.39     -1.56
data path, wires                    2.75    2.54      -0.21
capture clock                       296.24  306.94    +10.70
pessimism credit                    0.00    0.00      0.00
uncertainty                         8.00    8.00      0.00
library hold                        5.36    5.30      -0.06
slack                               27.73   18.72     -9.00
==================================  ======  ========  ==========

The next at FF, ``g_channel[1].u_linebuf.g_pipe[6].info_q[22]$_DFF_P_/D``, reads
57.01 against 48.55 ps, with the capture clock 9.66 ps later in sign-off.

Each reading's slack in ps, by timer and SPEF. The columns are the router on its own
SPEF (the flow's reading), sign-off's timer on the router's SPEF, the router's timer
on sign-off's SPEF, sign-off's timer on OpenROAD's extraction without the cut
resistances, and sign-off:

======================================  ======  ===============  ===============  ==============  ========
endpoint                                router  sign-off timer,  router timer,    sign-off timer  sign-off
                                                router SPEF      sign-off SPEF    without vias
======================================  ======  ===============  ===============  ==============  ========
``g_destination[3].data_q[3]``          117.05  117.08           98.13            101.87          98.11
``g_destination[14].data_q[3]``         92.92   92.92            74.04            78.26           74.00
``g_destination[1].data_q[11]``         99.61   99.59            81.70            86.59           81.71
``g_destination[3].data_q[11]``         98.52   98.49            81.09            85.55           81.09
``g_destination[1].data_q[15]``         93.85   93.78            78.29            82.17           78.19
``g_stage_column[4].addr_q[3]``, FF     27.73   27.77            18.69            21.55           18.72
``g_pipe[6].info_q[22]``, FF            57.01   57.03            48.55            51.10           48.55
======================================  ======  ===============  ===============  ==============  ========

Fix
---

- Commit 508eac2: ``extract_for_timing`` runs OpenROAD's extraction from the
  stage's DEF (``flow/common/extract.tcl``), with the cut resistances of the kit's
  ``setRC.tcl`` set on the cut layers, and the router reads the SPEF back. It serves
  both ECO stages and the tile's views. On R52's final DEFs the SPEFs of both levels
  equal sign-off's byte for byte apart from the date line. It takes 11 s on the tile
  and 32 s on the top. A missing DEF stops the stage with "extraction of ... failed"
  and the extractor's log.
- Commit e51575e: both ECO stages and ``scripts/endpoint_slacks.tcl`` read the
  constraints with the tree built after the extracted wires.

``make endpoint-compare`` on R52's final layouts with both commits, the SPEFs that
the new extraction writes and R52's sign-off, in ps (largest shortfall, the flow's
reading less the other's). The first column is R53's report on the same layouts.
The last column also has the tile's views written again by the fixed flow
(``build/r56/views_fix``), and its sign-off figures at func SS come from the rebuilt
sign-off session on those views, because R52's sign-off read the old views.

=================================  ==============  =====================  ======================
level, check, against              before (R53)    after, R52's views     after, new views
=================================  ==============  =====================  ======================
tile, setup SS, sign-off           -1.22           0.19                   0.19
tile, setup SS, flat               0.03            0.03                   0.03
tile, hold SS, sign-off            5.60            0.82                   0.82
tile, hold FF, sign-off            3.98            0.41                   0.41
top, setup SS, sign-off            18.94           0.27                   0.27
top, setup SS, flat                0.00            2.30, tile 0 pin       1.06, tile 0 pin
                                                   ``link_in_data[26]``   ``link_in_data[26]``
top, hold SS, sign-off             9.12            0.14                   0.14
top, hold FF, sign-off             9.01            0.10                   not rebuilt (0.48
                                                                          against R52's)
top, hold FF, flat                 1.04            1.58                   1.01
derived top setup / hold at FF     19 / 10         3 / 2                  2 / 2
derived tile setup / hold at FF    1 / 4           1 / 1                  1 / 1
=================================  ==============  =====================  ======================

The remaining difference against sign-off is the two timers' own, on identical wires
and views. Every compared endpoint of the top but its output ports reads within -0.25
to +0.27 ps of sign-off in setup (the largest at ``u_crossbar.g_stream[0].
g_pending[4].pending_q[4]`` from ``u_crossbar.reset``) and -0.12 to +0.14 ps in hold,
input ports included. The tile reads within -0.18 to +0.19 ps in setup and -0.08 to
+0.82 ps in hold, the largest on paths from ``scan_in[3]`` and ``cfg_addr[2]``.
Against flat timing, 1.06 ps remain at the tile pins, the view's own error once it
carries sign-off's extraction.

The views change with the extraction. Written again from R52's final tile, the view's
``clk`` to ``link_out_data[3]`` is 3.2 to 3.4 ps faster at the table's first points
and the clock tree path 0.7 to 1.4 ps shorter. Sign-off's method on the new views
reads every path through a tile -1.24 to +4.90 ps from its reading on R52's views, and
every other endpoint within 0.01 ps. So R52's top was signed off on views that put the
crossbar paths up to 4.9 ps worse, and tile 0's ``link_in_data[26]`` 1.2 ps better,
than the tile's own sign-off wires give. Sign-off reads a macro as its view says and
cannot see this. The fixed flow writes the views from sign-off's extraction.

Running both ECO stages of the fixed flow on copies of R52's ``5_route`` databases,
the top's with the new views, passed the final check: tile setup 5.0 ps against 1 and
hold 9.6 ps against 6 (R52's final stage read 3.2 and 9.7 on the router's wires), top
setup 35.8 ps against 20 and hold 14.3 ps against 12 (R52: 29.7 and 14.7). These are
new layouts and were not signed off.

Margins for 625 ps
------------------

With one extraction for the flow and sign-off, the margins have to cover only what the
comparison still finds, which we propose to derive on each of the next layouts from
``make endpoint-compare`` at SS and FF in both modes, as the script does now: the
largest shortfall against the worse of flat timing and sign-off, setup over SS in
either mode and hold over FF, taken up to 1 ps. Each figure but the tile's setup
then gets 1 ps for the movement from one layout to the next, until two layouts at
625 ps show how the shortfall moves. The 4 ps that R49 saw came with the router's
extraction, whose error follows the wiring. The tile's setup shortfall against flat
stayed at 0.03 to 0.04 ps over R41, R47 and R53, and needs no allowance.

On R52's layouts with the fix and the new views this gives:

=========  ===========  =======  =================  ============================================
level      figure       ps       share of 625 ps    covers
=========  ===========  =======  =================  ============================================
isp_top    setup        3        0.48%              the view against flat at the tile pins
                                                    (1.06 ps), the timers (0.27 ps) and 1 ps
                                                    of movement
isp_top    hold floor   3        0.48%              flat at FF (1.01 ps, on a path from a tile),
                                                    the timers (0.14 ps) and 1 ps of movement
isp_tile   setup        1        0.16%              the flat copies (0.03 ps) and the timers
                                                    (0.19 ps)
isp_tile   hold floor   2        0.32%              the timers on port paths (0.82 ps at SS,
                                                    0.41 ps at FF) and 1 ps of movement
=========  ===========  =======  =================  ============================================

The top's setup margin would fall from 20 ps (3.2%) to 3 ps, and its hold floor from
12 to 3 ps. The tile's hold floor would fall from 6 to 2 ps. Hold repair keeps its
aim 2 ps above the floor. The ECO allowance of 2 ps stays separate, as it covers the
nets that the final stage routes again. None of these
figures covers the TT corner, crosstalk, which neither timer models, or the SRAMs'
typical-only model. ``flow/isp_top/setup.tcl`` and ``flow/isp_tile/setup.tcl`` keep
20 and 12 ps and 1 and 6 ps until the first layouts at 625 ps are compared. Those
layouts are built by the fixed flow, and R52's were not.

Not run or not checked
----------------------

- No layout was built by the fixed flow from synthesis, and neither level was signed
  off on the fixed flow's output. The ECO stages ran once each on copies of R52's
  ``5_route``. No ``signoff run`` was made. Sign-off's figures on the new views are
  from the rebuilt session, which matched sign-off to 0.01 ps on R52's views (seven
  endpoints, and 309 endpoints that no view reaches), at func SS only.
- The new views were not compared at FF or in shift mode against sign-off's method,
  and the top's own views (``flow/isp_top/views.tcl``) still read the constraints
  before the wires.
- The top's output ports read 15.8 to 58.4 ps of setup at func SS and 37.0 ps of hold
  at FF worse in the flow than in sign-off on the same wires (``m_axis0_tdata[16]``:
  44.20 against 102.62 ps), where the input ports agree within 0.16 ps. The two
  sessions count the output budgets from different clock arrivals at their reference
  registers. The cause was not taken apart. The flow's reading is the lower, so it
  sets no margin.
- The TT corner, which the flow does not read.
- CI and ``make signoff`` were not run with the fix. The extraction adds about 11 s
  to each tile stage and view and 32 s to each top stage that extracts.
