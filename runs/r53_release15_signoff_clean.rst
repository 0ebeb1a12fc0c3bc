R53 release 1.5 sign-off, one clean pass with the tile's power sources renewed
==============================================================================

``make signoff RUN=R53 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 0442351
(``/work/r53``, its ``build/`` a link to an empty folder) beside the locked limits, so
that the lock check runs, on 2026-12-23, from 04:19 to 05:24 (64 minutes, 8 threads a
layout step, beside R52's release bars for its first 35 minutes). Since R52 (commit
a3b9b2e) the tile's power sources were written anew from the final layout and ``make
power-sources-check`` joined ``make signoff`` and CI (commits bbab563 and 0442351); no
source of either layout changed. It built both levels from synthesis, signed off the
tile, then the top, and ran every project script, in one pass with no fix between.
``make`` exited 0.

.. code-block:: text

   SIGNOFF PASS isp_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS isp_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   EQUIVALENT (exit 0)                       routed, scan-stitched netlist against the RTL, each level
   SCAN PASS: 4 chains of isp_tile, every output the input delayed by its length
   SCAN PASS: 16 chains of isp_top, every output the input delayed by its length
   XCHECK PASS: no unknown control output in 600 cycles after a 32-cycle reset
   == bench ...: pass                        make gate-checks, 12 of 12 runs with the checks bound in
   SLVT share build/isp_tile/pnr/6_final.def: 1055 of 32837 cells, 3.2% against a cap of 35%
   SLVT share build/isp_top/pnr/6_final.def: 1854 of 58486 cells, 3.2% against a cap of 35%
   floorplan check isp_tile: 0 misses        (68.7% at the floorplan)
   floorplan check isp_top: 0 misses
   spare census isp_tile: pass
   spare census isp_top: pass
   power-sources-check isp_tile: flow/isp_tile/power_sources.toml equals the final layout's sources
   power-sources-check isp_top: flow/isp_top/power_sources.toml equals the final layout's sources
   abstract-check isp_tile: size and 272 pin shapes equal release 1.1's
   abstract-check isp_top: size and 951 pin shapes equal release 1.1's
   every derived margin is within the flow's (make endpoint-compare)
   equiv-release-1.4: tile 7,335 flip-flops and 172 clock gates, top 8,975 and 236, proved

Both final DEFs equal R52's (sha256 isp_tile 07016269b4e4, isp_top 6c3240d82adf), and
so do the figures that ``--record`` wrote to ``runs/signoff.csv``, the power breakdown
and every timing figure of R52's record (``r52_release15_signoff.rst``), whose tables of
targets and of power by group and unit therefore stand for R53. Only the tile's drop
moved, with its feeds at the position that the grid analysis finds worst for this
layout:

=========  ========================  ========================
tile drop  R52 (earlier feeds)       R53 (feeds renewed)
=========  ========================  ========================
VDD        0.173%, 1.21 mV           0.169%, 1.18 mV
VSS        0.176%, 1.23 mV           0.172%, 1.20 mV
=========  ========================  ========================

Sign-off's figures, on the workload.

The grid analysis ranks the positions by a vectorless activity of 0.2 at every input;
on the workload, sign-off reads the new position 0.004 points better than the old. The
other two positions were not read by sign-off. All lie far under the 1% limit.

The verdict lines of both levels are in ``runs/reports/isp_tile_signoff.txt`` and
``isp_top_signoff.txt``. The generated reports in ``runs/reports/`` changed only in
their headers (run, commit) and, for the equivalence against release 1.4, in the
seconds of each step.
