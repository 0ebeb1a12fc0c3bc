Scan shift simulation, first runs
=================================

``tb/isp_scan_tb.sv`` shifts a pattern through every scan chain of the routed netlists
and checks that each ``scan_out`` bit is the ``scan_in`` bit of exactly one chain
length earlier, inverted when the length is odd (every SDFH stage inverts from QN to
the next SI). The simulator runs in four states with zero delay, so every flop starts
unknown and the chains must be flushed before any output is known.

The netlists are written from each level's ``6_final.def`` by
``scripts/scan_netlist.tcl`` in OpenROAD, without fill, decap and tap cells. The top's
netlist places ``isp_tile`` twelve times and the tile's own routed netlist fills each
copy, so every top chain runs through its three tile chains. The cell models are
generated at run time into ``build/scan/cells.v`` by ``scripts/scan_models.tcl`` from
the kit's TT Liberty files (LVT and SLVT): one assign for each output function and
one register for each ``ff`` group. The Liberty files describe the clock gates only
by a state table, so each ICG master instantiates ``tb/models/scan_clock_gate.sv``, a
latch that opens on ``ENA | SE`` while the clock is low.

Shifting
--------

``scan_en`` is 1 and ``rst_n`` 0 throughout, and every functional input is idle. Each
chain gets a walking one and a walking zero across the chains, then its own 32-bit
LFSR sequence. The run lasts twice the longest expected chain plus 288 cycles (4,270
for the tile, 13,426 for the top), so at least one whole chain length of known bits
is compared after the flush. ``scan_out`` is sampled before each rising edge. For each
chain the bench finds the shortest delay at which the output is known and equal to the
input, or to its complement, over the rest of the run, and fails unless that delay is
the expected length with the expected polarity.

The expected lengths come from the layout's chain reports,
``build/isp_tile/pnr/scan_chains.txt`` and ``build/isp_top/pnr/scan_chains.txt``. A top
chain is its own flops plus the three tile chains that its report lists, each at the
tile report's length. The bench stops on any line of either report that it cannot
parse and on a chain whose stated count differs from its listed flops.

The top is simulated on the fan-in of its scan pins only. With ``scan_en`` high a scan
flop ignores D and a clock gate ignores ENA, so ``scripts/scan_netlist.tcl`` (with
``SCAN_CONE=1``) keeps every flop and tile, and every cell that drives an SI, SE or
clock pin, a tile's scan, clock or ``scan_en`` pin, or a scan output. The cells it
drops can't reach a scan output in shift mode. D and ENA are left floating, which the
simulator reads as unknown, so a flop or gate that ``scan_en`` does not reach still
fails the run. The tile is simulated whole. The top was simulated whole once as well,
with the same result, but that takes 13 times as long.

Commands
--------

The Makefile's targets; ``make signoff`` runs ``scan-shift``, both levels.

.. code-block:: sh

   make scan-shift-tile      # the whole tile netlist
   make scan-shift-top       # both levels cut to the shift cone
   make scan-shift-top SCAN_TOP_NETLISTS="build/scan/isp_tile.v build/scan/isp_top.v"

Each writes its netlists and models under ``build/scan/`` and runs the simulator
through the ``simulate`` call of the tools' make include, with the file list
``tb/isp_scan_tb.f`` and the top ``isp_scan_tile_tb`` (the bench set to the tile) or
``isp_scan_tb``. The last line is ``SCAN PASS`` or ``SCAN FAIL``, and the simulator
exits 1 on a fail.

Results
-------

The inputs were the tile's final DEF and chain report of 21 December (08:25 and
08:23) and the top's (08:11 and 08:05). Every chain passed at both levels.

=========================  ========  ===========  ========  ===================
chains                     measured  expected     output    first known output
=========================  ========  ===========  ========  ===================
tile 0 and 2               2,002     2,002        as in     cycle 2,002
tile 1 and 3               2,003     2,003        inverted  cycle 2,003
top 0                      6,567     560 + 6,007  inverted  cycle 6,567
top 2, 4, ... 14           6,568     561 + 6,007  as in     cycle 6,568
top 1, 3, ... 15           6,569     561 + 6,008  inverted  cycle 6,569
=========================  ========  ===========  ========  ===================

Every chain's first known output came exactly one chain length after the start, the
four-state view of the same length.

Run R15 repeated both levels with ``make scan-shift`` in a fresh clone at commit
75332a4, on the layouts that its CI run (R16) had rebuilt from the committed files,
in 257 seconds beside the whole sign-off runs. Every chain gave the lengths and
polarities of the table above, and both levels ended ``SCAN PASS``.

On the layouts with SLVT clock trees and clock gates, ``make scan-shift`` passed in
R19 (commit 8ac0a6c) and again within ``make signoff`` in R20 (commit d1a4281):
``SCAN PASS: 4 chains of isp_tile`` and ``SCAN PASS: 16 chains of isp_top``. The SLVT
clock gates take the hand-written clock gate model, as the LVT ones did.

Run times on the shared machine at a load of about 10, in seconds:

===================================  =======
step                                 time
===================================  =======
cell models                          2.6
tile netlist, whole                  4.5
tile netlist, shift cone             9.8
top netlist, shift cone              17.3
tile simulation, whole               7.6
top simulation, shift cone           22.5
top simulation, whole (once)         291
===================================  =======

Without fill, decap and tap cells the whole top holds 442,000 cells (32,326 a tile
copy and 54,339 of the top's own), and the shift cone 124,000 (9,231 a tile copy and
13,373 of the top's own). Under a load of about 35 the cut top took
47 s to 2 minutes and the whole top 4 to 5 minutes. Verilator took 2.5 minutes only to
build the tile alone, so it was not pursued for the top.

Failing inputs
--------------

Each bad input is a scratch copy in ``build/scan/`` with one SI pin moved, and each run
exited 1. In tile chain 1, flop 1,001 (``stream_unit[0].registers.active_coefficient_n[267]``)
took its SI from flop 999 instead of flop 1,000, so the chain skips one flop:

.. code-block:: sh

   sed 's/\.SI(_04997_)/.SI(_04871_)/' build/scan/isp_tile.v >build/scan/isp_tile_broken.v
   make scan-shift-tile SCAN_TILE_NETLIST=build/scan/isp_tile_broken.v

::

   chain  1: length 2002, expected 2003, not inverted, first known output in cycle 2002, 2268 bits compared
   ERROR: tb/isp_scan_tb.sv:313: chain 1: length 2002 not inverted, expected 2003 inverted
   FATAL: tb/isp_scan_tb.sv:321: SCAN FAIL: 1 of 4 chains of isp_tile

=============================================  =============================================
change                                         output
=============================================  =============================================
tile, the SI above moved to the flop's own D   ``chain 1: output follows the input at no
net (a functional net)                         delay up to 2135 (first known output in cycle
                                               1921)``, ``SCAN FAIL: 1 of 4 chains``
the same SI move in the tile's shift cone,     12 top chains one flop short with the wrong
simulated in all twelve copies at the top      polarity (``chain 0: length 6566 not
                                               inverted, expected 6567 inverted``),
                                               ``SCAN FAIL: 12 of 16 chains of isp_top``
tile shift cone, that flop's SE moved to its   ``chain 1: output never known``, ``SCAN FAIL:
D net, which the cone leaves floating          1 of 4 chains``
a chain report path that does not exist        ``cannot open the chain report
                                               build/nothing.txt``
=============================================  =============================================

The generated models were compared once with Yosys's own ``read_liberty`` models of
the same files. The 156 kit masters that the netlists place, clock gates aside, were
proved equal over four clock cycles from a zero start. The same check failed on a copy
of the SDFHx1 model with one term of its next state changed. This comparison is a
scratch script and not part of the targets.

Not checked
-----------

- Timing. The run has zero delay, so hold on the shift paths and the 100 MHz shift
  clock are left to sign-off's shift mode.
- Capture (``scan_en`` low for a cycle) and any test pattern. The run checks shifting
  only.
- Chain order. Only each chain's length and polarity are measured, not that its flops
  are the ones its report lists.
- The clock gate model is written by hand from the kit's description of the cell, not
  generated. Latches and the flop with asynchronous set and clear are not modelled, and
  the netlists place none of them.
- In the first runs the top's chain report came from an earlier placement than the
  tile's, so a top chain's expected length added the newer tile chains to the top's
  own count. In R15 both reports came from the same build.
