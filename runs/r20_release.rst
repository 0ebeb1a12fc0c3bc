R20 make signoff, release sign-off and hand-off of release 1.0
==============================================================

In a fresh clone at commit d1a4281 with an empty ``build/``, we ran ``make signoff
RUN=R20``, then ``signoff run --release`` for the tile and then the top, then ``make
handoff RUN=R20`` and ``make handoff-check``, one after the other and alone on the
machine apart from idle trial folders. d1a4281 is release 1.0.

``make signoff`` passed in 2,845 seconds (47 minutes). It rebuilt both levels to GDS
and gave the final DEFs of R19 byte for byte (sha256 ``18c6ae947f4f...`` for the tile,
``4a1a6f287504...`` for the top), so every figure of R19 repeats.

.. code-block:: text

   SIGNOFF PASS isp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS isp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   equiv-final     isp_tile: EQUIVALENT; isp_top: EQUIVALENT (scan_en = 0, scan outputs left out)
   scan-shift      SCAN PASS: 4 chains of isp_tile; SCAN PASS: 16 chains of isp_top
   flat-timing     reports written, naming run R20 and commit d1a4281
   xcheck          XCHECK PASS: no unknown control output in 600 cycles after a 32-cycle reset
   slvt            routed: tile 1,460 of 32,383 cells, 4.5%; top 5,527 of 55,458, 10.0%
   floorplan-check isp_tile: 0 misses; isp_top: 0 misses

Sign-off figures, against R17 on the LVT clock trees:

==================================  ===============  ===============
figure                              R17 (886098c)    R20 (d1a4281)
==================================  ===============  ===============
tile setup at SS                    +20.5 ps         +13.3 ps
tile hold                           +5.1 ps          +7.5 ps
top setup at SS                     +14.9 ps         +19.0 ps
top hold                            +9.7 ps          +8.9 ps
tile power on the workload, TT      7.82 mW          8.31 mW
block power on the workload, TT     225.0 mW         233.3 mW
static drop, tile / top             0.19% / 1.12%    0.17% / 1.17%
tile port registers, SS             --               10.3 ps from their mean
top port registers, SS              --               15.1 ps from their mean
mutants, tile / top                 29 / 29 of 30    30 / 29 of 30
==================================  ===============  ===============

The tile's worst setup path (``preadd.lane[7]``, far pair to operand) has 7 ps less
than R17's worst; we did not trace that change further. The tile's clock power rose
from 2.25 to 2.68 mW and its leakage from 0.07 to 0.11 mW, with 564 clock buffers in
place of 501, all SLVT; at the top the clock power rose from 6.1 to 8.3 mW and
the tiles and SRAMs from 208.4 to 214.2 mW. The ``clocks`` check passed at both levels:
the port registers lie within 30 ps of the mean clock arrival that the port budgets
count from, which the SDC reads off the new trees.

Release sign-off
----------------

``signoff run --release`` judges the same checks with the release bars, where only a
design's own bench counts for coverage and mutants and nothing may be open. The tile
took 658 seconds and the top 1,068 seconds. The top's only survivor is again the
clock-gate inversion (15), which no top-level bench can show (design review, case 16).

.. code-block:: text

   SIGNOFF PASS isp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS isp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the tile, the main bench alone catches 29 of 30 mutants and 19 of 20 in control
logic, both over the bars (85% and 70%). It misses the clock-gate inversion (24), which
the tile's write-with-apply bench catches, and a lost reset of ``mac.stream`` (100,
``rtl/tile/isp_tile_mac.sv:41``), which the tile's tag bench catches by checking the
link output tag in every cycle after reset. The main bench, which runs every tile
inside the top, shows neither. In ``make signoff`` both extra benches count, and the
tile catches 30 of 30 and 20 of 20.

Hand-off
--------

``make handoff`` wrote both levels' views to ``build/handoff/`` with a checksum of each
file, and ``make handoff-check`` read them back (``result PASS (0 failures)``). The
hand-off SDC files carry the mean clock arrival at each corner, in ps:

==========  ======  ======  ======
level       SS      TT      FF
==========  ======  ======  ======
isp_tile    170.1   131.0   110.2
isp_top     410.7   324.2   279.3
==========  ======  ======  ======

The read-back, each level's LEF and Liberty timed in a small wrapper with the hand-off
SDC, one session a corner (slack in ps, no endpoint unconstrained):

.. code-block:: text

   check    level     mode   corner result  setup_ps   hold_ps
   gds      isp_tile  -      -      pass    pins 204 of 204, 272 LEF pin shapes, 204 labels
   gds      isp_top   -      -      pass    pins 187 of 187, 951 LEF pin shapes, 191 labels
   wrapper  isp_tile  func   SS     pass        48.8      50.9
   wrapper  isp_tile  func   FF     pass       141.4      20.0
   wrapper  isp_top   func   SS     pass        33.3      75.8
   wrapper  isp_top   func   FF     pass       180.0      31.4

Every SDC file read without a ``source`` and without the sign-off procedures. The
top's Liberty, and every path through an SRAM, rest on the SRAM's typical-only model
and are estimates.

Not run or not checked
----------------------

- CI ran afterwards, alone, from a fresh clone at the same commit, and passed (R21).
- The hand-off check reads the views back; it does not time the netlist with its
  SPEF, which the flat timing of ``make signoff`` does.
- DRC ran on the sampled windows that sign-off draws (36 of 90 tile windows, 392 of
  1,960 top windows).
