Run 030: recorded sign-off with the one-sided capture check
===========================================================

Commit 9799755 added the bench case ``reset_pulses``: ``rst_n`` pulses with
``test_mode`` high from power-up, 12 over no ``clk`` edge and 12 over exactly
one, swept over offsets 0 to 11 from the edge that takes a frame's first
beat, with 24x8 frames streaming at full rate. It runs after ``reset`` in one
bench run (``+test=reset,reset_pulses``), since the sign-off command allows
12 bench runs. At that commit the run failed in every ``g_line[k]`` at both
radii, while every port check passed::

    fail run/test=reset,reset_pulses,cases=cases: %Error: linebuf.sv:188: Assertion failed in espalier_shp_tb.dut.u_linebuf.g_line[0].capture_after_read: 'assert' failed.
    fail run/test=reset,reset_pulses,cases=radius3: %Error: linebuf.sv:188: Assertion failed in espalier_shp_tb.dut.u_core.u_linebuf.g_line[0].capture_after_read: 'assert' failed.

The simulator counted 48 failures at RADIUS 2 and 72 at RADIUS 3, from 12
of the 24 pulses: the 8 that come right after a phase 0 read edge, and 4
pulses over no edge that come one edge later, while the capture is still
pending. The two-sided assertion compared the capture with ``$past(read,
2)``, which ``disable iff`` does not clear, and in test mode the reset lasts
only as long as the pulse. Commit 2d10bc4 made it one-sided
(``capture[k] |-> $past(read, 2) && !$past(read, 1)``). No other RTL
assertion fired on the case before or after.

``make signoff SIGNOFF_ARGS="--record -j 4"`` then ran at commit 2d10bc4 in
a fresh clone with an empty build folder and HOME, from 07:16 to 08:48 (92
minutes; the CI run of the same commit shared the machine for its first 11
minutes, and the kit's extra DRC rules took most of the rest). Every level
gave SIGNOFF PASS, and every own check and every view check passed::

    PASS  espalier_shp sign-off: SIGNOFF PASS espalier_shp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  espalier_shp_1080p120 sign-off: SIGNOFF PASS espalier_shp_1080p120: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  espalier_shp handoff: VIEW CHECKS PASS: SDC of each grade (118mhz 148p5mhz), Liberty, Liberty compare, LEF
    PASS  espalier_shp_radius3 sign-off: SIGNOFF PASS espalier_shp_radius3: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  espalier_shp_radius3 handoff: VIEW CHECKS PASS: SDC of each grade (118mhz), Liberty, LEF

The sign-off fault ``capture_one_edge_early`` is still caught by the
one-sided assertion at the two levels that list faults::

    capture_one_edge_early caught by bench:run/test=workload,cases=radius3: %Error: linebuf.sv:191: Assertion failed in espalier_shp_tb.dut.u_core.u_linebuf.g_line[2].capture_after_read

================================  ==========================================
Output                            sha256
================================  ==========================================
RADIUS 2 netlist                  7877fd3e73ec6eb7... (release 2.2's)
RADIUS 2 final DEF                b82bc6f13c4f04c9... (release 2.2's)
Derivative netlist                506991d4ad89f20d... (release 3.0's)
Derivative final DEF              257f39681811f2b0... (release 3.0's)
================================  ==========================================

The derivative's netlist hash was taken from a synthesis at commit 1723353
for this comparison, since run 029 did not list it. The recorded
``runs/signoff.csv`` came out byte for byte as before, so every recorded
figure equals run 028's.

==============================  ============  ============  ==================
Figure (sign-off)               2.2, 148.5    2.2, 118      radius 3, 118
==============================  ============  ============  ==================
Setup at slow (ns)              +0.229        +1.965        +1.015
Hold, worst (ns)                +0.072        +0.072        +0.051
Power (mW)                      66.065        52.722        68.969
DRC markers with extra rules    0 (862)       0 (862)       0 (862)
Mutants, all and control        30/30, 19/20  30/30, 19/20  30/30, 19/20
Coverage, lines and branches    100%, 99.4%   100%, 99.4%   100%, 100%
Faults caught                   none listed   5 of 5        6 of 6
==============================  ============  ============  ==================

Not run here: the trial integrations, which read the same layouts as in run
029. The chained bench run starts ``reset_pulses`` at another phase of
``clk`` against ``pclk`` than a lone run would (7,805 cycles against
7,804), with the SRAMs holding the lines of ``reset``.
