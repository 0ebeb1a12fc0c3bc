R33 a metal-only change on release 1.2's tile, as a trial
=========================================================

A trial, not a release: ``r33_metal_trial.tcl`` (in this folder), run by the router on
release 1.2's final tile database (``build/isp_tile/pnr/6_final.odb`` of the working
copy, whose DEF equals R30's) and writing only to ``build/metal_trial``. It asks
whether a spare serves a fix in metal alone, as the plan's section "Spare cells"
and the design review's cases 18 and 19 expect.

The fix inverts one register's input with a spare inverter: the functional flop
nearest island 05, ``stream_unit[0].window_array.window[271]``, 0.8 um from
``spare_05_inv_0``. The script lifts dont_touch from the inverter and its tie net,
moves the inverter's input from the tie net to the flop's data net, hangs the flop's
D on the inverter's output through a new net, sets dont_touch again, unroutes the
three changed nets and routes them incrementally. It repairs, sizes, places and fills
nothing.

.. code-block:: text

   trial: 3 nets unrouted
   trial: 54685 instances, 0 changed in master, place, orientation or status
   wrote .../trial_drc.rpt (empty)
   path to window[271]/D, setup   536.8 ps before, 526.4 ps after
   path to window[271]/D, hold     23.3 ps before,  27.5 ps after
   trial before: setup 40.6 hold 9.1        trial after: setup 40.6 hold 9.1

The DEF's COMPONENTS section is the same before and after (sha256 e053e2028702 of
the section), and the NETS section differs by the new net and the three rerouted
nets. The router found no violation.

What this does not show: the sign-off command's ``[frozen]`` check was not run on
the trial, the trial's GDS was not written, and its timing is the router's own on
its extraction, not sign-off's. The flow for a real metal-only ECO, with its own
stage and sign-off configuration, is the next ECO's.
