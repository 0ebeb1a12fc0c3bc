SLVT share, first runs
======================

``scripts/slvt_share.tcl`` counts the cells of a flat netlist or a DEF whose master
ends in ``_SL``, against the 35% cap of each level. Cells are the kit's standard
cells by their LEF class. Taps, fill and decaps are left out, and so are masters
outside the kit (the tile and the SRAM at the top). It exits 1 above the cap, and
also when the input cannot be read in full (a missing file, a DEF whose component
count differs from what was read, a netlist with more than one module, or a kit-named
master that no LEF holds).

.. code-block:: sh

   scripts/slvt_share.tcl build/isp_tile/pnr/3_place.def

``make slvt`` runs it on the placed and the final DEF of each level, and so do CI and
``make signoff``.

Results on 21 December, first on the layout of about 06:00 and then on that of 06:23
(the tile synthesized again, and the tile routed through ``6_final.def``):

==================================  ==================  ==================
input                               first               second
==================================  ==================  ==================
isp_tile, synthesized netlist       8,824 of 30,163,    2,466 of 26,450,
                                    29.3%               9.3%
isp_tile, placed DEF                5,948 of 33,114,    821 of 28,460,
                                    18.0%               2.9%
isp_tile, final DEF                 --                  802 of 31,527,
                                                        2.5%
isp_top, synthesized netlist        212 of 28,189,      212 of 28,189,
                                    0.8%                0.8%
isp_top, placed DEF                 2,151 of 37,492,    3,919 of 38,894,
                                    5.7%                10.1%
==================================  ==================  ==================

Every figure is under the cap. The figures follow the flow as it changes, and the
top is to be counted again once it is routed, since SLVT is placed by slack after
routing.

Run R15, on the layouts that CI rebuilt from a fresh clone at commit 75332a4 (R16):

==================================  ====================
input                               R15
==================================  ====================
isp_tile, placed DEF                798 of 28,716, 2.8%
isp_tile, final DEF                 784 of 32,326, 2.4%
isp_top, placed DEF                 0 of 39,079, 0.0%
isp_top, final DEF                  873 of 54,908, 1.6%
==================================  ====================

Over the block, twelve tile copies and the top's own cells, the final share is
10,281 of 442,820 cells, 2.3%.

Run R20, on the layouts with SLVT clock trees and clock gates, from a clean checkout
at commit d1a4281 (the same layouts as R19):

==================================  ======================
input                               R20
==================================  ======================
isp_tile, placed DEF                798 of 28,716, 2.8%
isp_tile, final DEF                 1,460 of 32,383, 4.5%
isp_top, placed DEF                 1 of 39,400, 0.0%
isp_top, final DEF                  5,527 of 55,458, 10.0%
==================================  ======================

The tile's final share rose by its clock buffers and gates. The top's rose more: the
tiles now launch later against the crossbar registers, and setup repair on the
crossbar's selection logic placed SLVT gates (731 AO332x1 and 699 OR5x1 among them).
Over the block the final share is 23,047 of 444,054 cells, 5.2%.

Failing inputs, each a copy in ``build/checks/``:

- The tile's placed DEF with every LVT cell renamed to its SLVT twin:
  ``SLVT share build/checks/tile_all_slvt.def: 33114 of 33114 cells, 100.0% against
  a cap of 35%``, exit 1.
- The same DEF cut after 20,000 lines: ``SLVT share: cannot read
  build/checks/tile_cut.def: build/checks/tile_cut.def declares 34268 components,
  19570 were read``, exit 1.
