R30 make signoff of release 1.2 from a clean checkout
=====================================================

``make signoff RUN=R30`` in a fresh clone with ``build/`` linked to an empty folder,
then the release bars (R31), ``make handoff RUN=R30`` and ``make handoff-check``, one
after the other.

The first try, at commit 102f4f0, stopped after 95 seconds in the top's spine report:
the router writes its congestion report only where a gcell still overflows, and with
none it wrote no file for the report to read. The working copy had passed only
because an old report of an earlier layout lay in its build folder, so its spine map
had been stale. Commit d396e3a removes the old report first and writes an empty one
where the router writes none. A stopped script of the first try then wrote into the
new build folder's release-bar folder, which made the tile's first release-bar run
refuse that folder (R31).

At commit d396e3a ``make signoff`` passed (exit 0) in 2,159 seconds (36.0 minutes).
It rebuilt both levels to GDS, and the final DEFs are the working copy's of R29 byte
for byte (sha256 a8c4d0988f90 for the tile, 267347f2c56b for the top), so R29's
layout figures repeat.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS isp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS isp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   isp_tile  figures: synth_cells=26738 cell_area_um2=5752.5 power_mw=8.6854
             setup_slack_ns=0.044153 hold_slack_ns=0.008717
             ir: 0.227% VDD, 0.174% VSS (at most 1)
             mutants: 30 of 30, control 20 of 20 (main bench alone 96.7% and 95.0%)
   isp_top   figures: synth_cells=27576 cell_area_um2=8329.7 power_mw=238.66
             setup_slack_ns=0.02301 hold_slack_ns=0.008737
             ir: 1.139% VDD, 1.056% VSS (at most 2)
             mutants: 29 of 30, control 20 of 20; survivor 15, the clock-gate inversion
             drc: 392 of 1,960 windows, as before

The verdict lines are in ``runs/reports/isp_tile_signoff.txt`` and
``isp_top_signoff.txt``. The record check compared every figure with
``runs/signoff.csv``, which R29's runs had written, and passed.

Own scripts
-----------

==================  ==============================================================
script              result
==================  ==============================================================
equiv-final         both routed netlists EQUIVALENT to the RTL, mode replace,
                    scan_en held low, the spare flops free registers
scan-shift          4 tile chains and 16 top chains, every output the input
                    delayed by its length; lengths as in release 1.1
flat-timing         setup +11.1 ps at SS (a top path of the crossbar), +18.5 ps
                    inside the tiles; hold +8.8 ps at FF; every crossbar pair
                    positive (worst setup +48.5 ps, hold +44.9 ps); skew 97.6 ps
                    at SS and 70.0 ps at FF
xcheck              no unknown control output in 600 cycles after reset
slvt                tile 11.7% (3,786 of 32,385), top 14.7% (8,093 of 55,044),
                    placed 12.2% and 11.4%
floorplan-check     0 misses at both levels; 48 and 72 spare flops, which no
                    chain may take, off the chains
spare-census        both levels pass: 24 and 36 islands, 336 and 504 spares, all
                    free and LVT, reach 16.2 and 51.1 um
abstract-check      both abstracts' size and pins (272 and 951 shapes) equal
                    release 1.1's
==================  ==============================================================

Figures worse than release 1.1's
--------------------------------

- Skew at SS, 97.6 against 92.1 ps, and insertion from the port, 462.2 against
  457.5 ps: the top's tree is built anew on a new placement, with 72 spare flops and
  each tile's 48 among the sinks, and the top registers' window is 5 ps wider (R29).
- Top hold at sign-off, +8.7 against +8.9 ps: a new tree and new hold repair, which
  aims at +5 ps; the block's flat hold rose from +7.9 to +8.8 ps.
- Tile power, 8.69 against 8.35 mW, and block power, 238.7 against 233.7 mW: the
  tile's SLVT share doubled to reach its 30 ps margin, and the spare flops are
  clocked every cycle. The two parts were not separated.
- Tile static drop, 0.23 against 0.17%: the tile draws 4% more, and the worst point
  is now a clock leaf buffer at (5.2, 3.0) um, near the core's south-west corner. We
  did not look further into that point's feed.

Hand-off
--------

``make handoff`` (33 s, the views having been built by the abstract check) wrote
``build/handoff`` with ``release.txt`` reading "release 1.2, commit d396e3a", both
levels' views, the reports, the spare census and the note. ``make handoff-check``
(49 s) read it back: ``result PASS (0 failures)``, 41 rows, every level, mode and
corner. The mean clock arrivals that the hand-off SDC files carry:

=====  ==================================  ==================================
level  release 1.1 (R28), SS / TT / FF ps  release 1.2 (R30), SS / TT / FF ps
=====  ==================================  ==================================
tile   170.2 / 131.1 / 110.3               171.6 / 131.7 / 110.5
top    410.7 / 324.2 / 279.3               413.0 / 325.9 / 280.4
=====  ==================================  ==================================

