Run 031: release 3.1
====================

Release 3.1 is commit a5e90fa. The release run is the commands of
doc/release.rst in a fresh clone at that commit, with ``build`` a link to an
empty folder and HOME an empty folder::

    make signoff SIGNOFF_ARGS="--release -j 4"
    make trial
    make DESIGN=espalier_shp_radius3 trial

``make signoff`` ran from 08:54 to 09:51 (57 minutes) and ended with exit
code 0. Every level gave SIGNOFF PASS at the release bars with nothing open,
and every own check and every check of both sets of hand-off views passed
(21 lines, none failing)::

    PASS  espalier_shp sign-off: SIGNOFF PASS espalier_shp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  espalier_shp_1080p120 sign-off: SIGNOFF PASS espalier_shp_1080p120: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  espalier_shp handoff: VIEW CHECKS PASS: SDC of each grade (118mhz 148p5mhz), Liberty, Liberty compare, LEF
    PASS  espalier_shp_radius3 sign-off: SIGNOFF PASS espalier_shp_radius3: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  espalier_shp_radius3 handoff: VIEW CHECKS PASS: SDC of each grade (118mhz), Liberty, LEF

The ``record`` check of each level passed, so every figure equals run 030's
record, which equals release 3.0's. The release bars leave out the kit's
extra DRC rules above 10,000 cells; run 030 ran them on the same layouts
with no marker. The run took longer than run 029's 24 minutes with the same
layouts. The new bench case adds well under a second to each simulation, and
the cause of the rest was not analysed.

================================  ==========================================
Output                            sha256
================================  ==========================================
RADIUS 2 netlist                  7877fd3e73ec6eb7... (release 2.2's)
RADIUS 2 final DEF                b82bc6f13c4f04c9... (release 2.2's)
Derivative netlist                506991d4ad89f20d... (release 3.0's)
Derivative final DEF              257f39681811f2b0... (release 3.0's)
================================  ==========================================

Trial integration
-----------------

Both trials passed on the release run's hand-off folders (``TRIAL PASS``).
Every figure equals run 029's:

========================  ==================  ==================  ==================
Mode and corner           2.2, 148.5 MHz      2.2, 118 MHz        radius 3, 118 MHz
========================  ==================  ==================  ==================
func slow: worst setup    +0.335              +2.071              +1.468
func slow: worst hold     +0.400              +0.400              +0.417
func fast: worst setup    +1.493              +3.229              +3.196
func fast: worst hold     +0.141              +0.141              +0.136
========================  ==================  ==================  ==================

The worst port is ``m_axis_tready`` at slow for release 2.2 (+0.335 ns at
148.5 MHz, block sign-off +0.309 ns) and ``video_in`` (``s_axis_tvalid``) at
slow for the derivative (+1.468 ns, block sign-off +1.419 ns).

CI
--

``.ci/run`` in a fresh clone at 51945bf, the head after this record, with an
empty HOME and nothing else running, took 8 minutes of wall time, against
4.6 minutes at 7469f3b. As for the release run, the cause was not
analysed::

    CI took 8 minutes
    19 passed, 0 failed
