R14 Second sign-off run of the top, without DRC
===============================================

``signoff run signoff/isp_top.toml --only`` every check but DRC, with ``--record``,
at commit 80c5a68 on the R11 layout, 26 minutes. It checks the fixes of R12 before
the next whole run, and left DRC out because R12 had passed it on the same GDS in 70
of its minutes. The run used a clean checkout of the commit, so that benches being
edited in the working tree could not enter it.

Verdict SIGNOFF PARTIAL: 28 checks passed, none failed, DRC not run, and record
wrote the top's 14 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, isp_tile/scan_in* = 0
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL isp_top (not signed off): 28 passed; not applicable: frozen,
   antenna, rebuilt, faults, record; not run: drc

==============  ==============================  ==============================
check           R12                             R14
==============  ==============================  ==============================
crossings       fail, shift entry unmatched     pass
gatesim         12 of 24, two random starts     24 of 24
equiv, rtl      48 tile scan_in pins differ     pass, with those pins held low
levels          tile run older than the RTL     pass, on R13
record          no row for isp_top              14 figures written
==============  ==============================  ==============================

Setup (+14.9 ps), hold (+9.7 ps), power (225.0 mW) and IR drop (1.12%) are R12's, as
the layout did not change.
