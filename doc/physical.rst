espalier_shp physical plan
==========================

The block is hardened flat as one level, ``espalier_shp``, on IHP SG13G2. Its
four line-buffer SRAMs (RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 by 191.34 um,
every signal pin on one long edge, Metal1 to Metal4 blocked) stand in two
strips at the west end of the core and face one channel. The read registers,
the window, the Sobel unit and the front of the tracer lie in that channel,
and the rest of the logic east of the window. The layout scripts are in
``flow/`` and find every object by query: SRAMs by master, numbered by the
line index in their instance names (``u_linebuf.g_line[k]``), and slice
registers by their RTL names.

Figures in this document come from one run of ``make place`` on the netlist
of the RADIUS 2 RTL (31,799 cells, 6,224 flops), with the reports that the run
writes named in each table.

Outline
-------

The core is sized for 52% utilization by the cells of the scan netlist and the
SRAMs, at 1.6:1 east-west. Every flop is counted as its scan twin, since the
scan swap follows the floorplan. The width is rounded to the 0.48 um site and
the height to the 3.78 um row. The die adds a margin of 10.08 um east and west
and 11.34 um north and south, on the track and row grids.

==============================================  ====================
Quantity (``floorplan.txt``)                    Value
==============================================  ====================
Standard cells, flops as scan flops             634,700 um2
SRAMs, 4 x 784.48 x 191.34 um                   600,410 um2
Core for 52%                                    2,375,200 um2
Core                                            1949.28 x 1217.16 um
Die                                             1969.44 x 1239.84 um
Utilization at the floorplan                    52.1%
Utilization after placement                     52.9%
==============================================  ====================

SRAM arrangement
----------------

SRAM k holds line y+1-k while the window works on output line y, and feeds
window row 3-k. Row 4 is the live input. The Sobel unit reads rows 1 to 3,
that is SRAMs 2, 1 and 0. SRAM k is written with the word read from SRAM k-1
(the cascade), and SRAM 0 with the packed input word.

The SRAMs stand two to a column, from the west end, with the north strip
rotated R0 (pins facing south) and the south strip mirrored MX (pins facing
north). Both strips lie on the core edges, so the single channel between them
faces all four pin edges and no row is cut into slivers behind an SRAM. The
columns snake: SRAM 0 north and SRAM 1 south in the west column, SRAM 2 south
and SRAM 3 north in the east column.

===========  ===========  =======  ======  ===========  ==========  =====================
SRAM         Line held    Column   Strip   Orientation  Window row  Origin (um)
===========  ===========  =======  ======  ===========  ==========  =====================
0            y+1          west     north   R0           3           (30.24, 1035.72)
1            y            west     south   MX           2           (30.24, 11.34)
2            y-1          east     south   MX           1           (835.20, 11.34)
3            y-2          east     north   R0           0           (835.20, 1035.72)
===========  ===========  =======  ======  ===========  ==========  =====================

Origins are from ``macros.txt``. The arrangement follows the data flow:

* Every read register is at its own SRAM's data pins. The read path from the
  SRAM clock to the read register is the block's tightest register path that
  the layout cannot shorten (0.66 ns of slack after placement).
* Each cascade write runs straight: SRAM 0 to 1 across the channel in the west
  column, SRAM 1 to 2 along the south strip, and SRAM 2 to 3 across the
  channel in the east column. No 60-bit write bus crosses the channel
  diagonally.
* The window lies in the west column, whose SRAMs hold two of the three Sobel
  rows. It is centred in the channel, so that the rows of SRAMs 0 and 1 travel
  alike (about 400 um), and it sits beside the video input pins, which feed
  its live row.
* Rows 1 and 0 reach the window from the east column as two 20-bit pixel
  pairs a cycle. The 60-bit words stay in registers at their own SRAM.

The same rule places any even number of SRAMs, a column per pair. Six SRAMs
would need three columns, 2,414 um from the core's west edge to the east end
of the last one, against a core 2,267 um wide in the placement run of the
RADIUS 3 netlist. The macro step stops with an error in such a case.

Channel and keep-outs
---------------------

Every SRAM has a keep-out blockage of 10.08 um at its ends and 5.04 um at its
long edges, and the rows under it are cut to the keep-out. The columns stand
20.16 um apart, two keep-outs, and 20.16 um from the core's west edge, which
leaves room for the clock trunk.

======================================  ==============
Dimension (``macros.txt``)              Value
======================================  ==============
Channel between the keep-outs           822.96 um
East region, from the east keep-out     329.60 um
West margin                             20.16 um
Gap between the columns                 20.16 um
======================================  ==============

The channel is as high as the outline allows, because the strips lie on the
core edges. The slices need about 210 um of it. The window stack takes 45 rows
(170.1 um, from y = 532.98 to 703.08 um in ``slices.tsv``) and the registers at
the pins take up to 10 rows beside each strip. The tracer's moments, the reciprocal, the remap and
the reconstruction place freely in the rest of the channel and in the east
region.

Pins
----

=====================  =====  ============================================  =========  ========
Pins                   Edge   Span (``9_place.def``)                        Layer      Pitch
=====================  =====  ============================================  =========  ========
``s_axis_*``           west   y 570.78 to 667.38, centred on the channel    Metal3     4.20 um
``m_axis_*``           east   y 571.62 to 668.22, centred on the core       Metal3     4.20 um
APB, then scan         south  x 1650.72 to 1938.72, under the east region   Metal2     2.88 um
``clk``                south  x 14.88, at the southwest corner              Metal4
``rst_n``              south  x 19.68, beside ``clk``                       Metal2
VDD, VSS               top    on the grid straps                            TopMetal2
=====================  =====  ============================================  =========  ========

Buses are in bit order. The 101 APB and scan pins share the 330 um under the
east region, so their pitch is the largest multiple of the site that fits.

Power grid
----------

The core grid has Metal1 rails on the rows, and straps of 2.2 um at a 60 um
pitch on TopMetal1 and TopMetal2, joined by via stacks. The block's supply
pins are on TopMetal2. The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run
upright on Metal4, which the core grid does not reach, so every SRAM gets its
own Metal5 straps, 2.0 um wide at a 15 um pitch, which cross those pins and
join TopMetal1 above them. Signals route on Metal2 to Metal5.

Bit slices
----------

The slice step runs after the grid and before global placement. It places and
fixes 1,490 registers in bit order, and no later step moves them. The band of
each lane bit is taken from the placed SRAM: its centre is the middle of the
A_DOUT and A_DIN pins of that lane bit's three word bits, and its width is the
narrowest pitch between bands (33.72 um) rounded in to the site grid. Each
SRAM therefore has 20 bands, one per lane bit, and no band straddles the
control pins. Inside a band, registers take one row each, at alternate sides,
so half of every row stays free for the logic between them.

=====================================  =====  ================================
Registers (``6_slices.log``)           Count  Stack
=====================================  =====  ================================
``u_linebuf.read_word_q``              240    at the pins of their SRAM
``u_linebuf.write_word_q``             60     at the pins of SRAM 0
``u_linebuf.next_word_q``              240    at the pins of their SRAM
``u_linebuf.last_pair_q``              80     at the pins of their SRAM
``u_linebuf.g_ahead.sobel_ahead_q``    30     window stack, beside its row
``u_window.window_q``                  300    window stack, live row first
``u_tracer.sample_row_q``              340    window stack, by sample
``u_tracer.sample_q``                  100    window stack, after its rows
``u_tracer.pixel_q[3]``                20     window stack
``u_tracer.kept_q[3]``                 80     window stack
=====================================  =====  ================================

The window stack lies in the bands of the west column, centred in the channel.
Window columns alternate between the lanes, so each lane-bit band holds three
columns of all five rows, and the two lanes of one pixel bit are adjacent
bands. The tracer's sample multiplexers for a bit therefore draw on 67 um of
width.

==========================================  =========
Slice figure (``slices.rpt``)               Value
==========================================  =========
Slices                                      80
Widest band                                 33.60 um
Largest displacement after placement        0.00 um
Limit on the band                           40 um
==========================================  =========

``make slice-report SLICE_DB=...`` reports the same figures from any later
database, the routed one included.

Scan
----

Every flop is swapped for its scan twin after the floorplan. After a first
placement for wire length, eight chains are stitched by location, nearest
neighbour from their scan input. Chains 0 to 6 take the ``clk`` flops in
strips from west to east and chain 7 the ``pclk`` flops, so no chain mixes
clocks. No chain ends on the first stage of a synchronizer. Each scan output
is an AND of the chain's last flop and ``scan_en``.

=========  ======  ======  ======  ======  ======  ======  ======  ======
Chain      0       1       2       3       4       5       6       7
=========  ======  ======  ======  ======  ======  ======  ======  ======
Clock      clk     clk     clk     clk     clk     clk     clk     pclk
Flops      761     761     761     761     761     761     757     901
=========  ======  ======  ======  ======  ======  ======  ======  ======

Clock
-----

``clk`` enters on Metal4 at the southwest corner. Its sinks are the four SRAM
clock pins, 386.5 um from the west end of each SRAM on its pin edge (two on
each side of the channel), the slice registers in the west half of the
channel and the rest of the flops spread to the east. The trunk is planned as
buffers on a wide Metal4 and Metal5 route north through the 20.16 um west
margin to the middle of the channel, then east along the channel's middle
line to the east region. Branches leave the trunk north and south. The SRAM
clock pins then lie about 410 um from the trunk on either side, and the
branches into the east region are balanced against those in the channel.

=============================================  ===========
Estimate                                       Value
=============================================  ===========
Trunk north to the channel middle              about 620 um
Trunk east to the core's east edge             about 1,930 um
Route to the farthest sink (northeast corner)  about 3.2 mm
=============================================  ===========

The estimates are Manhattan route lengths over the placed database, not a
measurement of a tree (the tree as built is described under Clock tree
below). The insertion delay and skew are held to the
specification's limits over every ``clk`` sink, the SRAM clock pins included,
once the tree is built. Before the tree is built the flow's SDC carries 0.15 ns
more setup uncertainty for the clock derate on unshared latency, and every
placed slack below includes it. A flat derate acts only on propagated clock
latency that launch and capture do not share, so before the tree it is
carried as uncertainty and removed once the tree is built (PDVerse STA Mentor
Guide, "Why is on-chip variation derating only meaningful once clocks are
propagated?", Short Answer and Technical Explanation).

Placement
---------

Placement is timing driven at a target density of 0.62, with the slice
registers and SRAMs fixed. Timing is read at the slow corner (1.08 V, 125 C)
in the functional mode, with ideal clocks and placement parasitics.

=========================================  =========
Figure (``place_summary.txt``)             Value
=========================================  =========
Worst setup slack                          +0.412 ns
Total negative slack                       0.000 ns
Setup uncertainty before the tree          0.40 ns
=========================================  =========

The worst paths are logic depth rather than wire. The worst of all runs
through 45 gates from a row clamp flag of ``stream_in`` (``sobel_down_q``)
into the Sobel sector. Sector, edge and extreme registers of the Sobel unit
have +0.41 to +0.75 ns, the SRAM read into ``read_word_q`` +0.66 ns and the
tracer's mean +0.68 ns. The rows from the east column reach ``window_q`` with
1.81 ns to spare, and the cascade writes reach A_DIN with more than 7 ns.

With ideal clocks, nine address pins of SRAM 0 miss their hold time at the
slow corner by up to 0.27 ns. ``write_address_q`` reaches them through the
two gates of the address multiplexer, against a hold time of about 0.76 ns. Hold repair after the clock tree must cover these pins. A_DIN hold is
excepted in the SDC, with its reason there.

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
closure layout's insertion was 1.771 ns, and 1.547 ns with four (run 005). The tree below the tap is built in clusters of at most eight sinks,
since the Liberty's fanout limit of 8 binds clock nets too. The remap unit's
clock gate is fed two trunk stages ahead of the tap, and the ungated ``pclk``
registers hang behind one buffer, so that gated and ungated registers arrive
together. The flow's own report (``flow/clock_report.tcl``) counts the rising
edge at every ``clk`` register and SRAM clock pin on the extracted layout at
the slow corner, without the variation derates.

==========================================  =================================
Figure (``clock_report.log``, run 005b)     Value
==========================================  =================================
``clk`` sinks                               5,332
Insertion delay, latest sink                1.547 ns (limit 2.7 ns)
Earliest sink                               1.228 ns, an SRAM clock pin
Skew over every sink                        0.319 ns (limit 0.6 ns)
==========================================  =================================

The SRAM clock pins are the earliest sinks, about 0.3 ns ahead of the flops,
which helps the hold of the SRAM inputs.

Routing
-------

Signals route on Metal2 to Metal5. Global routing uses capacity adjustments
of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, and the stage stops on any
overflow, on setup or hold at global route below -0.1 or -0.05 ns, and on
router or antenna markers left after detailed routing. Hold is repaired on the
global routes with a 0.05 ns margin, with 0.1 ns kept on the SRAM inputs at
the tree stage.

Two ECO stages then time the routed database on its extracted wires, the
functional mode (``flow/eco.tcl``) and the shift mode (``flow/eco_shift.tcl``),
each in a session of its own. Where hold is below 0.07 ns, setup negative or
a slew, capacitance or fanout limit broken, the round (``flow/eco_round.tcl``)
repairs in place: hold to 0.08 ns, with only new and resized cells moved,
then incremental global and detailed routing. The flow times with the kit's
Liberty, and the sign-off extracts again and times with the platform's copy,
which read the fast-corner hold up to 15 ps lower on the closure layout,
hence the margin. On the closure layout the rounds added 113 hold buffers in
the functional mode and 19 in the shift mode.

Decoupling cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) are placed after
the global-route repairs and before detailed routing, so that the router sees
them. The block switches about 0.36 nF a cycle (61 mW at 1.2 V and 118 MHz),
and the free sites hold about 2.8 nF. The target of 1.5 nF, four times the
switched charge, takes about half of the free sites and leaves the rest for
ECO buffers. The cell values (35.5 fF and 17.9 fF at the typical corner) come
from an AC run of the kit's cell netlists (``flow/decap_capacitance.sp``), and
the stage stops if less than 95% of the target is placed. Fill cells go into
the remaining gaps after routing. Run 003 records the first routed layout,
run 004 the last one without decap cells, and run 005 the closure layout.


Release 1.1 ECO
---------------

Release 1.1 is an ECO on the final database of release 1.0, and its stages
(``flow/eco1_*.tcl``) leave every cell, wire outside the touched nets, pin
and supply strap of that database as it was.

The insert stage adds the 32 gates and flops of the change, written out from
the patched RTL, and finds every object of release 1.0 that they connect to
by query: registers by their synthesis names, APB inputs behind their input
buffers and hold delay cells, and the D pins of the four register-file flops
and the two stage-1 bypass flops of the tracer whose next state changes.
Each new cell is drawn towards the pins it connects to, over 40 rounds in
which the new cells move together, and is then set into the nearest run of
sites that only fill cells take, in the row's orientation. Those fill cells
are removed and nothing else moves. A new pin that would take a net of
release 1.0 past the Liberty fanout limit of eight moves to the net of the
same buffer tree, of the same polarity, with a free slot and the nearest
driver. Where the whole tree is full, a new buffer takes over the nearest
functional load of the net and serves the new pins too.

The new flops hang on a leaf of their own clock that is not behind a clock
gate, lies within 150 um and has fewer than eight sinks. None did in
release 1.1, so each clock got one new leaf buffer, of the leaves' own cell,
on the branch net above the nearest leaf. The flops of each clock join a
chain of that clock between two flops, where the detour is shortest, with a
synchronizer's first stage directly before its second, and never behind a
first stage. The stage writes its own chain report, which the scan shift and
floorplan checks of the ECO read.

The route stage marks the touched nets for an incremental global route,
routes them in detail, and fills the rest of the emptied runs. The repair
stages time each mode with the platform's Liberty and with parasitics that
openroad extracts as sign-off does (``flow/eco1_extract.tcl``). A setup miss
or a broken limit on a touched net stops the flow, since its repair would
reach into paths of release 1.0. A hold miss below 0.02 ns at a touched
endpoint gets a delay cell in front of that pin, placed and routed in the
same way. Run 008 records the rounds and figures.
