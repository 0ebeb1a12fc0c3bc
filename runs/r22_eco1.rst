R22 ECO 1: the ALU step on release 1.0's routed tile
=====================================================

ECO 1 makes operation 7 of the pixel ALU the step (ALU_B where s >= ALU_A, else 0)
on release 1.0's final tile database, which make rebuilds byte for byte (tile DEF
sha256 18c6ae947f4f, top 4a1a6f287504). The RTL, model and testbench changes are
patches in ``eco/eco1``; ``flow/eco1.mk`` applies them to a copy, synthesizes the copy
with the release's script, and runs ``scripts/eco_patch.py`` and
``flow/isp_tile/eco1.tcl`` on the release database. The trials ran in this working
copy between 97cc564 and 213f830; the last one is what 213f830 builds.

The released tile has no spare cells, so this is an all-layer ECO: new cells take
free sites where the fill was, and the router rewires the touched nets on any layer.

The patch
---------

The patched synthesis has 26,738 cells against 26,450, and no internal net or gate
name matches the release. Simulation from shared register states, 8,192 random and
structured vectors, finds the 48 registers ``alu.sample_out[*]`` as the only ones whose
input changed, in 1,038 of the vectors (those with operation 7). How their new logic
was brought in:

=====  =============================================================  =====  =======  ===========
trial  patch                                                          added  removed  setup (ps)
=====  =============================================================  =====  =======  ===========
P1     the new cones copied until a net equals a layout net            626    775      not laid out
P2     D' = S ? X : D, S the tightest AND of two layout nets (1,183)   250    0        -356.9
P3     P2 with X from the shallowest matching nets                     237    0        not laid out
P4     S exact (1,038 cases): a layout net AND one new decode cell     122    0        -81.4
P5     P4, then LVT to SLVT swaps of start cells on failing paths      122    0        -5.2
P6     P5, swaps of flip-flops too and again after repair, to +5 ps   122    0        +2.3
=====  =============================================================  =====  =======  ===========

Setup is the layout's own figure after the stage, at SS on extracted wires.

- P1 copies most of the ALU's result multiplexer, because the new synthesis built it
  differently. 626 cells is 2.4% of the tile, over the 1% target.
- P2 keeps the release's logic and adds, for each register, an AO22 that selects the
  new value where a selector S holds. S covered 145 cases beyond operation 7, so X had
  to repeat other operations there, and X reused a late comparator net. Its worst path
  ran from ``mac.stream[8]`` through the old comparator chain (640 ps) and seven new
  cells to 1,149 ps. Repair then added 155 buffers, and hold repair padded 1,777
  narrow endpoints with 481 buffers although no endpoint failed. We stopped that run.
- P4 builds S from one layout net and a single AND of the new netlist's decode, which
  holds in exactly the 1,038 cases where an input changes. X then folds to a few
  gates for each lane. The old path now ends in the AO22, and with every start cell
  kept from repair the worst path was -81.4 ps. The placer also had to move some new
  cells up to 14 um from their centroid, since the ALU's rows are full.
- P5 and P6 swap start cells on the failing paths from LVT to SLVT in place. The
  footprint and pins are the same, so no wire changes. New cells may be sized and
  buffered. Hold repair now runs only if an endpoint is under its 5 ps margin, which
  none was.

ECO 1 as built
--------------

From ``build/eco1/isp_tile/pnr/patch.txt``, ``6_final.log`` and the sign-off
command's frozen check:

.. code-block:: text

   changed_registers 48
   selector ('and', '_13613_', 'eco1_net_0') cases 1038 changed_cases 1038
   cells_added 122   cells_removed 0   cells_moved 0   cells_resized 304   nets_rerouted 635
   ECO: 242 nets routed again              (patch)
   ECO: round 0 swapped 192 cells to SLVT, worst slack -22.8
   ...
   ECO: round 6 swapped 10 cells to SLVT, worst slack -1.3
   ECO: 5 nets routed again                (repair)
   worst slack max 2.3
   worst slack min 7.9

The 122 cells are the 48 AO22 selects, 12 inverters, a tie cell of each level, and 60
cells of the decode and the folded step values (23 AO221, 11 AND2 and smaller
groups). The 304
resized cells are the flavor swaps, one of them by repair. The sweep of dead gates
found none, because every changed register keeps its old input behind the select and
the old logic still serves the other operations. Both routing passes ended with 0
violations.

==========================  ============  ============
figure                      release 1.0   ECO 1
==========================  ============  ============
tile cells (layout)         32,383        32,505
setup at SS, flow           +9.1 ps       +2.3 ps
hold at FF, flow            +7.9 ps       +7.9 ps
router violations           0             0
abstract (LEF)              --            equal to release 1.0's
==========================  ============  ============

The worst setup path is the ALU path that the patch lengthened, now all SLVT, with
the AO22 adding 24.8 ps. Other paths keep their release timing. Sign-off's own
figures are in the sign-off record of release 1.1.

Checks of the ECO's own scripts
-------------------------------

- ``make eco1-lef-check`` compares the ECO abstract with release 1.0's. With one pin
  rectangle moved by 0.432 um in a copy it failed (``diff`` showed line 17, exit 2);
  on the real views it prints that the abstract equals release 1.0's.
- ``scripts/eco_patch.py`` given release 1.0's own netlist stops with ``no register
  differs`` (exit 1).
- The patch is only proposed by simulation. The routed ECO netlist was proved equal
  to the patched RTL by the equivalence checker (``make equiv-final-tile``, EQUIVALENT
  with scan_en held low) and by sign-off's equiv and rtl checks.

Not done: the selector and the step values were not searched beyond one gate on two
nets, and no trial placed the new cells by timing. The setup margin that the ECO left
on the ALU path is thin in the flow's own figure.
