R41 why flat timing read the tile's ALU path 25 ps slower
==========================================================

Release 1.2 gave the tile a 30 ps setup margin because flat timing read its ALU
compare chain about 25 ps slower in the block than the tile's own timing (R29). This
run took release 1.3's final layouts (R40, the same DEFs as R38) and timed one path,
``mac.stream[8]`` to ``alu.sample_out[30]``, in four sessions: sign-off's tile
session rebuilt in OpenROAD from its own script and Liberty list (it reads +44.15 ps,
as sign-off does), the router's timer on the tile alone, and the flat block before
and after the fix. All sessions ran on 4 threads.

Cause
-----

The router's timer by default adds delay for inputs of a gate that it takes to carry
one signal and switch together. Sign-off's timer calculates each delay from one
switching input. Which gates get the term depends on which tile inputs share a net,
and at the top the configuration nets (``cfg_addr``, ``cfg_valid``, ``cfg_apply``)
and ``scan_en`` are shared between copies. Six of the twelve copies (1, 3, 6, 7, 9
and 11) took it on the chain's OA332 cells, 4,203 to 4,297 driver pins a copy
against 4,253 in the tile alone. Holding ``cfg_addr`` or ``cfg_valid`` and
``cfg_apply`` at 0 in the tile alone reproduced the flat figure, and giving copy 1 its
own configuration or ``scan_en`` ports took it back to the tile's. This is the term
for "inputs that switch together" that R29 saw in one arc (+9.3 ps).

Ruled out, each by a session of its own: the Liberty set and order (every cell of
the path binds to the same file), a second corner in the session (both are SS
alone), the SPEF (units, grounded couplings and the per-copy ``-path`` read are the
same), the derates (5% on cells and nets in both, and stage delays equal to 0.01 ps
once the term is off), clock propagation and pessimism removal (capture less launch
plus the credit is -27.28 ps in sign-off, -26.62 alone and -26.65 flat; the flat
credit of 39.29 ps is the top's tree), the clock pin's slew (45.3 ps flat against
38.4 alone, 2.1 ps on a stage that launch and capture share) and the port budgets.

Path side by side
-----------------

Copy 1, in ps with the derate; each row is wire and cell over the stages named.

=====================================  ========  ============  ===========  ==========
stage                                  sign-off  router, tile  flat before  flat after
=====================================  ========  ============  ===========  ==========
launch clock at CLK                    187.44    187.94        451.25       451.25
QN, rebuffer4586, 4591, _34638_        123.63    124.30        124.30       124.30
_34639_ AO32                           38.08     38.45         38.66        38.45
_34640_, _34641_ AO221                 71.77     72.34         72.34        72.34
_34647_ OA332 (A1)                     40.50     48.44         51.86        40.92
_34651_ AO332                          35.82     36.26         36.41        36.12
_34652_ OA332 (C2)                     29.32     29.56         39.07        29.56
_34654_ AOI21, _34656_ OA21            37.20     37.63         44.14        37.52
_34660_ to _35247_                     91.94     93.49         93.71        93.48
rebuffer8375, _35622_, _35624_         73.56     74.61         77.57        74.61
data arrival                           733.03    746.68        1032.97      1002.24
capture clock less 667, credit         153.59,   154.74,       385.31,      385.31,
                                       6.57      6.58          39.29        39.29
slack                                  +53.83    +41.46        +18.46       +49.19
=====================================  ========  ============  ===========  ==========

The router's delay report of ``_34652_`` C2 falling gave a table value of 26.01 ps in
sign-off's session and 26.23 flat, and flat added "inputs that switch together:
delay 9.18" before the fix and nothing after. The tile alone in the router's timer
(+41.46) still carries the term on ``_34647_`` (+7.2 ps); with it off the tile alone
reads +42.03, and every flat copy 42.0 to 42.1.

Fix and margin
--------------

The layout stages, the views and flat timing now call ``timer_tool_setup`` from the
tools folder, which turns the term off (commits 7d2f942 and fc13836). Flat timing
stops if the tools file is not named; that was seen once without the variable and
once with a tools file that lacked the procedure.

On release 1.3's layouts after the fix, func SS: worst setup inside a tile 18.5 to
42.0 ps, every copy 42.0 to 42.1; the block's worst 11.0 to 11.2 ps; hold unchanged.
Func FF: unchanged worst hold +8.8 ps. Crossbar pairs moved by 0 to +0.9 ps in setup.

The margin comes from every tile endpoint under 100 ps, the flow's final reading
against the worst of the twelve flat copies:

=========================================  =========  ==========================
comparison                                 endpoints  largest shortfall
=========================================  =========  ==========================
flow's reading less flat, before the fix   869        28.27 ps, alu.sample_out[38]
flow's reading less flat, after the fix    869        0.03 ps, preadd near_pair[7]
tile alone less flat, same timer settings  858        0.03 ps, mac.sample[7]
flow's reading less sign-off's             869        -1.41 to -14.14 ps
=========================================  =========  ==========================

The flow reads every endpoint 1.4 to 14.1 ps under sign-off, so a tile that meets its
margin in the flow meets it in sign-off. The tile's margin is the 0.03 ps taken up to
the flow's 1 ps step (plan, section "Timing budgets").

Not run here: shift mode and the FF corner with the endpoint comparison, and release
1.2's layout of R29 (not rebuilt). ``scripts/handoff_arrival.tcl`` times clock
arrivals only and was left as it was.
