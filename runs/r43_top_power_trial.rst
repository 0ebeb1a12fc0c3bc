R43 top power trial
===================

A git worktree of commit 1e7b344 with t4's tile settings (R42) and, at the top, the
clock tree of x4, x8 and x12 buffers (root x12) in place of x12f and x16f, leaves
aimed at 60 ps at SS in place of 50, and power recovery on the global routes. The
trunks keep their eight BUFx16f. It was laid out to GDS and views, then measured by
``signoff run --only power`` and ``--only slack,clocks,electrical``.

=============================  ========================  ========================
figure                         release 1.3 (R40)         trial
=============================  ========================  ========================
clock buffers below the trunk  1,078 of x12f and x16f    1,206 of x4 to x12
power apart from the macros    19.90 mW                  16.44 mW
SRAMs (Liberty and locked)     114.53 mW                 114.53 mW
SLVT share                     14.7%                     5.8%
cell area                      8,330 um2                 7,919 um2
sign-off setup / hold          +22.1 / +8.7 ps           +14.2 / +9.0 ps
insertion, port to any flop    462 ps (flat)             505 ps (flow's report)
skew, every flop               97.6 ps (flat)            96.0 ps (flow's report)
port to latest tile pin        296 ps                    325 ps at the clock stage,
                                                         300 ps at the final one
=============================  ========================  ========================

The top's own logic fell 3.46 mW (17%) against the plan's 2.5 mW for the tree and
0.3 mW for recovery; the two were not tried apart. In this partial run the sign-off
command counted the SRAMs alone as macros (its tile report came from a partial run),
so ``power_mw - macro_power_mw`` is read as the top's own logic, 130.98 - 114.53.

The clock stage's insertion report put the tile pins 5 ps over the plan's 320 ps
budget for the top's branch; the final stage came in at 300 ps. R44's first pass
stopped on the same budget at the final stage (324.5 ps), and the plan's split was
then drawn again (section "Clocking").
