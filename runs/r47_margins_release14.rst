R47 repair margins from release 1.4's endpoints
===============================================

Each level's final stage repairs setup to a margin past zero, and since commit
6486889 it stops when its extracted reading is under that margin or hold is under
zero. R41 derived the tile's 1 ps from func SS alone, and the top's 10 ps was never
derived. This run compared, endpoint by endpoint, each level's final reading with
flat timing of the block and with sign-off, in both modes at SS and FF, on release
1.4's layouts (commit 121ca01, final DEF sha256 isp_tile fb4407d197ef, isp_top
c156e066c3f2). ``make release-1.4`` had rebuilt them on 2026-12-22, and its sign-off
passed at both levels (setup +3.3 ps tile, +6.2 ps top).

.. code-block:: text

   make endpoint-compare RUN=R47 REL_TILE_PNR=build/release-1.4/src/build/isp_tile/pnr \
       REL_TOP_PNR=build/release-1.4/src/build/isp_top/pnr REL_TILE_VIEWS=build/release-1.4/src/build/isp_tile/views \
       ENDPOINT_SIGNOFF=build/release-1.4/src/build/signoff FLAT=/var/cache/lyskamm/margins/flat \
       ENDPOINT_DIR=/var/cache/lyskamm/margins/endpoints ENDPOINT_REPORT=/var/cache/lyskamm/margins/endpoint_compare.txt

The scripts were at commit 07814a1. The flow's reading is a router session on the
final database and its SPEF, set up as the ECO stage sets it (the level's settings,
``read_stage`` or ``load_stage`` with the hooks' timer setup, the constraints again
once the tree counts as built, propagated clocks), with the mode's constraints file.
It took 3 to 4 s a level and mode for both corners. Each flat session took 23 to
27 s, one at a time, and all sessions ran on 4 threads. Sign-off's figures are the
per-endpoint slacks of its own timing tables (``timing/MODE/CORNER/sta.tsv``), and
the comparison checks that sign-off timed the same final DEFs. The table went to
``runs/reports/release-1.4/endpoint_compare.txt``.

Flat timing is compared on paths between registers only. It takes the port budgets
against the mean clock arrival of every flop in the block, and the SDC's reference
pin fell in tile 4 (``stream_unit[1].registers.coefficient_word[1].value[10]``),
whose early and late arrivals lie 66 ps apart at SS. The top's output ports therefore
read up to 21.5 ps (setup) and 26.5 ps (hold) lower flat at SS than in the top's own
timing, which takes a top register as reference. No top port reaches a tile pin
without a register, and the flat session stops if one does, because a tile pin's flat
figure is the worst slack of its loads inside the copy.

The flow's own constraints (``scan_en`` free) read no endpoint above the mode's
constraints at either level, so a margin derived on the modes holds for the flow's
check.

Results
-------

Func mode, in ps. Shift mode gave the same hold figures, and no setup endpoint
within 100 ps (the worst are +9334 tile and +9342 top); no setup endpoint at FF is
within 100 ps in either mode.

==============  ============  =============================  ===============================
level, check    endpoints     against flat                   against sign-off
==============  ============  =============================  ===============================
tile, setup SS  1297, 1301    +0.04, ``preadd.lane[4]``      -1.66, ``mac.product[48]``
                              ``operand_lane[15]`` (copy 7)
tile, hold SS   6661, 7218    +0.03                          +9.16, from ``scan_in[2]``
tile, hold FF   12380, 12596  +0.02                          +5.67, from ``scan_in[2]``;
                                                             +3.67 between registers
top, setup SS   1700, 1707    +2.38, ``g_tile[6]``           +12.54, from ``g_tile[6]``
                              ``link_in_data[3]``            ``scan_out[2]``
top, hold SS    6792, 7043    0.00                           +15.89, from ``m_axis1_tready``
top, hold FF    13224, 13441  +1.88, an output stage entry   +9.40, from ``m_axis1_tready``;
                              from tile 5                    +7.87 between registers
==============  ============  =============================  ===============================

The tile's flat reading is within 0.04 ps of its own in every copy, so R41's fix
holds, and the flow reads every compared tile setup endpoint 1.7 to 21.8 ps under
sign-off. In hold the flow reads up to 5.67 ps above sign-off at FF, the most on a
path from ``scan_in[2]``. Part of that is the constraints' reference pin: the flow
reads its constraints before the SPEF and takes
``stream_unit[1].registers.active_alu_a_n[0]``, sign-off
``preadd.lane[0].operand_lane[2]``, whose early clock arrives 1.7 ps sooner at FF and
4.7 ps at SS.

The top's shortfall against sign-off lies mostly on paths through the tile view:
1,101 from the tiles' ``link_out`` pins (up to 11.5 ps), four from ``scan_out`` (up
to 12.5 ps) and 13 into tile pins (up to 11.7 ps). Between the top's own registers it
reaches 9.6 ps, on the reset distribution (``u_reset_ctrl.second_rst_n`` to
``unit_rst_n[5]``). Flat timing, on the router's timer, reads none of these paths
more than 2.4 ps under the top's reading, so the difference is the timer's. On
sign-off's worst path (tile 11 ``link_out_data[10]`` to the crossbar register
``g_destination[7].data_q[10]``) sign-off's clock reached the tile pin at 323.9 ps
against the flow's 316.8, its path from the tile pin took 1.8 ps longer and its
capture clock came 5.4 ps later, so it read +6.2 against +9.55 ps. The stages differ
by up to 5 ps each, the clock port's driver (29.3 ps in sign-off against 24.3) and
the first trunk buffer (27.5 against 32.3 ps) most. Sign-off's reports give only its
five worst paths a check, so the path behind the 12.54 ps was not taken apart stage
by stage.

Margins
-------

Each figure is the largest shortfall against the worse of flat and sign-off, over
both modes at SS and FF for setup and at FF for hold, taken up to 1 ps and never
below 1 ps.

========  =====  =================  =======  =====================
level     check  largest shortfall  derived  in the level's setup
========  =====  =================  =======  =====================
isp_tile  setup  0.04               1        1
isp_tile  hold   5.67               6        8
isp_top   setup  12.54              13       10
isp_top   hold   9.40               10       5
========  =====  =================  =======  =====================

The tile's setup margin of 1 ps and hold margin of 8 ps cover what was measured. The
top's do not: setup needs 13 ps, and hold 10 ps, or 8 ps where sign-off's worst path
starts at a register. Release 1.4's top read +9.3 ps in its final stage, under either
setup figure, so the final check would stop it at the present 10 ps too. The final
check stops the flow only where hold is under zero, so the hold figure holds only
where repair reaches the margin. The settings were left as they are.

Checked to fail
---------------

Each input was seen to stop the comparison with a message and no report:

- sign-off folder without the top's run: ``endpoint compare: .../isp_top/report.json
  is missing, so sign-off of isp_top has not finished there``, make exit 2;
- a flow table with ``n/a`` for a slack: ``isp_top_func.tsv:5: 'n/a' is not a
  number``, exit 1;
- the flow session without ``LAYOUT_TOOL_HOOKS``: ``LAYOUT_TOOL_HOOKS does not name
  a readable file (''), so delays cannot be calculated as in the flow``, exit 1.

Not run
-------

- The TT corner, which the flow does not read.
- Port paths against flat timing, for the reason above. They are compared against
  sign-off.
- The stage-by-stage cause of the top's largest shortfall, and of the hold
  differences beyond the reference pin, in sign-off's timer.
- ``make endpoint-compare`` is not part of ``make signoff``.
