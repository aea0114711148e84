Run 023: the derivative's floorplan and placement
=================================================

The derivative ``espalier_shp_radius3`` was floorplanned and placed from
run 022's netlist (``make DESIGN=espalier_shp_radius3 place
place-congestion``) on the two-column floorplan of the physical plan
(doc/physical.rst). Runs P1 to P9 are placements of the same netlist, each
with the global route that ``flow/congestion.tcl`` runs on the placed design.
Timing is at the slow corner with scan flops and clock gates in, 5% derates,
ideal clocks and 0.40 ns of setup uncertainty. The kept run is P9, at commit
0d12a9c.

Outline
-------

==========================================  ==============================
Figure                                      P9
==========================================  ==============================
Standard cells, flops as scan flops         826,269 um2
SRAMs, 6 x 784.48 x 191.34 um               900,614 um2
Core at 52%, 1.6:1                          2304.96 x 1440.18 um
Die                                         2325.12 x 1462.86 um, 3,401,325 um2
Utilization, sized and placed               52.02% and 53.2%
Half-channels of the west column            320.22 um (south), 321.66 um (north)
Channel of the east column                  1045.98 um
Decap target of the grid stage              1530 pF, from the estimate of 65 mW
==========================================  ==============================

The core is 0.6% wider than the plan's 2,292 um, because the scan netlist's
cell area is 826,269 um2 against the 807,000 um2 estimated.

Placement runs
--------------

====  ====================================================  =======  ========  =================  =====================
Run   Change                                                WNS ns   Overflow  Usage, M2 / M3 %   Window stack, mean /
                                                                                                  gcells at 90% or more
====  ====================================================  =======  ========  =================  =====================
P1    the plan as written                                   +1.142   12        32.86 / 28.91      82.5% / 25.0%
F1    fallback: pair in the east column, window in the      +1.285   10        32.09 / 29.28      83.6% / 33.7%
      west column's channel
P2    P1 with routability-driven global placement           +1.265   10        31.42 / 30.13      82.3% / 23.5%
P3    P2 with the select cells moved onto their registers   +0.288   78        32.51 / 30.71      85.3% / 42.2%
P4    P2 with the held words as one block beside row 3      +1.963   1         31.54 / 30.24      82.8% / 26.0%
P5    P4 with the column gap 20 um wider                    +1.237   6         31.67 / 30.21      82.0% / 23.2%
P6    P4 with the block beside row 2                        +1.446   3         31.22 / 29.97      82.0% / 22.4%
P7    P6 with a soft blockage 60 um east of the pair        +1.493   4         32.10 / 30.70      83.0% / 26.5%
P8    P6 without routability-driven placement               +1.426   2         32.66 / 28.51      82.4% / 25.2%
P9    the block beside row 1, kept                          +1.251   1         32.92 / 28.95      83.0% / 27.9%
====  ====================================================  =======  ========  =================  =====================

Release 2.2's placed global route uses 20.16% of the tracks (Metal2 30.88%)
with no overflow and 5.1% of the window stack's gcells at 90% or more.

In P1 the overflow lay at the east end of the pair (x 813 to 842 um, y 662
to 691 um), where the pair's read words turn into the window stack, and in
the stack's west bands. Metal2 and Metal4 were both full in a band at
mid-height of the stack. The 1,943 cells of the rotation select stood
between y 700 and 900 um, at the mean height of the six SRAMs' read
registers, while the 360 held-word registers were spread over y 600 to
950 um, so every select output ran up or down the stack. The slice step now
places the held words and their middle and last pairs as one block beside
window row 1, whose middle (735 um) is nearest the read registers' mean
height (728 um). Only each row's 20-bit pixel pair then runs along the
stack, and the overflow fell from 12 tracks to 1. Moving the select cells
onto their registers (P3) split the multiplexers from their shared parts
and was worse. P2, P5 and P7 moved the overflow by a few tracks either way,
which is the spread from one placement to the next, and were dropped.

The fallback F1 used more wire, crowded the window stack more, and sends
the tracer's outputs past the pair, so the plan's arrangement stays.

.. image:: 023_place.png
   :alt: placed derivative P9, west column of four SRAMs with the pair at mid-height, east column of two with the window stack between them

.. image:: 023_place_congestion.png
   :alt: congestion map of P9, the window stack and the pair's east end the most crowded

Timing and checks
-----------------

P9's worst placed path is the tracer's reciprocal into the profile centre
(``u_tracer.reciprocal_q`` to ``u_tracer.centroid_q``, 6.4 ns of logic) at
+1.251 ns. The held words from ``read_rotation_q`` have +2.93 ns, the SRAM
inputs +2.53 ns, and the two-cycle read registers +9.3 ns. Hold is +0.15 ns
with ideal clocks. No path needs an RTL change.

The floorplan check passed on the placed DEF, and each of its 13 broken-DEF
faults failed it, the three new ones (the pair's lower SRAM turned MX, its
upper SRAM moved 60 um north, ``s_axis_tdata[0]`` moved into the south
half-channel) among them. The slice step placed 120 slices and 3,110
registers in 12 banks, 2,750 of them in the window stack over 141 rows, with
the widest band 33.60 um and no slice moved. The chains hold 1,075 flops
(six of them), 1,074 and 943 (``pclk``). On the placed netlist the scan
shift check passed through all eight chains (``SCAN SHIFT PASS: 8 chains
shifted 1139 cycles``) and failed on a cut and a swapped chain, the
equivalence check found the netlist equal to the RTL, and the sign-off
command's early run passed (lock, constrained, exceptions, sdc).

With the core path left empty on the derivative the flow stops, as it
should::

    Error: slices.tcl, 222 no register u_linebuf.write_word_q inside the core ''
    Error: place.tcl, 4 constraints/func_radius3.sdc sets core_path 'u_core.', but the flow's CORE_PATH is ''
    Error: func.sdc, 6 constraint matches nothing: get_pins u_linebuf.read_word_q*/D

The first line is the floorplan stages run with ``CORE_PATH`` empty, the
second the placement stage alone on the derivative's stitched database, and
the third the same with the RADIUS 2 SDC.

The one track of Metal2 overflow left in P9 (gcell at 820.8, 640.8 um, the
pair's east end) is left to the routing stage's own global route, after
the clock tree and repair, which must reach zero before detailed routing.

The RADIUS 2 build of the same scripts gave every stage's DEF as in release
2.2, from the floorplan to the final DEF (sha256 b82bc6f13c4f04c9...).
