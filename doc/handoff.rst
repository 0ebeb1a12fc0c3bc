Lyskamm-ISP hand-off
====================

Lyskamm-ISP is delivered as the hard macro ``isp_top``, which holds twelve copies of
the hardened partition ``isp_tile`` and sixteen ``fakeram_256x128`` SRAMs. The SoC
team gets the views of both levels, so that the top can be timed flat as well as
through its own model. ``make handoff`` collects them from the final layouts into
``build/handoff/``, and ``make handoff-check`` reads them back.

The current release is 1.7, the 1.6 GHz grade: release 1.6 with three mends of its
function (integration notes, section "Release 1.7"), pins equal to release 1.1's and
the locked outline. The tile's final layout is byte for byte release 1.6's, and the
top is a new layout, so the top's masks and views are new. The same views serve the
1.5 GHz grade with its own constraints (section "Constraints"). ``release.txt`` in the
folder names the release and the commit. Earlier releases are built from their own
commits: ``make release-1.6``, ``make release-1.5``, ``make release-1.4``, ``make
release-1.3``, ``make release-1.2``, ``make release-1.1`` and ``make release-1.0``
check the commit out into ``build/release-NAME/src`` and run its own sign-off,
hand-off and hand-off check there.

Files
-----

Each level has its own folder, ``isp_tile/`` and ``isp_top/``, with the same files.

======================  ====================================  ============================================
file                    content                               made by
======================  ====================================  ============================================
``LEVEL.gds``           layout with the kit's cells merged;   ``flow/common/stream_gds.py`` (tile) and
                        at the top also the tile's GDS, and   ``flow/isp_top/gds.py`` (top), from the
                        the SRAMs as empty cells              final DEF
``LEVEL.lef``           abstract with pins, obstructions and  ``flow/LEVEL/views.tcl``, slow session
                        supply straps
``LEVEL_SS.lib``,       timing model at each corner, clock    ``flow/LEVEL/views.tcl``, one corner a
``LEVEL_TT.lib``,       insertion included                    session, on the final layout and its
``LEVEL_FF.lib``                                              extracted wires, without driving cells or
                                                              loads
``LEVEL.v``             routed netlist without taps, fill     ``scripts/flat_inputs.tcl``, from the final
                        and decaps                            DEF
``LEVEL.spef``          extracted parasitics, net names as    the final stage's extraction, copied by
                        in the netlist                        ``scripts/flat_inputs.tcl``
``LEVEL_func.sdc``,     constraints of each mode and grade,   ``scripts/handoff_sdc.tcl``, from the mode
``LEVEL_func667.sdc``,  self-contained (section               files and the arrivals that
``LEVEL_shift.sdc``     "Constraints")                        ``scripts/handoff_arrival.tcl`` measures
======================  ====================================  ============================================

Beside the two folders:

======================  ====================================  ============================================
file                    content                               made by
======================  ====================================  ============================================
``crossbar_pairs.tsv``  setup and hold slack of every         ``scripts/flat_timing.tcl`` and
                        crossbar source-destination pair      ``scripts/flat_report.tcl``, both levels
                                                              flat at SS and FF in both modes
``crossbar_legs.tsv``   crossbar register to each             the same runs
                        destination's input registers
``flat_timing.rst``     clock insertion of each tile copy     the same runs
                        and of the whole block
``spare_census.txt``    spare islands of both levels, with    ``scripts/spare_census.tcl``, from the final
                        their boxes and cell counts, the      DEFs
                        spares in use and those left
``handoff.rst``         this note                             copied from the repository
``sha256sums.txt``      checksum of every file above          ``make handoff``
``readback/``           read-back records                     ``make handoff-check``
======================  ====================================  ============================================

The kit has one set of extraction rules, so each level has one SPEF, and the same file
serves the slow and the fast RC corner. It must be read at every corner. In the top's
netlist each tile is an instance of ``isp_tile``; the top is timed flat by linking the
tile's netlist and reading the tile's SPEF under each instance path, or as a whole
through the tile's Liberty.

Constraints
-----------

The block comes in two speed grades, 1.6 GHz and 1.5 GHz, with the same layout and
the same views. The grades differ only in the period of the functional clock, so
each level has three SDC files:

=====================  ==========  =======  ==========
file                   mode        grade    ``clk``
=====================  ==========  =======  ==========
``LEVEL_func.sdc``     function    1.6 GHz  625 ps
``LEVEL_func667.sdc``  function    1.5 GHz  667 ps
``LEVEL_shift.sdc``    scan shift  both     10 ns
=====================  ==========  =======  ==========

Scan shift runs at 10 ns in either grade, so one shift file serves both. The two
functional files are equal apart from the period. Their port budgets, uncertainty,
case analysis, derates, drivers and loads and mean arrivals are the same, so at
667 ps every setup path has 42 ps more slack than at 625 ps and hold is unchanged.
The block has no falling-edge or multicycle path in function. The header of each
file gives its clock and period.

Sign-off times the 1.6 GHz grade and the shift mode. The 1.5 GHz file is written
from ``constraints/LEVEL_func667.sdc``, which sets ``clock_period`` to 667 before it
reads the functional mode file. That grade is not signed off, and it is timed only
by the read-back below.

The hand-off SDC is written from the project's own mode files by reading them, so
the uncertainty, case analysis, derates, drivers and loads and every exception of the
mode are those that the block was signed off with, and so is the clock of every file
but the 1.5 GHz grade's. The project's files give each port budget after the mean
clock arrival at the block's registers, which the sign-off command measures on the
layout. The hand-off files carry that arrival as a number for each corner instead,
so they need nothing outside themselves:

- the reader sets ``corner`` to ``SS``, ``TT`` or ``FF`` before ``read_sdc``, and the
  file stops with an error otherwise;
- an input budget of B ps after the mean arrival M is written B + M against the clock
  at the port, and an output budget of B ps B - M;
- times are in ps and loads in fF, which the file states with ``set_units``;
- the clock is propagated at the end of the file, because the budgets count the
  block's own clock insertion. With an ideal clock the timer drops the insertion that
  the Liberty models carry, and every port budget comes out short by M.

The mode settings (``sdc_mode`` and ``clock_period``) pick the branches of the
project's files and are written into the commands as values, so every period is a
number in the file. The first lines of each file name the script, the final DEF with
its checksum and the commit it was generated at. The arrivals themselves, with the
register that the sign-off command takes as reference, are kept in
``build/handoff_work/LEVEL/``.

Sign-off times each budget from that reference register, whose clock path is derated
like any other: its late arrival counts for setup at an input and its early arrival
for hold. The hand-off counts from the mean, midway between the two, and leaves the
derate of the launching and capturing clock paths outside the block to the SoC's own
timing. A port's slack in the hand-off form therefore differs from sign-off's by up to
about half the spread between the early and late arrival at the reference register,
and at the inputs it reads better. The SoC's own derate on its clock branches must
cover that.

Spare cells
-----------

Both levels carry islands of spare cells for metal-only ECOs, placed and locked in
the base layers. Every island has the same mix, LVT, with every input tied low
through a TIELOx1 of the island and every output open. The flops' clock pins are on
the level's clock tree, and the flops are on no scan chain. Spare gates, ties and tie
nets are dont_touch, and the flops are not.

Releases 1.4 to 1.7 lay the islands of release 1.2's plan again, and every spare is
free. Release 1.3 had taken five into use for ECO 2; those gates are now in the
sources.

==============  =========  ===============  ===============
cell            an island  isp_tile, free   isp_top, free
==============  =========  ===============  ===============
INVx2           3          72 of 72         108 of 108
BUFx2           1          24 of 24         36 of 36
NAND2x1         2          48 of 48         72 of 72
NOR2x1          2          48 of 48         72 of 72
AOI22x1         1          24 of 24         36 of 36
OAI22x1         1          24 of 24         36 of 36
AO22x1          1          24 of 24         36 of 36
XOR2x1          1          24 of 24         36 of 36
SDFHx1          2          48 of 48         72 of 72
spares          14         336 of 336       504 of 504
TIELOx1         2          48               72
islands                    24               36
==============  =========  ===============  ===============

Instances are named ``spare_NN_KIND_I`` (island NN, for example ``spare_07_nand2_1``)
and the tie nets ``spare_NN_low_0`` and ``spare_NN_low_1``. The tile's islands stand
on a grid of 4 by 6 over its core, and every functional cell lies within 20 um of one
(x distance plus y distance to the island's box). The top's stand in 12 columns on
the centre lines of its two logic bands and of the spine, within 65 um of every
functional cell. ``spare_census.txt`` gives each island's box and the measured reach.
How the spares serve a fix is in the plan's section "Spare cells".

Estimates
---------

The SRAM has a typical view only, and the constraints derate its arcs by 10% at every
corner. These views rest on it and are estimates:

- every timing path into, out of or through an SRAM, at any corner, in the top's
  netlist and SPEF as much as in its models;
- the top's Liberty at SS, TT and FF, which is written with the SRAM's typical view at
  each corner.

The tile contains no SRAM, so its views are measured at every corner. The top's GDS
holds the SRAMs as empty cells, which the SoC fills with the SRAM's own layout.

Read-back
---------

``make handoff-check`` reads the views in the hand-off folder as the SoC team would, each
in a session of its own, and writes ``readback/summary.txt``:

- every file of the tables above is present and not empty;
- each GDS has the LEF's macro as its only top cell and a die equal to the LEF's size,
  and every LEF pin shape is drawn on the pin layer with the pin's label inside it;
- each SDC has no ``source``, names none of the sign-off command's procedures, and
  gives its grade's period in its header;
- for each level, SDC file and corner, a wrapper netlist holds the block as one cell
  from its LEF and Liberty and is timed with the hand-off SDC in a session that has
  no sign-off procedures. The LEF and the Liberty must give the same pins, the
  session log must hold no warning after the kit is read, the clock period that the
  timer reads must be the file's (625 ps, 667 ps or 10 ns), no endpoint may be
  unconstrained, and the worst setup and hold slack must not be negative.

The check fails on any of these. It does not read the netlists and SPEF back.
