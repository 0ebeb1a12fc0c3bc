R24 make signoff of release 1.1 from a clean checkout
=====================================================

``make signoff RUN=R24`` in a fresh clone at commit 75e8204, with ``build/`` linked to
an empty folder, alone on the machine. It passed (exit 0) in 2,130 seconds
(35.5 minutes). The run:

- rebuilt release 1.0's layouts of both levels, whose final DEFs the start check found
  equal to release 1.0's (sha256 18c6ae947f4f and 4a1a6f287504);
- applied the patches of ECO 1 to a copy, synthesized it, wrote the patch and ran the
  ECO stage. The ECO tile's final DEF (sha256 449877e57549) is the one that R22 built
  in the working copy, byte for byte, and its abstract equals release 1.0's;
- signed off ``isp_tile-eco1`` and then ``isp_top-eco1``;
- ran the project's own scripts on release 1.1.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS isp_tile-eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS isp_top-eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   isp_tile-eco1
   PASS  frozen       6 of 6 items passed, 92 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... synth_cells=26738 ... power_mw=8.3455 ... setup_slack_ns=0.013373 hold_slack_ns=0.00747 ...

   isp_top-eco1
   N/A   frozen       the configuration freezes nothing
   PASS  levels       1 of 1 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 673 s
        note: survivor 15 (all): ... coefficient_word[0].gate.clk inverted at pin CLK of g_tile[10]...
   figures: ... power_mw=233.72 ... setup_slack_ns=0.018889 hold_slack_ns=0.008891 ...

The verdict lines are in ``runs/reports/release-1.1/isp_tile-eco1_signoff.txt`` and
``isp_top-eco1_signoff.txt``. The tile's frozen check kept ports, pins, pin order,
outline, placement and clock tree, with 122 cells added, none moved or removed, 304
resized (the flavor swaps) and 635 nets rerouted. The top has no ``[frozen]`` table,
because sign-off refuses a start equal to the final layout (pending item
eco1-top-frozen); the start check stands in for it.

Own scripts
-----------

==================  ==============================================================
script              result
==================  ==============================================================
equiv-final         both routed netlists EQUIVALENT to the patched RTL, with
                    scan_en held low
scan-shift          4 tile chains and 16 top chains, every output the input
                    delayed by its length
flat-timing         setup +2.3 ps at SS (inside each tile, the ALU path), hold
                    +7.9 ps at FF, every crossbar pair positive (worst setup
                    +15.8 ps, hold +41.4 ps), skew 92.1 ps at SS and 64.6 ps at FF
xcheck              no unknown control output in 600 cycles after reset
slvt                ECO tile 5.7% (1,868 of 32,505), top 10.0%, placed 2.8% and 0.0%
floorplan-check     0 misses at both levels
==================  ==============================================================

The flat reports in ``runs/reports`` are R24's and name the run, release 1.1, the
commit and both final DEFs.

Hand-off
--------

``make handoff`` in the same clone built release 1.1's views in ``build/handoff``
(``release.txt``: release 1.1, commit 75e8204) in about a minute, and ``make
handoff-check`` passed with 0 failures: every file present, both GDS files against
their LEF, both SDC sets without the sign-off command, and each level timed as one
cell from its LEF and Liberty at every corner in both modes, with no unconstrained
endpoint. Against release 1.0's hand-off of R20, both LEF files are equal, the top's
SDC files differ only in the checksum and commit they name, and the tile's mean clock
arrivals rose by 0.1 ps at each corner.

``make handoff RELEASE=1.0`` ran afterwards in the working copy, on layouts equal to
R24's, and its read-back passed. Its LEF files and SDC clock arrivals equal those of
R20's hand-off.
