espalier_shp physical plan
==========================

The block is hardened flat on IHP SG13G2. At ``RADIUS`` = 2 it is built once,
at the 148.5 MHz period of 6.734 ns, and that one layout is signed off at two
levels, ``espalier_shp`` (118 MHz) and ``espalier_shp_1080p120`` (148.5 MHz),
as the specification describes (Speed grades). The derivative
``espalier_shp_radius3`` has six SRAMs and a layout of its own at 118 MHz
(Derivative at RADIUS 3). The four line-buffer SRAMs of the RADIUS 2 layout
(RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 by 191.34 um, every signal pin on one
long edge, Metal1 to Metal4 blocked) stand in two strips at the west end of
the core and face one channel. The read registers, the window, the Sobel unit
and the front of the tracer lie in that channel, and the rest of the logic
east of the window. The layout scripts are in ``flow/`` and build both
layouts. They find every object by query: SRAMs by master, numbered by the
SRAM index in their instance names (``u_linebuf.g_line[k]``), and slice
registers by their RTL names inside the core's instance path, which is empty
at ``RADIUS`` = 2.

Figures of the RADIUS 2 layout come from run 012a, the first full layout of the
release 2.0 RTL (commit cb845b8, 32,225 cells, 6,907 flops), with the report
or log of that run named in each table. The sign-off of this layout is not
recorded here.

Stage budget
------------

The budget of a register path is set by the 148.5 MHz grade at the slow
corner (1.08 V, 125 C). The scan flop figures are those of sg13g2_sdfrbpq_1 in
the platform's slow Liberty (``sg13g2_stdcell_slow_1p08V_125C.lib``). Its
clock-to-Q is 0.435 ns, rising and falling, at the table's second clock slew
(0.097 ns) and second load (23.4 fF). Its setup is 0.318 ns rising and
0.342 ns falling at the first slew point (0.019 ns on D and CLK), and rises to
about 0.37 ns at a data slew of 0.17 ns.

=================================================  ==========
Item                                               ns
=================================================  ==========
Period, 148.5 MHz                                  6.734
Setup uncertainty                                  -0.25
Period less uncertainty                            6.48
Clock-to-Q of sg13g2_sdfrbpq_1                     -0.44
Setup of sg13g2_sdfrbpq_1                          -0.34
Derate of 5% on 1.5 ns of unshared clock branch    -0.15
Logic and wire, launch and capture aligned         about 5.55
Logic and wire, launch 0.25 ns late                about 5.30
=================================================  ==========

The derate is late on the launch branch and early on the capture branch, and
acts only on the clock latency that the two do not share, about 1.5 ns of the
tree's 1.75 ns (PDVerse STA Mentor Guide, "Why is on-chip variation derating
only meaningful once clocks are propagated?", Short Answer and Technical
Explanation). The late launch is the skew of run 012a's tree.

The SRAM's clock to ``A_DOUT`` at the slow corner is 6.31 ns falling and
6.42 ns rising at its lightest load and fastest clock slew, and at most 6.73 ns
over the tables (``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib``),
which is below the period. With the derate it is 6.62 ns at the least, more
than the 6.48 ns that remain after the uncertainty, before the register's
setup of 0.34 ns is counted. No placement can bring it within that, so the
read registers capture ``A_DOUT`` on the second clock edge after the read
(specification, Line buffers). The SDC gives the read a multicycle path of two
for setup, with hold at the read edge, and the RTL assertion
``capture_after_read`` holds the schedule in every bench run.

The port budgets count from the mean clock arrival at the registers.
``m_axis_*`` has an output delay of 4.2 ns, which leaves
6.734 - 4.2 - 0.25 = 2.28 ns for the output register's clock-to-Q and the
wire to the pin. ``s_axis_*`` has an input delay of 3.4 ns, which leaves
3.08 ns for the wire and logic to the first registers and their setup. The
output registers therefore stand at the east edge (Output registers).

Run 010 timed release 1.1's layout at 6.734 ns and found nine groups of paths
that missed. Each group got a change in the RTL of release 2.0 (commit
1f1aaff). Only the direction stage adds a cycle, which takes the latency from
19 to 20 cycles (specification, Latency).

=================================  ==========  =========================================  ==========================================
Path group (run 010)               Worst (ns)  Change in release 2.0                      Cost
=================================  ==========  =========================================  ==========================================
SRAM read to ``read_word_q``       -0.719      capture two edges after the read, the      no cycle, 80 registers of the middle pair
                                               cascade written at phase 1                 copy (``middle_pair_q``)
Sobel sector, 3x3 extremes, edge   -0.720,     direction stage, with the gradients and    one cycle, 300 registers of the window
magnitude                          -0.555,     column extremes registered at the step     copy (``pair_window_q``) and the stage's
                                   -0.475                                                 own registers
``m_axis_tready`` into the FIFO    -0.653      next state formed for both values of       no cycle
control                                        TREADY from registers, the port selects
Remap ratio product                -0.447      radix-4 digits recoded a stage early       no cycle
Tracer centre from the reciprocal  -0.413      digits held in the reciprocal table        no cycle
Row clamp flag                     -0.239      first-output flag and row distances        no cycle
                                               registered a step ahead
Tracer width index                 -0.202      saturation compared from the variance      no cycle
=================================  ==========  =========================================  ==========================================

The register clock gates of the APB domain also take their enables from
registers of their own. Together the flops grew from 6,233 (run 011, release
1.1's netlist at 6.734 ns) to 6,907 (``floorplan.txt``), and the cells fell
from 32,619 to 32,225.

Outline
-------

The core is derived from the netlist. It is sized for 52% utilization by the
cells of the scan netlist and the SRAMs, at 1.6:1 east-west. Every flop is
counted as its scan twin, since the scan swap follows the floorplan, and the
spare cells are not counted, since they are placed later. The width is
rounded to the 0.48 um site and the height to the 3.78 um row. The die adds a
margin of 10.08 um east and west and 11.34 um north and south, on the track
and row grids.

==============================================  ======================================
Quantity (``floorplan.txt``)                    Value
==============================================  ======================================
Scan flops                                      6,907
Standard cells, flops as scan flops             676,241 um2
SRAMs, 4 x 784.48 x 191.34 um                   600,410 um2
Core                                            1981.92 x 1239.84 um, 2,457,264 um2
Die                                             2002.08 x 1262.52 um, 2,527,666 um2
Utilization at the floorplan                    52.0%
Utilization after placement                     53.3% (``9_place.log``)
Utilization of the final layout                 54.5% (``final_floorplan_check.log``)
==============================================  ======================================

The final figure counts every cell but the decap and fill cells. Release 1.x
had a frozen die of 1969.44 by 1239.84 um. The outline of release 2.0 follows
the netlist until its RTL is frozen, and the die area of the layout at that
freeze becomes the die-area goal of both levels, at most 2,535,000 um2.

Release 2.2 derives the outline again in the same way, and no script holds
the core or die of an earlier release. The floorplan check reads
``floorplan.txt``, fails unless its core is the DEF's core and its SRAM area
is that of the DEF's SRAMs, and computes the utilization of the outline again
from the recorded cell and SRAM areas over the DEF's core. That figure must be
52% within 0.5 points, and the placed figure, which counts the placement
buffers and the spare cells, must lie between 50% and 58%. The flow of release
2.2 gave these outlines on the release 2.1 netlist at commit 9858265 and on
the release 2.2 RTL, with the rotating line buffer and the leaf clock gates
(``floorplan.txt`` and the floorplan check's logs of each build; the second
is the layout of run 020, final DEF sha256 b82bc6f13c4f04c9...):

=====================================  ==========================  ==========================
Quantity                               Release 2.1 netlist         Release 2.2 RTL
=====================================  ==========================  ==========================
Scan flops                             6,907                       6,903
Clock gates                            38                          230
Standard cells, flops as scan flops    675,706 um2                 661,452 um2
Core                                   1981.44 x 1239.84 um        1970.40 x 1232.28 um
Die                                    2001.60 x 1262.52 um        1990.56 x 1254.96 um
Die area                               2,527,060 um2               2,498,073 um2
Utilization of the outline             51.94%                      51.97%
Utilization after placement            53.1%                       53.3%
Utilization of the final layout        54.4%                       54.4%
=====================================  ==========================  ==========================

SRAM arrangement
----------------

At ``RADIUS`` = 2 each SRAM holds one of the four lines above the live one,
and a new line is written into the SRAM of the oldest line (specification,
Line buffers). The line that an SRAM holds, and the window row that it feeds,
therefore move on by one every line. Row 4 is the live input. The packed input
word (``write_word_q``) drives the data pins of all four SRAMs, and only the
write enable of the written SRAM rises. The held words (``next_word_q``) take
each window row from any of the four read registers through the rotation
select. Up to release 2.1, SRAM k held line y+1-k and was written with the
word read from SRAM k-1 (the cascade), and the arrangement below was made for
that schedule.

The SRAMs stand two to a column, from the west end, with the north strip
rotated R0 (pins facing south) and the south strip mirrored MX (pins facing
north). Both strips lie on the core edges, so the single channel between them
faces all four pin edges and no row is cut into slivers behind an SRAM. The
columns snake: SRAM 0 north and SRAM 1 south in the west column, SRAM 2 south
and SRAM 3 north in the east column.

===========  =======  ======  ===========  =====================
SRAM         Column   Strip   Orientation  Origin (um)
===========  =======  ======  ===========  =====================
0            west     north   R0           (30.24, 1058.40)
1            west     south   MX           (30.24, 11.34)
2            east     south   MX           (835.20, 11.34)
3            east     north   R0           (835.20, 1058.40)
===========  =======  ======  ===========  =====================

Origins are from ``macros.txt``. The arrangement follows the data flow:

* Every read register is at its own SRAM's data pins, so that the read,
  whose clock to ``A_DOUT`` alone fills a period, adds little wire to it
  (Stage budget).
* The write word is a single 60-bit bus from ``write_word_q`` to the
  ``A_DIN`` pins of all four SRAMs. It replaces the three cascade buses of
  release 2.1 (SRAM 0 to 1, 1 to 2 and 2 to 3), and its bits change only
  once per word slot.
* The window lies in the west column, whose SRAMs held two of the three Sobel
  rows in the cascade. It is centred in the channel, so that the rows of
  SRAMs 0 and 1 travel alike (about 430 um), and it sits beside the video
  input pins, which feed its live row.
* In release 2.1 rows 1 and 0 reached the window from the east column as two
  20-bit pixel pairs a cycle, and the 60-bit words and their pair copies
  stayed in registers at their own SRAM. With the rotation select each held
  word takes its bits from the read registers of all four SRAMs, so 120 read
  bits of the east column reach the held words of the west column and the
  other way round. The slice stacks of the held words (Bit slices) follow the
  cascade and have not yet been laid out for the select.

The same rule gives any other even number of SRAMs a column per pair, and the
macro step stops with an error where that would leave an east region under
200 um or a channel under 300 um. Six SRAMs do not fit in three such columns,
and the derivative has a plan of its own (Derivative at RADIUS 3).

Channel and keep-outs
---------------------

Every SRAM has a keep-out blockage of 10.08 um at its ends and 5.04 um at its
long edges, and the rows under it are cut to the keep-out. The columns stand
two keep-outs apart, rounded up to the site grid, and 20.16 um from the
core's west edge, which leaves room for the clock trunk.

======================================  ==============
Dimension (``macros.txt``)              Value
======================================  ==============
Channel between the keep-outs           845.64 um
East region, from the east keep-out     362.24 um
West margin                             20.16 um
Gap between the columns                 20.48 um
======================================  ==============

The channel is as high as the outline allows, because the strips lie on the
core edges. The slices need about 300 um of it. The window stack takes 60
rows (226.8 um, from y = 514.08 to 740.88 um in ``slices.tsv``), and the
registers at the pins take 11 rows beside SRAM 0 and 8 beside each other
SRAM. The tracer's moments, the reciprocal, the remap and the reconstruction
place freely in the rest of the channel and in the east region.

Pins
----

=====================  =====  ============================================  =========  ========
Pins                   Edge   Span (``9_place.def``)                        Layer      Pitch
=====================  =====  ============================================  =========  ========
``s_axis_*``           west   y 582.12 to 678.72, centred on the channel    Metal3     4.20 um
``m_axis_*``           east   y 583.38 to 679.98, centred on the core       Metal3     4.20 um
APB, then scan         south  x 1643.04 to 1979.04, under the east region   Metal2     3.36 um
``clk``                south  x 14.88, at the southwest corner              Metal4
``rst_n``              south  x 19.68, beside ``clk``                       Metal2
VDD, VSS               top    on the grid straps                            TopMetal2
=====================  =====  ============================================  =========  ========

Buses are in bit order. The 101 APB and scan pins share the 362 um under the
east region, so their pitch is the largest multiple of the site that fits.

Power grid
----------

The core grid has Metal1 rails on the rows, and straps of 2.2 um at a 60 um
pitch on TopMetal1 and TopMetal2, joined by via stacks. The block's supply
pins are on TopMetal2. The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run
upright on Metal4, which the core grid does not reach, so every SRAM gets its
own Metal5 straps, 2.0 um wide at a 15 um pitch, which cross those pins and
join TopMetal1 above them. Signals route on Metal2 to Metal5. The grid script
is that of release 1.x. On the new outline it gives 20 VDD and 21 VSS straps
on TopMetal2, from x = 10.08 to 1992.00 um (``final.def``).

Bit slices
----------

The slice step runs after the grid and before global placement. At
``RADIUS`` = 2 it places and fixes 1,870 registers in bit order, and no later
step moves them. The band of each lane bit is taken from the placed SRAM. Its
centre is the middle of the A_DOUT and A_DIN pins of that lane bit's three
word bits, and its width is the narrowest pitch between bands (33.72 um)
rounded in to the site grid. Each SRAM therefore has 20 bands, one per lane
bit, and no band straddles the control pins. Inside a band, registers take one
row each, at alternate sides, so half of every row stays free for the logic
between them.

The read registers stand at the pins of their own SRAM in either line buffer.
Where the others stand follows from the netlist, which the step reads before
it places anything:

* A held word (``next_word_q``) whose input logic reaches the read registers
  of more than one SRAM is behind a rotation select. The held words and their
  pair copies then take the window's bands, because no one SRAM owns them.
  With four lines each stands beside the window row that it feeds, and with
  six they form one block (Derivative at RADIUS 3). Otherwise they stand at
  the pins of their SRAM, as in the cascade.
* The write word stands at the pins of the one SRAM whose A_DIN it reaches. A
  write word that reaches several SRAMs takes the window's bands beside the
  live row, which feeds it.

=========================================  =====  ============================  ====================================
Registers (``6_slices.log``)               Count  Cascade (release 2.1)         Rotation select
=========================================  =====  ============================  ====================================
``u_linebuf.read_word_q``                  240    at the pins of their SRAM     at the pins of their SRAM
``u_linebuf.write_word_q``                 60     at the pins of SRAM 0         window stack, beside the live row
``u_linebuf.next_word_q``                  240    at the pins of their SRAM     window stack, beside the row it feeds
``u_linebuf.middle_pair_q``                80     at the pins of their SRAM     window stack, beside the row it feeds
``u_linebuf.last_pair_q``                  80     at the pins of their SRAM     window stack, beside the row it feeds
``u_linebuf.g_ahead.sobel_ahead_q``        30     window stack, beside its row  window stack, beside its row
``u_window.window_q``                      300    window stack, live row first  window stack, live row first
``u_window.pair_window_q``                 300    window stack, beside the row  window stack, beside the row
                                                  it copies                     it copies
``u_tracer.sample_row_q``                  340    window stack, by sample       window stack, by sample
``u_tracer.sample_q``                      100    window stack, after its rows  window stack, after its rows
``u_tracer.pixel_q[3]``                    20     window stack                  window stack
``u_tracer.kept_q[3]``                     80     window stack                  window stack
=========================================  =====  ============================  ====================================

The step prints which plan it found (``line buffer:`` in ``6_slices.log``).
With the rotation select each of the 20 bands takes 12 more rows of held
words, 4 of middle pairs, 4 of last pairs and 3 of the write word, so the
window stack grows from 60 to 83 rows (313.7 um), and each SRAM keeps only
its three rows of read registers. The select's 240 inputs are then the wires
where the four lines meet, in the window stack, and 120 of them come from the
east column along the channel.

The middle pair copy is new in release 2.0 and stands beside the last pair
copy. The direction stage's copy of the window (``pair_window_q``) is also
new, and each of its rows stands beside the window row that it copies, so
that every copy is a short wire from its source.

At ``RADIUS`` = 2 the window stack lies in the bands of the west column,
centred in the channel. Window columns alternate between the lanes, so each
lane-bit band holds three columns of all five rows, and the two lanes of one
pixel bit are adjacent bands. The tracer's sample multiplexers for a bit
therefore draw on 67 um of width. In the cascade each band of SRAM 0 holds 71
or 68 registers, and each band of SRAMs 1 to 3 holds 8.

==========================================  =========
Slice figure (``slices_final.rpt``)         Value
==========================================  =========
Slices                                      80
Widest band                                 33.60 um
Largest displacement in the final layout    0.00 um
Missing registers                           0
Limit on the band                           40 um
==========================================  =========

``make slice-report SLICE_DB=...`` reports the same figures from any other
database, and ``make slice-report-fault`` shows the report failing on a copy
of the final DEF with one slice register moved by a site.

The congestion where the lines meet is read on the placed design by ``make
place-congestion``. The router's global route, with the routing stage's
layers and capacity cuts, gives the usage and overflow of each layer
(``place_congestion.txt``). The router draws no map, so openroad routes the
placed DEF again with the same settings, draws its congestion map
(``place_congestion.png``) and compares the window stack with the rest of the
core off the SRAMs. Its map counts the cut capacity as used, so an empty gcell
reads 40% or more, and only the comparison between areas is meaningful. The
builds of the Outline section gave these readings, with the clock still an
ideal net:

================================================  =====================  ===================
Global route of the placed design                 Release 2.1 netlist    Release 2.2 RTL
================================================  =====================  ===================
Resources used, all layers (router)               19.59%                 20.16%
Metal2 and Metal3 used (router)                   30.47%, 27.94%         30.88%, 29.05%
Overflow after the router's iterations            0                      0
Window stack, mean of the map                     72.4%                  75.3%
Window stack, gcells at 90% or more               2.6%                   5.1%
Rest of the core off the SRAMs, mean of the map   59.6%                  59.2%
Rest of the core, gcells at 90% or more           1.6%                   2.2%
================================================  =====================  ===================

The window stack is the most crowded part of the core with the rotation
select, and no gcell of the router's global route overflows there.

Output registers
----------------

The slice step also places and fixes the 23 registers behind ``m_axis_tdata``,
``m_axis_tvalid``, ``m_axis_tuser`` and ``m_axis_tlast`` at the east edge,
10.08 um short of the core's edge, each in the row nearest its pin and in pin
order. In run 012a they stand at x = 1965.12 um, from y = 582.12 to
672.84 um (``6_slices.log``). Their clocks come from the tree like any other
register's. This keeps the path from the register to its pin a short wire within the
2.28 ns that the output delay leaves (Stage budget). The floorplan check
fails if an output register lies more than 60 um from the core's east edge,
and the clock report fails if its clock is more than 0.3 ns from the mean
arrival.

Since release 2.1, ``m_axis_tuser`` and ``m_axis_tlast`` are ANDed with
``valid_q``, so two registers stand behind each of these pins. Both the step
and the check walk back from a pin through logic to every register behind it.
``valid_q`` is placed once, for ``m_axis_tvalid``, and the flag's own
register goes into the row of the flag's pin.

Scan
----

Every flop is swapped for its scan twin after the floorplan. After a first
placement for wire length, eight chains are stitched by location, nearest
neighbour from their scan input. Chains 0 to 6 take the ``clk`` flops in
strips from west to east and chain 7 the ``pclk`` flops, so no chain mixes
clocks. No chain ends on the first stage of a synchronizer. Each scan output
is an AND of the chain's last flop and ``scan_en``. The spare flops are on no
chain (Spare cells).

=========  ======  ======  ======  ======  ======  ======  ======  ======
Chain      0       1       2       3       4       5       6       7
=========  ======  ======  ======  ======  ======  ======  ======  ======
Clock      clk     clk     clk     clk     clk     clk     clk     pclk
Flops      852     852     852     852     852     852     852     943
=========  ======  ======  ======  ======  ======  ======  ======  ======

The counts are from ``scan_chains.tsv``.

Clock
-----

``clk`` enters on Metal4 at the southwest corner. At ``RADIUS`` = 2 its sinks
are the four SRAM clock pins, 386.5 um from the west end of each SRAM on its
pin edge (two on each side of the channel), the slice registers in the west
half of the channel and the rest of the flops spread to the east. The trunk is
buffered on a wide Metal4 and Metal5 route north through the 20.16 um west
margin to the middle of the channel, then east along the channel's middle line
to the middle of the sinks. Branches leave the trunk north and south. The SRAM
clock pins then lie about 430 um from the trunk on either side, and the
branches into the east region are balanced against those in the channel.

The trunk is placed from the outline and the sinks, so it followed the new
outline without a change to the method. The method needs one channel
between the strips, which the derivative's pair at mid-height divides, and
the derivative's trunk takes another route (Derivative at RADIUS 3). In run
012a the trunk stands as follows (``11_cts.log``):

==================  =================  ==========================================
Trunk buffer        Location (um)      Drives
==================  =================  ==========================================
sg13g2_buf_8        (10.1, 11.3)       the run north in the west margin, 619 um
sg13g2_buf_16       (10.1, 630.5)      the run east, 463 um, and the feed of the
                                       remap unit's clock gate
sg13g2_buf_16       (472.6, 630.5)     the run east, 463 um
sg13g2_buf_16       (935.2, 630.5)     the tap net, at the middle of the 6,003
                                       sinks
==================  =================  ==========================================

Before the tree is built the flow's SDC carries 0.15 ns more setup
uncertainty for the clock derate on unshared latency, and every placed slack
below includes it. A flat derate acts only on propagated clock latency that
launch and capture do not share, so before the tree it is carried as
uncertainty and removed once the tree is built (PDVerse STA Mentor Guide,
"Why is on-chip variation derating only meaningful once clocks are
propagated?", Short Answer and Technical Explanation).

Placement
---------

Placement is timing driven at a target density of 0.62, with the slice
registers, the output registers and the SRAMs fixed. Timing is read at the
slow corner (1.08 V, 125 C) in the functional mode at 6.734 ns, with ideal
clocks and placement parasitics, and with the platform's Liberty, which
sign-off reads.

Each clock gate is fed ahead of its registers by the clock tree stage, so its
enable has less of the cycle than a register path. After global placement,
every register that reaches a gate's enable through two gates or fewer is
moved beside the gates it enables if placement left it more than 25 um from
them. Run 012a found 38 such registers and moved 13 (``9_place.log``). The
spare cells are placed next, and detailed placement legalizes everything.

A ``clk`` gate with at most eight registers drives them as a leaf of the
tree. After global placement it is put at the centre of its registers, before
the enable registers are moved and before legalization. No step fixes a
clock gate, also where all its registers are fixed slices, and the slices
leave half of every row free for it. The floorplan check counts the clock
gates apart from the flops, fails if one is on a chain, and fails if a leaf
gate stands more than 25 um from the centre of the registers behind it,
through any tree buffers under it. A gate with more registers, such as the
remap table's, keeps its own tree and is not held to a place. In the release
2.2 build of the Outline section, 192 of the 230 gates are ``clk`` leaves and
96 of them drive only slice registers. After legalization the median leaf
stands 3.9 um from the centre of its registers and the farthest, a gate of
the write word, 17.3 um (``floorplan_check.log``).

=========================================  =========
Figure (``place_summary.txt``)             Value
=========================================  =========
Worst setup slack                          +0.426 ns
Total negative slack                       0.000 ns
Setup uncertainty before the tree          0.40 ns
=========================================  =========

The worst paths run from ``m_axis_tready`` into the output FIFO's control
(``u_stream_out.empty_q`` +0.426 ns, ``count_q`` +0.43 ns), whose input delay
of 4.2 ns leaves the least of the cycle. The remap products follow with
+0.56 ns, the Sobel sector and gradient registers with +0.80 ns and the
tracer's mean with +0.90 ns (``place_timing.rpt``).

With ideal clocks, the address pins of SRAM 0 miss their hold time at the
slow corner by up to 0.29 ns after repair (``10_repair_timing.rpt``).
``write_address_q`` reaches them through the two gates of the address
multiplexer, against a hold time of about 0.76 ns. Hold repair after the
clock tree covers these pins, and after it the worst hold is +0.284 ns at
slow and +0.101 ns at fast (``11_cts_summary.txt``). A_DIN hold is excepted
in the SDC, with its reason there.

Clock tree
----------

The clock tree stage (``flow/clock_tree.tcl``) places the ``clk`` trunk by
script: four buffers from the pin at the southwest corner, an sg13g2_buf_8
that drives the run north in the west margin to the middle of the channel and
sg13g2_buf_16 east along the channel to the middle of the sinks, on a routing
rule of double width and spacing. The buffers stand at most 650 um apart. A
trunk stage takes about 0.12 ns, nearly all of it the buffer's own delay,
since a 650 um wire of double width adds only some 10 ps, so each stage saved
comes off the insertion delay. With buffers every 350 um (six stages) the
closure layout's insertion was 1.771 ns, and 1.547 ns with four (run 005).
The tree below the tap is built in clusters of at most eight sinks, since the
Liberty's fanout limit of 8 binds clock nets too. The remap unit's clock gate
is fed two trunk stages ahead of the tap, and the 118 ungated ``pclk``
clock pins hang behind one buffer, so that gated and ungated registers arrive
together. The flow's own report (``flow/clock_report.tcl``) counts the rising
edge at every ``clk`` register and SRAM clock pin, without the variation
derates, at the slow corner on the final layout's parasitics as
``flow/extract.tcl`` writes them (sign-off's extraction, capacitance scaled
by 1.12). Release 1.x read the router's nominal extraction instead.

Release 2.2 adds 192 leaf clock gates of at most eight registers each
(specification, Clock gates). A leaf gate stays a sink of the tap tree and is
moved to the centre of its registers after global placement and again in the
clock stage, so it replaces the leaf buffer of its cluster rather than adding
a level. sg13g2_slgcp_1 is too weak to drive eight flops within sign-off's
limit of 150 ps on a clock edge, so 188 of the 192 gates drive their
registers through one sg13g2_buf_4 beside the gate, and the tree is built
again to count it. Only the remap table's gate, with 768 registers, keeps its
own tree and its feed from the trunk; the stage fails if more gates than the
28 that the trunk nets can feed within the fanout limit need one. The tree
builder now also takes sg13g2_buf_2 and aims at a 0.15 ns clock slew, so most
leaves shrink to buf_2. The stage fails on any clock net with more than eight
loads (``make clock-fanout-fault`` shows it on a copy with nine). Cells on
paths with slack are sized down after the tree to 0.3 ns of setup slack and
after routing to 0.2 ns.

The flow's own report (``flow/clock_report.tcl``) traces the clock network
from the pin and takes every sink it reaches, the SRAM clock pins and the
registers behind the gates included, and lists the gates' own clock pins
apart. On the routed layout of release 2.2 (run 020):

==============================================  =================================
Figure (``clock_report.log``)                   Value
==============================================  =================================
``clk`` sinks                                   5,990, 2,172 of them behind gates
Insertion delay, latest sink                    1.652 ns (limit 2.7 ns)
Earliest sink                                   1.528 ns, the clock pin of SRAM 3
Skew over every sink                            0.124 ns (limit 0.6 ns)
Mean arrival                                    1.592 ns
Registers behind the gates                      1.529 to 1.648 ns, mean 1.600 ns
Clock pins of the 193 gates                     0.620 to 1.407 ns, not counted
Output registers, farthest from the mean        0.030 ns (limit 0.3 ns)
``clk`` tree buffers                            920 (41 buf_16, 111 buf_8, 282 buf_4, 486 buf_2)
``pclk`` tree buffers                           208 (155 buf_16, 46 buf_8, 7 buf_4)
==============================================  =================================

Release 2.1's tree had 932 ``clk`` buffers (31 buf_16, 210 buf_8, 691 buf_4)
for 1.750 ns of insertion and 0.250 ns of skew over 6,002 sinks. Its report
counted the four SRAM clock pins twice and gave 6,006. The sinks include the
26 spare flops of release 2.2's 13 spare groups.

Routing
-------

Signals route on Metal2 to Metal5. Global routing uses capacity adjustments
of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, and the stage stops on any
overflow, on setup or hold at global route below -0.1 or -0.05 ns, and on
router or antenna markers left after detailed routing. Hold is repaired on the
global routes with a 0.05 ns margin, with 0.1 ns kept on the SRAM inputs at
the tree stage. In run 012a global routing used 20.52% of the resources
(Metal2 29.60%) and ended without overflow, and detailed routing left no
marker and no antenna violation (``13_route.log``).

Each routed stage's parasitics are extracted as sign-off extracts them
(``flow/extract.tcl``). The nominal extraction uses the platform's rules file
and the via resistances of the kit's technology LEF, and is written once, and
each corner's SPEF scales its capacitance unit, by 1.12 at slow and 0.88 at
fast. Two ECO stages then time the routed database on the previous stage's
parasitics, the functional mode (``flow/eco.tcl``) and the shift mode
(``flow/eco_shift.tcl``), each in a session of its own. Where hold is below
0.03 ns, setup negative or a slew, capacitance or fanout limit broken, the
round (``flow/eco_round.tcl``) repairs in place with a setup margin of
0.02 ns and a hold margin of 0.05 ns, with only new and resized cells moved,
then incremental global and detailed routing. The round's own changes are
timed only by the next extraction, which is why its hold margin is aimed
above its trigger. In run 012a the functional round inserted 14 hold buffers
and resized one cell (``14_eco.log``), and the shift round inserted 4
(``15_eco_shift.log``).

Both rounds ran because of the capacitance limit, since their hold and setup
were above the triggers. Repair reports all 240 A_DOUT pins that have a load
over their limit, and cannot act on an SRAM pin. The SRAM Liberty gives
``max_capacitance`` as "6.4e-14" in a library whose unit is 1 pF, so the
timer reads a limit of almost zero. Each of these nets drives one register
input and carries 1.1 to 2.7 fF of wire at slow (``final_slow.spef``), far
below the 64 fF that the value was meant to give. The flow does not yet tell
these pins apart, so every layout runs both rounds.

The flow's final report (``flow/timing_report.tcl``) times the final layout on
its own extraction, in the functional mode at both periods and in the shift
mode. Run 011 found it within 0.021 ns of sign-off's slack on release 1.1's
netlist.

=======================  =======  ===========  ==========
Mode and period          Corner   Setup (ns)   Hold (ns)
(``final_timing.txt``)
=======================  =======  ===========  ==========
func, 6.734 ns           slow     +0.542       +0.315
func, 6.734 ns           fast     +1.590       +0.100
func, 8.47 ns            slow     +1.949       +0.281
func, 8.47 ns            fast     +3.333       +0.079
shift, 40 ns             slow     +2.426       +0.300
shift, 40 ns             fast     +5.174       +0.082
=======================  =======  ===========  ==========

The worst setup path is still ``m_axis_tready`` into ``u_stream_out.empty_q``.

Decoupling cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) are placed after
the global-route repairs and before detailed routing, so that the router sees
them. The routing stage takes its target from the grid stage
(``decap_target.txt``). At ``RADIUS`` = 2 that is the 1.5 nF set for release
1.0, four times the 0.36 nF that it switched a cycle (61 mW at 1.2 V and 118
MHz). The charge that release 2.0 switches a cycle is not yet measured. The
derivative's target follows from its own power (Derivative at RADIUS 3). The
cell values (35.5 fF and 17.9 fF at the typical corner) come from an AC run of
the kit's cell netlists (``flow/decap_capacitance.sp``), and the stage stops
if less than 95% of the target is placed. Fill cells go into the remaining
gaps after routing.

=====================================  ============
Decap (``13_decap.txt``)               Value
=====================================  ============
sg13g2_decap_8                         40,261
sg13g2_decap_4                         3,951
Area                                   540,022 um2
Capacitance                            1,500.0 pF
=====================================  ============

Spare cells
-----------

Release 1.0 had no spare cells, so release 1.1 added its cells in fill sites
and changed the base layers in three areas (integration notes, Release 1.1).
Release 2.0 carries spare gates and flops across the logic, so that a later
change of a few gates or a register can be wired from them by changes to the
metal and via layers only.

After global placement ``flow/spares.tcl`` lays a grid of 250 um pitch over
the core. A point is kept where it lies in no SRAM keep-out and at least 40
logic cells stand within 25 um of it, so that the spares sit among the logic
that a change would touch. One group is placed at each kept point, and
detailed placement legalizes it beside the point. Run 012a kept 17 of the 28
points, which gives 17 groups and 221 cells (``9_place.log``,
``spares.tsv``). The places of the final layout are in ``final_spares.tsv``
and in the integration notes (Release 2.0).

Each group holds the cells of ``spare_cells`` in ``flow/setup.tcl``, named
``spare_<group>_<member>``:

==================  ===================  =====
Members             Cell                 Count
==================  ===================  =====
nand2_0, nand2_1    sg13g2_nand2_1       2
nor2_0, nor2_1      sg13g2_nor2_1        2
inv_0, inv_1        sg13g2_inv_1         2
mux2_0              sg13g2_mux2_1        1
buf_0               sg13g2_buf_2         1
flop_0, flop_1      sg13g2_dfrbpq_1      2
tie_0 to tie_2      sg13g2_tielo         3
==================  ===================  =====

Every input but a clock is held low by a tie cell, and a tie cell holds at
most eight inputs, the library's fanout limit. The flops' D and RESET_B are
tied low, so they stay in reset. Their clock pins are on ``clk``, so they are
sinks of the tree like any register, and a used spare flop needs no new clock
wire. A flop with a tied clock would also be an unclocked register to the
timer. The gates and tie cells are under ``dont_touch``, which keeps them from
repair and from buffer removal. The flops are not, because the clock tree
builder stops on a register under ``dont_touch``.

The spares are counted apart from the logic. The outline is sized before
they exist, and the spare flops are plain flops on no scan chain, which the
floorplan check leaves out of its chain count. ``final.v`` holds them as
instances without loads.

The groups of the routed layout are listed below, with the lower left corner
and extent of each group's cells, its cells by type, the leaf net of ``clk``
that its flops hang on, and which tie cell holds each input. The table is
written from the routed database by ``flow/spare_table.tcl`` (``make
spare-table``), and ``make spare-table-check``, which ``make signoff`` runs,
fails when the committed table is not that of the layout just built. A copy of
the table with one group moved fails it (``make spare-table-fault``). The
table of release 2.0 (run 012b, 17 groups) does not match a new layout. The
table below was written from the routed layout of release 2.2 (run 020, final
DEF sha256 b82bc6f13c4f04c9...), which kept 13 of the 28 grid points.

.. include:: spare_cells.inc

The floorplan check (``flow/check_floorplan.tcl``) fails unless every group
holds exactly the cells of the plan, every spare cell is placed inside the
core, every input other than a clock is on a tie cell and on no port, every
spare clock pin traces back to ``clk``, no spare output drives a load or a
port, and no tie cell holds more than eight inputs. The number of spare cells
must equal the number that the placement stage recorded. On the final layout
of run 012a the check passed with 17 groups and 221 spare cells
(``final_floorplan_check.log``).

Floorplan check faults
----------------------

``make floorplan-check-faults`` writes broken copies of the placed DEF
(``flow/break_def.py``), and each must fail the floorplan check:

=======================  ==================================================
Fault                    Change to the placed DEF
=======================  ==================================================
sram_orientation         one SRAM of the south strip turned R0
video_in_east            ``s_axis_tdata[0]`` moved to the east edge
pin_on_top_metal         ``m_axis_tdata[3]`` on TopMetal1
broken_chain             one SCD pin taken off its chain
cell_in_keepout          one cell moved into the keep-out of SRAM 0
spare_untied             a spare input taken off its tie cell
spare_output_loaded      a spare output given a load
outline_shrunk           the rows of the top 150 um of the core removed
flag_register_west       the register behind ``m_axis_tuser``, behind its
                         gate with ``valid_q``, moved 1,000 um west
gate_away                a ``clk`` leaf gate moved 300 um from its registers
=======================  ==================================================

A DEF with six SRAMs gets three more faults for the rules of the pair
(Derivative at RADIUS 3). They are not written for a DEF with four, and
``break_def.py`` says so on its error output.

A netlist without a ``clk`` gate of eight registers or fewer, such as that of
release 2.1, cannot have the last fault. It is then not written, and
``break_def.py`` says so on its error output, so the leaf gate rule is shown
failing only on a netlist that has such gates. In the builds of the Outline
section every written copy failed the check, nine on the release 2.1 netlist
and all ten on the release 2.2 RTL.

Release 1.1 ECO
---------------

Release 1.1 was made as an ECO on the routed database of release 1.0
(run 008). Its stages (``flow/eco1_*.tcl``) are not in the head, and they
build, with the ECO level and its hand-off views, from commit e00533d.

Release 2.1 ECO
---------------

Release 2.1 is wired on release 2.0's final routed database from its spare
cells, by the metal and via layers alone (doc/specification.rst, Release
2.1). No cell is added, removed, moved or resized, and fill, decap, tie
cells and the clock tree stay as they are. ``make eco2`` first checks that
the release 2.0 final DEF it starts from has the released sha256
(dd99a24424ba5ae5...), then runs three stages into ``build/eco2/layout``.

================  ==========================  ===========================================
Stage             Script                      Work
================  ==========================  ===========================================
terms             ``flow/eco2_terms.py``      finds the register file's decode nets by
                                              their function over the APB inputs
1_connect         ``flow/eco2_connect.tcl``   takes a spare group for each change and
                                              wires it
2_route           ``flow/eco2_route.tcl``     routes the touched nets again
final             ``flow/eco2_final.tcl``     writes the database, DEF and netlist
================  ==========================  ===========================================

The changes are written in ``flow/eco2_connect.tcl`` as lists of spare cells
by role and type, the net each of their pins joins, and the existing pins
that move onto their outputs. The registers and ports are found by name and
the decode terms by function, so no net name of the 2.0 netlist is written
in the script. Each change takes the spare group that has its cells free
and adds the least wire, counted from the group to the driver of each net it
reads and to each pin it moves. A term net that already drives eight inputs,
the library's fanout limit, is not used, and the stage fails if any net it
touches ends above the limit.

==============  =====  ============================================  ===============
Change          Group  Spare cells                                   Added wire
==============  =====  ============================================  ===============
m_axis_tuser    13     nand2_0, inv_0, buf_0                         about 930 um
m_axis_tlast    8      nand2_0, inv_0, buf_0                         about 1,150 um
REVISION        1      nand2_0, nand2_1, nor2_0, nor2_1, inv_0,      about 620 um
                       inv_1, mux2_0
==============  =====  ============================================  ===============

Each flag is the NAND of its output register and ``valid_q``, inverted, and
the group's ``buf_2`` drives the return to the port's output buffer. A group
has one buffer, so the flags take two groups. The REVISION read is
``read & paddr[11:6] == 0 & paddr[5:4] == 2'b10 & paddr[3:2] == 2'b10``,
built from nets that release 2.0 already has. The multiplexer makes
``prdata[0]``'s next state the old one or the REVISION read, and a NOR with
the inverted old next state takes the read out of ``pslverr``'s.
``spares_used.tsv`` lists every pin that the ECO connected, with its net and
change, and the floorplan check reads it.

The route stage destroys the wires of every touched net, marks the nets for
the incremental global route, and routes in detail with the layer settings
of release 2.0's routing stage. The router left no violation and no antenna
violation, so no antenna needed a jump to a higher layer. In run 016 exactly
the 28 touched nets changed (13 new nets and 15 whose pins changed) and no
neighbour moved. Timing needed no repair: the flags keep +0.733 ns at
148.5 MHz, from +1.618 ns in release 2.0 (runs/016_eco_trial.rst).

A picture of the ECO's final DEF, drawn like the README's picture of release
2.0, shows no change that can be seen at that scale, so the README keeps
release 2.0's picture.

The spare cells that remain for a later change are listed below by group.
The table is written from the ECO's database and its report of used spares
by ``flow/spare_table.tcl`` (``make spare-table-eco2``), and ``make
signoff`` compares it with the ECO's layout (``make spare-table-eco2-check``,
and ``make spare-table-eco2-fault`` shows the comparison failing). Tie cells
are listed as free, since the ECO left each of them in place.

.. include:: spare_cells_2_1.inc

Derivative at RADIUS 3
----------------------

The level ``espalier_shp_radius3`` is the block at ``RADIUS`` = 3, built for
118 MHz (8.47 ns) on an outline of its own (specification, Derivative at
RADIUS 3). It has six SRAMs and a window of seven rows. The same scripts
build it, with the core's instance path ``u_core.`` as ``CORE_PATH`` (``make
DESIGN=espalier_shp_radius3``), and they take the six-SRAM plan below from the
number of SRAMs in the netlist. The line buffer rotates as at ``RADIUS`` = 2.
Every SRAM is written from the one write word and read into its own read
registers, and the rotation select takes every read word to every held word.

Figures in this section are from run 023, the derivative's floorplan and
placement (runs/023_radius3_floorplan.rst), on run 022's netlist of 38,229
cells at commit 0d12a9c. Run 023 made nine placements (P1 to P9) and one of
the fallback arrangement (F1). The figures are those of the kept placement,
P9, where no other is named. The grid, clock tree, routing and power
recovery are those of the closed layout of run 026
(runs/026_radius3_closure.rst), which placed the same netlist again on its
grid, and of the recovery measurement of run 027
(runs/027_power_recovery_gain.rst). The power is sign-off's in run 025
(runs/025_release_3_0_first_signoff.rst) where no later run is named.

Size
~~~~

The derivative's size was estimated before its synthesis. The standard-cell
area is release 2.2's (661,452 um2) scaled by 1.22, the ratio of the areas
without SRAMs at ``RADIUS`` = 3 and 2 in run 001. The window stack is
counted by register bank. The power is release 2.2's sign-off power at
118 MHz (52.72 mW, run 021) with the SRAM reads and writes of six lines. The
outline of the estimate is the rule of the Outline section applied to the
estimated area.

=========================================  ========================  ===========================
Figure                                     Estimate                  Run 023
=========================================  ========================  ===========================
Cells                                      about 38,000              38,229 (run 022)
Flops                                      about 8,400               8,467
Window stack                               about 2,750 registers,    2,750 registers, 141 rows
                                           139 rows (525 um)         (532.98 um)
Standard cells, flops as scan flops        about 807,000 um2         826,269 um2
SRAMs, 6 x 784.48 x 191.34 um              900,614 um2               900,614 um2
Core                                       2292.00 x 1432.62 um      2304.96 x 1440.18 um
Die                                        2312.16 x 1455.30 um      2325.12 x 1462.86 um
Power at 118 MHz, typical                  about 65 mW               68.84 mW (run 025)
=========================================  ========================  ===========================

The derivative's limits hold no die-area goal yet.

Outline
~~~~~~~

The outline follows the rule of release 2.2 (Outline) without change. The
core takes the scan netlist's cells and the SRAMs at 52% and 1.6:1, so it
needs (826,269 + 900,614) / 0.52 = 3,320,929 um2. Its width,
sqrt(3,320,929 x 1.6) = 2305.1 um, is rounded to 4,802 sites of 0.48 um
(2304.96 um), and the height, 3,320,929 / 2304.96 = 1440.8 um, to 381 rows of
3.78 um (1440.18 um). The die adds 10.08 um east and west and 11.34 um north
and south.

=============================================  ======================================
Quantity (``floorplan.txt``)                   Value
=============================================  ======================================
Scan flops                                     8,467
Standard cells, flops as scan flops            826,269 um2
SRAMs, 6 x 784.48 x 191.34 um                  900,614 um2
Core                                           2304.96 x 1440.18 um (1.60:1),
                                               3,319,557 um2
Die                                            2325.12 x 1462.86 um, 3,401,325 um2
Utilization of the outline                     52.02% (``floorplan_check.log``)
Utilization after placement                    53.2% (``floorplan_check.log``)
=============================================  ======================================

The netlist's cells take 19,269 um2 (2.4%) more than the estimate, so the
core is 12.96 um wider and 7.56 um higher than the estimate's.

Two columns
~~~~~~~~~~~

Release 2.2's rule would stand six SRAMs in three columns of two. The first
column stands 20.16 um from the core's west edge, and the columns are
804.96 um apart (an SRAM and its two end keep-outs, rounded up to the site
grid). The third column would end 2414.56 um from the core's west edge,
before its own keep-out and before any east region, in a core 2304.96 um
wide. To hold the SRAMs alone, the core at 52% would need an aspect of
2414.56\ :sup:`2` / 3,319,557 um2 = 1.76:1, or at 1.6:1 a utilization of
1,726,883 um2 / (2414.56\ :sup:`2` / 1.6) = 47.4%. The macro step also
needs an east region of at least 200 um, which takes these to 2.08:1 or
40.1%. The floorplan check allows an aspect of 1.6 within 0.03 and a sized
utilization of 52% within 0.5 points, so the derivative has two columns.

The west column holds four SRAMs. Its strips lie on the core edges as at
``RADIUS`` = 2, with SRAM 0 north (R0, pins south) and SRAM 3 south (MX, pins
north). Between them SRAMs 1 and 2 stand back to back at mid-height, the
upper one MX with its pins north and the lower one R0 with its pins south.
The gap between the two is their keep-outs rounded up to whole rows
(11.34 um), so no row is left between their backs. The column thus has two
half-channels, each faced by two pin edges as release 2.2's channel is. The
east column holds SRAM 4 north (R0) and SRAM 5 south (MX), which face one
channel, and the window stack stands in this column's bands at mid-height.
East of the column lies the east region, which is left to the tracer's back
end, the remap, the reconstruction and the output FIFO.

===========  =======  =============  ===========  ==========  =====================
SRAM         Column   Place          Orientation  Pins face   Origin (um)
===========  =======  =============  ===========  ==========  =====================
0            west     north strip    R0           south       (30.24, 1258.74)
1            west     pair, upper    MX           north       (30.24, 735.66)
2            west     pair, lower    R0           south       (30.24, 532.98)
3            west     south strip    MX           north       (30.24, 11.34)
4            east     north strip    R0           south       (835.20, 1258.74)
5            east     south strip    MX           north       (835.20, 11.34)
===========  =======  =============  ===========  ==========  =====================

=============================================  ==============
Dimension (``macros.txt``)                     Value
=============================================  ==============
South half-channel, SRAMs 3 and 2              320.22 um
North half-channel, SRAMs 1 and 0              321.66 um
Channel of the east column, SRAMs 5 and 4      1045.98 um
East region, from the east keep-out            685.28 um
West margin                                    20.16 um
Gap between the columns                        20.48 um
Gap between the SRAMs of the pair              11.34 um
=============================================  ==============

The channels are measured between the keep-outs, which are those of
release 2.2 (Channel and keep-outs). SRAM k is the instance of line k
(``u_linebuf.g_line[k]``). All six SRAMs carry the same traffic, one read a
word slot into their own read registers and the writes from the one write
word, so no assignment of lines to places shortens a wire. The numbers
follow the columns from north to south, the west column first.

The data flow sets the rest of the arrangement:

* The read registers stand at their own SRAM's pins, three rows beyond the
  keep-out, as at ``RADIUS`` = 2. Those of SRAMs 0 and 1 are in the north
  half-channel, those of SRAMs 2 and 3 in the south one, and those of SRAMs 4
  and 5 at the two ends of the east column's channel.
* A lane bit's band lies 804.96 um further east in the east column than in the
  west one. A read word of the west column therefore runs about 805 um east
  along its half-channel and then north or south to the rotation select and
  the held words in the window stack. To the middle of the held words that is
  200 to 220 um from SRAMs 1 and 2 and 510 to 520 um from SRAMs 0 and 3. The
  read words of SRAMs 4 and 5 run 510 to 520 um within their own bands. The
  worst placed path into the held words, from ``read_rotation_q``, has +2.93
  ns.
* The write word stands beside the live row at the top of the window stack
  and drives the ``A_DIN`` pins of all six SRAMs.
* The held words (``next_word_q``) and their middle and last pairs, 600
  registers, stand as one block in line order beside window row 1. The block
  spans y = 672.84 to 797.58 um, with its middle at 735.21 um, against a
  mean height of 727.65 um for the read registers of all six SRAMs
  (``6_slices.log``). Row 1 brings the block nearest that mean, where the
  read words from north and south meet.

The block is a result of run 023's congestion. In P1 the held words stood
beside the rows they feed, as at ``RADIUS`` = 2, and the global route of the
placed design left 12 tracks of Metal2 overflow. The overflow lay at the
east end of the pair, where its read words turn into the window stack, and
in the stack's west bands. The 1,943 cells of the rotation select gathered
between y = 700 and 900 um, at the mean height of the read registers,
while the 360 held-word registers were spread from y = 600 to 950 um. Every
select output then ran up or down the stack, and Metal2 and Metal4 were
both full in a band at its mid-height. With the block, only each row's
20-bit pixel pair runs along the stack. Beside rows 3, 2 and 1 the block left
1, 3 and 1 track of overflow, and row 1 was kept.

The one track left is Metal2 in the gcell at (820.8, 640.8) um, at the
pair's east end, on three read words of SRAMs 2 and 3
(``place_congestion.rpt``). The routing stage's own global route, after the
clock tree and repair, must bring it to zero before detailed routing.

=================================================  ===========  ===========  ===========  =============
Global route of the placed design                  P1           F1           P9, kept     Release 2.2
                                                                                          RTL
=================================================  ===========  ===========  ===========  =============
Resources used, all layers (router)                20.56%       21.52%       20.58%       20.16%
Metal2 and Metal3 used (router)                    32.86%,      32.09%,      32.92%,      30.88%,
                                                   28.91%       29.28%       28.95%       29.05%
Overflow after the router's iterations, tracks     12           10           1            0
Window stack, mean of the map                      82.5%        83.6%        83.0%        75.3%
Window stack, gcells at 90% or more                25.0%        33.7%        27.9%        5.1%
Worst setup slack at placement                     +1.142 ns    +1.285 ns    +1.251 ns
=================================================  ===========  ===========  ===========  =============

The map counts the cut capacity as used, as described in Bit slices, so
only the comparison between areas is meaningful. Off the SRAMs and outside
the window stack, P9's map has a mean of 58.4% and 2.4% of its gcells at
90% or more (``place_congestion_picture.log``).

The fallback puts the pair in the east column and the window stack in the
west column's full channel, beside the video input pins. It was placed as F1
and was not taken. It left 10 tracks of overflow, used more of the routing
resources (21.52% against 20.56% for P1) and put 33.7% of the window stack's
gcells at 90% or more. It would also send the tracer's outputs past the pair
to the east region.

Pins
~~~~

The pins keep release 2.2's edges and layers (Pins). The pair blocks the
middle of the west edge, so ``s_axis_*`` is centred on the north
half-channel of the west column, between the edges of SRAMs 1 and 0
(y = 927.00 to 1258.74 um). ``pins.tcl`` takes the northernmost channel of
the west column that lies between an MX SRAM below and an R0 SRAM above.

=====================  =====  ============================================  =========  ========
Pins                   Edge   Span (``9_place.def``)                        Layer      Pitch
=====================  =====  ============================================  =========  ========
``s_axis_*``           west   y 1044.54 to 1141.14, centred on the north    Metal3     4.20 um
                              half-channel
``m_axis_*``           east   y 682.92 to 779.52, centred on the core       Metal3     4.20 um
APB, then scan         south  x 1732.32 to 2212.32, under the east region   Metal2     4.80 um
``clk``                south  x 14.88, at the southwest corner              Metal4
``rst_n``              south  x 19.68, beside ``clk``                       Metal2
VDD, VSS               top    on the grid straps                            TopMetal2
=====================  =====  ============================================  =========  ========

The 101 APB and scan pins take the largest pitch that ``pins.tcl`` allows,
4.8 um, since the east region is 685 um long. The 23 output registers stand
at x = 2288.16 um, from y = 680.40 to 774.90 um, each in the row nearest its
pin (``6_slices.log``).

Clock trunk
~~~~~~~~~~~

Release 2.2's trunk runs along the middle line of the one channel, and at
``RADIUS`` = 3 the pair stands there. The derivative's trunk is planned to
run north from the pin in the west margin to the south half-channel, east
along that half-channel to the east column, north to the middle of the east
column's channel, and east along its middle line to the middle of the sinks,
where the tree starts. The north half-channel is fed from the east column's
channel.

The clock stage finds each column's channels by query. A channel is the gap
between an MX SRAM and the next R0 SRAM above it, so the pair has none. On
the derivative the trunk runs up the west margin to the south half-channel
(y 367.8 um), east along it to the middle of the east column's SRAMs
(x 1227.4 um), north to the middle of that column's channel (y 730.7 um) and
east to the middle of the sinks (x 1439.2 um). The window stack leaves the
strip under the middle of SRAM 4 free between the bands of its two lanes
(x 1173.6 to 1258.6 um), so the trunk's rise crosses no band there. Until
run 026 the trunk rose at the east column's west edge (x 835.2 um), through
the stack's west bands, where the global route was crowded (Routing). Where
both columns have one channel at the same height, as at ``RADIUS`` = 2, the
trunk is release 2.2's. The flow's clock report
(``flow/clock_report.tcl``) holds the tree to at most 2.7 ns of insertion
delay and at most 0.6 ns of skew over every ``clk`` sink, the six SRAM clock
pins and the registers behind the gates included. On run 026's routed layout
it gives 2.095 ns and 0.220 ns over 7,572 sinks, 2,492 of them behind 237
clock gates (run 024: 2.057 ns and 0.169 ns with the old rise). Release
2.2's trunk at y 730 um would have run through the pair, for an estimated
2.305 ns of insertion at the clock stage.

Power grid and decap
~~~~~~~~~~~~~~~~~~~~

The grid stage (``flow/power_grid.tcl``) is that of ``RADIUS`` = 2 (Power
grid). Each of the six SRAMs gets its own Metal5 straps across its supply
pins. On the derivative's core the stage gives 24 VDD and 24 VSS straps on
TopMetal2, each from x = 10.08 to 2315.04 um, and 39 of each on TopMetal1
(``9_place.def``).

Each TopMetal1 strap has a via stack down to every Metal1 rail of its net
that it crosses, and each stack takes 6 of the 17 upright tracks (Metal2 and
Metal4) that the global router counts in its 7.2 um gcell (capacity 11
against 17 in run 024's congestion report). The straps of both nets stand
30 um apart, so four of them (x 830.08, 860.08, 890.08 and 920.08 um) cross
the west bands of the window stack, where the west column's read words turn
north and south into the stack's rows. On the derivative the grid stage
removes the rail stacks in the box of ``GRID_RAIL_VIA_GAP``, from the west
column's east edge (x 814.72 um) to the east edge of the stack's third band
(x 937.44 um), over the height of the east column's channel (y 202.68 to
1258.74 um). That takes out 554 stacks with their 3,324 vias and landing pads
(``5_power_grid.log``). The straps themselves stay, with their vias to
TopMetal2 and to the SRAMs' Metal5, and the rails in the box are fed along
Metal1 from the stacks at x 950.08 um and beyond. Release 2.2 sets no box.
The static drop of the derivative rose from 0.108% (run 025) to 0.169%
(2.03 mV, run 026), against the 3% limit.

The decap target follows the project's rule, four times the capacitance that
the block switches a cycle, P / (V\ :sup:`2` f). The grid stage computes it
for six SRAMs from the derivative's sign-off power at 118 MHz on the workload
run, 68.8 mW (run 025), as 4 x 68.8 mW / ((1.2 V)\ :sup:`2` x 118 MHz) =
1619.6 pF (``decap_target.txt``), and the routing stage reads it from
there. The first routed layout took its target from the estimate of 65 mW
(Size), 1530.1 pF. The routing stage places 1619.6 pF (43,102
sg13g2_decap_8 and 4,998 sg13g2_decap_4).

Bit slices
~~~~~~~~~~

The slice step of ``RADIUS`` = 2 (Bit slices) finds the rotation select in
the derivative's netlist and a write word that reaches all six SRAMs
(``line buffer:`` in ``6_slices.log``). The 120 slices are the lane-bit
bands of the six SRAMs, 20 to an SRAM. Each holds its SRAM's three read
registers at the pins, and the 20 bands of SRAM 4 also hold the window
stack. The stack is centred in the east column's channel, from y = 461.16 to
994.14 um. At an odd radius the window has a staging column, which the step
places beside its row. The Sobel look-ahead registers
(``u_linebuf.g_ahead.sobel_ahead_q``) exist only at ``RADIUS`` = 2.

=============================  =====  ======================================
Bank (``slices.rpt``)          Count  Place
=============================  =====  ======================================
``u_linebuf.read_word_q``      360    at the pins of their SRAM
``u_linebuf.write_word_q``     60     window stack, beside the live row
``u_linebuf.next_word_q``      360    window stack, block beside row 1
``u_linebuf.middle_pair_q``    120    window stack, block beside row 1
``u_linebuf.last_pair_q``      120    window stack, block beside row 1
``u_window.window_q``          560    window stack, live row first
``u_window.pair_window_q``     560    window stack, beside the row it copies
``u_window.staging_q``         70     window stack, beside its row
``u_tracer.sample_row_q``      620    window stack, by sample
``u_tracer.sample_q``          140    window stack, after its rows
``u_tracer.pixel_q[3]``        20     window stack
``u_tracer.kept_q[3]``         120    window stack
Total                          3,110  2,750 of them in the window stack
=============================  =====  ======================================

================================================  ================================
Slice figure (``slices.rpt``, ``6_slices.log``)   Value
================================================  ================================
Slices                                            120
Registers placed                                  3,110 in 12 banks
Window stack                                      2,750 registers, 141 rows,
                                                  532.98 um
Widest band                                       33.60 um
Largest displacement after placement              0.00 um
Missing registers                                 0
Limit on the band                                 40 um
================================================  ================================

The estimate counted the same 2,750 registers, about 139 rows (525 um). The
staging registers stand in the lane-1 bands only, where they take seven
rows, so a lane-1 band holds 141 rows of the stack and a lane-0 band 134.
The stack leaves about 255 um of the channel free above and below it for the
read registers of SRAMs 4 and 5 and the logic.

Floorplan check
~~~~~~~~~~~~~~~

The floorplan check (``flow/check_floorplan.tcl``) takes its SRAM and
``s_axis_*`` rules per column and channel, from the SRAMs that it finds:

* Every SRAM has the column, place and orientation of the plan and is fixed.
* Going north through a column, the lowest SRAM has its pins north (MX) and
  the highest its pins south (R0).
* An MX SRAM below an R0 SRAM bounds a channel, which must be at least
  300 um between the keep-outs. An R0 SRAM below an MX SRAM must stand back
  to back with it, at most 13.86 um away (two keep-outs and a row). Any other
  neighbours have pins facing the back of an SRAM and fail.
* The mean height of the ``s_axis_*`` pins selects the channel of the west
  column that they face, and every ``s_axis_*`` pin must lie on the west edge
  between the two SRAMs of that channel.

On a DEF with four SRAMs these rules are release 2.2's, with R0 north, MX
south and ``s_axis_*`` between the strips (y = 203 to 1051 um in the RADIUS 2
build of run 023). There the check passed, every one of release 2.2's ten
faults failed it, and the three faults below were not written. Every other
rule of the check is unchanged.

On run 023's placed DEF the check passed, and each of its 13 broken copies
failed it (``make DESIGN=espalier_shp_radius3 floorplan-check-faults``).
Release 2.2's ``sram_orientation`` turns the first MX SRAM of the DEF, which
on the derivative is the pair's upper one (SRAM 1), to R0. The three faults
of the pair, and the first failure that each gave, are:

===========================  ==========================================  =============================================
Fault                        Change to the placed DEF                    First failure (``faults/*.log``)
===========================  ==========================================  =============================================
pair_facing                  the pair's lower SRAM (2) turned MX         SRAM 2 is MX, not R0
pair_apart                   the pair's upper SRAM (1) moved 60 um       SRAMs 2 and 1 of column 0 stand 71.34 um
                             north                                       apart, not back to back
video_in_south_half_channel  ``s_axis_tdata[0]`` moved into the south    pin s_axis_tdata[0] at (0.4, 367.8) is not on
                             half-channel                                the west edge between 927 and 1259
===========================  ==========================================  =============================================

With SRAM 2 turned, the pins of SRAM 3 face its back and its own pins face
the back of SRAM 1. The moved SRAM leaves the north half-channel at
261.7 um, and its keep-out blockage stays behind, with 302 placed cells
inside its new keep-out.

The check's other figures on run 023's placed DEF are listed below
(``floorplan_check.log``).

==============================================  ==================================
Figure                                          Value
==============================================  ==================================
Scan chains 0 to 5, 6 and 7 (``pclk``)          1,075 flops each, 1,074 and 943
Clock gates                                     274, 236 of them ``clk`` leaves
Leaf gate from its registers' centre            3.8 um median, 13.7 um at most
Spare cells                                     273 in 21 groups
Output registers                                23
==============================================  ==================================

Placement
~~~~~~~~~

Placement follows release 2.2 (Placement), timed at the slow corner in the
functional mode at 8.47 ns, with ideal clocks and 0.40 ns of setup
uncertainty before the tree. Run 023's worst setup slack is +1.251 ns with
no negative slack (``place_summary.txt``). The worst path runs from the
tracer's reciprocal into the profile centre (``u_tracer.reciprocal_q`` to
``u_tracer.centroid_q``). The SRAM inputs have +2.53 ns and the two-cycle
read into the read registers +9.3 ns. Hold with ideal clocks is +0.15 ns.

Routing
~~~~~~~

Routing follows release 2.2 (Routing) with three settings of the derivative's
level. Run 024's global route after the clock tree left 6 tracks over the
capacity (Metal2 3, Metal4 3) in gcells at x 828 to 921 um and y 640 to
748 um, the stack's west bands beside the pair. Run 026 read what took the
upright tracks there, and each setting answers one cause:

* The strap via stacks cut four gcell columns of the bands from 17 to 11
  upright tracks. The grid stage removes them (Power grid and decap).
* The trunk rose through the bands with its double-width wire. It now rises
  under the middle of the east column (Clock trunk).
* The clock nets after the tree took Metal2 in the bands (66 clock nets with
  guides in the window of x 800 to 960 um, some with 10 to 17 Metal2 guides
  each). ``ROUTE_CLOCK_BOTTOM`` puts clock nets on Metal3 to Metal5 in the
  routing stage and the ECO rounds, which leaves Metal2 to the words.
* The global router keeps 35% of Metal2 (adjustment 0.65), 5.25 of the 15
  tracks of a gcell. In run 025's routed layout the detailed router filled
  Metal2 in the west bands to 6.41 tracks at the 90th percentile of the
  gcells (8.08 at the 99th, 9.16 at most), pin access included, with no
  violation (``flow/track_fill.py``). ``ROUTE_METAL2_ADJUSTMENT`` sets the
  derivative's adjustment to 0.6, which gives 6 whole tracks, at or below
  that fill. Metal3 had no overflow and stays at 0.5.

=========================================  ===========================  ===========================
Global route after the tree                Run 024                      Run 026
=========================================  ===========================  ===========================
Overflow, first route                      6 (Metal2 3, Metal4 3)       0
Overflow after the routing stage's repair  6                            0
Metal2 usage                               31.4%                        27.5%
Tightest area, of what the detailed        96% (after repair)           105%
router can fill
Detailed route                             0 violations                 0 violations
=========================================  ===========================  ===========================

The routing stage reads the overflow from the router's report and final
table after the first route and after the incremental route of its repairs,
and stops before detailed routing where a level does not allow overflow
(``ROUTE_OVERFLOW_ALLOWED``, which no level now sets). The router alone goes
on where the overflow fits the free tracks. With the flag unset, release
2.2's routed layout is unchanged. On run 026's first layout with the new
grid and trunk, but with release 2.2's Metal2 adjustment and clock layers,
the routing stage stopped as it must (overflow in 3 gcells).

Power recovery
~~~~~~~~~~~~~~

After the tree and in the first routed ECO round the flow sizes down cells
on paths with slack, to a setup margin that the level sets
(``CTS_RECOVERY_MARGIN`` and ``ECO_RECOVERY_MARGIN``). Release 2.2 keeps
0.3 and 0.2 ns. Run 027 measured what the recovery gains with sign-off's
power check on layouts built with it left out (``POWER_RECOVERY=0``):

==========================================  ===========  ===========  =========  ==============
Layout                                      Recovery     Power (mW)   Gain       Setup (ns)
==========================================  ===========  ===========  =========  ==============
Derivative, 118 MHz (run 025's flow)        to 0.3, 0.2  68.840       0.158 mW   +0.299
Derivative, 118 MHz                         off          68.998                  +1.861
Derivative, 118 MHz                         to 1.1, 1.0  68.844       0.154 mW   +1.159
Release 2.2, 148.5 MHz (run 020c)           to 0.3, 0.2  66.065       0.084 mW   +0.229
Release 2.2, 148.5 MHz                      off          66.149                  +0.421
==========================================  ===========  ===========  =========  ==============

Nearly all of the gain is in the combinational group. On the derivative the
last 0.86 ns of recovery gains 0.004 mW, less than the estimate leaves out
(the activity comes from a run without cell delays). The derivative has no
power goal, so its level keeps 1.1 ns after the tree and 1.0 ns in the ECO
round, for the later ECOs and for the spread between builds. The resizer
stops on its own short of the margin, so the slack target is read from the
final slack. Run 026's layout ends at +1.015 ns of setup at the slow corner
in sign-off, and the flow's final timing is +1.014 ns of setup and +0.062 ns
of hold (shift, fast).
