Run 024: the derivative's first routed layout
=============================================

The derivative was taken from run 023's placement (P9) through the clock
tree, routing, the ECO stages and the final stage
(``make DESIGN=espalier_shp_radius3 layout``) at commit c2a457c, with the
project's own checks after it. Timing is the flow's, on the parasitics that
sign-off extracts, at 8.47 ns. Sign-off's figures are in run 025.

Clock tree
----------

Release 2.2's clock stage found its channel between the lowest R0 and the
highest MX SRAM, which on the derivative lies inside the back-to-back pair.
Its trunk then ran at y 730 um straight through the pair, for an estimated
2.305 ns of insertion and 0.115 ns of skew. The stage now finds the channels
of each column by query (a channel is the gap between an MX SRAM and the
next R0 above it, so the pair has none). The trunk runs up the west margin
to the south half-channel (y 367.8 um), east to the east column (x 835.2 um),
north to the middle of its channel (y 730.7 um) and east to the middle of
the sinks (x 1439.2 um), and the tree from that tap feeds the north
half-channel too. On release 2.2's floorplan both columns have one channel
at the same height and the trunk is the old one.

Global route
------------

After the clock tree the global route left 6 tracks over its capacity, 3 on
Metal2 and 3 on Metal4, in the window stack's westmost bands beside the
pair (x 842 to 893 um, y 640 to 748 um). None of the attempts below removed them:

====================================================  ==================================
Attempt (each judged after the clock tree)            Overflow, Metal2 / Metal4 / total
====================================================  ==================================
Flow of run 023 with the new trunk                    3 / 3 / 6
The old trunk                                         5 / 4 / 9
Write word's buffers moved into their bit bands       6 / 1 / 7
Fallback, pair in the east column                     69 / 19 / 88
Partial blockage at 60% east of the pair              9 / 1 / 10
One site of padding on the rotation select's cells    5 / 3 / 8
Stack V1: sample rows beside their window rows        159 / 50 / 209
Stack V2: held words on top, tracer by sample         38 / 18 / 56
Stack V3: held words on top, tracer by window row     5 / 1 / 6
====================================================  ==================================

The counts of wires crossing the stack show why. The west bands are no more
crowded than the rest of the stack after the clock tree (27% movable cells
and 22 pins per 100 um2, against 28% to 30% and 22 to 24 further east), and
the vertical load is heavy across the whole stack. At y 740 um, 479 nets of
the tracer's window copy (``pair_window_q``) and 244 nets of the rotation
select cross it, and at y 640 um 462 window-copy nets and 296 nets feeding
the tracer's sample rows. The sample rows stand at the bottom of the stack
(y 461 to 654 um), so the copies of window rows 1 to 6 all cross the
held-word block (y 665 to 798 um) on the way down. A local change at the
pair's east end only moves the overflow, and the fix is an order of the
stack in which this traffic does not cross the held-word block. The three
stack orders V1 to V3 tried that. V3, with the held words on top and the
tracer's registers ordered by the window row they take, was the first
placement with no overflow at all (placed WNS +1.244 ns), but after the
clock tree it still left 6 tracks at x 828 to 921 um, y 684 to 705 um, where
the read words of lines 2 and 3 (about 57 nets) climb to the held words beside
about 36 write-data nets of the west column. It also splits the Sobel rows 2
to 4 around the tracer. Reordering the stack alone does not clear the west
column's traffic into the stack's west bands, and the overflow stays open
for the derivative's closure.

This first pass lets the global router finish congested on the derivative
alone (``ROUTE_OVERFLOW_ALLOWED`` in the Makefile's level) and leaves the 6
tracks to the detailed router. The routing stage's own global route reported
the tightest area at 96% of what detailed routing can fill, with none of the
die above 100%, and the detailed router ended with 0 violations::

    Total          1927200        412581           21.41%             0 /  2 /  6
    [INFO GRT-9011] Tightest area (864.0, 648.0) (892.8, 676.8) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.

Figures by stage
----------------

======================================  ==========  =========  ==========  =========
Stage                                   Slow setup  Slow hold  Fast setup  Fast hold
======================================  ==========  =========  ==========  =========
10_repair                               +1.663      +0.190     +2.961      +0.062
11_cts, before repair                   +1.655      +0.128     +3.050      +0.017
11_cts, after power recovery            +0.513      +0.267     +2.985      +0.101
13_route, global route after repair     +0.688      +0.265     +3.002      +0.084
14_eco, before                          +0.656      +0.285     +3.098      +0.069
14_eco, after power recovery            +0.300      +0.285     +3.098      +0.070
======================================  ==========  =========  ==========  =========

The final timing report (``make DESIGN=espalier_shp_radius3 final-timing``)::

    mode   period  corner setup_wns setup_tns hold_wns  hold_tns
    func     8.470  slow     0.299     0.000    0.285     0.000
    func     8.470  fast     3.098     0.000    0.095     0.000
    shift   40.000  slow     2.160     0.000    0.276     0.000
    shift   40.000  fast     5.081     0.000    0.072     0.000

The routing stage placed 1530.1 pF of decap (40,729 sg13g2_decap_8 and 4,705
sg13g2_decap_4), the grid stage's target from the estimated 65 mW. Antenna
repair left 0 net and 0 pin violations, and the detailed route of the ECO
stages had no DRC marker.

Own checks on the routed layout
-------------------------------

======================  ===========================================================================
Check                   Result
======================  ===========================================================================
Clock report            PASS clk: insertion 2.057 ns, skew 0.169 ns over 7572 sinks, 2492 of them behind 237 clock gates
Slice report            slices 120, 3110 registers placed in 12 banks, widest band 33.60 um, largest displacement 0.00 um, missing registers 0
Floorplan check         passed: utilization 52.02% sized, 54.2% placed, 6 SRAMs, 8467 of 8467 flops on 8 chains, 274 clock gates (236 leaves), 23 output registers, 21 spare groups
Spare table             PASS spare table: 21 groups as committed (doc/spare_cells_radius3.inc)
Scan shift              SCAN SHIFT PASS: 8 chains shifted 1139 cycles
Four-state, netlist     XCHECK PASS
======================  ===========================================================================

The routed netlist has 34,801 logic cells (4,725 buffers), 8,467
flip-flops, 274 clock gates, 1,378 clock buffers, 77 hold buffers and 273
spare cells (``flow/cell_counts.py``). The clock tree's insertion is 0.4 ns
longer than release 2.2's 1.652 ns, since the trunk now turns around the
pair and reaches 7,572 sinks against 5,990.

.. image:: 024_layout.png
   :alt: routed derivative, west column of four SRAMs with the pair at mid-height, east column of two, window stack between them

Not run here: the flow's power estimate of the routed derivative. The
sign-off power figure is run 025's.
