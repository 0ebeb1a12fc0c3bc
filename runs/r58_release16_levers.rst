R58 release 1.6 lever trials
============================

Lever 12: the top's repair price
--------------------------------

The trial (run R57) left the top's final stage 2.2 ps inside its 20 ps setup margin
with the router reporting that its repair stopped at its price of area for a percent
of the period, on a core that its cells fill to a tenth. Lever 12 lets the top's
repair spend 10% of area for 1% of the period and go on to the ends within reach
(commits 94384e8 and d9c443d; ``repair_area_per_period_pct`` in the top's setup).
The tile's flow is unchanged. The run is ``make layout-top top-gds top-views`` on the
trial's tile, judged at the clock stage, where the trial missed, before it was routed.

Worst setup slack by group at the top in ps, endpoints under zero in brackets (T1 is
the trial, R57):

======================  ========  =========  =========  =========  =========  =======================================
group                   T1 clock  T1 routed  L12 place  L12 clock  L12 final  limit of the final path                
======================  ========  =========  =========  =========  =========  =======================================
SRAM clock gates        +113.1    +117.3     +221.2     +140.2     +126.4     7 cells, 257+12 ps, fo 4, clk 491/388  
clock-gate enables      -5.5 (6)  +19.3      +110.3     +19.4      +26.7      4 cells, 84+7 ps, fo 12, clk 477/346   
tile to crossbar        +5.1      +38.7      +37.3      +22.1      +51.3      10 cells, 314+46 ps, fo 4, clk 296/425 
crossbar to tile        -4.1 (2)  +67.2      +63.2      +22.7      +87.2      6 cells, 233+28 ps, fo 2, clk 488/259  
crossbar, all paths     +5.1      +38.7      +30.2      +22.1      +51.3      10 cells, 413+15 ps, fo 10, clk 468/425
configuration to tiles  +14.5     +86.9      +42.1      +23.6      +108.4     6 cells, 237+16 ps, fo 2, clk 481/258  
into SRAMs              +69.0     +61.3      +97.4      +66.9      +50.0      11 cells, 397+17 ps, fo 2, clk 490/431 
out of SRAMs            +207.9    +182.7     +283.7     +207.9     +225.0     1 cells, 37+1 ps, fo 1, clk 494/418    
line buffers            -7.7 (3)  +33.9      +25.1      +41.1      +36.0      10 cells, 439+14 ps, fo 13, clk 486/420
decoder                 +18.1     +50.5      +46.9      +29.7      +48.1      13 cells, 366+8 ps, fo 6, clk 480/405  
stream inputs           +48.2     +45.4      +46.4      +34.4      +34.8      5 cells, 227+1 ps, fo 1, clk 477/421   
stream outputs          +2.0      +16.9      +37.2      +23.5      +29.0      8 cells, 189+3 ps, fo 8, clk 477/415   
errors and reset        +30.3     +73.6      +69.1      +32.3      +47.8      5 cells, 205+1 ps, fo 1, clk 477/415   
output ports            +42.9     +46.4      +115.2     +35.9      +19.4      6 cells, 154+1 ps, fo 1, clk 480/420   
======================  ========  =========  =========  =========  =========  =======================================

=====================================  ==============  ==============
figure                                 trial (R57)     lever 12
=====================================  ==============  ==============
cell area at the clock stage           6,703.7 um2     6,817.8 um2
cell area, final                       8,379.9 um2     8,427.9 um2
SLVT cells, final                      7.1%            3.6%
flow's final setup / hold (ps)         +17.8 / +14.2   +22.7 / +15.0
sign-off setup / hold (ps)             not run         +26.7 / +14.8
flat setup / hold, SS / FF (ps)        not run         +10.1 / +10.2
worst crossbar pair, setup at SS (ps)  not run         +52.6
flat skew at SS / FF (ps)              not run         94.4 / 67.0
latest flop from the port, SS (ps)     not run         498.3
workload estimate of the block (mW)    not run         149.858
=====================================  ==============  ==============

Sign-off's figures are ``signoff run signoff/isp_top.toml --only slack`` on this
layout (the item passed, with the SRAMs' paths as estimates on their typical view),
the flat figures ``make flat-timing`` into a scratch report folder, and the estimate
``make power-estimate POWER_LEVEL=isp_top POWER_STAGE=6_final POWER_TILE_MW=6.663``
with the tile at R57's final estimate. The lever cost 1.7% of cell area at the
clock stage and 0.6% on the final layout, and it left fewer SLVT cells, because the
repair sized up in LVT before it swapped. The block's estimate splits into 127.96
mW for the tiles and the SRAMs' fixed part, 3.93 mW for the SRAMs by their Liberty
view and 17.97 mW for the top's own logic.

The flat worst setup is the tile's own (+10.1 ps, the tile's final stage) and the top's
paths read +18.7 ps there. The worst path at the top in the flow's reading is now the
``m_axis0_tready`` port into the output stage's FIFO clock gates and count, at +19.4
ps in the mode's own constraints, and sign-off reads the top's worst at +26.7 ps.

Lever 13: the tile's synthesis effort
-------------------------------------

The trial's tile netlist filled 69.3% of the frozen core at the floorplan, over the
floorplan check's 68 +/- 1% (``make floorplan-check``, one miss), since synthesis at
625 ps gave 27,790 cells and 4,624.4 um2 against release 1.5's 27,194 and 4,577.8.
Synthesis at high effort (commit e55f91e) gave 26,896 cells and 4,562.7 um2, 68.5% at
the floorplan; at low area effort (``-goal area``) it gave 4,602.7 um2, 69.0%, and
was not taken. The top stays at medium effort. The trial below is the tile alone,
laid out from that netlist with lever 12's flow (``make layout-tile`` in a worktree
of its own).

=======================  ========  =========  =========  =========  ======================================
group                    T1 final  L13 place  L13 clock  L13 final  limit of the final path               
=======================  ========  =========  =========  =========  ======================================
clock-gate enables       +80.1     +156.7     +111.7     +103.6     5 cells, 275+16 ps, fo 13, clk 209/146
input register           +137.0    +221.5     +166.0     +141.0     4 cells, 115+0 ps, fo 1, clk 210/177  
window                   +23.2     +48.7      +12.5      +45.6      14 cells, 454+2 ps, fo 10, clk 198/180
contexts                 +129.3    +108.0     +135.2     +139.1     5 cells, 273+28 ps, fo 18, clk 209/177
configuration bus        +147.2    +217.2     +156.1     +134.2     4 cells, 112+7 ps, fo 1, clk 210/182  
pre-adder                +11.8     +25.2      +6.3       +7.5       18 cells, 486+2 ps, fo 2, clk 211/180 
MAC lanes                +14.4     +18.3      +2.8       +15.7      17 cells, 469+2 ps, fo 2, clk 211/181 
rounding and saturation  +10.1     +21.2      +21.1      +15.2      12 cells, 480+5 ps, fo 32, clk 216/184
ALU                      +11.5     +22.8      +5.7       +7.1       15 cells, 475+4 ps, fo 15, clk 213/185
lookup                   +11.4     +17.8      +6.2       +13.8      9 cells, 425+3 ps, fo 1, clk 210/183  
format and output        +102.3    +89.4      +129.6     +122.9     7 cells, 332+36 ps, fo 27, clk 203/178
output ports             +42.8     +46.2      +12.6      +28.4      4 cells, 84+10 ps, fo 2, clk 211/182  
=======================  ========  =========  =========  =========  ======================================

==================================  ==============  ==============
figure                              trial (R57)     lever 13
==================================  ==============  ==============
synthesized cells                   27,790          26,896
utilization at the floorplan        69.3%           68.5%
utilization, final                  77.6%           76.6%
SLVT cells, final                   3.9%            3.7%
flow's final setup / hold (ps)      +10.1 / +10.2   +7.1 / +10.0
workload estimate, final (mW)       6.663           6.661
==================================  ==============  ==============

The netlist is deeper on a few paths (the pre-adder's 18 cells and 486 ps) but
smaller, and the final tile keeps 7.1 ps of setup.

Whole sign-off of the trial's tile
----------------------------------

``signoff run signoff/isp_tile.toml`` on the trial's tile (R57's layout, lever 12's
top has the same tile) took 24 minutes: 28 checks passed, and ``record`` failed, as
the figures of ``runs/signoff.csv`` are release 1.5's. It measured ``power_mw`` at
6.598 mW at 625 ps, the bench at 2 cycles a pixel over 49,850 cycles, and the
mutants, coverage, gate simulation and drop as passed, and the 14 faults of release
1.5's list as caught (the two of the ALU's and the lookup's selects joined later). This tile was not taken
into the release, since lever 13 changed its netlist.
