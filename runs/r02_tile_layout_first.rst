R02 Tile layout, first pass
===========================

Run at commit 59021fe on the R01 netlist, ``make layout-tile`` at 8 threads, 2 to 4
minutes and about 1.1 GB.

The core was sized at 68% of the cell area after the scan swap (4,510.7 um2 plus
583.9 um2 for 8,010 scan flops), with the width held at 75.168 um so that six tiles
and five 12 um channels fit the plan's 520 um.

============  ==========  ============  ===========  ======  =====
stage         setup (ps)  hold FF (ps)  utilization  SLVT    DRC
============  ==========  ============  ===========  ======  =====
placed        +37.1       --            71.6%        3.3%    --
clock tree    +16.9       +6.0          --           --      --
routed        +11.8       +7.4          --           --      0
final         +17.7       +9.0          75.1%        2.9%    0
============  ==========  ============  ===========  ======  =====

Insertion delay inside the tile was 158 to 210 ps at SS, within the 300 ps budget.
Stitching the four chains by location alone needed 5,302 hold buffers after the
tree. Stitching one clock-gate domain at a time brought that to 1,786, which the flow
now does.

What this run decided: the tile closes at 667 ps with LVT and under 3% SLVT, so the
RTL needs no change for timing. It also showed the outline fault that R05 fixes: at
75.168 x 104.22 um the top comes out 519 x 364 um, 1.43:1, not the required 1.6:1.
The floorplan check also failed at 66.9% utilization, because the height was
rounded up to a whole 2.16 um step. Not checked here: IR drop with a workload, GDS,
DRC and LVS.
