R13 Tile sign-off on the frozen RTL
===================================

``signoff run signoff/isp_tile.toml`` after the slot qualifiers changed (commit
5e8ca2d), on the unchanged R05 layout, 40 minutes beside the top's DRC. The tile's
synthesized netlist is byte for byte the one of R01, so synthesis and layout were not
run again; the run is needed because the top's ``levels`` check compares the tile's
run with the RTL.

Verdict: **SIGNOFF PASS isp_tile**, 27 checks passed and seven not applicable. The
figures equal R09's, and ``record`` passed on all 16 of them.

==========================  ==========  ==========
figure                      R09         R13
==========================  ==========  ==========
setup slack, SS             +20.5 ps    +20.5 ps
hold slack, FF              +5.1 ps     +5.1 ps
power on the workload, TT   7.82 mW     7.82 mW
gate-level runs             24 of 24    24 of 24
mutants, all / control      90% / 95%   90% / 95%
==========================  ==========  ==========

Three mutants of the tile's own draw survive and need better tests: the reset value
of FORMAT bit 9 in stream 1's context, bit 9 of the width range check in stream 0's,
and the reset of the multiply-accumulate array's stage control. A fourth, an
inverted clock on a coefficient clock gate, loads the same value half a cycle early
and cannot be seen at an output.

The goals for the frozen tile outline were added to the configuration after this run
started, so it did not check them.
