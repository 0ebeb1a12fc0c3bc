Runs
====

One row a run that decided something, failed runs included. WNS and TNS are setup at
SS, hold is the worst hold slack at FF, overflow is global-route overflow against the
real track count, DRC is the router's violation count, and area is the standard-cell
area of the level.

=====  ==========  ========  ==================  ========  =======  =======  ========  =====  ===========  ==============================
run    commit      level     stage reached       WNS (ps)  TNS      hold     overflow  DRC    area (um2)   record
=====  ==========  ========  ==================  ========  =======  =======  ========  =====  ===========  ==============================
R01    2bfc226     both      synthesis           met       0        --       --        --     4,511 tile,  `r01_first_synthesis.rst`_
                                                                                               4,743 top
R02    59021fe     isp_tile  routed, extracted   +17.7     0        +9.0     0         0      5,626        `r02_tile_layout_first.rst`_
R03    4dd28ea     isp_top   global route        -5.8      --       -14.5    0         --     6,287        `r03_top_placement_first.rst`_
R04    --          isp_top   clock tree, trials  -139      --       --       --        --     --           `r04_top_clock_trials.rst`_
R05    b78eecd     isp_tile  routed, GDS         +16.5     0        +7.6     0         0      5,731        `r05_tile_outline_grid.rst`_
R06    b7172e4     isp_top   routed, GDS         +15.9     0        +9.1     0         0      7,971        `r06_top_clock_route.rst`_
R07    74cf1db     both      bench, mutants      --        --       --       --        --     --           `r07_bench.rst`_
R08    d42a083     both      flat timing         +15.9     0        +7.6     --        --     --           `r08_flat_timing.rst`_
R09    705862b     isp_tile  sign-off PASS       +20.5     0        +5.1     0         0      5,731        `r09_tile_signoff.rst`_
R10    994504f     both      CI, fresh clone     --        --       --       --        --     --           `r10_ci_fresh_clone.rst`_
R11    4c2454f     isp_top   routed, flat        +6.5      0        +7.6     0         0      8,019        `r11_top_clock_nets_flat.rst`_
R12    679b718     isp_top   sign-off FAIL, 6    +14.9     0        +9.7     0         0      8,019        `r12_top_signoff_first.rst`_
R13    5e8ca2d     isp_tile  sign-off PASS       +20.5     0        +5.1     0         0      5,733        `r13_tile_signoff_freeze.rst`_
R14    80c5a68     isp_top   sign-off, no DRC    +14.9     0        +9.7     0         0      8,019        `r14_top_signoff_second.rst`_
R15    75332a4     both      sign-off PASS       +14.9     0        +5.1     0         0      5,733 tile,  `r15_signoff_both.rst`_
                                                                                               8,019 top
R16    75332a4     both      CI, fresh clone     +14.9     0        +9.7     --        0      8,019        `r16_ci_fresh_clone.rst`_
R17    886098c     both      make signoff, PASS  +14.9     0        +5.1     0         0      5,733 tile,  `r17_make_signoff.rst`_
                                                                                               8,019 top
R18    886098c     both      CI, fresh clone     +14.9     0        +9.7     --        0      8,019        `r18_ci_fresh_clone.rst`_
R19    8ac0a6c     both      sign-off PASS,      +13.3     0        +7.5     0         0      5,756 tile,  `r19_clock_skew.rst`_
                             new clock trees                                                   8,130 top
R20    d1a4281     both      make signoff, PASS  +13.3     0        +7.5     0         0      5,756 tile,  `r20_release.rst`_
                             release 1.0                                                       8,130 top
R21    d1a4281     both      CI, fresh clone     +19.0     0        +8.9     --        0      8,130        `r21_ci_fresh_clone.rst`_
R22    213f830     isp_tile  ECO 1 routed,       +2.3      0        +7.9     --        0      5,770        `r22_eco1.rst`_
                             sign-off PASS
R23    3f09482     both      make signoff,       --        --       --       --        --     --           `r23_make_signoff_start_check.rst`_
                             stopped at ECO
R24    75e8204     both      make signoff, PASS  +13.4     0        +7.5     0         0      5,770 tile,  `r24_release_1_1.rst`_
                             release 1.1                                                       8,130 top
R25    75e8204     both      release bars        +13.4     0        +7.5     0         0      5,770 tile,  `r25_release_bars.rst`_
                                                                                               8,130 top
R26    2c8bda1     both      CI, fresh clone     +18.9     0        +8.9     --        0      8,130        `r26_ci_fresh_clone.rst`_
R27    62d56a4     both      make signoff, PASS  +13.3     0        +7.5     0         0      5,756 tile,  `r27_release_1_0_again.rst`_
                             release 1.0 again                                                 8,130 top
R28    75e8204     both      release 1.1         +13.4     0        +7.5     0         0      5,770 tile,  `r28_release_1_1_rebuilt.rst`_
                             rebuilt, PASS                                                     8,130 top
R29    6915c86     both      spares, closure     +11.1     0        +8.8     0         0      5,753 tile,  `r29_spares_closure.rst`_
                                                                                               8,330 top
R30    d396e3a     both      make signoff, PASS  +23.0     0        +8.7     0         0      5,753 tile,  `r30_release_1_2.rst`_
                             release 1.2                                                       8,330 top
R31    d396e3a     both      release bars        +23.0     0        +8.7     0         0      5,753 tile,  `r31_release_bars.rst`_
                                                                                               8,330 top
R32    eb5c55d     both      CI, fresh clone     +23.0     0        +8.7     --        0      8,330        `r32_ci_fresh_clone.rst`_
R33    03b4fb2     isp_tile  metal-only trial    +40.6     0        +9.1     --        0      5,753        `r33_metal_trial.rst`_
R34    901c017     both      ECO 2 trials,       +11.0     0        +8.8     --        0      5,753 tile,  `r34_eco2_trials.rst`_
                             stage scripts                                                     8,330 top
R35    3e1d47e     both      make signoff, PASS  +22.1     0        +8.7     0         0      5,753 tile,  `r35_eco2_signoff_working.rst`_
                             release 1.3,                                                      8,330 top
                             working copy
R36    78afa80     both      make signoff, PASS  +22.1     0        +8.7     0         0      5,753 tile,  `r36_eco2_signoff_clean.rst`_
                             release 1.3,                                                      8,330 top
                             clean checkout
R37    d1a4281     both      make release-1.0,   +13.3     0        +7.5     0         0      --           `r37_release10_rebuild.rst`_
                             PASS                                                              --
R38    f350e67     both      make signoff and    +22.1     0        +8.7     0         0      5,753 tile,  `r38_release13_signoff_and_bars.rst`_
                             release bars,                                                     8,330 top
                             PASS, release 1.3
R39    af5b7be     both      CI, fresh clone     +22.1     0        +8.7     --        0      5,753 tile,  `r39_ci_fresh_clone.rst`_
                                                                                               8,330 top
R40    f350e67     both      make release-1.3,   +22.1     0        +8.7     0         0      5,753 tile,  `r40_release13_rebuilt.rst`_
                             PASS                                                              8,330 top
R41    f350e67     both      flat timing,        +11.2     0        +8.8     --        --     --           `r41_flat_versus_tile.rst`_
                             analysis
R42    fc13836+    isp_tile  routed, power       +1.1 to   0        --       0         0      5,648 to     `r42_tile_power_trials.rst`_
                             trials              +43.0                                        5,840
R43    1e7b344+    isp_top   routed, power       +14.2     0        +9.0     0         0      7,919        `r43_top_power_trial.rst`_
                             trial
R44    0eaa4f2     both      make signoff, PASS  +3.3      0        +7.3     0         0      5,652 tile,  `r44_release14_signoff.rst`_
                             release 1.4 (third                                                8,009 top
                             pass)
R45    0eaa4f2     both      release bars and    +3.3      0        +7.3     0         0      5,652 tile,  `r45_release14_bars_and_handoff.rst`_
                             hand-off, PASS                                                    8,009 top
R46    121ca01     both      CI, fresh clone     +3.3      0        +7.3     --        0      5,652 tile,  `r46_ci_fresh_clone.rst`_
                                                                                               8,009 top
R47    121ca01     both      flat timing and     +1.2      0        +8.1     --        --     --           `r47_margins_release14.rst`_
                             sign-off, endpoint
                             comparison
R48    121ca01     both      make release-1.4,   +3.3      0        +7.3     0         0      5,652 tile,  `r48_release14_rebuilt.rst`_
                             PASS                                                              8,009 top
R49    a473cc1     both      make signoff,       +7.9      0        +9.6     0         0      5,693 tile,  `r49_release15_working_signoff.rst`_
                             working build,                                                    8,103 top
                             margins
R50    c11f7a2+    isp_tile  lever trials,       +2.6 to   0        --       0         0      5,689 to     `r50_release15_lever_trials.rst`_
                             power                +15.1                                        5,785
R51    a3b9b2e     both      make signoff, cut   --        --       --       --        --     --           `r52_release15_signoff.rst`_
                             off by a machine
                             stop, not counted
R52    a3b9b2e     both      make signoff, PASS  +7.9      0        +9.6     0         0      5,693 tile,  `r52_release15_signoff.rst`_
                             release 1.5, one                                                  8,135 top
                             pass; tile power
                             sources stale
R53    0442351     both      make signoff, PASS  +7.9      0        +9.6     0         0      5,693 tile,  `r53_release15_signoff_clean.rst`_
                             release 1.5, one                                                  8,135 top
                             pass
R54    0442351     both      release bars and    +7.9      0        +9.6     0         0      5,693 tile,  `r54_release15_bars_and_handoff.rst`_
                             hand-off, PASS                                                    8,135 top
R55    0470b91     both      CI, fresh clone     +7.9      0        +9.6     --        0      5,693 tile,  `r55_ci_fresh_clone.rst`_
                                                                                               8,135 top
R56    e51575e     both      router against      --        --       --       --        --     --           `r56_router_versus_signoff.rst`_
                             sign-off on R52's
                             layouts, endpoint
                             comparison
R57    80a01c4     both      trial at 625 ps,    +12.7     0        +9.2     0         0      5,830 tile,  `r57_release16_trial.rst`_
                             release 1.5 flow;                                                8,380 top
                             top's final stage
                             stopped
R58    d9c443d+    both      lever trials at     +12.7 to  0        +9.2 to  0         0      5,755 to     `r58_release16_levers.rst`_
                             625 ps              +26.7              +14.8                     8,428
R59    7f2e00b     both      first layouts with  +8.96     0        +7.45    0         0      5,728 tile,  `r59_release16_margins.rst`_
                             sign-off's                                                       8,026 top
                             extraction;
                             margins
R60    0fecfd9     both      make signoff, PASS  +3.7      0        +7.5     0         0      5,693 tile,  `r60_release16_signoff_first.rst`_
                             but flat -3.3 ps                                                 8,053 top
                             unjudged; not
                             counted
R61    b7e0c78     both      make signoff, PASS  +3.7      0        +7.5     0         0      5,693 tile,  `r61_release16_signoff.rst`_
                             release 1.6, one                                                 8,053 top
                             pass
R62    b7e0c78     both      release bars and    +3.7      0        +7.5     0         0      5,693 tile,  `r62_release16_bars_and_handoff.rst`_
                             hand-off, PASS                                                   8,053 top
R63    0470b91     both      make release-1.5,   +7.9      0        +9.6     0         0      5,693 tile,  `r63_release15_rebuilt.rst`_
                             PASS (second run)                                                8,135 top
R64    234eac5     both      CI, fresh clone     +3.7      0        +7.5     --        0      5,693 tile,  `r64_ci_fresh_clone.rst`_
                                                                                              8,053 top
R65    341b967     both      make signoff, FAIL  +3.7      0        +7.5     0         0      5,693 tile,  `r65_release17_signoff_first.rst`_
                             at the top: bench                                                8,303 top
                             runs, gate-level
                             scan run
R66    67a0883     both      make signoff, PASS  +3.7      0        +7.5     0         0      5,693 tile,  `r66_release17_signoff.rst`_
                             release 1.7                                                      8,303 top
R67    67a0883,    both      release bars and    +3.7      0        +7.5     0         0      5,693 tile,  `r67_release17_bars_and_handoff.rst`_
       73c11fe               hand-off, PASS                                                   8,303 top
R68    73c11fe     both      CI, fresh clone     +3.7      0        +7.5     --        0      5,693 tile,  `r68_ci_fresh_clone.rst`_
                                                                                              8,303 top
=====  ==========  ========  ==================  ========  =======  =======  ========  =====  ===========  ==============================

R03's -5.8 ps is a scan path from the west to the east end timed at 667 ps, and its
hold figure is with an ideal clock. R04 kept nothing. R05 and R06 are the layouts of
the current outline. R08 and R11 time both levels flat, with every tile copy on its
own parasitics, so their WNS and hold are the block's. R09's figures are sign-off's
own. R16's, R18's and R21's are the top's layout as CI rebuilt it from a fresh clone.
R15's, R17's, R19's and R20's are the worse of the two levels: setup the top's in R15
and R17 and the tile's in R19 and R20, hold the tile's. R19 rebuilt both clock trees
and renewed ``signoff.csv``, and R20 is the sign-off and release 1.0 of the block.
R22's figures are the ECO stage's own on the tile, whose worst path is the ALU path
that the ECO lengthened. R24's and R25's are the worse of the two levels by sign-off,
both the tile's, and R26's are the top's as CI rebuilt it. R24 and R25 sign off
release 1.1, and R28 rebuilt it from its commit (run at commit 3c90c94). R29's setup
and hold are the block's flat figures; R30's and R31's are the worse of the two
levels by sign-off, setup the top's and hold the tile's; R32's are the top's as CI
rebuilt it; R33's are the router's on its own extraction of the trial. R30 and R31
sign off release 1.2. R34's setup and hold are the top's in the router's own figures
after the ECO stage; R35's and R36's are the worse of the two levels by sign-off, setup the
top's and hold the tile's; R37's are release 1.0's rebuilt, setup and hold both the
tile's (the top's: +19.0 and +8.9 ps).

.. _r01_first_synthesis.rst: r01_first_synthesis.rst
.. _r02_tile_layout_first.rst: r02_tile_layout_first.rst
.. _r03_top_placement_first.rst: r03_top_placement_first.rst
.. _r04_top_clock_trials.rst: r04_top_clock_trials.rst
.. _r05_tile_outline_grid.rst: r05_tile_outline_grid.rst
.. _r06_top_clock_route.rst: r06_top_clock_route.rst
.. _r07_bench.rst: r07_bench.rst
.. _r08_flat_timing.rst: r08_flat_timing.rst
.. _r09_tile_signoff.rst: r09_tile_signoff.rst
.. _r10_ci_fresh_clone.rst: r10_ci_fresh_clone.rst
.. _r11_top_clock_nets_flat.rst: r11_top_clock_nets_flat.rst
.. _r12_top_signoff_first.rst: r12_top_signoff_first.rst
.. _r13_tile_signoff_freeze.rst: r13_tile_signoff_freeze.rst
.. _r14_top_signoff_second.rst: r14_top_signoff_second.rst
.. _r15_signoff_both.rst: r15_signoff_both.rst
.. _r16_ci_fresh_clone.rst: r16_ci_fresh_clone.rst
.. _r17_make_signoff.rst: r17_make_signoff.rst
.. _r18_ci_fresh_clone.rst: r18_ci_fresh_clone.rst
.. _r19_clock_skew.rst: r19_clock_skew.rst
.. _r20_release.rst: r20_release.rst
.. _r21_ci_fresh_clone.rst: r21_ci_fresh_clone.rst
.. _r22_eco1.rst: r22_eco1.rst
.. _r23_make_signoff_start_check.rst: r23_make_signoff_start_check.rst
.. _r24_release_1_1.rst: r24_release_1_1.rst
.. _r25_release_bars.rst: r25_release_bars.rst
.. _r26_ci_fresh_clone.rst: r26_ci_fresh_clone.rst
.. _r27_release_1_0_again.rst: r27_release_1_0_again.rst
.. _r28_release_1_1_rebuilt.rst: r28_release_1_1_rebuilt.rst
.. _r29_spares_closure.rst: r29_spares_closure.rst
.. _r30_release_1_2.rst: r30_release_1_2.rst
.. _r31_release_bars.rst: r31_release_bars.rst
.. _r32_ci_fresh_clone.rst: r32_ci_fresh_clone.rst
.. _r33_metal_trial.rst: r33_metal_trial.rst
.. _r34_eco2_trials.rst: r34_eco2_trials.rst
.. _r35_eco2_signoff_working.rst: r35_eco2_signoff_working.rst
.. _r36_eco2_signoff_clean.rst: r36_eco2_signoff_clean.rst
.. _r37_release10_rebuild.rst: r37_release10_rebuild.rst
.. _r38_release13_signoff_and_bars.rst: r38_release13_signoff_and_bars.rst
.. _r39_ci_fresh_clone.rst: r39_ci_fresh_clone.rst
.. _r40_release13_rebuilt.rst: r40_release13_rebuilt.rst
.. _r41_flat_versus_tile.rst: r41_flat_versus_tile.rst
.. _r42_tile_power_trials.rst: r42_tile_power_trials.rst
.. _r43_top_power_trial.rst: r43_top_power_trial.rst
.. _r44_release14_signoff.rst: r44_release14_signoff.rst
.. _r45_release14_bars_and_handoff.rst: r45_release14_bars_and_handoff.rst
.. _r46_ci_fresh_clone.rst: r46_ci_fresh_clone.rst
.. _r47_margins_release14.rst: r47_margins_release14.rst
.. _r48_release14_rebuilt.rst: r48_release14_rebuilt.rst
.. _r49_release15_working_signoff.rst: r49_release15_working_signoff.rst
.. _r50_release15_lever_trials.rst: r50_release15_lever_trials.rst
.. _r52_release15_signoff.rst: r52_release15_signoff.rst
.. _r53_release15_signoff_clean.rst: r53_release15_signoff_clean.rst
.. _r54_release15_bars_and_handoff.rst: r54_release15_bars_and_handoff.rst
.. _r55_ci_fresh_clone.rst: r55_ci_fresh_clone.rst
.. _r56_router_versus_signoff.rst: r56_router_versus_signoff.rst
.. _r57_release16_trial.rst: r57_release16_trial.rst
.. _r58_release16_levers.rst: r58_release16_levers.rst
.. _r59_release16_margins.rst: r59_release16_margins.rst
.. _r60_release16_signoff_first.rst: r60_release16_signoff_first.rst
.. _r61_release16_signoff.rst: r61_release16_signoff.rst
.. _r62_release16_bars_and_handoff.rst: r62_release16_bars_and_handoff.rst
.. _r63_release15_rebuilt.rst: r63_release15_rebuilt.rst
.. _r64_ci_fresh_clone.rst: r64_ci_fresh_clone.rst
.. _r65_release17_signoff_first.rst: r65_release17_signoff_first.rst
.. _r66_release17_signoff.rst: r66_release17_signoff.rst
.. _r67_release17_bars_and_handoff.rst: r67_release17_bars_and_handoff.rst
.. _r68_ci_fresh_clone.rst: r68_ci_fresh_clone.rst

R40 rebuilt release 1.3 from its commit, with the same final DEFs as R38; its
figures are sign-off's. R41's figures are the flat block's on release 1.3 after the
fix to the delay calculation. R42's rows are nine tile layouts, each the flow's own
final reading, and R43's the top's trial by sign-off. R44's are the worse of the two
levels by sign-off, setup the tile's and hold the tile's. R47's are the flat block's
on release 1.4. R52's and R53's are the worse of the two levels by sign-off, setup and hold
the tile's. R56 built no layout and timed R52's, so its figures are in its
record. R57's figures are the tile's by sign-off's slack check and the top's final
stage, R58's range over its trials by sign-off's slack check, and R59's are the worse
of the two levels by sign-off's slack check, setup and hold the tile's. R60's and
R61's are the worse of the two levels by sign-off, setup and hold the tile's, and so
are R65's to R68's.

The project's own checks have their records in ``checks/``.
