R15 Whole sign-off of both levels, and the project's scripts
=============================================================

The layouts that CI rebuilt from a fresh clone at commit 75332a4 (run R16), judged in
the same clone: ``signoff run signoff/isp_tile.toml``, then ``make top-gds`` and
``signoff run signoff/isp_top.toml``, each whole, then the project's own scripts.
The clone's ``build/`` began empty, so every result below was rebuilt from committed
files.

Tile
----

Verdict **SIGNOFF PASS isp_tile**: 28 checks passed, six not applicable (frozen,
macros, antenna, rebuilt, levels, faults), 28 minutes. ``record`` passed on all 16
figures of ``runs/signoff.csv``. The verdict lines are in
``reports/isp_tile_signoff.txt``.

==========================  ================================================
figure                      R15
==========================  ================================================
setup slack, func, SS       +20.5 ps
hold slack, func, FF        +5.1 ps
power on the workload, TT   7.82 mW
static IR drop              0.19% on VSS, 0.15% on VDD, against the tile's 1%
DRC                         passes, in 36 of 90 windows
mutants                     29 of 30 (96.7%); control 20 of 20 with the tag
                            bench, 19 of 20 (95%) by the design's bench alone
coverage                    100% of 359 lines and 128 branches
gate-level runs             24 of 24
==========================  ================================================

The tile's survivors 11, 14 and 100 of R13 are now caught. One survives, 24: an
inverted clock on a coefficient clock gate, which loads the same value half a cycle
early and which no output can show.

Top, first attempt beside the tile
----------------------------------

The top's run was started beside the tile's, to save time. Verdict SIGNOFF FAIL,
28 checks passed and two failed:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail isp_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 131.22, recorded as 225.04 (within 4.5)

Cause: the top reads the tile's own run, in ``build/signoff/isp_tile``, for the check
of levels and for each tile copy's power. That run had emptied its folder and had not
yet written its report when the top looked, so the top found no judged GDS and counted
the tiles at the 0 mW of their timing views: 131.2 mW, 12 x 7.82 mW short of R12's
225.0 mW. Fix: none in the design; the top runs after the tile, as ``make signoff``
orders them. Every other figure equalled R12's.

Top, run after the tile
-----------------------

Started once the tile's run had ended, on the same build: verdict **SIGNOFF PASS
isp_top**, 30 checks passed and four not applicable (frozen, antenna, rebuilt,
faults), 26 minutes, DRC 16 of them. ``levels`` found the tile's run PASS on the same
GDS and RTL, and ``record`` passed on all 16 figures. The verdict lines are in
``reports/isp_top_signoff.txt``.

==========================  ===================================================
figure                      R15
==========================  ===================================================
setup slack, func, SS       +14.9 ps, ``m_axis0_tready`` to an output stage count
hold slack, func, FF        +9.7 ps
port register skew, SS      20.5 ps against 33.4 ps, 214 port registers
power on the workload, TT   225.0 mW, 208.4 mW of it in the tiles and SRAMs
static IR drop              1.12% on VDD, 1.03% on VSS, against the top's 2%
DRC                         passes, in 392 of 1,960 windows
LVS                         passes (metal and vias traced to the cells' pins;
                            the kit has no device deck)
mutants                     29 of 30 (96.7%), control 20 of 20
coverage                    100% of 940 lines and 337 branches
cells, both levels          344,821 (``levels``)
==========================  ===================================================

The one survivor, 15, is the top's copy of the tile's survivor 24: an inverted clock on
a coefficient clock gate, here in tile 10.

The project's scripts
---------------------

All at commit 75332a4 on the same build:

==========================  ===================================================
script                      result
==========================  ===================================================
``equiv-final``             both routed, scan-stitched netlists proved equal to
                            the RTL (in R16's CI run)
``scan-shift``              SCAN PASS, 4 tile chains and 16 top chains, 257 s
``flat-timing``             the three committed reports written again byte for
                            byte, 218 s: setup +6.5 ps at SS, hold +7.6 ps at
                            FF, insertion 520.3 ps, skew 118.9 ps at SS
``xcheck``                  XCHECK PASS, no unknown control output in 600 cycles
                            after reset (in R16's CI run)
``slvt``                    tile 2.4%, top 1.6% of the routed cells
``floorplan-check``         0 misses at either level (in R16's CI run)
==========================  ===================================================

``make signoff`` ran as these separate steps, because the CI run had already built
and proved the layouts; ``slvt`` was run on the final DEFs by hand, and the target now
does so too.
