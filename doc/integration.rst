Integration notes
=================

espalier_shp is delivered as a hard block for the chip's top level and
placed as one abstract. Releases 1.0 and 1.1 are sized 1969.44 by 1239.84 um.
Release 2.0 comes in two speed grades from one layout of 2002.08 by
1262.52 um (Release 2.0). Release 2.1 changes two functions of release 2.0
on that layout by its metal and via layers alone (Release 2.1). Release 2.2,
which the head builds and which is not yet released, is a new layout of
release 2.1's function for less power, 1990.56 by 1254.96 um (Release 2.2).
The derivative ``espalier_shp_radius3`` is the block at ``RADIUS`` = 3, a
block of its own at 118 MHz, 2325.12 by 1462.86 um (Derivative at RADIUS 3).
This document lists what the top must provide and
what it receives. The function is in the
specification (specification.rst), the ports and registers in the interface
description (interface.rst), and the layout in the physical plan
(physical.rst). Figures name the run that produced them.

Hand-off views
--------------

``make handoff`` builds every view from the repository into
``build/handoff/``, with a SHA256SUMS file, after the sign-off runs of the
same layout, since the SDC check compares with them. None of them is
committed. In the head it builds the views of release 2.2, and ``make
DESIGN=espalier_shp_radius3 handoff`` those of the derivative into
``build/radius3/handoff/``, whose names are given in Derivative at RADIUS 3.
The names and
rules of this section hold from release 2.0 on, and its figures are those of
release 2.0 unless a release section gives its own. Only the
functional SDC depends on the grade, so it is written for each grade, with
the grade in its name (``118mhz``, ``148p5mhz``). Every other view serves both
grades.

==============================================  =========================================
View                                            Use
==============================================  =========================================
``final.gds``                                   the block's layout with the kit's cells
                                                and SRAMs merged
``espalier_shp.lef``                            the abstract, for placement and routing
                                                at the top
``final.v``                                     the routed netlist with the scan chains
``espalier_shp_{slow,typ,fast}.spef``           parasitics of the routed block, with
                                                the sign-off's capacitance scaling
                                                (+12% at slow, -12% at fast)
``espalier_shp_func_118mhz_CORNER.sdc``         functional constraints of the 118 MHz
                                                grade at ``slow`` and ``fast``
``espalier_shp_func_148p5mhz_CORNER.sdc``       functional constraints of the 148.5 MHz
                                                grade at ``slow`` and ``fast``
``espalier_shp_shift_CORNER.sdc``               scan shift constraints, for both grades
``espalier_shp_func_CORNER.lib``                functional timing models, for both
                                                grades
``espalier_shp_shift_CORNER.lib``               scan shift timing models
``slices.tcl``                                  the bit-slice placement step
==============================================  =========================================

The two grades' functional SDCs differ only in the period of ``clk``. The
functional models of both grades are written, each from its own grade's
SDC, and compared group by group, arc by arc and table by table
(``flow/liberty_compare.py``), and ``make handoff`` fails if they differ. They
are equal but for one value in its last printed digit (run 014), so the
period does not enter them, and one pair is handed over for both grades.

The SDCs are plain SDC with propagated clocks, and need neither the sign-off
command's helper nor the flow's variables. Port delays are numbers counted
from the clock ports: each one is the budget plus the clock arrival at the
registers of that corner, so each SDC holds for its own corner only. Every
exception keeps its reason as a comment. With ``final.v`` and the SPEF of the
corner, each SDC gives the worst setup and hold of its mode and corner in the
sign-off run of its grade's level within 1% of the period
(``make view-checks``).

The functional models have no scan arcs, because ``scan_en`` is held low and
the scan outputs are gated by it. The shift models give ``scan_in`` setup and
hold against ``clk`` (chains 0 to 6) and ``pclk`` (chain 7), and ``clk`` and
``pclk`` to ``scan_out``. Each model is written in a session of its own, one
mode, grade and corner, from its SDC without driving cells, and read back without
a warning on its arcs. They time with the cell libraries of the OpenROAD
platform, as the sign-off does. The models leave out the one ``-to`` exception
of the block (the hold false path at the SRAM data inputs), which only makes
them tighter.

Placement at the top
--------------------

The block is placed as delivered (R0). The abstract obstructs the whole
outline on every layer from Metal1 to TopMetal1, and TopMetal2 everywhere
except 2 um (the layer's spacing) around each supply strap, so the top places
no cell over the block and reaches it on TopMetal2 only at the straps. The block's own die keeps 10.08 um (east
and west) and 11.34 um (north and south) free of cells between its outline and
its core, so its rules need no keep-out beyond the outline. A placement
keep-out of 20 um on every side leaves the top's router a clear approach to
the pin edges, and the trial integration (run 006b) routed every pin with it
and no pin access fault.

Pins
----

Coordinates are pin centres from the block's lower left corner, from the LEF
of the run 005d layout, which has the frozen outline of release 1.x and the
same pins as run 004. Release 1.1 keeps them. Release 2.0 moves them with its
outline (Release 2.0), and release 2.2 with its own (Release 2.2). Every
signal pin is 0.20 by 0.72 um and reaches the outline.

.. list-table::
   :header-rows: 1

   * - Pins, in order
     - Edge
     - Layer
     - Span (um)
     - Pitch (um)
   * - ``s_axis_tdata[0]`` to ``[19]``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``s_axis_tready``
     - west
     - Metal3
     - y 570.78 to 667.38
     - 4.20
   * - ``m_axis_tdata[0]`` to ``[19]``, ``m_axis_tvalid``, ``m_axis_tuser``,
       ``m_axis_tlast``, ``m_axis_tready``
     - east
     - Metal3
     - y 571.62 to 668.22
     - 4.20
   * - ``clk``
     - south
     - Metal4
     - x 14.88
     -
   * - ``rst_n``
     - south
     - Metal2
     - x 19.68
     -
   * - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``pready``,
       ``pslverr``, ``paddr``, ``pwdata``, ``prdata``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - x 1650.72 to 1938.72
     - 2.88
   * - VDD, VSS
     - top
     - TopMetal2
     - straps, see Power
     -

Buses are in bit order. The block's inputs have no antenna diode at their
pins (the LEF gives gate area only). In the trial top, wires of about 300 um
into the inputs broke the antenna rule on 77 of the 85 inputs until the
router added layer jumpers and diodes, so the top must repair antennas on
every net into the block.

Power
-----

The supply pins are straps on TopMetal2, the kit's top layer. Nothing lies
above TopMetal2, so the chip's grid cannot reach them with vias from above.
The chip joins them by running its own TopMetal2 stripes on the same lines
and overlapping the strap ends, which start 10.08 um inside the outline on
the west and east edges.

=======  ======  ===============================  ==========  ======================
Net      Straps  Centre lines (y, um)             Width (um)  Extent (x, um)
=======  ======  ===============================  ==========  ======================
VSS      21      21.34 + 60k, k = 0 to 20         2.2         10.08 to 1959.36
VDD      20      51.34 + 60k, k = 0 to 19         2.2         10.08 to 1959.36
=======  ======  ===============================  ==========  ======================

Each net has a 60 um pitch, and the two nets alternate 30 um apart. Release
2.0 keeps these lines and lengthens the straps with its outline (Release
2.0), and release 2.2 keeps them and shortens the straps with its own
(Release 2.2). The chip
grid of the trial integration has TopMetal2 stripes of 2.2 um on these lines,
cut 4 um short of the outline, and a TopMetal2 bridge from each cut end 5 um
onto the strap, at both ends of every strap.

The abstract leaves each strap open by the layer's spacing of 2.0 um, so the
chip's TopMetal2 can overlap the strap ends. With an abstract that covered the
straps the chip's router reported a short at every strap (41 in run 006); with
the open straps the trial routed with no marker (run 006b).

The specification allows a static drop of 3% of the supply on each rail,
from the chip's supply to the block's cells. The block's own share was
computed with its pins as ideal supplies (sign-off of run 005d), and the rest
is left to the chip's grid up to the straps.

======  ==============  =================  ======================
Rail    Limit           Block (run 005d)   Left for the chip
======  ==============  =================  ======================
VDD     3%              0.121%             2.879%
VSS     3%              0.093%             2.907%
======  ==============  =================  ======================

The block draws 61.1 mW on the sign-off workload (run 005d), and carries
1.5 nF of decoupling cells. The drop and power of release 2.0 are given in
Release 2.0. Every strap
should be fed at both ends, since the block's share assumes every strap at
the supply.

Clocks
------

``clk`` (118 MHz, or 148.5 MHz in the faster grade of release 2.0) and
``pclk`` (50 MHz) are asynchronous to each other and enter the block
unbalanced. The table gives the block's insertion delay from its clock pins,
without variation derates, so that the chip can balance ``clk`` with the
upscaler and the blender on the same root. The figures are those of release
1.0, from the layout of run 005d, taken from its hand-off netlist and the
SPEF of each corner by ``flow/trial/clock_insertion.tcl`` (run 006b), so
the slow and fast figures carry the sign-off's capacitance scaling. The
project's own clock report (``flow/clock_report.tcl``), which the
specification's limits (2.7 ns insertion, 0.6 ns skew) are checked with, read
the router's nominal extraction at the slow corner in release 1.0 and gave
1.627 ns and 0.319 ns. The figures of release 2.0 are given in Release 2.0.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
   * - ``clk``, 5,324 registers and 4 SRAM clock pins
     - slow, 1.08 V, 125 C
     - 1.380
     - 1.654
     - 1.736
     - 0.355
   * -
     - typical, 1.20 V, 25 C
     - 0.889
     - 1.062
     - 1.117
     - 0.229
   * -
     - fast, 1.32 V, -40 C
     - 0.614
     - 0.729
     - 0.770
     - 0.156
   * - ``pclk``, 903 registers
     - slow
     - 0.899
     - 0.968
     - 1.040
     - 0.141
   * -
     - typical
     - 0.567
     - 0.613
     - 0.662
     - 0.095
   * -
     - fast
     - 0.374
     - 0.407
     - 0.450
     - 0.075

The SRAM clock pins are the earliest ``clk`` sinks, with a mean of 1.408,
0.910 and 0.633 ns at slow, typical and fast. The mean of the registers alone
is 1.655, 1.062 and 0.729 ns. The fast corner's SRAM view is at -55 C.

The Liberty views model the insertion with clock tree arcs that give the
earliest and latest sink only (1.36 and 1.68 ns at slow for an ideal edge),
so the mean must be taken from this table.

Port budgets
------------

The Liberty views carry the block's timing at its ports. The budgets that the
block was closed to count from the mean clock arrival at its registers, which
is the register mean of the clock table:

==============================  ==============  ===============
Ports                           Input delay     Output delay
==============================  ==============  ===============
``s_axis_*``                    3.4 ns          3.4 ns
``m_axis_*``                    4.2 ns          4.2 ns
APB                             9.0 ns          9.0 ns
every port in scan shift        10.0 ns         10.0 ns
==============================  ==============  ===============

The budgets are the same in both grades of release 2.0. Inputs were timed as
driven by sg13g2_buf_4 and outputs into 10 fF, and
``m_axis_*`` into 20 fF for the route to the blender. Clock uncertainty is
0.25 ns for setup and 0.05 ns for hold. A chip that times the block by its
Liberty must launch and capture the port paths at that mean arrival: the
trial does it with virtual clocks whose latency is the register mean plus the
chip's wire to the clock pin (``flow/trial/func.sdc``). In the functional mode
the scan outputs are constant and have no arc in the model.

Resets and test mode
--------------------

``rst_n`` resets the pixel domain and ``presetn`` the APB domain. Both may be
asserted at any time, without a clock, and each is released through a
synchronizer in its own domain. ``presetn`` must stay asserted for at least
two ``pclk`` cycles. The block constrains only the delay of each reset to its
synchronizer and to the bypass, within 8.47 ns in release 1.x and 6.734 ns in
both grades of release 2.0. Removal is not timed.

While ``rst_n`` is asserted, ``s_axis_tready`` and ``m_axis_tvalid`` are low.
After its release ``s_axis_tready`` stays low for a settle time of at most
seven ``clk`` cycles, so that a commit request still set in ``pclk`` has
crossed before a beat is accepted.

After ``rst_n`` the pixel domain has no committed configuration, and
``STATUS.NO_CONFIG`` (bit 5, read-only) reads 1. Until a frame's first beat
finds a commit request pending, every beat is accepted and discarded with no
stream-error event, and no frame is output. That frame takes the commit, and
``NO_CONFIG`` returns to 0. A commit that was taken but not finished is
abandoned. A request still pending in ``pclk`` is taken at the next frame's
first beat (the specification, Resets, gives the few cycles after a take in
which ``rst_n`` leaves it pending), and otherwise software must commit again, which it can tell from
``CTRL.COMMIT`` reading 0 while ``NO_CONFIG`` reads 1. The upscaler may
therefore keep streaming through a pixel-domain reset, and the blender sees
no output until software has committed a geometry.

While ``presetn`` or its synchronized release is asserted, PREADY is low and
PRDATA is zero, and a transfer waits in its access phase. The status flags,
the frame count and the commit request are cleared, and the video path keeps
running. The staged registers have no reset and must all be written before
the first commit. The exact read-back of ``NO_CONFIG`` around either reset is
given in the specification (Resets).

``test_mode`` bypasses both reset synchronizers. It is a static input and
must be low in the functional mode, together with ``scan_en``. In scan shift
both are high and both resets must be held released, because the bypass would
otherwise clear the chains. With ``test_mode`` high and ``scan_en`` low the
block works as in the functional mode, but both resets act without their
synchronizers: ``s_axis_tready`` is high from the fourth rising edge of
``clk`` after the release of ``rst_n``, not the sixth, and PREADY rises at the
first rising edge of ``pclk`` after the release of ``presetn``.

Test
----

Every flop is a scan flop on one of eight chains, and each chain is clocked
by one clock. The spare flops of release 2.0 are the exception (Release
2.0). Chains 0 to 6 hold the pixel domain's flops and chain 7 the APB
domain's. The lengths are those of release 1.0, from the stitch report of the
run 005d layout (``scan_chains.tsv``, written by ``flow/scan_stitch.tcl``):

=========  ======  ======  ======  ======  ======  ======  ======  ======
Chain      0       1       2       3       4       5       6       7
=========  ======  ======  ======  ======  ======  ======  ======  ======
Clock      clk     clk     clk     clk     clk     clk     clk     pclk
Flops      761     761     761     761     761     761     758     903
=========  ======  ======  ======  ======  ======  ======  ======  ======

The sections on releases 2.2, 2.0 and 1.1 give the lengths of those
releases.

The shift protocol is as follows:

#. Hold ``test_mode``, ``scan_en``, ``rst_n`` and ``presetn`` high.
#. Run ``clk`` and ``pclk`` at 25 MHz. They need not be in phase.
#. Drive ``scan_in[i]`` within the port budget of 10 ns after the rising
   edge of the chain's clock, for the next rising edge.
#. Read ``scan_out[i]``, which shows the chain's last flop. A bit entered on
   rising edge k appears after rising edge k + n - 1 of a chain of n flops,
   so a whole chain of n flops is loaded or unloaded in n cycles.

``scan_out`` is the AND of the chain's last flop with ``scan_en``, so it is
low whenever ``scan_en`` is low. ``tests/scan_chains.py`` writes the chain
lengths from the stitch report for the scan shift testbench, and
``make scan-shift`` shifts a pseudo-random stream through every chain of the
routed netlist.

Slices on a derivative outline
------------------------------

The slice step (``flow/slices.tcl``) places and fixes the bit-slice registers
after the power grid and before global placement. It takes the SRAM
positions and pins and the core from the database, so it follows a new
outline without change. For a derivative, the utilization and aspect are set
in ``flow/floorplan.tcl``. ``make floorplan`` then rebuilds the stages up to
the slices, ``make place`` places the design, and
``make slice-report SLICE_DB=build/layout/9_place.odb`` (or any later
database) reports the widest band and the largest displacement, which must
stay within 40 um and at zero. The step stops with an error if a band is
narrower than a register, a stack leaves the core, or the stacks from the two
strips meet because the channel is too low. The slices of release 2.0 need
about 300 um of the channel's height (physical plan, Channel and keep-outs).
The register names that it matches come from the RTL, and a required group
that matches nothing also stops it.

Trial integration
-----------------

``make trial TRIAL_VIEWS=FOLDER`` places the block from a hand-off folder in a
chip top that is 300 um larger on every side, joins each pin to a top port on
the same edge, builds the TopMetal2 grid and its bridges onto the straps, and
routes the top once. It then times the top with the block's Liberty at slow
and fast, in the functional mode at each grade and in scan shift. The top's
own SDC (``flow/trial/func.sdc``) takes the grade's ``clk`` period. Every
grade of the level is timed unless ``TRIAL_GRADES`` names one (``118mhz`` or
``148p5mhz``). The trial fails on a pin off its edge, a strap not joined at
both ends, a router or DRC marker, an antenna or wiring fault, negative slack,
an unconstrained endpoint, a missing model, or a grade's hand-off SDC whose
``clk`` period is not the top's. The models are taken from
``espalier_shp_func_CORNER.lib`` and ``espalier_shp_shift_CORNER.lib`` in the
folder. At the end it prints, for each grade, the worst slack through each
group of block pins beside the block's own sign-off slack on the same ports,
from the sign-off runs in ``build/signoff/final`` and
``build/signoff/final_1080p120`` where they exist. It is not part of CI. Run
006 records its result on the run 004 views, run 006b on those of run 005d,
and run 014 on those of release 2.0 at both grades.

Derivative at RADIUS 3
----------------------

``espalier_shp_radius3`` is the block at ``RADIUS`` = 3 (specification,
Derivative at RADIUS 3), with six SRAMs and one grade, 118 MHz (8.47 ns). Its
top module of that name holds the core as ``u_core`` and has the ports,
clocks, resets, modes and port budgets of release 2.2 at 118 MHz, so the
sections above hold for it except where this section says otherwise. It is a
layout of its own, with an abstract and models of its own.

The figures of this section are from the derivative's closed layout (final
DEF sha256 257f39681811f2b0...), whose recorded sign-off passed in run 028.
The hand-off views, their checks and the trial integration were built from
that layout in the same build. Release 2.2's figures are those of its
section.

Views
~~~~~

``make DESIGN=espalier_shp_radius3 handoff`` writes the views into
``build/radius3/handoff/`` with the rules of Hand-off views. Every name
starts with the design's name, and the abstract's macro and the models' cell
are ``espalier_shp_radius3``:

==================================================  =========================================
View                                                Use
==================================================  =========================================
``final.gds``, ``final.v``                          the layout and the routed netlist with
                                                    the scan chains
``espalier_shp_radius3.lef``                        the abstract
``espalier_shp_radius3_{slow,typ,fast}.spef``       parasitics, scaled as in release 2.2
``espalier_shp_radius3_func_118mhz_CORNER.sdc``     functional constraints at ``slow`` and
                                                    ``fast``
``espalier_shp_radius3_shift_CORNER.sdc``           scan shift constraints
``espalier_shp_radius3_func_CORNER.lib``            functional timing models
``espalier_shp_radius3_shift_CORNER.lib``           scan shift timing models
``slices.tcl``                                      the slice step, which sets ``CORE_PATH``
                                                    to ``u_core.`` before it starts
==================================================  =========================================

The functional SDC keeps the grade in its name, as in release 2.2. With one
grade there is no second model to compare with, so the functional model is
the one written from the 118 MHz SDC, under the name of the mode. Names
inside the block start with ``u_core.``, for example the multicycle path of
the SRAM read in the functional SDCs, which names the 360
``u_core.u_linebuf.read_word_q`` registers. The models keep release 2.2's
250 (``func``) and 280 (``shift``) arcs.

``make DESIGN=espalier_shp_radius3 view-checks`` passed in run 028. Every
hand-off SDC gave the worst setup and hold of its mode and corner in the
derivative's sign-off run within 0.6 ps, against a limit of 1% of the period.
The six models read back without a warning, and the abstract passed the LEF
check. ``make DESIGN=espalier_shp_radius3 view-check-faults`` saw each check
fail on its broken input: a sign-off figure moved by 2% of the period or
left out, the SDCs against release 2.2's 118 MHz run (func at slow: setup
+1.015 against +1.965 ns), the ``psel`` pin of a model without its
capacitance, and an abstract with a pin on Metal2, Metal5 open or the
supply straps closed. Release 2.2's run has the same period, so only the
slack tells the two layouts apart there. At hold the two layouts differ by
less than the limit (func at slow: +0.263 against +0.255 ns), so the check
tells them apart by setup alone. The derivative has no Liberty comparison, so
the faults of that comparison are run for release 2.2 only.

Outline and pins
~~~~~~~~~~~~~~~~

The derivative keeps release 2.2's rule for the outline (52% utilization,
1.6:1, the same core margins) on a larger netlist, with six SRAMs. The pins
keep their edges, layers and size (0.20 by 0.72 um) and the abstract keeps
its 151 signal pins. The abstract has 55 obstructions, because TopMetal2 is
cut at more straps. Coordinates are pin centres from the block's lower left
corner, from ``espalier_shp_radius3.lef`` of run 028:

==================================  ============================  ============================
Item                                Release 2.2                   Derivative
==================================  ============================  ============================
Die (um)                            1990.56 x 1254.96             2325.12 x 1462.86
Die area (um2)                      2,498,073                     3,401,325
Core (um)                           1970.40 x 1232.28             2304.96 x 1440.18
``s_axis_*``, west, Metal3          y 578.34 to 674.94, 4.20 um   y 1044.54 to 1141.14, 4.20 um
``m_axis_*``, east, Metal3          y 579.18 to 675.78, 4.20 um   y 682.92 to 779.52, 4.20 um
APB, then scan, south, Metal2       x 1637.28 to 1973.28,         x 1732.32 to 2212.32,
                                    3.36 um                       4.80 um
``clk``, south, Metal4              x 14.88                       x 14.88
``rst_n``, south, Metal2            x 19.68                       x 19.68
==================================  ============================  ============================

The two SRAMs back to back at mid-height of the west column block the middle
of the west edge, so ``s_axis_*`` stands on the north half-channel of that
column, with its centre 361.41 um above the die's centre (physical plan,
Derivative at RADIUS 3). ``m_axis_*`` is centred 0.21 um below the die's
centre. The APB and scan pins take a pitch of 4.80 um under the east region,
and the last one is 112.80 um from the east edge. The chip's route to the
video inputs must therefore reach the west edge 466.20 um further from the
block's south edge than for release 2.2.

Supply straps
~~~~~~~~~~~~~

The supply pins are TopMetal2 straps as in release 2.2 (Power). The lines
are those of release 2.2, continued over the higher die:

=======  ======  ===============================  ==========  ======================
Net      Straps  Centre lines (y, um)             Width (um)  Extent (x, um)
=======  ======  ===============================  ==========  ======================
VSS      24      21.34 + 60k, k = 0 to 23         2.2         10.08 to 2315.04
VDD      24      51.34 + 60k, k = 0 to 23         2.2         10.08 to 2315.04
=======  ======  ===============================  ==========  ======================

Below them, the grid has 39 TopMetal1 straps of each net, 2.2 um wide, at
x = 20.08 + 60k um (VSS) and 50.08 + 60k um (VDD), and one more VDD strap at
x = 13.04 um in three pieces. Each crossing of a TopMetal1 and a TopMetal2
strap of one net has a TopVia2. Each TopMetal1 strap has a via stack down to
every Metal1 rail of its net that it crosses, except in the box from
x = 814.72 to 937.44 um and y = 202.68 to 1258.74 um, over the window stack's
west bands, where the four straps at x = 830.08 to 920.08 um have none (554
stacks fewer than run 025's layout). The rails there are fed along Metal1
from the stacks east and west of the box (physical plan, Derivative at
RADIUS 3). The pins and the TopMetal2 straps are those of run 025.

The trial integration joined all 24 straps of each net at both ends with
the bridges of Power, and the connectivity check of both nets passed. Its
grid check failed, as it must, on a grid without the west bridges of VDD (24
faults) and on one without any VDD bridge (25 faults), with
``make DESIGN=espalier_shp_radius3 trial-grid-fault``.

Clocks
~~~~~~

The chip balances ``clk`` on the block's mean register arrival, which is
later than release 2.2's by 412, 261 and 176 ps at slow, typical and fast.
The ``pclk`` mean is 15, 15 and 13 ps earlier. The figures were taken from
the hand-off netlist and the SPEF of each corner by
``flow/trial/clock_insertion.tcl``, without the variation derates (run 028).
The ``clk`` registers include the 42 spare flops.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
   * - ``clk``, 7,566 registers and 6 SRAM clock pins
     - slow, 1.08 V, 125 C
     - 1.848
     - 2.003
     - 2.119
     - 0.271
   * -
     - typical, 1.20 V, 25 C
     - 1.185
     - 1.282
     - 1.359
     - 0.174
   * -
     - fast, 1.32 V, -40 C
     - 0.812
     - 0.881
     - 0.943
     - 0.130
   * - ``pclk``, 943 registers
     - slow
     - 0.994
     - 1.114
     - 1.198
     - 0.205
   * -
     - typical
     - 0.621
     - 0.702
     - 0.759
     - 0.139
   * -
     - fast
     - 0.404
     - 0.462
     - 0.503
     - 0.099

The mean of the ``clk`` registers alone is also 2.003, 1.282 and 0.881 ns,
and the SRAM clock pins have a mean of 1.962, 1.266 and 0.879 ns. The flow's
clock report on the final database gives an insertion delay of 2.095 ns and
a skew of 0.220 ns for ``clk`` at slow over 7,572 sinks (run 028), within the
specification's 2.7 ns and 0.6 ns. The trunk rises under the middle of the
east column since run 026, which made the tree 38 ps longer at its latest
sink than in run 025.

Function and registers
~~~~~~~~~~~~~~~~~~~~~~

The function is release 2.2's with ``RADIUS`` at 3. The register map,
``REVISION`` (1), pass-through mode and the commit, flush and reset rules are
unchanged, so software tells the derivative by ``ID`` alone:

========  ========  ================  ================
Address   Register  Release 2.2       Derivative
========  ========  ================  ================
0x000     ID        0x5348_5002       0x5348_5003
========  ========  ================  ================

The latency is 21 cycles at full rate, one more than release 2.2's, because
the look-ahead takes two beats (specification, Derivative at RADIUS 3). At
118 MHz that is 177.87 ns. The bench measured 21 cycles on every frame in the
sign-off of run 028. A frame ends with three flush lines, against two at
``RADIUS`` = 2.

The scan chains keep their clocks and the shift protocol. Their lengths in
the run 028 layout (``scan_chains.tsv``) are:

=========  ======  ======  ======  ======  ======  ======  ======  ======
Chain      0       1       2       3       4       5       6       7
=========  ======  ======  ======  ======  ======  ======  ======  ======
Clock      clk     clk     clk     clk     clk     clk     clk     pclk
Flops      1075    1075    1075    1075    1075    1075    1074    943
=========  ======  ======  ======  ======  ======  ======  ======  ======

The derivative places 21 spare groups of release 2.2's cells, listed in the
physical plan (Derivative at RADIUS 3).

Power and decap
~~~~~~~~~~~~~~~

The power is that of the sign-off power check on the workload (typical
corner, activity of the routed netlist) at 118 MHz, from the ``report.json``
of each level in run 028.

==================  ============  ============
Group (mW)          2.2, 118      Derivative
==================  ============  ============
Clock               8.252         10.733
Sequential          29.545        38.856
Combinational       8.867         11.310
Macro (SRAM)        6.059         8.070
Total               52.722        68.969
==================  ============  ============

The leakage, 0.049 mW, is part of the groups. The static drop with the pins
as ideal supplies is 0.169% of the supply (run 028), which leaves 2.831% of
the 3% limit for the chip's grid.

The block carries 1619.6 pF of decoupling cells (42,980 sg13g2_decap_8 and
5,240 sg13g2_decap_4), against 1.5 nF in release 2.2. The target is four
times the capacitance that the block switches a cycle,
4 x 68.8 mW / ((1.2 V)\ :sup:`2` x 118 MHz) = 1619.6 pF, from the power of
run 025 (physical plan, Power grid and decap).

Trial integration
~~~~~~~~~~~~~~~~~

``make DESIGN=espalier_shp_radius3 trial`` placed the derivative from its
hand-off folder in a top 300 um larger on every side, routed it and timed it
at 118 MHz in both modes, and passed (run 028). Release 2.2's trial ran
beside it on its own hand-off folder, at both grades, and passed with the
figures of its section again.

==============================================  ====================  ====================
Figure                                          Release 2.2           Derivative
==============================================  ====================  ====================
Router, check_drc markers, antennas             0, 0, 0               0, 0, 0
VDD / VSS straps joined at both ends            20 of 20 / 21 of 21   24 of 24 / 24 of 24
func at 118 MHz, slow: setup, hold (ns)         +2.071, +0.400        +1.468, +0.417
func at 118 MHz, fast: setup, hold (ns)         +3.229, +0.141        +3.196, +0.136
shift slow: setup, hold (ns)                    +23.401, +0.350       +23.631, +0.390
shift fast: setup, hold (ns)                    +27.479, +0.123       +27.517, +0.106
==============================================  ====================  ====================

The worst slack of the top's paths through each group of block pins, beside
the block's own sign-off slack on the same ports (run 028), is:

==================  ======  ===============  ===============  ===============  ===============
Pins                Corner  Setup, trial     Setup, sign-off  Hold, trial      Hold, sign-off
==================  ======  ===============  ===============  ===============  ===============
``s_axis_*`` in     slow    +1.468           +1.419           +0.492           +0.366
``s_axis_tready``   slow    +2.924           +2.882           +1.622           +1.503
``m_axis_*`` out    slow    +3.140           +3.143           +0.471           +0.413
``m_axis_tready``   slow    +1.928           +1.879           +0.583           +0.479
APB in              slow    +4.631           +4.692           +0.418           +0.263
APB out             slow    +9.794           +9.728           +0.417           +0.431
``s_axis_*`` in     fast    +3.587           +3.567           +0.160           +0.101
``s_axis_tready``   fast    +4.137           +4.124           +0.550           +0.507
``m_axis_*`` out    fast    +3.674           +3.677           +0.163           +0.139
``m_axis_tready``   fast    +3.196           +3.175           +0.203           +0.157
APB in              fast    +8.517           +8.534           +0.136           +0.082
APB out             fast    +10.379          +10.364          +0.168           +0.162
==================  ======  ===============  ===============  ===============  ===============

The worst path at the top is now ``s_axis_tvalid`` into the block at slow
(+1.468 ns), where release 2.2's is ``m_axis_tready``. The derivative's
``s_axis_*`` pins stand 466 um further north, and the block's own sign-off
slack on them is +1.419 ns. The worst hold is ``pwdata[19]`` at fast. In
scan shift the worst setup is ``paddr[7]`` (+23.631 ns at slow) and the
worst hold ``scan_in[7]`` (+0.106 ns at fast). The resets are timed by their
maximum delay only (+5.965 ns at slow).

Not run
~~~~~~~

The trial of the derivative is not part of CI. Its views and trial were not
built on run 025's layout for the record, only in a scratch build, and the
figures above replace those.

Release 2.2
-----------

Release 2.2 is a new layout of release 2.1's function for less power
(specification, Release 2.2). The function, the register map, the latency and
the rate are those of release 2.1 bit for bit. ``REVISION`` still reads 1, so
software cannot tell release 2.2 from release 2.1 by it. The line buffers
write each new line only into the SRAM of the oldest line, with a rotation
select ahead of ``next_word_q``, and 192 leaf clock gates of at most eight
registers each gate the word banks of the line buffers and the entries of the
output FIFO. The clock tree is rebuilt, and cells on paths with slack are
sized down. Both grades remain, as the levels ``espalier_shp`` (118 MHz) and
``espalier_shp_1080p120`` (148.5 MHz), with the SDCs, port budgets and view
names of release 2.0.

The chip must place the new abstract and take new masks for every layer. The
figures of this section compare the views that the build of commit cb35d68
wrote from its final layout (final DEF sha256 b82bc6f13c4f04c9...) with the
hand-off views of release 2.1 from release run 018b. The build is that of
record run 020c, and the sign-off figures are that run's (runs/020).

Outline and pins
~~~~~~~~~~~~~~~~

The outline is derived from the netlist at 52% utilization with the same
1.6:1 shape and margins (physical plan, Outline), so the smaller netlist gives
a die 11.52 um (24 sites) narrower and 7.56 um (two rows) lower. The pins keep
their edges, layers, order and size (0.20 by 0.72 um) on every edge, and the
abstract keeps its 153 pins and 48 obstructions. Coordinates are pin centres
from the block's lower left corner, from ``espalier_shp.lef``:

==================================  ============================  ============================
Item                                Release 2.1                   Release 2.2
==================================  ============================  ============================
Die (um)                            2002.08 x 1262.52             1990.56 x 1254.96
Die area (um2)                      2,527,666                     2,498,073
Core (um)                           1981.92 x 1239.84             1970.40 x 1232.28
Core margin, east and west (um)     10.08                         10.08
Core margin, north and south (um)   11.34                         11.34
``s_axis_*``, west, Metal3          y 582.12 to 678.72, 4.20 um   y 578.34 to 674.94, 4.20 um
``m_axis_*``, east, Metal3          y 583.38 to 679.98, 4.20 um   y 579.18 to 675.78, 4.20 um
APB, then scan, south, Metal2       x 1643.04 to 1979.04,         x 1637.28 to 1973.28,
                                    3.36 um                       3.36 um
``clk``, south, Metal4              x 14.88                       x 14.88
``rst_n``, south, Metal2            x 19.68                       x 19.68
VDD and VSS straps, TopMetal2       x 10.08 to 1992.00            x 10.08 to 1980.48
==================================  ============================  ============================

Every pin of a row moves by the same distance:

=====================  ==========  ============================  ======================================
Row                    Pins        Move                          Row centre against the die's centre
=====================  ==========  ============================  ======================================
``s_axis_*``, west     24          3.78 um south                 0.84 um below in both releases
``m_axis_*``, east     24          4.20 um south                 0.42 um above in release 2.1, on it
                                                                 in release 2.2
APB and scan, south    101         5.76 um west                  the last pin 23.04 um from the east
                                                                 edge in release 2.1, 17.28 um in 2.2
``clk``, ``rst_n``     2           none                          unchanged
=====================  ==========  ============================  ======================================

The supply straps keep their lines (VSS at 21.34 + 60k um for k = 0 to 20,
VDD at 51.34 + 60k um for k = 0 to 19), their width of 2.2 um and their
10.08 um inset from the west and east edges, and end 11.52 um further west.
The antenna figures of 81 pins change with the logic behind them. The rule
of the Pins section stands, and the top must repair antennas on every net
into the block.

Masks
~~~~~

Every cell is placed anew, so every layer changes and a full mask set is
needed. ``flow/mask_list.py`` was started on the two GDS files, with its
layer store on two threads. It took about three minutes for each of the
first two of the 35 layer and datatype pairs (Activ and GatPoly, both
different) and was stopped, because the whole list would have taken well
over an hour. Each pair was then
compared with KLayout by its flat shape count, its extent and the summed
area of its shapes. Each of the three can differ only where the layer
differs:

==========  =========  ===========  ===========  ==========================
Layer       GDS layer  Shapes 2.1   Shapes 2.2   Differs by
==========  =========  ===========  ===========  ==========================
Activ       1/0        2,601,377    2,590,813    shape count
GatPoly     5/0        2,031,905    2,026,507    shape count
Cont        6/0        6,690,794    6,601,551    shape count
pSD         14/0       602,323      595,646      shape count
NWell       31/0       431,333      427,973      shape count
Metal1      8/0        4,096,045    4,076,618    shape count
Via1        19/0       1,524,574    1,517,790    shape count
Metal2      10/0       2,001,983    1,982,218    shape count
Via2        29/0       777,803      772,012      shape count
Metal3      30/0       851,362      842,030      shape count
Via3        49/0       379,943      379,770      shape count
Metal4      50/0       130,520      130,314      shape count
Via4        66/0       208,641      208,389      shape count
Metal5      67/0       51,773       51,789       shape count
TopVia1     125/0      18,858       18,726       shape count
TopMetal1   126/0      10,856       10,790       shape count
TopVia2     133/0      1,359        1,359        XOR, 1,100.8 um2
TopMetal2   134/0      1,441        1,441        summed area
==========  =========  ===========  ===========  ==========================

The marker and pin layers (SRAM 25/0, DigiBnd 16/0, prBoundary 189/4, the
resistor markers and the pin purposes of Metal1 to TopMetal2) differ too.
The text purposes and TEXT 63/0 are empty in both files. TopVia2, whose
count and area are equal, was compared by an XOR of that layer alone. No
layer of release 2.1 can be reused, which is the rule for a new layout and
not a finding.

Timing models
~~~~~~~~~~~~~

``flow/liberty_diff.py`` compares the models of the two releases arc by arc.
They keep their pins, their 250 (``func``) and 280 (``shift``) arcs and their
tables, and every arc differs by more than 1 ps, since the logic, the tree
and the wires behind every port are new. At slow, 716 of the tables of the
functional model start their load axis at a new pin capacitance and are read
at the points of release 2.1's tables. The functional models of the two
grades are equal in every number (``liberty_compare.txt``), so one pair is
again handed over for both grades.

The table gives, for each group of ports and kind of arc of the functional
model, the largest rise and the largest fall of any table entry, with the
port where each occurs. A clock-to-output change is that of the late arc.

.. list-table::
   :header-rows: 1

   * - Ports and arc
     - Slow, rise and fall (ps)
     - Fast, rise and fall (ps)
   * - ``s_axis_*`` setup
     - +648 ``s_axis_tlast``, -160 ``s_axis_tdata[12]``
     - +290 ``s_axis_tlast``, -150 ``s_axis_tdata[18]``
   * - ``s_axis_*`` hold
     - +30 ``s_axis_tdata[18]``, -390 ``s_axis_tuser``
     - +89 ``s_axis_tdata[18]``, -192 ``s_axis_tdata[13]``
   * - ``clk`` to ``s_axis_tready``
     - none, -109
     - none, -15
   * - ``clk`` to ``m_axis_*``
     - +94 ``m_axis_tdata[19]``, -735 ``m_axis_tuser``
     - +2 ``m_axis_tvalid``, -241 ``m_axis_tuser``
   * - ``m_axis_tready`` setup
     - +465, none
     - +239, -31
   * - ``m_axis_tready`` hold
     - +66, -203
     - +156, -165
   * - APB setup
     - +1607 ``pwdata[5]``, -2307 ``pwrite``
     - +567 ``pwdata[5]``, -843 ``pwrite``
   * - APB hold
     - +399 ``pwdata[4]``, -809 ``pwdata[1]``
     - +171 ``penable``, -361 ``pwdata[1]``
   * - ``pclk`` to ``prdata``, ``pready``, ``pslverr``
     - +716 ``prdata[1]``, -119 ``prdata[15]``
     - +251 ``prdata[1]``, -26 ``prdata[15]``
   * - ``rst_n``, ``presetn`` setup
     - none, -456 ``rst_n``
     - none, -189 ``rst_n``
   * - ``clk`` minimum period
     - +329
     - +106
   * - ``pclk`` minimum period
     - +951
     - +371

At zero input slew and the least load, the values of the arcs that matter
most to the chip are:

=============================================  =====================  =====================
Arc at zero slew and least load (ns)           Slow, 2.1 and 2.2      Fast, 2.1 and 2.2
=============================================  =====================  =====================
``clk`` minimum period                         6.175, 6.505           2.636, 2.742
``pclk`` minimum period                        5.643, 6.594           2.236, 2.607
``clk`` tree, latest sink                      1.714, 1.615           0.763, 0.723
``clk`` tree, earliest sink                    1.464, 1.492           0.647, 0.659
``pclk`` tree, latest sink                     1.020, 1.120           0.449, 0.494
``pclk`` tree, earliest sink                   0.827, 0.919           0.357, 0.395
``clk`` to ``m_axis_tuser``, rising            3.045, 2.313           1.249, 1.009
``pwrite`` setup, rising                       3.933, 1.645           1.332, 0.501
``pwdata[5]`` setup, rising                    0.792, 2.395           0.238, 0.800
``pclk`` to ``prdata[1]``, rising              1.753, 2.447           0.724, 0.970
``s_axis_tlast`` setup, rising                 -0.492, -0.012         -0.265, -0.121
=============================================  =====================  =====================

The ``clk`` minimum period at slow, 6.505 ns, leaves 0.229 ns of the 6.734 ns
period of the faster grade. The flags ``m_axis_tuser`` and ``m_axis_tlast``
leave their registers through the RTL's own gate with ``valid_q``
(``rtl/stream_out.sv``), no longer through the spare cells of release 2.1's
ECO. The clock-to-output of ``m_axis_tuser`` at slow falls to 2.31 ns,
against 3.05 ns in release 2.1 and 2.20 ns in release 2.0, and that of
``m_axis_tlast`` from 3.02 to 2.31 ns. The APB decode is synthesized anew, so
setup moves between the inputs. The worst APB setup at slow rises from 4.87
ns (``paddr[4]``) to 5.22 ns (``paddr[5]``), both for a falling input, well
inside what the APB budget of 9.0 ns leaves of the 20 ns period, and the
slowest read data, ``prdata[1]`` at 2.45 ns, is well inside the output
budget. The ``pclk`` tree is new and 0.1 ns later at slow. The shift models
change as the functional ones do at the shared ports. Their scan arcs change
by at most 653 ps at slow (``clk`` to ``scan_out[0]``, 4.437 to 3.784 ns) and
227 ps at fast.

The input capacitance of ``pclk`` rises from 41.5 to 58.7 fF at slow (38.4 to
52.0 fF at fast) and that of ``rst_n`` from 5.0 to 14.5 fF (5.2 to 12.6 fF).
Every other pin changes by 1.9 fF or less, the largest at ``s_axis_tlast``
and ``m_axis_tready``.

SDCs
~~~~

``flow/sdc_compare.py`` compares the six hand-off SDCs of the two releases
line by line. They hold the same commands in the same order, with the same
header and comments, and every port delay moves with the new clock arrival:

========  =========================  =========================
Clock     Slow, late and early (ps)  Fast, late and early (ps)
========  =========================  =========================
``clk``   -112.6, -101.8             -40.9, -37.0
``pclk``  +107.6, +97.3              +35.7, +32.3
========  =========================  =========================

The comparison fails on two lines of each functional SDC, the multicycle
path of the SRAM read (setup 2, hold 1). Both name the same 240
``u_linebuf.read_word_q`` registers as in release 2.1, but their instance
names end in ``$_DFF_P_`` where release 2.1 had ``$_DFFE_PP_``, because their
enable is now a leaf clock gate and no longer logic at D. The shift
SDCs differ only in their port delays.

Scan chains
~~~~~~~~~~~

The chains keep their clocks and the shift protocol. The design has four
flops fewer than release 2.1 (6,903), because the nine bits of
``u_linebuf.cascade_address_q`` gave way to ``u_linebuf.read_rotation_q``
and ``u_linebuf.write_rotation_q`` (two bits each) and
``u_stream_in.beat_ready_q``. The chains are stitched by location on the new
layout, so the ``clk`` chains 0 to 5 keep 852 flops and chain 6 takes the
difference (``scan_chains.tsv``):

=========  ======  ======  ======  ======  ======  ======  ======  ======
Chain      0       1       2       3       4       5       6       7
=========  ======  ======  ======  ======  ======  ======  ======  ======
Clock      clk     clk     clk     clk     clk     clk     clk     pclk
Flops      852     852     852     852     852     852     848     943
=========  ======  ======  ======  ======  ======  ======  ======  ======

Spare cells
~~~~~~~~~~~

Release 2.2 places 13 spare groups, against 17 in releases 2.0 and 2.1. Each
group holds the cells of release 2.0's groups (1 buf_2, 2 dfrbpq_1, 2 inv_1,
1 mux2_1, 2 nand2_1, 2 nor2_1 and 3 tielo), so a later metal-only change has
130 spare logic cells: 13 buf_2, 26 dfrbpq_1, 26 inv_1, 13 mux2_1, 26 nand2_1
and 26 nor2_1. Release 2.1 had 157 left after its own ECO. The groups nearest
the video outputs are 6 (lower left 1739.04, 498.96 um) and 12 (1737.60,
748.44 um). Every group is listed in the physical plan (Spare cells) with its
place and the ``clk`` leaf net of its flops.

Power
~~~~~

The power is that of the sign-off power check on the workload (typical
corner, activity of the routed netlist). Release 2.1's figures are from the
``report.json`` of the levels ``espalier_shp_eco2`` and
``espalier_shp_1080p120_eco2`` in release run 018b. The goals of release 2.2
are 76.1 mW at 148.5 MHz and 60.7 mW at 118 MHz (goal ``power_mw``).

==================  ============  ============  ============  ============
Group (mW)          2.1, 148.5    2.2, 148.5    2.1, 118      2.2, 118
==================  ============  ============  ============  ============
Clock               12.751        10.306        10.192        8.252
Sequential          42.489        37.056        33.859        29.545
Combinational       11.975        11.117        9.551         8.867
Macro (SRAM)        17.398        7.586         13.893        6.059
Total               84.613        66.065        67.495        52.722
==================  ============  ============  ============  ============

The leakage, 0.044 mW at both grades in both releases, is part of the
groups. The goals are 76.1 mW and 60.7 mW. The static drop of release 2.2
with its pins as ideal supplies is 0.132% on VDD at 148.5 MHz and 0.105% at
118 MHz, against 0.133% and 0.106% in release 2.1.

Clocks
~~~~~~

The chip balances ``clk`` on the block's mean register arrival, which is the
same at both grades. The insertion delays of release 2.2 were taken from its
netlist and the SPEF of each corner by ``flow/trial/clock_insertion.tcl``,
without the variation derates, as for release 2.0, whose table stands for
release 2.1 (Release 2.1, Views). The ``clk`` registers include the 26 spare
flops.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
   * - ``clk``, 5,986 registers and 4 SRAM clock pins
     - slow, 1.08 V, 125 C
     - 1.510
     - 1.590
     - 1.673
     - 0.163
   * -
     - typical, 1.20 V, 25 C
     - 0.964
     - 1.021
     - 1.075
     - 0.110
   * -
     - fast, 1.32 V, -40 C
     - 0.659
     - 0.705
     - 0.748
     - 0.089
   * - ``pclk``, 943 registers
     - slow
     - 1.026
     - 1.129
     - 1.264
     - 0.238
   * -
     - typical
     - 0.645
     - 0.717
     - 0.806
     - 0.161
   * -
     - fast
     - 0.420
     - 0.475
     - 0.543
     - 0.124

The mean of the ``clk`` registers alone is 1.591, 1.021 and 0.705 ns at
slow, typical and fast, 107, 66 and 39 ps earlier than in release 2.0, and
the SRAM clock pins have a mean of 1.547, 0.990 and 0.682 ns. The ``pclk``
mean is 103, 63 and 34 ps later. The flow's clock report on the final
database gives an insertion delay of 1.652 ns and a skew of 0.124 ns for
``clk`` at slow (``final_clock.txt``), within the specification's 2.7 ns and
0.6 ns.

Trial integration
~~~~~~~~~~~~~~~~~

The trial integration ran on the views of release 2.2 at both grades and
passed (``make trial`` with ``TRIAL_VIEWS`` on the build's
``build/layout/views/`` and its ``final.v``, two threads), the files that
``make signoff`` then copied into ``build/handoff/`` and whose checks passed
in run 020c. The block's own worst setup slack in sign-off is +0.229 ns at
148.5 MHz and +1.965 ns at 118 MHz, inside the block. The release 2.1
figures are those of the trial in Release 2.1 (Trial integration).

==============================================  ====================  ====================
Figure                                          Release 2.1           Release 2.2
==============================================  ====================  ====================
Router, check_drc markers, antennas             0, 0, 0               0, 0, 0
VDD / VSS straps joined at both ends            20 of 20 / 21 of 21   20 of 20 / 21 of 21
func at 118 MHz, slow: setup, hold (ns)         +2.335, +0.403        +2.071, +0.400
func at 148.5 MHz, slow: setup, hold (ns)       +0.599, +0.403        +0.335, +0.400
func at both grades, fast: hold (ns)            +0.128                +0.141
shift slow: setup, hold (ns)                    +23.837, +0.383       +23.401, +0.350
``m_axis_*`` setup at 148.5 MHz, slow (ns)      +0.833                +1.459
``m_axis_tready`` setup at 148.5 MHz, slow      +0.599                +0.335
(ns)
APB in setup at slow (ns)                       +4.837                +4.401
==============================================  ====================  ====================

The worst path at the top is still ``m_axis_tready`` into the output FIFO.
It loses 0.264 ns at 148.5 MHz and slow, as the rise of its setup arc in the
models shows (+465 ps at slow), and keeps +0.335 ns. The video outputs gain
0.626 ns with the flags back behind their own gate. Every group of block pins
meets setup and hold at both grades and corners.

Not run
~~~~~~~

The trial ran before the whole sign-off of run 020c had ended, on the view
files of its build, and was not run again after ``make handoff`` copied
them. The SDC check of the hand-off views against both levels' sign-off runs
passed in run 020c (``VIEW CHECKS PASS``).

Release 2.1
-----------

Release 2.1 is release 2.0 with two changes of function (specification,
Release 2.1). It is wired on the routed layout of release 2.0 from the spare
cells that release 2.0 placed, by the metal and via layers alone. Every cell
of release 2.0 keeps its master and its place, so the outline, the pins, the
supply straps, the clock tree, the scan chains and the slices stay as they
are, and the chip places the same abstract. Both grades remain, as the levels
``espalier_shp_eco2`` (118 MHz) and ``espalier_shp_1080p120_eco2``
(148.5 MHz), with the SDCs, port budgets and view names of release 2.0. The
ECO levels, their views and the make targets named in this section are not
in the head, and build from commit 4f78aa3 (release notes, Release 2.2).

=====================================  ===================================  ===================================
Signal or register                     Release 2.0                          Release 2.1
=====================================  ===================================  ===================================
``m_axis_tuser``, ``m_axis_tlast``     no meaning while ``m_axis_tvalid``   low in every cycle in which
                                       is low, and can be high then         ``m_axis_tvalid`` is low, from the
                                                                            first ``clk`` edge after ``rst_n``
0x028 ``REVISION``                     not decoded, an access completes     read-only, reads 1 without
                                       with PSLVERR and reads zero          PSLVERR, a write completes with
                                                                            PSLVERR and changes nothing
0x000 ID                               0x5348_5000 plus RADIUS              the same
=====================================  ===================================  ===================================

A sink that samples TUSER and TLAST only with TVALID, as AXI4-Stream
requires, sees no difference. A sink that samples the flags alone, such as a
frame-sync detector, can rely on them from release 2.1 on. Data, valid,
ready, every beat, the latency and the rate are those of release 2.0.
Software tells the releases apart by reading ``REVISION``, which returns 1 in
release 2.1 and zero with PSLVERR in every earlier release. ID keeps its
value, because software written to release 2.0 may take RADIUS from it or
compare it whole.

Views
~~~~~

``make handoff-eco2`` writes the views of release 2.1 from the ECO's layout
in ``build/eco2/layout/`` into ``build/eco2/handoff/``, with the names, rules
and checks of release 2.0, and ``make view-check-faults-eco2`` breaks each
check as for release 2.0. The SDC check compares with the sign-off runs of
the two ECO levels in ``build/signoff/eco2`` and
``build/signoff/eco2_1080p120`` (make variables ``ECO_SIGNOFF_OUT`` and
``ECO_GRADE_SIGNOFF_OUT``). ``make compare-eco2`` compares every view with
that of release 2.0 in ``build/handoff/`` and writes its reports into
``build/eco2/compare/``, and ``make compare-eco2-faults`` shows that each
comparison fails on a broken copy.

The figures of this section are those of the views of the run 016b layout
(final DEF sha256 1f9fd0ab315bc2f1...), checked against two slack-only
sign-off runs of that layout, one for each ECO level:

::

    signoff run signoff/espalier_shp_eco2.toml --only slack -j 2 --out build/signoff/views_eco2
    signoff run signoff/espalier_shp_1080p120_eco2.toml --only slack -j 2 --out build/signoff/views_eco2_1080p120

The release run 018b built the same ECO layout (the same final DEF) from a
fresh clone, wrote the views again and passed every view check against the
whole sign-off runs of both ECO levels, and the trial was run again against
the reports of run 018a (runs/018_release_2_1.rst).

Every view check passed. Each hand-off SDC gave the worst setup and hold of
its mode and corner within 1.1 ps of the run of its grade's level. The
slack figures of both runs are those of release 2.0 within 1.1 ps (setup
+1.947 ns at 118 MHz and +0.560 ns at 148.5 MHz, hold +0.063 ns), because the
worst paths of the block do not pass the change. The functional models of the
two grades are equal but for one number in its last printed digit at fast,
so one pair is again handed over for both grades.

=====================================  ==============================================
View                                   Release 2.1 against release 2.0
=====================================  ==============================================
``final.gds``                          the wires of the change on Metal2 to Metal5
                                       and Via1 to Via4 (see Masks)
``espalier_shp.lef``                   the same file byte for byte
``final.v``                            the same cells, with 13 spare cells
                                       connected (see Spare cells)
``espalier_shp_{slow,typ,fast}.spef``  13 new nets and one tie net fewer. At slow
                                       1,466 nets changed their capacitance, 177 by
                                       more than 0.1 fF and 39 by more than 1 fF
``espalier_shp_MODE_CORNER.sdc``       the same commands, with port delays moved by
                                       at most 0.1 ps with the clock arrival
``espalier_shp_MODE_CORNER.lib``       the same pins, arcs and tables, with the
                                       changes below
``slices.tcl``                         the same file
=====================================  ==============================================

The abstract is equal because the ports keep their output buffers and
their wires to the pins, so no pin shape and no antenna figure changes
(``make compare-eco2``, ``lef.txt``). The SPEF changes beyond the touched
nets are coupling to the new wires, up to 6.2 fF at slow (``net7469``). Some
clock nets take part (``clknet_4_5__f__00411_`` gains 5.2 fF), and the
register means of ``clk`` and ``pclk`` move by at most 1 ps, so the clock
table of release 2.0 stands.

Timing models
~~~~~~~~~~~~~

``flow/liberty_diff.py`` compares the models of the two releases arc by arc.
The model writer starts each load axis at the pin's own capacitance, which
the new wires move, so each table of release 2.1 is read at the points of
the table of release 2.0. The functional models keep their 250 arcs. At slow,
41 change by more than 1 ps, 158 by less, and 51 not at all. At fast the
counts are 35, 164 and 51. The table gives the largest change of any entry
of the arcs that matter to the chip (``build/eco2/compare/liberty_diff.txt``).
A clock-to-output change is given for a rising and a falling output, on the
late arc. The early arcs of the flags grow less, by up to 620 ps at slow.

.. list-table::
   :header-rows: 1

   * - Arc of the functional model
     - Slow
     - Fast
   * - ``clk`` to ``m_axis_tuser``
     - +844 ps, +737 ps
     - +287 ps, +253 ps
   * - ``clk`` to ``m_axis_tlast``
     - +798 ps, +698 ps
     - +273 ps, +242 ps
   * - ``clk`` to ``m_axis_tvalid``
     - +464 ps, +395 ps
     - +146 ps, +122 ps
   * - ``paddr[5]`` setup
     - +197 ps
     - +63 ps
   * - ``paddr[2]``, ``paddr[3]`` setup
     - +108 ps, +91 ps
     - +32 ps, +32 ps
   * - ``paddr[11:6]`` setup
     - +94 to +98 ps
     - +34 ps
   * - ``paddr[4]`` setup
     - +28 ps
     - +19 ps
   * - ``pwdata[0]`` setup
     - +53 ps
     - +16 ps
   * - ``penable``, ``pwrite``, ``psel`` hold
     - -128 ps, -118 ps, -80 ps
     - -50 ps, -43 ps, -29 ps
   * - ``paddr[5]``, ``paddr[4]`` hold
     - -75 ps, -50 ps
     - -25 ps, -22 ps
   * - ``paddr[6]``, ``paddr[11:7]`` hold
     - +44 ps, +18 ps
     - +18 ps, +1 ps
   * - ``m_axis_tready`` hold
     - +23 ps
     - +3 ps

The flags now pass a NAND, an inverter and a buffer of a spare group about
210 um west of the output registers, and ``valid_q`` drives the NANDs of both
groups, so the arcs of the three ports grow. With an ideal clock edge and the
least load, the clock-to-output of ``m_axis_tuser`` at slow rises from 2.20
to 3.04 ns and that of ``m_axis_tvalid`` from 2.26 to 2.72 ns. The block's
own sign-off slack on ``m_axis_*`` at 148.5 MHz and slow falls from +1.630 to
+0.806 ns, and the output budget of 4.2 ns still holds. The ``REVISION``
decode reads the APB decode terms of ``paddr[11:2]``, ``psel``, ``penable``
and ``pwrite``, and the next state of ``prdata[0]``, so the setup of those
inputs grows and most of their holds fall. The worst setup among them,
``paddr[5]`` at slow, rises from 4.30 to 4.50 ns at zero input slew, well
inside what the APB budget of 9.0 ns leaves of the 20 ns period. Every other
arc changes by 10 ps or less, but for ``clk`` to ``scan_out[4]`` in the shift
model at slow (+21 ps). The output pins ``m_axis_*`` gain up to
0.05 fF of capacitance and ``pclk`` loses 0.02 fF.

Masks
~~~~~

``flow/mask_list.py`` (``make mask-list-eco2``) compares the two GDS files
layer by layer and lists the layers that differ
(``build/eco2/checks/reports/mask_list.tsv``). The chip team remakes the
masks of the eight layers that the change draws on and reuses every other
mask:

=========  ===============  ============================
Layer      GDS layer        Area changed (um2)
=========  ===============  ============================
Metal2     10/0             53.9
Via1       19/0             0.7
Via2       29/0             3.5
Metal3     30/0             117.8
Via3       49/0             1.2
Metal4     50/0             251.2
Via4       66/0             1.0
Metal5     67/0             346.2
=========  ===============  ============================

The area changed is that of the difference of the two layers. Cont, Metal1,
TopVia1, TopMetal1, TopVia2 and TopMetal2 are equal, and so is every layer
below Metal1. That the base layers are unchanged is the rule of the sign-off
of the ECO levels (``[frozen]`` ``base_layers``), and the list is given for
the hand-off only.

Spare cells
~~~~~~~~~~~

The change takes 13 of the 170 logic cells of the 17 spare groups, in three
groups (``build/eco2/layout/spares_used.tsv``). The inputs of the cells used
are moved off their tie cells, and the tie cells stay.

=====  ====================  =========================================  ===========================================
Group  Lower left (um)       Cells used                                 Cells left
=====  ====================  =========================================  ===========================================
1      1494.72, 253.26       2 nand2_1, 2 nor2_1, 2 inv_1, 1 mux2_1     1 buf_2, 2 dfrbpq_1
                             (``REVISION``)
8      1746.72, 502.74       1 nand2_1, 1 inv_1, 1 buf_2                2 dfrbpq_1, 1 inv_1, 1 mux2_1, 1 nand2_1,
                             (``m_axis_tlast``)                         2 nor2_1
13     1745.28, 752.22       1 nand2_1, 1 inv_1, 1 buf_2                2 dfrbpq_1, 1 inv_1, 1 mux2_1, 1 nand2_1,
                             (``m_axis_tuser``)                         2 nor2_1
=====  ====================  =========================================  ===========================================

The 14 other groups keep all their cells. A later metal-only change has 157
spare cells left: 15 buf_2, 34 dfrbpq_1, 30 inv_1, 16 mux2_1, 30 nand2_1 and
32 nor2_1. Near the video outputs only the inverters, NANDs, NORs,
multiplexers and flops of groups 8 and 13 remain, and no buffer. The physical
plan lists every group with the cells it has left (Release 2.1 ECO).

Trial integration
~~~~~~~~~~~~~~~~~

``make trial-eco2`` ran the trial integration on the views of release 2.1 at
both grades and passed. The figures of release 2.0 are those of run 014,
which the same trial gave again on views that ``make handoff-eco2`` wrote
from release 2.0's layout:

==============================================  ====================  ====================
Figure                                          Release 2.0           Release 2.1
==============================================  ====================  ====================
Router, check_drc markers, antennas             0, 0, 0               0, 0, 0
VDD / VSS straps joined at both ends            20 of 20 / 21 of 21   20 of 20 / 21 of 21
func at 118 MHz, slow: setup, hold (ns)         +2.337, +0.402        +2.335, +0.403
func at 148.5 MHz, slow: setup, hold (ns)       +0.601, +0.402        +0.599, +0.403
func at both grades, fast: hold (ns)            +0.128                +0.128
shift slow: setup, hold (ns)                    +23.841, +0.382       +23.837, +0.383
``m_axis_*`` setup at 148.5 MHz, slow (ns),     +1.618 / +1.630       +0.833 / +0.806
trial / block
``m_axis_*`` setup at 118 MHz, slow (ns),       +3.354 / +3.366       +2.569 / +2.542
trial / block
APB in setup at slow, trial / block (ns)        +4.841 / +4.872       +4.837 / +4.869
``clk`` and ``pclk`` register means, slow (ns)  1.698, 1.026          1.698, 1.027
==============================================  ====================  ====================

The worst path at the top is still ``m_axis_tready`` into the output FIFO.
The video outputs lose 0.785 ns at the top and 0.824 ns in the block, and
keep more than 0.8 ns at 148.5 MHz.

The whole sign-off of the two ECO levels had not run on this layout when
these views were taken, and their SDC check was made against the slack-only
runs above. Power and IR drop were not run again for release 2.1.

Release 2.0
-----------

Release 2.0 is a speed grade of release 1.1 for 1080p at 120 Hz. Its
function, register map and pass-through mode are release 1.1's, bit for bit.
The block is built once at 6.734 ns, and that one layout is signed off at two
levels. Its layout and views build from commit a338c8b, since the head
builds release 2.2. The chip takes the grade of the pixel clock it runs, and
the views of that grade:

==========================  =========  ===================================  ==========================================
Level                       ``clk``    Functional SDC                       Hand-off SDC
==========================  =========  ===================================  ==========================================
``espalier_shp``            118 MHz    ``constraints/func.sdc``             ``espalier_shp_func_118mhz_CORNER.sdc``
``espalier_shp_1080p120``   148.5 MHz  ``constraints/func_1080p120.sdc``    ``espalier_shp_func_148p5mhz_CORNER.sdc``
==========================  =========  ===================================  ==========================================

Each functional SDC sets only the period of ``clk`` and sources the shared
constraints (``constraints/func_common.sdc``), so both grades have the port
budgets given above, in nanoseconds from the mean clock arrival, and the same
uncertainty. At 148.5 MHz the block therefore keeps a smaller share of the
period, and the chip's share is unchanged. The bound on the ``clk`` and
``pclk`` crossings and on the resets is 6.734 ns in both grades. The SRAM
read inside the block has a multicycle path of two (physical plan, Stage
budget). The port paths have no new exception. The shift mode and its SDC
are unchanged.

The latency is 20 cycles at both grades, against 19 in release 1.x, by the
first measure of the specification (Latency). The added cycle is the
direction stage. At 148.5 MHz the 20 cycles take 134.7 ns, and at 118 MHz
169.4 ns.

Release 1.1 handed over one functional SDC for each corner, written from the
118 MHz SDC under the name ``espalier_shp_func_CORNER.sdc``. Release 2.0
hands over one for each grade and corner instead, under the names in the
table above. Every other view keeps its release 1.1 name and serves both
grades: the GDS, the abstract, the netlist, the SPEF of each corner, the
shift SDCs and models, and the functional models
``espalier_shp_func_CORNER.lib``. The functional models of the two grades
were written and compared, and they are equal but for one number in its last
printed digit (run 014, Views).

Release 2.0 is a new layout, so every mask layer changes and the chip must
place the new abstract. The RTL of release 2.0 is frozen at commit 1f1aaff,
and the figures below are those of its layout (run 012a, which run 012b
rebuilt to the same final DEF). The pins keep their edges, layers, order and
size (0.20 by 0.72 um). The coordinates are pin centres from the block's
lower left corner, from ``final.def``:

==================================  ============================  ============================
Item                                Release 1.1                   Release 2.0 (run 012a)
==================================  ============================  ============================
Die (um)                            1969.44 x 1239.84             2002.08 x 1262.52
``s_axis_*``, west, Metal3          y 570.78 to 667.38, 4.20 um   y 582.12 to 678.72, 4.20 um
``m_axis_*``, east, Metal3          y 571.62 to 668.22, 4.20 um   y 583.38 to 679.98, 4.20 um
APB, then scan, south, Metal2       x 1650.72 to 1938.72,         x 1643.04 to 1979.04,
                                    2.88 um                       3.36 um
``clk``, south, Metal4              x 14.88                       x 14.88
``rst_n``, south, Metal2            x 19.68                       x 19.68
VDD and VSS straps, TopMetal2       x 10.08 to 1959.36            x 10.08 to 1992.00
==================================  ============================  ============================

The supply straps keep their lines (VSS at 21.34 + 60k um for k = 0 to 20,
VDD at 51.34 + 60k um for k = 0 to 19) and their width of 2.2 um, and start
10.08 um inside the outline on the west and east edges as before.

The power depends on the grade. On the sign-off workload the block draws
84.7 mW at 148.5 MHz and 67.5 mW at 118 MHz, with a static drop of 0.133% and
0.106% of the supply with its pins as ideal supplies (sign-off run 012b),
which leaves 2.867% and 2.894% of the 3% limit for the chip's grid.

The scan chains keep their clocks and the shift protocol. Their lengths in
run 012a (``scan_chains.tsv``) are:

=========  ======  ======  ======  ======  ======  ======  ======  ======
Chain      0       1       2       3       4       5       6       7
=========  ======  ======  ======  ======  ======  ======  ======  ======
Clock      clk     clk     clk     clk     clk     clk     clk     pclk
Flops      852     852     852     852     852     852     852     943
=========  ======  ======  ======  ======  ======  ======  ======  ======

The chip balances ``clk`` with the upscaler and the blender on the block's
mean register arrival, which is the same at both grades. The insertion
delays of release 2.0 were taken from the hand-off netlist and SPEF of each
corner by ``flow/trial/clock_insertion.tcl``, without the variation derates
(run 014). The ``clk`` registers include the 34 spare flops.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
   * - ``clk``, 5,998 registers and 4 SRAM clock pins
     - slow, 1.08 V, 125 C
     - 1.488
     - 1.698
     - 1.770
     - 0.282
   * -
     - typical, 1.20 V, 25 C
     - 0.948
     - 1.087
     - 1.141
     - 0.193
   * -
     - fast, 1.32 V, -40 C
     - 0.649
     - 0.744
     - 0.790
     - 0.140
   * - ``pclk``, 943 registers
     - slow
     - 0.904
     - 1.026
     - 1.137
     - 0.233
   * -
     - typical
     - 0.568
     - 0.654
     - 0.727
     - 0.159
   * -
     - fast
     - 0.375
     - 0.441
     - 0.491
     - 0.116

The SRAM clock pins are the earliest ``clk`` sinks, with a mean of 1.626,
1.042 and 0.717 ns at slow, typical and fast, and the mean of the registers
alone is 1.698, 1.087 and 0.744 ns. The flow's clock report on the final
database gives an insertion delay of 1.750 ns and a skew of 0.250 ns at slow
(run 012a), within the specification's 2.7 ns and 0.6 ns.

Release 2.0 carries 17 groups of spare cells for a later metal-only change.
Their cells, named ``spare_<group>_<member>`` in ``final.v``, and their places
are given in the physical plan (Spare cells). Every input but a clock is held
low by a tie cell, so the spare flops stay in reset, and their clock pins are
on ``clk``. The spares drive nothing and are on no scan chain.

Release 1.1
-----------

Release 1.1 adds a pass-through mode (specification, Pass-through mode). It
was made as an ECO on the routed database of release 1.0. The ECO level, its
hand-off views and the make targets named in this section (``make handoff``
for the ECO level, ``lef-compare``, ``liberty-compare``, ``gds-compare`` and
``trial-eco1``) build from commit e00533d. The outline, the
pins, the supply straps and every logic cell of release 1.0 stay as they
were, and 35 cells were added with their nets routed. ``make handoff`` writes
the views of release 1.1 into ``build/eco1/handoff/`` beside those of release
1.0, with the same checks. Its SDC check compares with the sign-off run of the
ECO level in ``build/signoff/eco1`` (make variable ``ECO_SIGNOFF_OUT``). On
the whole sign-off run of the ECO level (run 008d), every hand-off SDC gave the
sign-off's worst setup and hold of its mode and corner within 1.3 ps.

Two register bits are new:

========  ===================  ==============================  ===============================
Address   Register, bit        Release 1.0                     Release 1.1
========  ===================  ==============================  ===============================
0x024     MODE, bit 0 BYPASS   not decoded, an access          staged, 1 for pass-through
                               completes with PSLVERR          from the frame that takes the
                                                               next commit, 0 after
                                                               ``presetn``
0x008     STATUS, bit 6        reads 0                         read-only, the mode in use,
          BYPASS_ACTIVE                                        0 after ``rst_n``
========  ===================  ==============================  ===============================

Software that never writes MODE gets sharpened frames as in release 1.0. The
register rules are in the interface description (interface.rst, Registers).

The views change as follows:

=====================================  ==============================================
View                                   Release 1.1 against release 1.0
=====================================  ==============================================
``final.gds``                          35 cells more, their nets and the neighbours
                                       that the router moved
``espalier_shp.lef``                   equal, antenna figures included
``final.v``                            35 cells more, chains 4 and 7 three flops
                                       longer
``espalier_shp_{slow,typ,fast}.spef``  the rerouted nets
``espalier_shp_MODE_CORNER.sdc``       the same commands, with port delays moved
                                       by at most 1.2 ps with the clock arrival
``espalier_shp_MODE_CORNER.lib``       the same pins and arcs, with new values
``slices.tcl``                         unchanged
=====================================  ==============================================

``make lef-compare`` compares the outline, every pin (direction, use, layers
and rectangles) and the obstructions of the two abstracts, and found them
equal: 153 pins with 192 shapes and 48 obstructions. The two files are the
same byte for byte. Each APB input drives one input buffer in both releases
and the new logic hangs behind it, so the antenna gate area at the pins is
unchanged.

The scan chains keep the flops of release 1.0 in their order. The new flops
are inserted at positions 369 to 371 of chain 4 (the tracer's active copy of
BYPASS and the ``clk`` synchronizer of BYPASS) and at positions 778 to 780 of
chain 7 (MODE and the ``pclk`` synchronizer of BYPASS_ACTIVE), counted from 0
at ``scan_in``:

=========  ======  ======  ======  ======  ======  ======  ======  ======
Chain      0       1       2       3       4       5       6       7
=========  ======  ======  ======  ======  ======  ======  ======  ======
Flops      761     761     761     761     764     761     758     906
=========  ======  ======  ======  ======  ======  ======  ======  ======

The timing models keep their 250 arcs (``func``) and 280 arcs (``shift``).
The clock trees gained a leaf buffer each and some nets were routed again,
so every arc differs in some entry, most by less than 1 ps. The larger
changes are at the APB inputs that now also feed the MODE decode
(``paddr[11:2]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[0]``) and at the
read data. The table gives the largest change of any entry, as
``make liberty-compare`` gives it for the hand-off folders ``build/handoff``
and ``build/eco1/handoff``:

============  ============  ======================  ======================  ======================
Model         Arcs changed  Largest delay change    Largest setup change    Largest hold change
              by > 1 ps
              (> 10 ps)
============  ============  ======================  ======================  ======================
func slow     85 (34)       +28.5 ps, ``pclk`` to   +521.5 ps,              +385.7 ps,
                            ``prdata[19]``          ``pwdata[0]``           ``paddr[2]``
func fast     47 (30)       +12.4 ps, ``pclk`` to   +176.1 ps,              +167.5 ps,
                            ``pready``              ``pwdata[0]``           ``paddr[5]``
shift slow    93 (34)       +28.5 ps, ``pclk`` to   +521.5 ps,              +385.7 ps,
                            ``prdata[19]``          ``pwdata[0]``           ``paddr[2]``
shift fast    49 (30)       +12.4 ps, ``pclk`` to   +176.1 ps,              +167.5 ps,
                            ``pready``              ``pwdata[0]``           ``paddr[5]``
============  ============  ======================  ======================  ======================

At zero input slew the setup of ``pwdata[0]`` at slow rises from 2.41 to
2.93 ns, well inside what the APB budget of 9.0 ns leaves of the 20 ns
period. The hold of ``paddr[2]`` at slow rises from -0.63 to -0.25 ns, and of
``paddr[5]`` at fast from -0.20 to -0.03 ns. The hold of ``pwrite``, the
worst port of the release 1.0 trial, falls from 0.15 to 0.07 ns at fast. The
trial below meets hold at every APB input.

The input capacitance changes by 0.19 fF at most (``paddr[11]`` and ``pclk``
at slow). The other changes are 0.05 fF or less, on ``paddr[4]`` to
``paddr[8]``, ``paddr[10]``, ``psel``, ``penable``, ``pwdata[0]`` and
``presetn``. The new loads hang behind the input buffers, and only the wire
from a pin to its buffer was routed again, so ``pwrite``, ``paddr[2]``,
``paddr[3]``, ``paddr[9]`` and every other pin keep their capacitance.

The trial integration on the release 1.1 views of run 008d (``make trial-eco1``)
passed.
The same trial on the release 1.0 views, run beside it, gave every figure of
run 006b again, and its own figures stand in the release 1.0 column:

==========================================  ====================  ====================
Figure                                      Release 1.0           Release 1.1
==========================================  ====================  ====================
Router and check_drc markers, antennas      0, 0, 0               0, 0, 0
VDD / VSS straps joined at both ends        20 of 20 / 21 of 21   20 of 20 / 21 of 21
func slow: setup, hold (ns)                 +1.113, +0.507        +1.114, +0.520
func fast: setup, hold (ns)                 +2.850, +0.164        +2.850, +0.186
shift slow: setup, hold (ns)                +24.937, +0.507       +24.824, +0.508
shift fast: setup, hold (ns)                +27.980, +0.164       +27.929, +0.179
APB setup at slow, ``paddr[5]`` (ns)        +5.937                +5.824
``pclk`` registers, mean at slow (ns)       903, 0.968            906, 0.970
``clk`` registers, mean at slow (ns)        5,324, 1.655          5,327, 1.655
==========================================  ====================  ====================

The ``paddr[5]`` path to the MODE decode is 0.11 ns longer. The worst hold at
fast moved from ``pwrite`` to ``pwdata[11]``. Against the clock table above,
every mean of release 1.1 is within 2 ps. The latest ``pclk`` sink moves from
1.040 to 1.047 ns at slow (spread 0.147 ns), from 0.662 to 0.667 ns at
typical and from 0.450 to 0.454 ns at fast.

Release 1.0 has no spare cells, so it allows no metal-only ECO. The 35 new
cells (704.0 um2) were set into sites that 68 fill cells took, and the route
stage filled the rest of those runs again with 50 fill cells. The base layers
therefore changed at the sites of the new cells and of that fill, in three
areas. The table gives the sites of the new cells, which
``build/eco1/layout/reports/1_insert.txt`` lists with cell, master, x and y:

=============================================  =====  ==================  ==================
Group                                          Cells  x (um)              y (um)
=============================================  =====  ==================  ==================
Register file: address decode, read data,      20     1572.00 to 1689.12  34.02 to 408.24
PSLVERR and write acceptance
MODE, the synchronizers of BYPASS (``clk``)    8      1260.00 to 1380.96  514.08 to 631.26
and of BYPASS_ACTIVE (``pclk``), the two
clock leaf buffers
Tracer: active copy of BYPASS, pixel select    7      865.92 to 1153.92   627.48 to 691.74
=============================================  =====  ==================  ==================

Together they lie within 865.92 to 1689.12 um in x and 34.02 to 691.74 um in
y. ``make gds-compare`` compares the cells placed in the two GDS files and
found all 153 changes (35 cells and 50 fill cells added, 68 fill cells
removed) within 3 um of these areas, with the same layers drawn in the top
cell. Release 1.1 therefore needs new masks for the base layers as well as
for the metal and via layers.
