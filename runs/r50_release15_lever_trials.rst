R50 release 1.5 lever trials
============================

Each trial is a git worktree of the tree of its day with the change named, laid out
at least to the clock stage and read by the workload estimate there (``make
power-estimate POWER_STAGE=4_clock``), and where the table gives it, laid out to the
final stage and measured by sign-off's power check (``signoff run --only power``).
The baseline is release 1.4 rebuilt by R48, read the same way in its worktree.

Tile
----

=====================================================  ========  ========  =====  ==========
trial                                                  estimate  sign-off  tree   at the
                                                       4_clock   mW        bufs   floorplan
=====================================================  ========  ========  =====  ==========
release 1.4 (R48)                                      7.846     7.564     329    68.0%
lever 7, gates of the input and bus registers          7.701     --        729    67.9%
lever 8, pre-adder isolation                           7.082     --        688    67.9%
levers 7 and 8 (commit a302162)                        7.163     7.117     753    67.9%
7, 8 and 11, ALU and lookup through a mux (157a450)    6.335     6.152     691    69.2%
7, 8 and 11 by held registers (c11f7a2)                6.689     6.534     786    68.7%
the same, the tree's skew limit 40 ps                  6.325     6.094     419    68.7%
release 1.4's netlist laid out again (control)         --        --        329    68.0%
=====================================================  ========  ========  =====  ==========

The control ran release 1.4's sources with a changed procedure file, so that every
stage ran anew on 4 threads: its tree has release 1.4's 329 buffers. Every netlist of
release 1.5 took 690 to 790 at a skew limit of 10 ps. Counted under each clock gate,
the context registers' gates (16 flip-flops each) sat one level deeper and drove
chains of 5 to 7 x4 and x8 buffers where release 1.4 had one, and the MAC's and
window's gated branches took two to three times as many. The builder's report gave
the same balance in both (CTS-0911, "takes up the limit of 10 ps"). Dropping
``-balance_levels`` changed nothing, as the builder's help says it is always on. A
limit of 40 ps, inside the tile's 60 ps share, gave 419 buffers and 18.8 ps of tree
skew.

The mux form of lever 11 saved most, but synthesis gave its selects 1,155 more cells,
and the tile held 69.2% of the core at the floorplan against the floorplan check's
68 +/- 1%, so the held registers replaced it.

With the registers starting at 0 and at 1 (``POWER_REGISTER_START``), the final-stage
estimate of the signed-off tile reads 6.154 and 6.128 mW, so the start state of the
unconfigured second stream unit of tile copy 0 moves the figure by 0.4%.

Top
---

================================================  ========  ======================
trial                                             estimate  note
                                                  4_clock
================================================  ========  ======================
release 1.4 (R48), tiles at 7.564 mW              222.252   SRAM macros 66.805 mW
levers 9 and 10, tiles at 7.117 mW                153.348   SRAM macros 3.901 mW
================================================  ========  ======================

Lever 9 took the SRAMs from 66.8 to 3.9 mW; the tiles account for 5.4 mW of the rest.
Sign-off measured 141.21 mW for the block with the final tile (R49).

The SRAM gates' clock pins were first hung four levels above the nearest ungated leaf,
to make up for the gate's delay. At the clock stage the top's skew was then 151.5 ps
at SS, over the 120 ps cap, with 1,346 registers arriving after 560 ps, because the
hook-ups loaded nets next to the trunk. Hung three levels above, as the SRAMs were,
the skew was 115.9 ps at the clock stage and 100.2 ps on the final layout (R49).

Not tried
---------

Narrowing the last shared bus stage's payload gate, gates for the top's one-cycle
qualifiers and counters, and a tile-wide gate for unmapped tiles (plan, section
"Power").
