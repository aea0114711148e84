Run 029: release 3.0
====================

Release 3.0 is commit 1723353. The release run is the commands of
doc/release.rst in a fresh clone at that commit, with ``build`` a link to an
empty folder and HOME an empty folder::

    make signoff SIGNOFF_ARGS="--release -j 4"
    make trial
    make DESIGN=espalier_shp_radius3 trial

``make signoff`` ran from 21:56 to 22:20 (24 minutes) and ended with exit
code 0. Every level gave SIGNOFF PASS at the release bars with nothing open,
and every own check and every check of both sets of hand-off views passed::

    PASS  espalier_shp spare-table: PASS spare table: 13 groups as committed
    PASS  espalier_shp sign-off: SIGNOFF PASS espalier_shp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  espalier_shp_1080p120 sign-off: SIGNOFF PASS espalier_shp_1080p120: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  espalier_shp handoff: VIEW CHECKS PASS: SDC of each grade (118mhz 148p5mhz), Liberty, Liberty compare, LEF
    PASS  espalier_shp_radius3 clock-report: PASS clk: insertion 2.095 ns, skew 0.220 ns over 7572 sinks, 2492 of them behind 237 clock gates
    PASS  espalier_shp_radius3 spare-table: PASS spare table: 21 groups as committed
    PASS  espalier_shp_radius3 sign-off: SIGNOFF PASS espalier_shp_radius3: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  espalier_shp_radius3 handoff: VIEW CHECKS PASS: SDC of each grade (118mhz), Liberty, LEF

The other own checks (scan shift, both four-state checks, clock report,
slice report and floorplan check) passed on both layouts as in run 028. The
``record`` check of each level passed (19 of 19 items), so every figure
equals run 028's record. The release bars leave out the kit's extra DRC
rules above 10,000 cells; run 028 ran them on the same layouts with no
marker.

================================  ==========================================
Output                            sha256
================================  ==========================================
RADIUS 2 netlist                  7877fd3e73ec6eb7... (release 2.2's)
RADIUS 2 final DEF                b82bc6f13c4f04c9... (release 2.2's)
Derivative final DEF              257f39681811f2b0... (run 026's and 028's)
================================  ==========================================

==========================  ============  ============  ==================
Figure (sign-off)           2.2, 148.5    2.2, 118      radius 3, 118
==========================  ============  ============  ==================
Setup at slow (ns)          +0.229        +1.965        +1.015
Hold, worst (ns)            +0.072        +0.072        +0.051
Power (mW)                  66.065        52.722        68.969
Die area (um2)              2,498,073     2,498,073     3,401,325
Latency (cycles)            20            20            21
Pixel rate (Mpixel/s)       297.0         236.1         236.1
==========================  ============  ============  ==================

Trial integration
-----------------

Both trials passed on the release run's hand-off folders (``TRIAL PASS``),
with no router or check_drc marker and no antenna.

========================  ==================  ==================  ==================
Mode and corner           2.2, 148.5 MHz      2.2, 118 MHz        radius 3, 118 MHz
========================  ==================  ==================  ==================
func slow: setup, hold    +0.335, +0.400      +2.071, +0.400      +1.468, +0.417
func fast: setup, hold    +1.493, +0.141      +3.229, +0.141      +3.196, +0.136
shift slow: setup, hold   +23.401, +0.350     the same            +23.631, +0.390
shift fast: setup, hold   +27.479, +0.123     the same            +27.517, +0.106
========================  ==================  ==================  ==================

The worst port of each trial is ``m_axis_tready`` at slow for release 2.2
(+0.335 ns at 148.5 MHz, block sign-off +0.309 ns) and ``s_axis_tvalid`` at
slow for the derivative (+1.468 ns, block sign-off +1.419 ns). Release 2.2's
figures are those of run 021 again.

CI
--

``.ci/run`` in a fresh clone at 7469f3b, the head after this record, with an
empty HOME, took 4 minutes 39 seconds of wall time::

    CI took 4 minutes
    19 passed, 0 failed
