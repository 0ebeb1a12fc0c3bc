R03 Top placement and global route, first pass
==============================================

Run at commit 4dd28ea on the R01 top netlist and the R02 tile views, floorplan,
grid, placement and a global-route check of the spine, about 2 minutes at 8 threads.

================  ===========  =================
path kind         placed (ps)  global route (ps)
================  ===========  =================
worst overall     +15.8        -5.8
tile to crossbar  +28.3        +40.7
crossbar to tile  +70.4        +103.0
into SRAM         +140.3       +157.0
out of SRAM       +316.6       +320.3
input ports       +56.2        +54.4
output ports      +41.5        +77.3
================  ===========  =================

The -5.8 ps at global route was a scan hop from the west to the east end timed at
667 ps, which the flow SDC leaves free. Hold at the fast corner with an ideal clock
read -14.5 ps on an SRAM address.

Spine congestion (review finding DR-9). No gcell was above 100%, the tightest at 96%.
The router reported 898 tracks of overflow on 828 gcell edges, all of it against
the 25% capacity derate, in the SRAM band and not in the crossbar. At most 182 M6
nets crossed one SRAM (mean 124 of 1,312 tracks), far under the plan's 850. Most are
the channel's 128-bit write bus, shared by the eight SRAMs of a channel.

The crossbar hop (review finding DR-10) had 28 ps of margin from source register to
crossbar register and 70 ps onward, with every selector and crossbar register in the
spine centre.
