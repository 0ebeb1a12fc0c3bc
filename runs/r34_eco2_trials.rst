R34 ECO 2: finding the patch and the routing of a metal-only change
===================================================================

The trials of ECO 2 on release 1.2's final databases, in the working copy between
commits f4daf30 and the stage scripts of release 1.3. make first rebuilt release
1.2's layouts of both levels from the sources, and both final DEFs equal R30's
(``eco/eco2/start.sha256``: tile a8c4d0988f90, top 267347f2c56b).

Finding the nets
----------------

The routed netlists keep register names but not gate names. For the tile we read
the cone of each MODE gate's enable back to its flops: one AO32 a stream, with the
address[7:4] term ``_08197_`` shared by both. For the top, a simulation of the
decoder's cone from 8,192 random register states (biased to unit 48, registers 0 to
3 and the range edges) compared every net with the RTL's terms:

.. code-block:: text

   geometry_refused  care dwgu  _25187_ +
   geometry_write    exact      _25189_ +
   outside           exact      _25188_ -, _25187_ +
   word[0]           exact      _25099_ +, net36224 +, net34711 +
   pointer[1]        exact      _25120_ +, _25139_ -, net36502 -, net16163 -
   data_word & unit  exact      _25172_ +

The patch plan (plan, section "ECO 2 patch plan") takes those nets. Release 1.2's
timing at SS and FF, from the router on the final database and its SPEF, gave the
slack at each pin that the patch cuts.

Routing trials on the tile
--------------------------

Each trial made the plan's tile connections on the final database and routed in the
router's incremental mode, writing only to its own folder. Changed nets and layers
come from the DEF before and after; T5's from the GDS as well.

=====  ============================================  ============  ===========  ===========================
trial  routing                                       nets changed  violations   layers changed
=====  ============================================  ============  ===========  ===========================
T1     touched nets keep their wires, every signal   12            0            M1 to M6, two neighbouring
       layer                                                                    nets moved
T2     touched nets unrouted and routed again         11            0            M1 to M6 added and removed,
                                                                                one neighbouring net moved
T3     T1 with the detailed router capped at M3      10,561        131,899      every wire above M3 ripped
                                                                                up; stopped
T4     T1 capped at M4                               --            68,084 in    stopped after three passes
                                                                   pass 3
T5     T1 with the new global guides held to M2       10            0            M1 to M6, V1 to V5
       and M3
T6     T5 with the touched nets' guides cut to M1    10            0            as T5
       to M3 and read back
=====  ============================================  ============  ===========  ===========================

The detailed router draws a new branch on any layer in its range, whatever the
guides say (T5, T6: the new net ``eco2_mode_address`` had guides on M1 to M3 and got
an M4 wire), and a cap on its range counts every wire above as a violation (T3, T4).
So the stage keeps T5's form. In it the touched nets keep their wiring, the router
adds the branches and takes off the stubs of cut pins, and no other net moves. The
masks follow from that: 11 in the tile (M1 to M6, V1 to V5), because a new V1 via
brings its M1 pad.

The stage
---------

``flow/isp_tile/eco2.tcl`` and ``flow/isp_top/eco2.tcl`` apply the plan. The first
top run routed the top's five connections in the same way, with 0 violations, and put
about 24 um of them on M7, so the top's list is 13 masks (M1 to M7, V1 to V6), the
tile's included. A review of the plan after these runs (design review, cases 31 to
43) moved the start of the global router's incremental mode ahead of the edits and
added the antenna check. The runs since then give:

.. code-block:: text

   isp_tile  eco: 0 cells added, removed, moved or resized; 10 nets with new pins
             Number of violations = 0
   isp_top   eco: 0 cells added, removed, moved or resized; 7 nets with new pins
             Number of violations = 0

Both routed netlists were proved equal to the patched RTL by the equivalence checker
with scan_en held low. The tile's proof took 70 s.

Timing of the patched paths
---------------------------

The router's own figures on each level's extracted ECO database, against release
1.2's at the same pins and the plan's estimate. Setup is at SS and hold at FF.

===========================  ==========  ===========  ========  ===========  =========
path through                 1.2 setup   estimate     setup     1.2 hold     hold
===========================  ==========  ===========  ========  ===========  =========
tile ``_29932_/A3`` (s0)     293.8       about 225    248.5     94.5 or      95.6
tile ``_29933_/A2`` (s1)     293.7       about 225    250.1     more         93.8
top ``_46196_/C``            140.5       about 80     50.5      76.2         77.8
top ``_46197_/C``            140.9       about 80     51.0      76.5         78.0
top ``_43680_/B``            110.3       about 45     30.2      82.2         84.0
===========================  ==========  ===========  ========  ===========  =========

The tile's paths came out 23 to 25 ps better than the estimate. The top's came out 15
to 30 ps worse: the worst endpoint through ``_46196_/C`` is ``refused[0]``, and the
AO22 takes 66.3 ps, not 35, because ``_25187_``'s AO21 now drives four pins (each
spare's A1 and A2) over 22.5 um with a 63 ps slew. Each level's worst slack stays
where it was (tile +40.6 / +9.1 ps, top +11.0 / +8.8 ps in the router's figures), so
no path was mended. The sign-off and flat figures are R35's and R36's.

Not done: a routing that keeps the new branches on M2 and M3 and every other wire as
drawn, by holding the other nets in a scratch database and splicing the routed nets
back. It would save M4 to M7 and V3 to V6 at the top.
