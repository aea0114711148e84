Run 014: hand-off views of both grades
======================================

Release 2.0 is one layout signed off at two levels, so its hand-off views
are written once where they do not depend on the grade and once for each
grade where they do. The run used the final layout of the build folder, whose
final DEF is byte for byte that of run 012b (sha256 dd99a24424ba5ae5...),
with the hand-off and trial flow of this run on the tree of commit 0b9f3a0.
The views were written with ``make handoff`` and checked against two
sign-off runs of that layout, one for each level:

::

    signoff run signoff/espalier_shp.toml --only slack -j 2 --out build/signoff/handoff_118
    signoff run signoff/espalier_shp_1080p120.toml --only slack -j 2 --out build/signoff/handoff_148

The ``slack`` check alone gives every figure that the SDC check reads (the
setup and hold slack of each mode and corner, and ``period_clk_ns``), since it
extracts its own parasitics. It passed 36 of 36 items on each level, in 208 s
and 221 s, with run 012b's figures (setup +1.947 ns at 118 MHz and +0.560 ns
at 148.5 MHz, hold +0.063 ns). The SDC check was pointed at these runs with
``SIGNOFF_REPORT`` and ``GRADE_SIGNOFF_REPORT``. ``make signoff`` points it at
its own runs in ``build/signoff/final`` and ``build/signoff/final_1080p120``.

Views
-----

Only the functional SDC depends on the grade. The two grades' functional
SDCs, as written, differ in the ``create_clock`` line of ``clk`` (8.47 and
6.734 ns) with the comment above it, and in the header line that names their
source. Every port delay,
exception and load is the same.

=======================  ============================================  ============================================
View                     118 MHz grade                                 148.5 MHz grade
=======================  ============================================  ============================================
Layout                   ``final.gds``                                 the same file
Abstract                 ``espalier_shp.lef``                          the same file
Netlist with scan        ``final.v``                                   the same file
Parasitics               ``espalier_shp_{slow,typ,fast}.spef``         the same files
Functional SDC           ``espalier_shp_func_118mhz_{slow,fast}.sdc``  ``espalier_shp_func_148p5mhz_{slow,fast}.sdc``
Functional model         ``espalier_shp_func_{slow,fast}.lib``         the same files
Shift SDC and model      ``espalier_shp_shift_{slow,fast}.{sdc,lib}``  the same files
Bit-slice step           ``slices.tcl``                                the same file
=======================  ============================================  ============================================

The functional models were written for each grade, each in a session of its
own from that grade's SDC, and compared by ``flow/liberty_compare.py``, which
matches the two files group by group and timing arc by timing arc and
compares every attribute and table value. A number may differ by one unit in
its fifth significant digit, the last one that the model writer prints, and every such
number is listed. The comparison passed at both corners:

::

    LIBERTY COMPARE PASS: espalier_shp_func_118mhz_slow.lib and espalier_shp_func_148p5mhz_slow.lib:
      equal in 151 pins, 7 buses, 250 arcs, 730 tables and 31599 numbers, 0 of them in the last digit only
    last digit  .../pin(clk)/timing(clk, min_pulse_width)/rise_constraint(template_1)/values[7]: 0.22753 and 0.22752
    LIBERTY COMPARE PASS: espalier_shp_func_118mhz_fast.lib and espalier_shp_func_148p5mhz_fast.lib:
      equal in 151 pins, 7 buses, 250 arcs, 730 tables and 33078 numbers, 1 of them in the last digit only

The slow models are the same file byte for byte. The fast ones differ in one
value of the minimum pulse width of ``clk``, by 0.01 ps, which is rounding.
The period therefore does not enter the models, and the 148.5 MHz pair is
handed over for both grades under the mode's name. The grade's models are
kept in ``build/layout/views`` and are not handed over.

Checks
------

``make handoff`` writes ``build/layout/views/view_checks.txt``, and fails if
any check fails. Every check passed.

================  ========================================  ========================================  ==========================================
Check             118 MHz grade                             148.5 MHz grade                           Log
================  ========================================  ========================================  ==========================================
SDC               PASS, 8 figures, largest difference       PASS, 8 figures, largest difference       ``build/layout/views/sdc_check_118mhz.txt``,
                  0.8 ps (limit 85 ps)                      1.1 ps (limit 67 ps)                      ``sdc_check_148p5mhz.txt``
Liberty           PASS, func 250 arcs (8 untimed            the same models                           ``build/layout/views/liberty_check.txt``,
                  ``scan_out``), shift 280 arcs                                                       ``build/layout/logs/liberty_check_*.log``
Liberty compare   PASS at slow and fast                     the same comparison                       ``build/layout/views/liberty_compare.txt``
LEF               PASS, 2002.08 x 1262.52 um, 41 straps     the same abstract                         ``build/layout/views/lef_check.txt``
                  open
================  ========================================  ========================================  ==========================================

The SDC check of a grade reads its functional SDCs and the shift SDCs with
``final.v`` and the SPEF of the corner, and compares with the sign-off run of
that grade's level:

::

    sign-off run build/signoff/handoff_148/report.json, level espalier_shp_1080p120, clk 6.734 ns
    mode   corner check   hand-off   sign-off difference   limit
    func   slow   setup     0.5586     0.5597    -0.0011   0.067
    func   slow   hold      0.2821     0.2822    -0.0001   0.067
    func   fast   setup     1.5993     1.5994    -0.0001   0.067
    func   fast   hold      0.0806     0.0807    -0.0001   0.067
    shift  slow   setup     2.4257     2.4265    -0.0008   0.400
    shift  fast   hold      0.0630     0.0631    -0.0000   0.400

It now also fails when a functional SDC's ``clk`` period is not that of the
level whose run it is compared with, so that one grade's SDCs cannot pass
against the other grade's run. Each check was seen failing on a broken input
(``make view-check-faults``):

::

    moved figure at 118mhz: func slow setup 1.9463 1.7775 0.1687 0.085 FAIL
    missing figure at 118mhz: shift fast hold 0.0630 missing
    moved figure at 148p5mhz: func slow setup 0.5586 0.4250 0.1336 0.067 FAIL
    missing figure at 148p5mhz: shift fast hold 0.0630 missing
    118mhz SDCs against the 148p5mhz run: func fast clk period 8.47 ns, the level's is 6.734 FAIL
    pin psel of espalier_shp has no capacitance; it reads 0.
    DIFFERENT .../pin(clk)/timing(min_clock_tree_path, positive_unate)/cell_rise(template_2)/values[0]: 1.46369 and 0.5
    DIFFERENT .../pin(m_axis_tready)/timing(clk, setup_rising): 1 in the first model, 0 in the second
    FAULT s_axis_tdata[0] on Metal2 at the west edge, expected Metal3 at the west edge
    FAULT no obstruction over the die on Metal5
    FAULT TopMetal2 obstruction 0.00 0.00 2002.08 1262.52 within 2.0 um of a supply strap

Trial integration
-----------------

``make trial`` placed and routed the block from ``build/handoff`` in the
trial top once, since nothing in the top depends on the grade, and timed it
in the functional mode at each grade and in scan shift, at slow and fast.
The top's own functional SDC takes the grade's ``clk`` period, and each
timing step fails unless the grade's hand-off SDC has the same period. The
whole trial took 7 s.

=============================================  ===============================
Figure                                         Run 014
=============================================  ===============================
Router markers, check_drc markers              0, 0
Pin access messages, wiring faults             0, 0
Global route overflow                          none
Antenna violations after routing               0
VDD / VSS straps joined at both ends           20 of 20 / 21 of 21
check_power_grid, VDD and VSS                  connected
func at 118 MHz, slow: setup, hold (ns)        +2.337, +0.402
func at 118 MHz, fast: setup, hold (ns)        +3.351, +0.128
func at 148.5 MHz, slow: setup, hold (ns)      +0.601, +0.402
func at 148.5 MHz, fast: setup, hold (ns)      +1.615, +0.128
shift slow: setup, hold (ns)                   +23.841, +0.382
shift fast: setup, hold (ns)                   +27.618, +0.111
Unconstrained endpoints                        0
Verdict                                        TRIAL PASS
=============================================  ===============================

The trial writes the worst slack through each group of block pins
(``reports/ports_func_GRADE_CORNER.tsv``), and ``flow/trial/port_slack.py``
sets it beside the block's own sign-off slack on the paths from or to the
same ports, taken from the sign-off run's table of endpoints
(``timing/func/CORNER/sta.tsv``). Setup is at slow and hold at fast. Hold does
not depend on the grade.

==================  ================  ================  ================
Pins                Setup, 118 MHz    Setup, 148.5 MHz  Hold, both
                    trial / block     trial / block     trial / block
==================  ================  ================  ================
``s_axis_*`` in     +2.802 / +2.772   +1.066 / +1.036   +0.162 / +0.111
``s_axis_tready``   +3.925 / +3.928   +2.189 / +2.192   +0.249 / +0.220
``m_axis_*`` out    +3.354 / +3.366   +1.618 / +1.630   +0.182 / +0.158
``m_axis_tready``   +2.337 / +2.300   +0.601 / +0.564   +0.236 / +0.178
APB in              +4.841 / +4.872   +4.841 / +4.872   +0.128 / +0.081
APB out             +9.495 / +9.448   +9.495 / +9.448   +0.191 / +0.177
==================  ================  ================  ================

Setup at the top is within 0.05 ns of the block's own figure in every group,
at both grades, and the video groups move by the 1.736 ns between the
periods. Hold is 0.01 to 0.06 ns better at the top, because the chip's wires
of about 300 um add to the data path. The worst port path at 148.5 MHz is
``m_axis_tready`` into the output FIFO, as in the block's sign-off.

Running the trial with ``TRIAL_PERIOD_148p5mhz=8.47`` failed both timing
steps of that grade, as it should:

::

    FAIL timing func_148p5mhz_slow: clk period 8.47 ns, the block's SDC has '6.734'

What the chip must meet
-----------------------

The port budgets count from the mean ``clk`` or ``pclk`` arrival at the
block's registers and are the same in nanoseconds at both grades, so the
block's share of the period is what shrinks at 148.5 MHz:

========================================  ===========  ===========  ==================  ==================
Ports                                     Input delay  Output       Share of 8.47 ns    Share of 6.734 ns
                                          (max, min)   delay        (118 MHz)           (148.5 MHz)
========================================  ===========  ===========  ==================  ==================
``s_axis_*`` in and ``s_axis_tready``     3.4, 0.0     3.4, 0.0     40%                 50%
``m_axis_*`` out and ``m_axis_tready``    4.2, 0.0     4.2, 0.0     50%                 62%
APB (``pclk``, 20 ns)                     9.0, 0.0     9.0, 0.0     45% of 20 ns        the same
Every port in scan shift (40 ns)          10.0, 0.0    10.0, 0.0    25% of 40 ns        the same
========================================  ===========  ===========  ==================  ==================

In the hand-off SDCs these budgets become delays from the clock ports. At
slow they are, for example, 5.1844 ns into ``s_axis_*`` and 2.4156 ns out of
``m_axis_*``, and at fast 4.1827 ns and 3.4173 ns, the same at both grades.

The chip balances ``clk`` with the upscaler and the blender on the block's
mean register arrival. The insertion delays below were measured on
``final.v`` and the SPEF of each corner by ``flow/trial/clock_insertion.tcl``,
without derates. The ``clk`` registers include the 34 spare flops.

============================================  ======  ========  ======  ======  ======
Clock and sinks                               Corner  Earliest  Mean    Latest  Spread
============================================  ======  ========  ======  ======  ======
``clk``, 5,998 registers and 4 SRAM clocks    slow    1.488     1.698   1.770   0.282
\                                             typ     0.948     1.087   1.141   0.193
\                                             fast    0.649     0.744   0.790   0.140
``pclk``, 943 registers                       slow    0.904     1.026   1.137   0.233
\                                             typ     0.568     0.654   0.727   0.159
\                                             fast    0.375     0.441   0.491   0.116
============================================  ======  ========  ======  ======  ======

The register mean of ``clk`` is 1.698, 1.087 and 0.744 ns, and the SRAM clock
pins' mean 1.626, 1.042 and 0.717 ns. The flow's clock report on the final
database gives a mean of 1.699 ns at slow, which agrees, and an insertion of
1.750 ns, 0.020 ns below the latest sink here. That difference was not
traced.

Not checked
-----------

* ``make signoff`` as a whole has not run with these changes. The views were
  built by ``make handoff`` on the build folder's final layout, with the
  final database, DEF, netlist and GDS taken as they were (``make -o``), and
  checked against the slack-only runs above.
* The top times ``rst_n`` and ``presetn`` against the chip's clocks with no
  input delay, while the block bounds them with a maximum delay of 6.734 ns,
  so the resets are left out of the comparison above (top +3.315 ns at
  148.5 MHz, block +1.947 ns recovery).
* The block's figures for input groups come from sign-off's table of
  endpoints, which lists the worst path of each endpoint only, so a port path
  that is not the worst at its register does not show there.
* Power and IR drop were not run again. The figures of each grade stay those
  of run 012b (84.7 mW at 148.5 MHz, 67.5 mW at 118 MHz).
* The limits of the trial in run 006b stand: no DRC of the chip's bridges,
  one extraction model for the chip's wires, and no IR analysis of the chip.
