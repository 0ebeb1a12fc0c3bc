R59 release 1.6 margins from its first layouts
==============================================

The first layouts of release 1.6 with the fix of run R56 (timing extraction as
sign-off extracts, constraints read after the wires) were built from synthesis at
commit 7f2e00b, with levers 12 and 13 (run R58), the SRAM's check derate and the
margins that R56 proposed from release 1.5's layouts: tile setup 1 ps and hold floor
2 ps, top setup 3 ps and hold floor 3 ps. ``make layout-tile layout-top top-gds
top-views`` took 8.5 minutes on 8 threads. Sign-off's slack check ran on both final
layouts (``signoff run ... --only slack``, into a folder of their own), and ``make
endpoint-compare`` compared each level's final reading with it and with flat timing
at SS and FF in both modes. The first comparison stopped on one tile endpoint, the
scan input of a context flop that a chain reaches through the tile's ``scan_in[1]``
in the tile alone and from the same copy's own ``scan_out[0]`` through the top in
flat timing. The comparison now leaves such endpoints to the top's, which holds the
path at the tile pin, and lists them (commit c45d52d).

=================================  ==============  ==============
figure (ps)                        tile            top
=================================  ==============  ==============
flow's final setup / hold          +8.9 / +7.4     +12.6 / +10.4
sign-off setup / hold              +8.96 / +7.45   +12.12 / +10.44
cell area, final                   5,727.9 um2     8,025.9 um2
SLVT cells, final                  3.7%            4.0%
=================================  ==============  ==============

Largest shortfall of the flow's reading against flat timing and sign-off, from
``endpoint_compare.txt`` of this run, and the margins that follow:

========  ===========  =========  ===============================================  =======  ===========  ========
level     check        shortfall  where                                            derived  with 1 ps    share of
                                                                                            movement     625 ps
========  ===========  =========  ===============================================  =======  ===========  ========
isp_tile  setup        0.64       func SS against sign-off, ``bus_gate.gate/ENA``  1        2            0.32%
isp_tile  hold at FF   0.28       func FF against sign-off, a context flop's SI    1        2            0.32%
isp_top   setup        2.06       func SS against flat, tile 10's ``cfg_valid``    3        4            0.64%
isp_top   hold at FF   1.53       func FF against flat, a crossbar destination     2        3            0.48%
                                  register
========  ===========  =========  ===============================================  =======  ===========  ========

Against sign-off alone the flow now reads at most 0.64 ps better in the tile and
0.35 ps at the top, where release 1.5's layouts showed 18.94 ps (R53). The top's
largest shortfall is flat timing through the tile pins: the tile's timing view reads
the tile's paths up to 2.06 ps better than the tile's own netlist and wires do. The
movement allowance covers the change of these shortfalls from one layout to the next,
which R56 could not yet measure at 625 ps. The flow's settings since commit c45d52d:

- tile: repair aims 2 ps past zero (setup margin), the final stage stops under 2 ps of
  hold, and hold repair aims at 4 ps;
- top: repair aims 4 ps past zero, the final stage stops under 4 ps of setup or 3 ps
  of hold, and hold repair aims at 5 ps.

Release 1.5's top aimed 20 ps past zero with a 12 ps hold floor. What each margin
covers is the difference between the flow's reading and the worse of flat timing and
sign-off at every endpoint under 100 ps of setup or 50 ps of hold, in both modes,
setup at SS and hold at FF, and its movement between layouts. It does not cover
on-chip variation or the clock's uncertainty, which the constraints carry.

Not run: the other checks of sign-off on these layouts, and the TT corner.
