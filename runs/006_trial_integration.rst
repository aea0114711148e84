Run 006: trial integration from the hand-off views
==================================================

The block was placed in a chip top from its hand-off views alone, as a chip
team would receive them: the views of the run 004 layout (abstract LEF, slow
and fast Liberty, scan netlist, SPEF and SDC), with the platform's technology
and cell LEFs. The run was ``make trial`` with ``TRIAL_VIEWS`` pointing at
that hand-off folder, at commit a28a89e. The whole trial takes about five
seconds on four threads.

The top is 2569.44 by 1840.44 um. The block stands at (300.00, 300.30) in R0,
300 um from every edge rounded up to the track grid, with a placement keep-out
of 20 um around it. ``flow/trial/top_netlist.py`` writes the top netlist from
the LEF pin list and stops unless both Liberty views list the same pins with
the same directions. Each of the 151 signal pins is joined to a top port on
the same edge, in line with the pin and on the pin's layer, and the floorplan
step fails if a pin is not on the edge that the specification gives it. The
chip grid has a ring, TopMetal1 straps and TopMetal2 straps of 2.2 um at a
60 um pitch. The TopMetal2 straps lie on the lines of the block's straps and
stop 4 um short of the outline, and a TopMetal2 bridge joins each cut end to
the block's strap, 5 um into it.

Results
-------

Supply, routing and timing each passed except for one fault. The detailed
router left 41 shorts on TopMetal2, one for every supply strap of the block:

::

    Violations left: 41 Short on TopMetal2.
      1 at ( 300.00 320.54 ) - ( 2269.44 322.74 ): pins or wires hemmed in by obstructions or supply wires
    violation type: Short
            srcs: net:VSS inst:u_shp
            bbox = (300.0000, 320.5400) - (2269.4400, 322.7400) on Layer TopMetal2

The abstract obstructs the block's whole outline on every layer from Metal1 to
TopMetal2. The supply straps are TopMetal2 shapes inside that obstruction, so
any chip TopMetal2 that overlaps a strap, which is the only way to join it,
also overlaps the block's own obstruction. With the bridges left out, the same
top routes with no marker. ``make trial-open-straps`` runs the trial again on
a copy of the abstract in which ``flow/trial/open_straps.py`` cuts the TopMetal2
obstruction back by 2.0 um (the layer's spacing) from every strap. The router
then left no marker either, and every other figure was unchanged.

=============================================  ===============  ===================
Figure                                         Hand-off LEF     Straps left open
=============================================  ===============  ===================
Signal pins joined to top ports                151              151
Block pins without a routed net                0                0
Global route overflow                          none             none
Router markers                                 41 shorts        0
check_drc markers                              41               0
Pin access messages in the route log           0                0
Wiring faults (opens, dead ends)               0                0
Antenna violations after routing               0                0
VDD straps joined at both ends                 20 of 20         20 of 20
VSS straps joined at both ends                 21 of 21         21 of 21
check_power_grid, VDD and VSS                  connected        connected
Wire length, vias                              45,330 um, 562   45,330 um, 562
=============================================  ===============  ===================

The chip's wires run about 300 um from each port to its pin. Of the block's 85
inputs, 77 broke the antenna rule after global routing, because the LEF shows
gate area at the inputs and no diode. The router cured 67 with layer jumpers
and put 10 antenna diodes at the west edge of the top's core on the video
inputs. The diodes' supply pins are not joined, because the trial top has no
cell rows with rails.

Timing
------

The top was timed in one session for each mode and corner, with the kit's
cells and the block's Liberty of that corner and the extracted top wires. The
constraints are ``flow/trial/func.sdc`` and ``flow/trial/shift.sdc``: the
clocks, uncertainties, drivers, loads and port budgets of the specification,
and 5% derates on the chip's nets. Because the port budgets count from the mean
arrival of the clock at the block's registers, the chip's registers are
virtual clocks whose latency is that mean plus the chip's wire to the block's
clock pin. The mean is measured on the hand-off netlist and SPEF by
``flow/trial/clock_insertion.tcl`` at each corner, and at the typical corner
as well for the integration notes. At slow its ``clk`` figures (1.684 ns
latest, 0.335 ns spread over 5,327 sinks) equal those of
``flow/clock_report.tcl`` on the final database, which counts the four SRAM
clock pins twice in its 5,331 sinks.

==========  ======  ================  ===============  =========================
Mode        Corner  Setup slack (ns)  Hold slack (ns)  Clock at the chip (ns)
==========  ======  ================  ===============  =========================
func        slow    +1.248            +0.403           clk 1.666, pclk 1.113
func        fast    +2.854            +0.131           clk 0.724, pclk 0.479
shift       slow    not timed         not timed
shift       fast    not timed         not timed
==========  ======  ================  ===============  =========================

::

    setup func slow   m_axis_tready to u_shp     1.248
    setup func slow   u_shp to m_axis_tdata[6]   3.042
    setup func slow   paddr[6] to u_shp          6.459
    hold  func fast   pwdata[17] to u_shp        0.131
    hold  func fast   m_axis_tready to u_shp     0.156

TNS is 0 at both corners, and no endpoint is unconstrained. The scan outputs
are held low by case analysis in the functional mode, since the model has no
arc to them. The hand-off folder holds no shift model, so the shift mode
failed at both corners with ``no model of the block for shift``. The
functional model cannot stand in for it, because it has no arc from
``scan_in`` or to ``scan_out`` and times the clocks at their functional
periods.

Checks seen failing
-------------------

``make trial-grid-fault`` builds the grid without the west bridges of VDD,
and then without any VDD bridge. The first fails the strap count on all 20
VDD straps while check_power_grid still passes, and the second fails both:

::

    bridges VDD/west/* left out: 20 faults, first: FAIL grid: VDD strap at y 1490.54: west end open, east end joined
    bridges VDD/*/* left out: 21 faults, first: FAIL grid: VDD strap at y 1490.54: west end open, east end open

A copy of the slow Liberty with ``pslverr`` renamed stopped the netlist step
(``views disagree``), the route check failed on the hand-off LEF as shown
above, and the timing check failed on the unconstrained scan outputs before
their case analysis was added.

Not checked
-----------

* The shift mode at both corners, for want of a shift model.
* The bridges and straps were not checked against the kit's DRC deck. The
  chip has no GDS, and the abstract carries no shapes to check against.
* The chip's wires were extracted with the platform's single extraction model
  at both corners, with 5% net derates in place of the slow and fast RC that
  sign-off uses.
* The chip's own IR drop was not analysed.
* The trial's clock latency for the chip's registers assumes that the chip
  balances them to the block's mean register arrival. The Liberty's clock tree
  arcs (1.31 and 1.65 ns at slow, at zero slew) give the earliest and latest
  sink only, so the mean came from the hand-off netlist and SPEF.

Fix needed in the views
-----------------------

The abstract LEF's TopMetal2 obstruction must leave the supply straps open,
with the layer's spacing around them, so that the chip can overlap the strap
ends. The views also need a shift model at slow and fast, which the trial
picks up under the names ``espalier_shp_shift_slow.lib`` and
``espalier_shp_shift_fast.lib`` (make variables ``TRIAL_MODEL_shift_slow`` and
``TRIAL_MODEL_shift_fast``).

Run 006b: the views of the closure layout
-----------------------------------------

The views were then fixed in the flow that writes them: the abstract leaves
every supply strap open by the layer's 2.0 um spacing (``flow/open_straps.py``,
checked by ``flow/lef_check.tcl``), and the hand-off holds a Liberty model and
an SDC for each of ``func`` and ``shift`` at slow and fast, and SPEF at slow,
typical and fast. ``make trial`` ran on the hand-off folder of run 005d's
release clone (commit 4959340), unchanged but for the model names:

=============================================  =====================
Figure                                         Run 006b
=============================================  =====================
Router markers, check_drc markers              0, 0
Pin access messages, wiring faults             0, 0
Global route overflow                          none
Antenna violations after routing               0
VDD / VSS straps joined at both ends           20 of 20 / 21 of 21
check_power_grid, VDD and VSS                  connected
func slow: setup, hold (ns)                    +1.113, +0.507
func fast: setup, hold (ns)                    +2.850, +0.164
shift slow: setup, hold (ns)                   +24.937, +0.507
shift fast: setup, hold (ns)                   +27.980, +0.164
Unconstrained endpoints                        0
=============================================  =====================

The chip's registers were taken at the block's mean ``clk`` arrival plus the
chip's wire to the clock pin (1.700 ns at slow, 0.750 ns at fast), measured on
the hand-off netlist and SPEF. The shift models gave arcs from ``scan_in`` and
to ``scan_out`` at both corners, so the shift mode was timed. The other
limits of the first trial stand: no DRC of the chip's bridges, one extraction
model for the chip's wires, and no IR analysis of the chip.
