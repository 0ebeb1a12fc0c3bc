ECO 1: the ALU step
===================

ECO 1 turns operation 7 of the pixel ALU from a second pass into the step: for each
of s0, s1 and s2 the result is ALU_B where s >= ALU_A, and 0 otherwise, both
unsigned. Every other operation, the 16-cycle latency, the ports and the registers
are unchanged. Release 1.1 is release 1.0 with this ECO.

Release 1.1 kept ``rtl/``, ``model/`` and ``tb/`` at release 1.0, so that its build
could start from release 1.0's database byte for byte, and held the change here as
three patches:

================  ===========================================================
patch             change
================  ===========================================================
``rtl.patch``     the ALU's operation 7 (``isp_tile_alu``)
``model.patch``   the reference model's operation 7 and its known-answer cases
``tb.patch``      the ``step`` test, run after the ``alu`` test as
                  ``+test=alu,step``, with operand edges and chains on both
                  streams
================  ===========================================================

Release 1.2 carries the change in ``rtl/``, ``model/`` and ``tb/``, folded in at
the base-layer revision that added the spare cells. ``make eco1-fold-check``
applies the three patches to release 1.1's folders (commit 75e8204) and compares
the result with the present ones. Release 1.1 itself, with the ECO flow below,
is rebuilt from its commit by ``make release-1.1``.

How the ECO was built
---------------------

In release 1.1, ``flow/eco1.mk`` held the steps:

#. The patched tile is synthesized with the release's synthesis script
   (``build/eco1/isp_tile/synth``). This netlist is the ECO's reference.
#. ``scripts/eco_patch.py`` compares it with release 1.0's final tile layout by
   simulating both from the same register states. Registers keep their names, so
   a register whose data input differs is a changed register. For each one it
   builds D' = S ? X : D, where D is the layout's present data input, S is a
   selector that holds in every case where the input changes (here the decode of
   operation 7), and X is the new input wherever S holds, taken from the new
   netlist's cone and reusing the layout's nets. It writes ``patch.tcl`` and
   ``patch.txt``. The simulation only proposes the patch, and the equivalence
   proofs decide.
#. ``flow/isp_tile/eco1.tcl`` edits release 1.0's final database. It takes the
   fill out, adds the patch's cells and nets, places the new cells in free sites
   with every start cell locked, and routes the changed nets incrementally. On the
   extracted wires it then swaps start cells on failing paths from LVT to SLVT in
   place, sizes and buffers only new cells, routes again, fills and times. Its
   database keeps the release's stage names in ``build/eco1/isp_tile/pnr``.
#. The tile's views and GDS are written again from the ECO database, and
   ``make eco1-lef-check`` shows that its abstract equals release 1.0's.
#. The top's layout is release 1.0's. Its GDS is merged again with the ECO tile,
   and its timing views are written again from the ECO tile's views.

The released tile has no spare cells, so this is an all-layer ECO: new cells take
free sites on the base layers, and the router may rewire any layer of the nets it
touches.
