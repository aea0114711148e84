Run 026: the derivative's global route without overflow
=======================================================

Run 024 routed the derivative with ``ROUTE_OVERFLOW_ALLOWED``, because the
global route after the clock tree left 6 tracks over the capacity (Metal2 3,
Metal4 3) in the window stack's west bands beside the pair, x 828 to 921 um
and y 640 to 748 um. The placements and stack orders of runs 023 and 024 had
moved cells without reading what took the upright tracks there. Run 026 read
it and put every fix it could justify into one layout. Each global route
below was judged on the tree of the routing stage's input
(``12_scan_hold.odb``), with the routing stage's layers and adjustments, in
scratch builds under ``/var/cache`` from the working tree. The closed layout
was then built by ``make DESIGN=espalier_shp_radius3 layout`` and rebuilt
byte for byte in the recorded run (runs/028_radius3_closure_signoff.rst).

What takes the tracks
---------------------

The router's congestion report of run 025's layout lists 6 gcells. Four of
them have a capacity of 11 upright tracks (Metal2 and Metal4 together)
against 17 in their neighbours::

    comment: capacity:17 usage:18 congestion:1
    bbox = (849.6000, 640.8000) - (856.8000, 648.0000) on Layer -
    comment: capacity:11 usage:12 congestion:1
    bbox = (856.8000, 640.8000) - (864.0000, 648.0000) on Layer -
    comment: capacity:11 usage:12 congestion:1
    bbox = (885.6000, 648.0000) - (892.8000, 655.2000) on Layer -

The gcells of capacity 11 hold the TopMetal1 straps at x 860.08 um (VSS)
and 890.08 um (VDD). The straps of the two nets stand 30 um apart, and each
has a via stack down to every Metal1 rail it crosses, which takes 6 upright
tracks in its gcell column. Four straps (830.08 to 920.08 um) cross the
window. The clock tree put 24 clock cells in the window of x 800 to 960 um
and y 600 to 790 um: the five held-word clock gates with their leaf buffers
at x 870 to 879 um, and 14 tree buffers. Its 66 clock nets there had up to
17 Metal2 guides each, and the trunk's double-width rise ran at x 840 to
846 um from y 368 to 731 um, through the bands.

The detailed router of run 025 filled far more of Metal2 than the global
router allows (adjustment 0.65, 5.25 of 15 tracks), with no violation
(``python3 flow/track_fill.py final.def 814 461 937 994``, the west bands over
the stack's height)::

    layer   gcells  mean   p90    p99    most   of
    Metal2    1258  4.17   6.41   8.08   9.16  15
    Metal3    1258  4.76   8.00  10.20  13.33  15
    Metal4    1258  7.90  11.59  13.41  14.57  15

The fixes
---------

============================================================  ============================
Global route after the tree (overflow in the final table)     Overflow
============================================================  ============================
Run 025's layout                                              6 (Metal2 3, Metal4 3)
Its tree with the rail vias under the four straps removed     1 (Metal2)
by hand, same placement
New grid (``GRID_RAIL_VIA_GAP``) and trunk rise at            4 (Metal2 3, Metal4 1)
x 1227.4 um, placed and routed again (build b1)
b1's tree, clock nets on Metal3 to Metal5                     3
b1's tree, clock nets on Metal3 to Metal5, Metal2 at 0.6      0, then 2 after the routing
                                                              stage's repair
All four, with the margins of run 027 (builds b3, b4)         0, and 0 after the repair
============================================================  ============================

The four fixes are now level settings of the derivative, each with its
reason in the physical plan (Derivative at RADIUS 3): the rail via gap over
the stack's west bands (554 stacks removed), the trunk's rise under the
middle of the east column, clock nets above Metal2, and Metal2's adjustment
at 0.6, six whole tracks, at or below the 90th percentile of the fill above.
Metal3 had no overflow and stays at 0.5. The level no longer sets
``ROUTE_OVERFLOW_ALLOWED``.

The global router's counts are not steady at this margin. Its final table
counts gcell edges and its report gcells, which gave 4 and 3 on b1's tree,
and ``-allow_congestion`` changes its rounds. The Metal2 adjustment alone, on
b1's tree with ``-allow_congestion``, gave 0 at 0.6 and 1 at 0.57 and at
0.55. The fill gives 1 - 6.41 / 15 = 0.57, and 0.6 rounds the capacity down
to 6 whole tracks; the runs at 0.57 and 0.55 were made before the rounding
was settled, so the choice is not free of them. The report file is written
only where there is overflow, and one check read a stale copy of b1's
report. The routing stage now deletes the report before each route and reads
the router's final table as well.

The routing stage now stops before detailed routing where the overflow of
the first route or of the incremental route after the repairs is not zero
and the level does not allow it. The router alone went on in run 024 with
overflow that fitted the free tracks. On b1's tree with release 2.2's
Metal2 adjustment and clock layers the stage stopped, as it must::

    global route, first: overflow 3
    Error: route.tcl, 29 global route, first, leaves overflow (reports/13_congestion_first.rpt): not routed in detail

The closed layout
-----------------

=====================================  =====================  =====================
Figure (flow's reports)                Run 024                Run 026
=====================================  =====================  =====================
Overflow, first route / after repair   6 / 6                  0 / 0
Metal2 usage                           31.4%                  27.5%
Tightest area, of what detailed        96%                    105%
routing can fill
Detailed route                         0 violations           0 violations
Setup at slow, after the tree          +0.513                 +1.253
Setup, final (ns)                      +0.299                 +1.014
Hold, final, shift fast (ns)           +0.072                 +0.062
``clk`` insertion, skew (ns)           2.057, 0.169           2.095, 0.220
Placed standard-cell area              897,528 um2            898,107 um2
Decap                                  1619.6 pF              1619.6 pF
Antenna diodes                         0                      1
=====================================  =====================  =====================

The final DEF has sha256 257f39681811f2b0.... Metal2 in the west bands now
reaches 6.82 tracks at the 90th percentile (8.98 at the 99th, 11.54 at
most). The tree is 38 ps longer at its latest sink and its skew 51 ps
larger, since the trunk's tap now comes from the middle of the east column
rather than its west edge. Sign-off's ``ir``, ``slack``, ``clocks``,
``power`` and ``electrical`` checks on this layout passed
(``--only``, ``-D layout=...``)::

    PASS  power        4 of 4 items passed, 101 s
    PASS  electrical   19 of 19 items passed, 104 s
    PASS  slack        36 of 36 items passed, 104 s
    PASS  clocks       16 of 16 items passed, 154 s
    PASS  ir           2 of 2 items passed, 244 s
    figures: power_mw=68.969 period_ns=8.47 setup_slack_ns=1.0149 hold_slack_ns=0.050879

The static drop rose from 0.108% to 0.169% (2.03 mV) with the rail vias
gone from the box, against the 3% limit. The power is 0.13 mW above run
025's, with the larger recovery margins of run 027 and the new tree
(clock group 10.733 against 10.684 mW).

The release 2.2 layout was rebuilt with each version of the scripts
(``make layout`` in a scratch build), and its final DEF kept sha256
b82bc6f13c4f04c9....

Not run here
------------

The picture of the global router's map was made with openroad's own router
on the DEF of the routing stage's input, which differs from the flow's router
and was used only to look at the bands. The whole sign-off of the closed
layout is run 028.
