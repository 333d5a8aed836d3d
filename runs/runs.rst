Runs
====

One row per run of the flow that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and
0.22 ns setup uncertainty on the 7.407 ns ``clk_core``, with ideal clocks until a tree is built. Hold is read at the
slow corner before the tree and means little there. Run 4 is timed by ``signoff`` at both corners with its own extraction (hold at the fast corner); DRC is the router's
count. Runs 5 and 6 are the flow's own timing at global route (hold at the fast corner). Run 7 is timed by ``signoff`` in
all three modes (WNS and TNS of the worst mode, mbist), and its DRC count is the sign-off decks' markers. Run 8 is the
flow's extracted timing of the routed database with sign-off's 1.12 capacitance scale (DRC is the router's count), and
run 9 is timed by ``signoff`` after the ECO stage, with 83 ECO nets only partly annotated. Run 10 is the flow's
timing after the tree, run 11 the flow's extracted timing of the routed database before and after the ECO stage (worst mode and corner), and runs 12
and 13 the flow's own timing at global route (hold at the fast corner). Run 14 is the flow's timing at global route
(baseline tree, then the balanced tree) and its extracted timing before and after the ECO stage (func, the worst mode
but for two shift outputs, routed hold at the slow corner). Run 16 is timed by ``signoff`` in all three modes (WNS and
TNS of the worst item, the shift outputs; func and mbist +0.081 ns), and its DRC count is the sign-off decks' markers.
Run 17 is the flow's timing at global route and its extracted timing before and after the ECO stage (func, the worst
mode), and ``signoff``'s worst slack over all modes on its layout; runs 19 and 20 the same (run 20's final hold is
shift at the slow corner). Run 23 is the flow's timing and then ``signoff``'s worst slack over all modes and corners
(hold: shift at the slow corner); its last row is a trial of the ECO stage on run 23's routed database. Runs 24a and 24
are read the same way; 24a built the layout of 4c53951 for the record file, and 24 is the closing run of release 1.0.1.
Run 25 adds the straps of the north and south supply pads. Its first rows are the flow's timing, and its sign-off row
is the DRC check alone, whose four markers are the new straps (slit rule). Run 26 stops at global routing and has
no routed timing. Run 28's rows are the flow's timing (worst mode and corner), then ``signoff --only`` with every
layout and timing check on its final database (worst over modes and corners), and last the shift ECO round of
fed82e7 rerun on its ``7_2_eco`` database. Run 29 is the flow's timing of the final RTL of that round. Runs 30 to
32 are the flow's timing (slow corner; hold at the fast corner), run 30 on run 29's tree with the new shift-mode hold
repair (its tree row: func setup and shift hold after that repair, with placement parasitics), run 31 the closing
run of the final RTL, and run 32 run 31's placement with the corrected gate balance; its last row is ``signoff
--only`` with the layout and timing checks on its final database. Run 33 is the flow's timing after the tree stage
(hold at the slow corner) of run 32's scan database with the gate balance of 357c31a. Run 34 is the flow's timing of
the closing run of the park limit round, stopped in global route after its setup repair (the hold repair had not
ended); run 35 the same with the tree stage's chain removal, stopped in global route on GRT-0229; run 36 the closing
run of ed622f0, whose last row is ``signoff --only`` with the layout and timing checks on its final database.
Runs 37 to 41 rerun the ECO stage, 37 and 38 on run 36's routed database, 39 to 41 only its last round on run 38's
shift-round database (runs/run37_eco.rst). Their ECO rows are the flow's timing (worst mode and corner, hold at the
slow corner in shift), and their sign-off rows ``signoff --only`` with the slack and electrical checks, except
where the row names ``make signoff``. Run 42 is the closing run of the replay mends (e3771e0), stopped once in
global route on GRT-0228 and run again from there with 52212c6; its rows are the flow's timing (func, slow corner;
routed hold at the slow corner) and its last row ``signoff --only`` with the slack and electrical checks on its final
database, whose TNS is the sum of the misses (runs/run42_replay_round.rst). Run 43 is the ECO stage of 25360a6 on
run 42's routed database, read the same way, and runs 44 and 45 are the ECO stage of d34628f on the same database,
44 with its first change alone (runs/run44_eco_skew.rst). Runs 46 and 47 are ``make signoff`` over run 45's build
folder, read by ``signoff`` in all three modes (worst mode and corner); run 46 stopped in DRC after its gate-level
simulation failed, and run 47's DRC count is the sign-off decks' markers. Area is standard cells after the stage
named, without macros (0.662 mm2) and pads.

===  ===================================  ===========  =========  ==========  ==========  ========  ===  ==========
Run  RTL                                  Stage        WNS (ns)   TNS (ns)    Hold (ns)   Overflow  DRC  Area (mm2)
===  ===================================  ===========  =========  ==========  ==========  ========  ===  ==========
1    first landing, ``OUTSTANDING`` 32    placement    -2.72      -914.5      -0.64       n/a       n/a  2.130
2    path fixes, ``OUTSTANDING`` 16       placement    -0.46      -4.07       -0.66       n/a       n/a  1.730
3    reset and scan fixes, 53% core       placement    -0.21      -0.66       -0.63       n/a       n/a  1.739
4    run 3, scan, tree, route             routed       -1.02      -4.40       -0.046      0         0    1.994
5    run 4's scan, tree fixes             global rt.   -0.412     -0.5        -0.020      0         n/a  2.012
6    run 3, commit db4398c, clean         global rt.   -0.255     -0.3        0.000       0         n/a  2.013
7    run 3, commit 7583439, clean         sign-off     -0.584     -1.71       -0.095      0         10   2.014
8    d2ff966, commit 2bc6775, clean       routed       -0.506     -52.0       -0.048      0         0    2.014
9    run 8 routed, ECO of 469ddca         sign-off     0.102      0.0         0.030       0         n/a  2.019
10   2cc817d (clock gates), clean         tree         -0.184     -2.2        0.000       n/a       n/a  2.018
11   run 10's tree, 2cc817d               routed       -0.826     -19.87      -0.084      0         0    2.037
11   same, after the ECO stage            final        -0.823     -3.91       0.000       0         0    2.045
12   run 10's scan, tree of 5a5b2c0       global rt.   -0.583     -3.0        0.000       0         n/a  2.038
13   run 12 with a lighter tree           global rt.   -0.389     -1.4        -0.035      0         n/a  1.946
14   2973c2e, tree of ce03f12, clean      global rt.   -0.431     -3.5        -0.036      0         n/a  n/a
14   same, tree of d8d554b                global rt.   -0.049     -0.1        0.000       0         n/a  2.031
14   same                                 routed       -0.514     -6.06       -0.215      0         0    2.031
14   same, after the ECO stage            final        -0.081     -1.02       0.000       0         0    2.037
16   d08f065, clean, make signoff         sign-off     -0.378     -0.72       0.071       0         0    2.037
17   2973c2e, tree and SDC of c048edc     global rt.   -0.032     -0.0        -0.036      0         n/a  n/a
17   same                                 routed       -0.732     -7.16       -0.356      0         0    n/a
17   same, after the ECO stage            final        0.000      0.0         0.000       0         0    2.035
17   same, signoff on the layout          sign-off     0.106      0.0         0.058       0         n/a  2.035
19   run 17's synthesis, flow of b02e1da  global rt.   -0.033     -0.0        -0.046      0         n/a  n/a
19   same                                 routed       -1.158     -11.02      -0.191      0         0    n/a
19   same, after the ECO stage            final        0.000      0.0         0.000       0         0    2.035
19   same, signoff on the layout          sign-off     0.111      0.0         0.059       0         n/a  2.035
20   run 19's synthesis, flow of a8d67c2  global rt.   -0.062     -0.1        0.000       0         n/a  n/a
20   same                                 routed       -0.432     -1.49       -0.178      0         0    n/a
20   same, after the ECO stage            final        0.000      0.0         -0.062      0         0    2.035
20   same, signoff on the layout          sign-off     0.028      0.0         -0.014      0         n/a  2.035
21   RTL round, flow of bb8022d, clean    tree         -0.279     -4.7        0.000       n/a       n/a  n/a
22   92db564, over run 21's synthesis     global rt.   -0.231     -7.4        -0.001      0         n/a  n/a
22   same                                 routed       -0.463     -2.26       -0.103      0         0    n/a
22   same, after the ECO stage            final        -0.109     -0.87       -0.014      0         0    n/a
22   same, signoff on the layout          sign-off     0.011      0.0         0.047       0         n/a  n/a
23   c5f189e, clean clone (flow 4411912)  global rt.   -0.200     -7.4        -0.043      0         n/a  n/a
23   same                                 routed       -0.352     -2.69       -0.215      0         0    n/a
23   same, after the ECO stage            final        -0.201     -1.84       -0.111      0         0    2.074
23   same, make signoff                   sign-off     -0.026     -0.04       0.007       0         0    2.074
23   trial: last two ECO rounds again     sign-off     0.071      0.0         0.007       0         n/a  n/a
24a  4c53951, clean clone, make gds       global rt.   -0.200     -7.4        -0.043      0         n/a  n/a
24a  same                                 routed       -0.352     -2.69       -0.215      0         0    n/a
24a  same, after the ECO stage            final        -0.005     -0.01       -0.111      0         0    2.074
24a  same, record run (checkout 7938615)  sign-off     0.071      0.0         0.007       0         n/a  2.074
24   072b7dc, clean clone, make signoff   global rt.   -0.200     -7.4        -0.043      0         n/a  n/a
24   same                                 routed       -0.352     -2.69       -0.215      0         0    n/a
24   same, after the ECO stage            final        -0.005     -0.01       -0.111      0         0    2.074
24   same, make signoff (SIGNOFF PASS)    sign-off     0.071      0.0         0.007       0         0    2.074
25   run 24's RTL, pad straps (c9359a1)   global rt.   -0.200     -7.4        -0.043      0         n/a  n/a
25   same                                 routed       -0.352     -2.69       -0.215      0         0    n/a
25   same, after the ECO stage            final        -0.005     -0.01       -0.111      0         0    2.074
25   same, sign-off drc (SIGNOFF FAIL)    sign-off     n/a        n/a         n/a         n/a       4    n/a
26   dd4f325, protocol round              floorplan    n/a        n/a         n/a         n/a       n/a  1.727
26   ba86c9a, receive entry kind field    floorplan    n/a        n/a         n/a         n/a       n/a  1.703
26   101b4ba, no ``count_base``           floorplan    n/a        n/a         n/a         n/a       n/a  1.699
26   864e6b3, merged round                global rt.   -0.030     -0.1        0.000       0         n/a  n/a
28   58eeea2, reset and replay round      global rt.   -0.229     -4.1        0.000       0         n/a  n/a
28   same                                 routed       -0.281     -1.85       -1.114      0         0    2.112
28   same, after the ECO stage            final        -0.004     -0.004      -0.262      0         0    n/a
28   same, sign-off layout and timing     sign-off     +0.070     0.0         -0.132      n/a       0    2.118
28   same, ECO shift round of fed82e7     ECO          -0.004     -0.004      +0.042      n/a       0    n/a
29   3179a0a, park order, shared MBIST    CTS          0.000      0.0         0.000       n/a       n/a  n/a
29   same                                 global rt.   -0.818     n/a         n/a         yes       n/a  n/a
30   3179a0a, shift hold of 267d87c       CTS          -0.08      -0.36       +0.05       n/a       n/a  n/a
30   same                                 global rt.   -0.752     n/a         n/a         yes       n/a  n/a
31   8b5e050 with b31c82e, clean          CTS          -0.667     -117.8      0.000       n/a       n/a  2.072
31   same                                 global rt.   -0.886     -125.4      -0.011      0         n/a  2.108
31   same                                 routed       -0.710     -114.4      -0.091      0         0    2.108
32   run 31's placement, c08637b          CTS          0.000      0.0         -0.094      n/a       n/a  n/a
32   same                                 global rt.   -0.480     -70.2       0.000       0         n/a  2.108
32   same                                 routed       -0.409     -13.3       -0.042      0         0    2.109
32   same, ECO stage of c4af0e8           ECO          -0.076     -0.388      0.000       n/a       0    n/a
32   same, sign-off layout and timing     sign-off     +0.048     0.0         +0.052      n/a       n/a  2.114
33   run 32's scan, chains of 357c31a     CTS          -0.058     -0.2        0.000       n/a       n/a  n/a
34   bb1bca5, clean, make signoff         CTS          -0.591     -34.8       0.000       n/a       n/a  n/a
34   same, stopped in its hold repair     global rt.   -1.502     -64.8       n/a         n/a       n/a  n/a
35   13ebabf, clean, make signoff         CTS          -0.537     -10.7       0.000       n/a       n/a  n/a
35   same, after global route's setup     global rt.   -1.187     -63.0       n/a         n/a       n/a  n/a
36   ed622f0, clean, make signoff         CTS          0.000      0.0         0.000       n/a       n/a  n/a
36   same                                 global rt.   -0.662     -60.4       0.000       0         n/a  n/a
36   same                                 routed       -0.670     -21.54      -0.740      0         0    n/a
36   same, after the ECO stage            ECO          -0.144     -0.402      -0.256      n/a       0    n/a
36   same, sign-off layout and timing     sign-off     +0.063     0.0         -0.104      n/a       n/a  2.142
37   run 36 routed, ECO of 0f2c424        ECO          -0.140     -0.355      -0.145      n/a       0    2.143
37   same, slew over on one net           sign-off     +0.063     0.0         +0.009      n/a       n/a  2.143
38   run 36 routed, ECO of a389fa1        ECO          -0.188     -1.951      -0.108      n/a       0    2.143
38   same                                 sign-off     -0.030     -0.072      +0.019      n/a       n/a  2.143
39   run 38's shift round, c1ebd6e        ECO          -0.163     -1.945      -0.108      n/a       0    2.143
39   same                                 sign-off     -0.002     -0.002      +0.019      n/a       n/a  2.143
40   run 38's shift round, 01ca7bd        ECO          -0.254     -1.725      -0.102      n/a       0    2.143
41   run 38's shift round, 6dfdc6f        ECO          -0.097     -0.608      -0.108      n/a       0    2.143
41   same                                 sign-off     +0.064     0.0         +0.019      n/a       n/a  2.143
41   same, make signoff, no DRC verdict   sign-off     +0.064     0.0         +0.019      n/a       n/a  2.143
42   e3771e0, clean, make signoff         CTS          -0.082     -0.3        0.000       n/a       n/a  2.103
42   same, stopped by GRT-0228            global rt.   -0.668     n/a         n/a         n/a       n/a  n/a
42   52212c6, from global route           global rt.   -1.173     -92.5       -0.009      0         n/a  n/a
42   same                                 routed       -0.953     -33.66      -0.203      0         0    2.142
42   same, after the ECO stage            ECO          -0.469     -3.334      0.000       n/a       0    2.149
42   same                                 sign-off     -0.221     -1.23       +0.063      n/a       n/a  2.149
43   run 42 routed, ECO of 25360a6        ECO          -0.234     -1.257      0.000       n/a       0    2.150
43   same                                 sign-off     -0.010     -0.010      +0.063      n/a       n/a  2.150
44   run 42 routed, ECO of d34628f's      ECO          -0.138     -0.573      0.000       n/a       0    2.150
     forwarded-port change alone
44   same                                 sign-off     -0.003     -0.003      +0.063      n/a       n/a  2.150
45   run 42 routed, ECO of d34628f        ECO          0.000      0.000       0.000       n/a       0    2.150
45   same                                 sign-off     +0.097     0.000       +0.063      n/a       n/a  2.150
46   make signoff of d34628f over run 45  sign-off     +0.097     0.000       +0.063      n/a       n/a  2.150
47   make signoff of 80fae56 over run 45  sign-off     +0.097     0.000       +0.063      n/a       0    2.150
===  ===================================  ===========  =========  ==========  ==========  ========  ===  ==========

Records: ``run01_first_placement.rst``, ``run02_path_fixes.rst``, ``run03_core_at_53.rst``, ``run04_first_route.rst``, ``run05_tree_fixes.rst``, ``run07_first_full_signoff.rst``, ``run09_eco_on_extracted.rst``, ``run10_gated_tree.rst`` (runs 10 to 13), ``run14_balanced_tree.rst``, ``run16_clean_signoff.rst``, ``run17_gate_chains_behind.rst``, ``run19_leaf_chains.rst``, ``run20_tree_sizing_rc.rst``, ``run22_rtl_round.rst`` (runs 21 and 22), ``run23_closing.rst``, ``run24_closing.rst`` (runs 24a and 24), ``run25_straps.rst``, ``run26_protocol_round.rst``, ``run28_reset_round.rst`` (runs 28 and 29), ``run30_shift_hold.rst`` (runs 30 to 32), ``run33_gate_power.rst``, ``run34_closing.rst`` (runs 34 to 36), ``run37_eco.rst`` (runs 37 to 41), ``run42_replay_round.rst``, ``run44_eco_skew.rst`` (runs 44 to 47).
