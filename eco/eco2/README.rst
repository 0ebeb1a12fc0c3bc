ECO 2: reserved MODE and odd geometry refused
=============================================

ECO 2 makes release 1.3 from release 1.2's final layouts by wiring spare cells in
metal. It refuses two kinds of configuration write that release 1.2 took:

- A tile MODE write (register 0) whose window setting MODE[1:0] or MAC setting
  MODE[3:2] is 3. Reserved settings give unspecified results, so a stream must never
  run them. The stream's pending MODE keeps its value and the other stream's is
  untouched. The kernel setting with the window off stays reserved and is taken.
- A WIDTH or HEIGHT write with bit 0 set. The output compressor codes 2 x 2 blocks, so
  the geometry must be even. The write is refused as an out-of-range one is: the
  pending value stays, and err_format is set at once and again at the stream's next
  apply. WIDTH is then even from 8 to 4096 and HEIGHT even from 4 to 4096.

Release 1.3 kept ``rtl/``, ``model/`` and ``tb/`` at release 1.2, so that make could
build release 1.2's databases from them, and held the change here:

==========================  =============================================================
file                        content
==========================  =============================================================
``rtl.patch``               the MODE gate's enable (``isp_tile_context``) and the range
                            check of the configuration decoder (``isp_cfg_decoder``)
``model.patch``             the reference model's refusals and their known-answer cases
``tb.patch``                the ``reserved`` and ``geometry`` tests of the main bench,
                            and even geometry in the tests that wrote odd sizes
``start.sha256``            release 1.2's final DEFs, which the ECO starts from
``masks.txt``               the masks that the patch plan draws again, by level
``spares_used.txt``         the spares that the patch takes into use
==========================  =============================================================

At release 1.3, a make include applied the three patches to a copy in
``build/eco2/src``, which the benches, the proofs and the sign-off of release 1.3 read.
Commit 0a4f484 folded them into ``rtl/``, ``model/`` and ``tb/``, and ``make
eco2-fold-check`` shows that its sources equal release 1.3's with the patches
applied. Release 1.3 is built from its own commit by ``make release-1.3``. The sign-off
faults (each change taken back, and ALU operation 7's low side broken) are now in
``tests/faults`` and the main sign-off configurations. The patch plan, with the nets,
spares and masks of each level, is the section "ECO 2 patch plan" of the plan.
