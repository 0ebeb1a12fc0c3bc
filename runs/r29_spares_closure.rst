R29 spare insertion and closure of release 1.2
==============================================

Both levels laid out anew in the working copy, from the sources with ECO 1 folded in
(commit 05f2ce7) and the spare islands of the plan (section "Spare cells"), through
commit 6915c86. Each layout ran to the final stage and was judged by the tile's
sign-off timing (``--only slack``), the flat timing of both levels and the spare
census.

Sources and floorplan
---------------------

``make eco1-fold-check`` applied ECO 1's three patches to release 1.1's ``rtl``,
``model`` and ``tb`` folders and found them equal to the folded ones; with the RTL
patch alone it failed on the model and bench. The ``alu,step`` run of the bench
passed on the folded sources.

Synthesis of the folded tile gave 26,738 cells (26,450 in release 1.1's synthesis,
whose ECO then added 122 in the layout) and 4,533.3 um2. The outline stays at release
1.1's, so the height is now fixed at 96.66 um in the tile's settings. Derived from the
netlist at 68%, as before, it would have grown by one row:

.. code-block:: text

   cell area after swap       5117.2 um2
   core                       79.488 x 94.500 um = 7511.6 um2
   utilization at start         68.1 %

Spares
------

The placement stage placed every island of both levels, none dropped. In the tile
``repair_tie_fanout`` left the 48 spare ties alone, as their loads are dont_touch. The
census of the final layouts (``runs/reports/spare_census.txt``):

=====================  ==================  ==================
figure                 isp_tile            isp_top
=====================  ==================  ==================
islands                24 (plan 24)        36 (plan 36)
spares                 336 (plan 336)      504 (plan 504)
tie cells              48                  72
all LVT, none in use   yes                 yes
reach                  16.2 um (plan 20)   51.1 um (plan 65)
=====================  ==================  ==================

Before the layouts, the census was run on placed test layouts of both levels with
the islands inserted, where it passed, and on copies made bad on purpose, where it
failed: with island 05 removed (14 misses at each level), with one NAND2 input moved
to a functional net, with one XOR2 swapped for an XNOR2, with one flop's clock on a
data net, with one inverter swapped to SLVT and with the supply connection taken off.

The top's worst cell lies in the east part of channel 1's SRAM band, as the plan's
review had found on release 1.1's placement (51 um). ``doc/images/isp_tile_spares.png``
shows the tile's 24 islands.

Timing
------

The first layout, with release 1.1's settings, signed the tile off at +11.4 ps setup
and +5.7 ps hold. Its worst path is the ALU's 16-bit compare chain (``mac.stream`` to
``alu.sample_out``, a row of OA332 cells), which ECO 1's step now shares with min, max
and clamp. Each later change was judged by the tile's sign-off slack and the block's
flat timing:

======  =====================  ===========  ==============  ==========  =========  ==========
layout  tile margin, setup /   top setup    tile sign-off   block flat  flat hold  flat worst
        hold (ps)              margin (ps)  setup / hold    setup                  path
======  =====================  ===========  ==============  ==========  =========  ==========
a       0 / 5                  0            +11.4 / +5.7    not run     not run    -
b       10 / 8                 0            +19.5 / +8.2    -3.5        +9.1       tile ALU
c       30 / 8, SLVT below     0            +44.2 / +8.7    +6.8        +8.5       top, see
        the margin                                                                 below
d       as c                   10           as c            +11.1       +8.8       top
======  =====================  ===========  ==============  ==========  =========  ==========

The flat view read the ALU path about 25 ps slower than the tile alone: +21.4 ps alone
and -3.5 ps in tile 1 of the block, on the same cells, pins and input slews. The
router's delay report of one OA332 arc of the path gave a larger table value in the
block (25.0 against 22.6 ps) and added 9.3 ps for inputs that switch together, which
the tile session did not. We did not find which setting of the router's timer makes
the two sessions differ, so the tile now keeps the margin that covers it: repair aims
30 ps past zero at every stage, and takes SLVT cells where LVT can't reach the margin
(before, SLVT came in only below zero). That also cut the tile's cell area, from
5,830.1 to 5,748.5 um2, since SLVT replaced upsizing and buffering. The tile's SLVT
share rose from 6% to 11.7%.

Layout c's flat worst path then lay in the top, from the crossbar's configuration
receiver (``u_cfg_receiver.stream``) to ``u_crossbar.slot_source[130]``, which hold
repair had padded with about 230 ps of delay cells. Release 1.1's top had +6.9 ps
flat on its top-ending paths too. The top now repairs setup 10 ps past zero at every
stage, and its hold repair keeps that margin.

Final figures of layout d:

=====================================  =================  =================
figure                                 release 1.1 (R24)  layout d
=====================================  =================  =================
block setup at SS, flat                +2.3 ps            +11.1 ps
inside a tile, flat                    +2.3 ps            +18.5 ps
block hold at FF, flat                 +7.9 ps            +8.8 ps
worst crossbar pair, setup / hold      +15.8 / +41.4 ps   +48.5 / +44.9 ps
skew at SS / FF, flat                  92.1 / 64.6 ps     97.6 / 70.0 ps
insertion, port to any flop, SS        457.5 ps           462.2 ps
tile cells, routed, without spares     32,505             32,001
tile spare and tie cells               none               384
tile SLVT share                        5.7%               11.7%
top SLVT share                         10.0%              14.7%
=====================================  =================  =================

Skew rose by 5.5 ps at SS, because the top registers' window widened from 365.3 to
457.4 ps to 364.6 to 462.2 ps. The top's clock tree is built anew on a new placement,
with 72 spare flops among its sinks. It stays 22 ps inside the 120 ps cap.

A name clash
------------

The first whole sign-off of the tile, on layout d, failed nine checks (gatesim,
equiv, rtl, structure, crossings, power, ir and parasitics) on one fault. Each spare
tie cell and the net that it drives had the same name, ``spare_00_tie_0``, and the
sign-off command's netlist reader refuses a cell and a wire of one name:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 12 s
           error run: yosys exited with 1: .../final.v:139159: ERROR: Cannot add cell
           `\spare_00_tie_0' because a signal with the same name was already created
   FAIL  parasitics   0 of 3 items passed, 181 s
           fail SS: 48 of 35244 loaded nets have no or partial parasitics (unrouted or
           open?): spare_00_tie_0, spare_00_tie_1, ...

The nets are routed in the DEF. The tie nets are now named ``spare_NN_low_R``
(commit 6915c86), both layouts were run again from the floorplan, and every timing
figure above repeated to the tenth of a picosecond. The top's whole sign-off, which
had started on the same layout, was stopped.

Equivalence
-----------

The routed netlists of layout d, before the rename, were proved EQUIVALENT to the RTL
at both levels in mode replace, with the spare flops as free registers. A first proof with the checker's key for unread
registers stopped as a bad configuration, since that key needs a reset and a
control-rule let-off; it was taken back (commit 34e652e), and the proof passed
without it.

Not run here
------------

The whole sign-off of both levels and the project's other scripts on this layout are
in the records of the clean runs.
