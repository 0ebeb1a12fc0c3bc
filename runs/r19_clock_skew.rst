R19 Clock skew: cause, trials and the trees now built
=====================================================

R17 met the 120 ps skew cap by 1.1 ps in flat timing at SS (118.9 ps over every flop,
latest late arrival less earliest early). We read the trees of the R17 layouts with
``scripts/clock_census.tcl`` (``make tile-clock-census``, ``top-clock-census``), which
groups every clock sink by its chain of clock cells from the port, and then rebuilt
both levels five times in trial builds, each through flat timing, before committing
the flow of 1dd28be. The trials ran on working copies between 03e03e7 and 1dd28be.

Cause
-----

The derates, not the builder's balance, set most of the skew. One flop's early and
late arrival at SS lie about 15% of its insertion delay apart, more than the 10% of
the two 5% derates, because the late edge also slows the next stage. In the tile the
builder's own report gave a nominal spread of 30 ps and leaves aimed at 32.6 ps:

.. code-block:: text

   [INFO LPN-0154] ... leaves of the tree aim at a slew of 32.6 ps at the registers ...
   [INFO CTS-0102]  Path depth 5 - 6
   [INFO CTS-0901]  Latency 196.9 - 227.0 ps, skew 30.1 ps, largest slew at a register 36.3 ps

while flat timing read the tile's flops 152.0 to 217.7 ps after its pin, a 65.7 ps
window. Of the tile's 8,010 sinks, 7,815 lie behind one of 175 clock gates, and the
latest groups all pass an LVT gate (census at SS, from the tile's port, derates
included):

.. code-block:: text

   sinks  kind      early  late   cells from the port
   1128   register  184.1  238.6  BUFx16f_L BUFx12_L BUFx12_L BUFx12_L ICGx2_L BUFx16f_L
   816    register  175.7  232.8  BUFx16f_L BUFx12_L BUFx12_L ICGx2_L BUFx12_L
   2246   register  186.6  229.5  BUFx16f_L BUFx12_L ICGx4_L BUFx16f_L BUFx12_L BUFx12_L
   195    register  170.4  214.1  BUFx16f_L BUFx12_L BUFx12_L BUFx12_L BUFx12_L

At the top the same held: the latest registers (510.3 ps) sit behind an LVT gate at the
end of 13 to 15 cells, the tile pins 7 cells from the port arrived 246.6 to 263.4 ps
early at SS, 14 ps apart, and the top's own registers spanned 107.2 ps. The SRAM clock
pins, driven from three levels above an ungated leaf, lead the registers by design
and are left out of skew.

Trials
------

Each trial rebuilt the tile (where its flow changed), its views, the top's synthesis
and layout, and flat timing at SS and FF in both modes. Figures at SS, in ps:

=====  ======================================================  ======  =========  ============  =========
trial  change                                                  skew    insertion  inside tile   top flops
=====  ======================================================  ======  =========  ============  =========
R17    LVT trees, builder's default limits                     118.9   520.3      152.0-217.7   107.2
T1     SLVT buffers and trunk, leaves at 50 ps, skew limit 10  100.9   490.5      153.9-198.8   98.2
T2     T1 and SLVT clock gates                                 106.7   459.1      128.9-177.6   92.5
T3     T2 and tile pin leaves sized on the clock stage         111.0   476.9      129.7-182.4   92.0
T4     T2 and tile pin leaves sized on the routed layout       99.8    466.0      128.7-182.3   92.4
T5     T4 aimed 11 ps ahead of the latest top register         92.0    457.4      129.1-181.5   92.0
=====  ======================================================  ======  =========  ============  =========

T1 cut the tile's nominal spread from 30.1 to 8.9 ps by the builder's report and took
30 ps off the insertion. T2 took 31 ps more, but the top's builder then left the tile
pins 16 ps apart (223.2 to 239.3 ps early) and the tiles' flops ahead of the top's
registers, so skew rose. A run of the router's own tree repair after the builder
changed no cell and was dropped. T3 sized each tile pin's own leaf buffer on the clock
stage's wire estimates, which read the top's latest register at 499.4 ps where the
routed layout has 457.9 ps, so every tile ended late. T4 sized them on the routed
layout in the ECO stage, aimed 4 ps ahead of the latest top register. One tile
overshot by 3 ps, and flat timing read each tile's latest flop 7 ps after its view
(the ECO stage aims by the view), so the tiles sat at the late end of the window. T5
picks the size nearest the aim and aims 11 ps ahead: all twelve tiles were met by
sizing alone, the tile pins lie within 3.0 ps (239.5 to 242.5 ps early), and the skew
over every flop is the top registers' own.

What limits it now
------------------

Skew is 92.0 ps, the span of the top's own registers (365.3 to 457.4 ps). Their
nominal spread is about 30 ps, the builder's 22 to 25 ps at the top against its 10 ps
aim plus routing, and the derates add about 62 ps at 410 ps of mean insertion. The
tiles' flops (370.1 to 457.4 ps) lie inside that window.

Results of the committed flow
-----------------------------

The committed flow gives the layout of T5 byte for byte (the final DEFs of the trial
and of the clean build of R19 have the same checksums). Flat timing, before and
after:

================================  ===============  ===============
figure                            R17 (886098c)    R19 (8ac0a6c)
================================  ===============  ===============
skew over every flop, SS          118.9            92.0
skew over every flop, FF          74.6             64.7
insertion, port to any flop, SS   520.3            457.4
insertion, port to any flop, FF   324.8            309.8
inside a tile, SS                 152.0 to 217.7   129.1 to 181.5
inside a tile, FF                 92.0 to 128.7    84.0 to 116.8
setup WNS, SS                     +6.5             +9.1
worst hold, FF                    +7.6             +7.9
worst crossbar pair setup, SS     +45.4            +15.9
worst crossbar pair hold, FF      +32.4            +41.3
================================  ===============  ===============

The worst crossbar pair setup fell by 30 ps, because the tiles now launch later
against the crossbar registers; every pair still closes.
