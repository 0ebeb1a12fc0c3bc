R49 release 1.5, first sign-off in the working build, and the top's margins
==========================================================================

``make signoff RUN=R49`` in the working checkout at commit a473cc1, on 2026-12-23, on
the first layouts of release 1.5 with every lever of the plan (section "Power",
"Release 1.5 levers") and the tile tree's skew limit at 40 ps. It ran beside short
trials on 4 threads. Then the top was laid out again twice for its margins.

First run
---------

.. code-block:: text

   FAIL  record       14 of 16 items passed
           fail power_mw: 6.0943, recorded as 7.5636 (within 0.151)
           fail synth_cells: 27194, recorded as 26631 (within 533)
   SIGNOFF FAIL isp_tile (not signed off): 28 passed; failed: record
   FAIL  levels       fail isp_tile: build/signoff/isp_tile/report.json says FAIL
   FAIL  record       fail measured: 1 recorded figures were not measured: own_power_mw
                      fail power_mw: 141.21, recorded as 221.81 (within 4.44)
   SIGNOFF FAIL isp_top (not signed off): 29 passed; failed: levels, record
   MISS isp_top setup needs 16 ps of margin, the flow aims at 13
   signoff: failed: isp_tile isp_top endpoint-compare

Every other check of both levels passed, the power goals among them (tile 6.094 mW,
block 141.212 mW), and every other project script: scan shift of all chains, the
four-state run, SLVT share 3.2% and 3.5%, the floorplan check (tile 68.7% at the
floorplan), the spare census, the abstract check against release 1.1, the power
breakdown and the equivalence against release 1.4. The record check compares with
release 1.4's figures in ``runs/signoff.csv``, so the sign-off of release 1.5 records
its own (``--record``). The level check fails with the tile.

The top's margin
----------------

The endpoint comparison of R47, run again on these layouts, found the router reading
``u_crossbar.g_destination[12].data_q[3]`` 15.36 ps better in setup than sign-off, on
a path with 69 ps of slack, where R47 had found 12.54 ps on release 1.4. Each change
of the margin gives a new layout and a new comparison:

======  ==========  ==========  ============  ============  ==========  =======================================
layout  setup aim   hold aim,   flow final    sign-off      derived     largest setup shortfall
        (ps)        floor (ps)  setup / hold  setup / hold  setup/hold
======  ==========  ==========  ============  ============  ==========  =======================================
1       13          12, 10      25.5 / 14.2   21.0 / --     16 / 10     15.36, crossbar destination 12 data
2       16          12, 10      24.9 / 14.3   24.7 / 10.4   17 / 11     16.67, ``u_error_registers.format_set``
3       20          14, 12      29.7 / 14.7   36.1 / 14.3   19 / 10     18.94, crossbar destination 3 data
======  ==========  ==========  ============  ============  ==========  =======================================

The largest shortfall falls on another endpoint each time, always one whose slack is
far above the margin, and it moved by up to 4 ps between layouts, so the top now aims
20 ps past zero, with hold repair at 14 ps and the final stage stopping under 12 ps
of hold. On the third layout every derived margin is within the flow's. The cause of
the difference between the two timers on these paths (mostly through the tile's
timing view) was not taken apart; sign-off's reports name only five paths a check.

The tile's own margins hold on every layout: setup 0.03 to 0.05 ps short of flat at
most, hold 3.98 ps short of sign-off against its 6 ps floor.

Figures of the first run
------------------------

=============================================  ===============  ===============
figure                                         release 1.4      first layouts
                                                                of release 1.5
=============================================  ===============  ===============
tile power on the workload                     7.564 mW         6.094 mW
block power on the workload                    221.81 mW        141.21 mW
top's own logic                                16.51 mW         16.34 mW
SRAMs, Liberty part                            66.53 mW         3.74 mW
tile setup / hold, sign-off                    +3.3 / +7.3 ps   +7.9 / +9.6 ps
block setup SS / hold FF, flat                 +1.2 / +8.1 ps   +3.2 / +5.0 ps
skew at SS, flat                               109.4 ps         100.2 ps
IR drop, tile                                  0.19%            0.18%
SLVT share, tile / top                         2.7% / 4.5%      3.2% / 3.5%
=============================================  ===============  ===============

The reports of this run were not committed; the clean run that follows writes them.
