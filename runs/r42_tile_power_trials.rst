R42 tile power levers, one at a time
====================================

Each trial is a git worktree of the tree at commit fc13836 or after, with the RTL of
release 1.3 folded in (commit 0a4f484) and the same synthesized tile, laid out to GDS
with the flow's settings changed as the table says. Each lever was judged on the
workload power estimate at the stage where it acts (``make power-estimate``: 4_clock
for the margin and the clock tree, 5_route and 6_final for power recovery) and then
measured by sign-off's own power check (``signoff run --only power``) on the final
layout. The baseline is the same netlist laid out at commit 1779f19, with release
1.3's settings and the router's timer as it was.

The baseline's estimate comes from the same settings laid out again to the clock
stage on 4 threads, where the other trials ran on 8, so its layout may differ a
little from the one that sign-off measured. The estimate of a placed stage builds a trial tree with the settings of the tree
it runs in, so the placed stages were not compared; the clock stage has the real tree.

======  ==============================================  =======  =======  =======  ========  =====  ======  ======  ======
trial   change against the trial before                 est.     est.     est.     sign-off  clock  SLVT    cell    flow
                                                        4_clock  5_route  6_final  mW        bufs   share   area    setup
======  ==============================================  =======  =======  =======  ========  =====  ======  ======  ======
base    release 1.3's settings, commit 1779f19          8.858    --       --       8.828     552    9.2%    5,840   +43.0
t1      delays one input at a time, margin 30 to 1 ps   8.945    --       --       8.802     552    4.3%    5,826   +15.9
t2      clock buffers x4, x8, x12 in place of x12,      8.022    --       --       7.962     420    3.7%    5,695   +14.1
        x16f; root x12
t3      clock leaves aimed at 60 ps at SS, not 50       7.846    7.851    7.872    7.780     329    3.6%    5,710   +9.9
t4      t3 and power recovery on the global routes      7.846    7.736    7.749    7.656     329    3.0%    5,681   +7.5
t5      t3 with the clock tree in LVT                   8.067    --       --       7.892     683    2.5%    5,794   +13.7
t6      t4 with the leaves at 70 ps                     7.560    7.503    7.518    7.428     279    3.3%    5,690   +13.3
t7      t4 and power recovery on the extracted wires    7.846    7.736    7.658    7.564     329    2.8%    5,648   +1.2
t8      t6 and t7 together (release 1.4's settings)     7.560    7.503    7.414    7.323     279    2.4%    5,657   +1.1
======  ==============================================  =======  =======  =======  ========  =====  ======  ======  ======

The final-stage estimate reads 1.2% above sign-off, with the flow's own extraction;
the ranking is the same at every stage where the lever has acted.

Saving of each lever, sign-off against the plan's estimate (section "Power"):

=====================================  ===========  =============
lever                                  plan         measured
=====================================  ===========  =============
1 margin from its cause (t1 - base)    0.1 mW       0.03 mW
2 smaller clock buffers (t2 - t1)      0.8 mW       0.84 mW
3 leaf slew 50 to 60 ps (t3 - t2)      0.15 mW      0.18 mW
3 leaf slew 60 to 70 ps (t6 - t4)      --           0.23 mW
4 recovery on global routes (t4 - t3)  0.1 mW       0.12 mW
4 recovery on extracted wires          --           0.09 mW (t7 - t4), 0.11 mW (t8 - t6)
5 clock tree in LVT (t5 - t3)          0.04 mW      -0.11 mW, rejected
=====================================  ===========  =============

The margin gave back little power: the SLVT share halved, but the SLVT cells outside
the clock tree draw little, and the clock stage's own repair adds most of them. The
LVT tree took 683 buffers for the same slew aim, because each LVT buffer drives
less, so its power rose. At 70 ps at SS the leaves reach 37.9 ps at TT in sign-off
(t6, ``--only electrical,slack,clocks``: clock slew limit 60 ps, setup +16.2 ps, hold
+9.7 ps). t8's settings were committed first (5f8b3a0), but the top missed setup
on its configuration bus with that tile (R44's first sign-off): at 70 ps the tile's
configuration inputs need 13 ps more setup at its pins. Release 1.4 takes t7's
settings (0eaa4f2), whose views equal t4's at those pins, on which the top closed
(R43).

Not tried, with the reason in the plan: RVT on paths with slack (0.04 mW of LVT
leakage to gain), enables for the ungated bus and input registers, operand isolation.
