Run 025: first sign-off of the three levels of release 3.0
==========================================================

Release 3.0 signs off three levels: release 2.2's ``espalier_shp`` (118 MHz)
and ``espalier_shp_1080p120`` (148.5 MHz) on their one layout, and the
derivative ``espalier_shp_radius3`` (118 MHz) on its own. Each run below
was made in a fresh clone with an empty build folder and an empty HOME.

====  ========  ==============================================================  ============================
Run   Commit    Command                                                         Levels
====  ========  ==============================================================  ============================
025a  b04d60c   ``make DESIGN=espalier_shp signoff-level SIGNOFF_ARGS="-j 4"``   both RADIUS 2 levels
025b  c2a457c   ``make DESIGN=espalier_shp_radius3 signoff-level``               the derivative, with
                ``SIGNOFF_ARGS="--record -j 4"``                                 ``--record``
025c  7251da7   ``make signoff SIGNOFF_ARGS="--record -j 4"``                    all three
====  ========  ==============================================================  ============================

Release 2.2's levels
--------------------

In run 025a the head rebuilt release 2.2's synthesized netlist (sha256
7877fd3e...) and final DEF (sha256 b82bc6f13c4f04c9...) byte for byte, and
the sign-off command gave release 2.2's figures on both levels, so its
``record`` check passed against release 2.2's rows::

    PASS  espalier_shp sign-off: SIGNOFF PASS espalier_shp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  espalier_shp_1080p120 sign-off: SIGNOFF PASS espalier_shp_1080p120: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  espalier_shp handoff: VIEW CHECKS PASS: SDC of each grade (118mhz 148p5mhz), Liberty, Liberty compare, LEF

Every own check passed as in release run 021 (scan shift through the eight
chains in 1007 cycles, the four-state check on RTL and netlist, the clock
report at 1.652 ns and 0.124 ns, the slice report, the floorplan check and
the spare table). The commits after b04d60c change the RADIUS 2 flow's
inputs only in ways that give the same layout: a scratch build at c2a457c
gave the same final DEF, and run 025c rebuilt it at the head of the pass.

The derivative
--------------

Run 025b signed off run 024's layout of the derivative::

    SIGNOFF PASS espalier_shp_radius3: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: bench_pixels_per_cycle=2 bench_latency_cycles=21 synth_cells=38223 die_area_um2=3.4013e+06
      core_area_um2=3.3196e+06 cell_area_um2=8.9753e+05 wire_length_um=2.9812e+06 power_mw=68.838
      period_ns=8.47 setup_slack_ns=0.29887 hold_slack_ns=0.053884 pixel_rate_mps=236.13

``record`` is not applicable in a run with ``--record``, which writes the
level's rows into ``runs/signoff.csv`` instead of comparing them. The size
check counts 38,223 cells, run 022's 38,229 without the six SRAMs, and
36,421 with buffers and ties aside, against the specification's 38,000 and
its bar of 57,000.

==============================================  ==================================================
Figure                                          espalier_shp_radius3, run 025b
==============================================  ==================================================
Setup, slow corner, functional                  +0.299 ns, ``u_tracer.reciprocal_q[1][2]`` to ``u_tracer.centroid_q[1][11]``
Setup, typical and fast                         +2.588 ns and +3.104 ns (``m_axis_tready`` to the output FIFO)
Hold, worst over modes and corners              +0.054 ns, shift at fast (``scan_in[7]`` into chain 7)
Hold, functional at fast                        +0.078 ns (``pwdata[19]`` into the ratio table)
Scan shift at 25 MHz, setup                     +2.161 ns
Clock skew at the port registers                0.061 ns (``clk``), 0.095 ns (``pclk``)
Clock slew at the registers, typical            132 ps (at most 150)
Power at 118 MHz, typical, workload             68.84 mW
Static IR drop                                  0.108% (VDD), 0.099% (VSS)
Die                                             2325.12 x 1462.86 um, 3,401,325 um2
Latency and rate                                21 cycles, 2 pixels per clock, 236.13 Mpixel/s
Mutants, coverage                               30 of 30, 19 of 20; 100% of lines and branches
Faults                                          6 of 6 fail the bench, ``rotation_wraps_at_eight`` among them
DRC, LVS, antennas, routing                     clean (862 rules), clean, 0 nets, 0 opens and shorts
==============================================  ==================================================

The power by group at the typical corner, from the same check:

==================  ================
Group               118 MHz (mW)
==================  ================
Clock tree          10.684
Sequential          38.872
Combinational       11.212
SRAM                8.070
Total               68.838
==================  ================

The power is 5.9% over the plan's estimate of 65 mW, and the sequential
group, 38.87 mW against release 2.2's 29.55 mW at 118 MHz, takes most of
the difference, with 1.23 times the flip-flops. The derivative has no power
goal. Its decap target follows the project's rule from this figure, 4 x
68.8 mW / ((1.2 V)\ :sup:`2` x 118 MHz) = 1619.6 pF, against the 1530.1 pF
from the estimate that run 024's layout carried. Commit 47dc7b6 sets it, and
the routing stage then placed 1619.6 pF, with the routed timing, the clock
tree, the slices and the spare table unchanged.

The mutant run leaves one control survivor, ``step`` held at 1 in the load
of ``u_window.column_max_q`` (``rtl/window.sv`` line 220).
``column_max_q`` is read only in the cycle after a step, into ``max_q``,
before the extra load can land, so no bench run can see it. This rests on
reading, not on a proof, and the sign-off command's own analysis did not
decide it within its time. The ``rtl`` check compares 260 of its 27,349
points (the tracer's ``centroid_q``) over 20,000 random cycles rather than by
proof.

The whole pass
--------------

Run 025c is ``make signoff`` at commit 7251da7, with the derivative's decap
target from its sign-off power. It built both layouts from a clean
checkout, ran the own checks on each, and ran the sign-off command on all
three levels with ``--record``, in 33 minutes. Every level gave SIGNOFF PASS
and every own check passed::

    PASS  espalier_shp sign-off: SIGNOFF PASS espalier_shp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  espalier_shp_1080p120 sign-off: SIGNOFF PASS espalier_shp_1080p120: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  espalier_shp handoff: VIEW CHECKS PASS: SDC of each grade (118mhz 148p5mhz), Liberty, Liberty compare, LEF
    PASS  espalier_shp_radius3 scan-shift: SCAN SHIFT PASS: 8 chains shifted 1139 cycles
    PASS  espalier_shp_radius3 xcheck: XCHECK PASS
    PASS  espalier_shp_radius3 xcheck-netlist: XCHECK PASS
    PASS  espalier_shp_radius3 clock-report: PASS clk: insertion 2.057 ns, skew 0.169 ns over 7572 sinks, 2492 of them behind 237 clock gates
    PASS  espalier_shp_radius3 slice-report: slices 120, 3110 registers placed in 12 banks, widest band 33.60 um, largest displacement 0.00 um, missing registers 0
    PASS  espalier_shp_radius3 floorplan-check: floorplan check passed: utilization 52.02% sized, 54.2% placed, 6 SRAMs, 8467 of 8467 flops on 8 chains, 274 clock gates (236 leaves), 23 output registers, 21 spare groups
    PASS  espalier_shp_radius3 spare-table: PASS spare table: 21 groups as committed
    PASS  espalier_shp_radius3 sign-off: SIGNOFF PASS espalier_shp_radius3: 30 passed; not applicable: frozen, rebuilt, levels, record

The RADIUS 2 netlist (7877fd3e...) and final DEF (b82bc6f13c4f04c9...) are
release 2.2's, and the RADIUS 2 levels' figures equal release 2.2's rows of
``runs/signoff.csv``. The derivative's final DEF (sha256 01f48e18...) is the
one of the working build. Its figures are run 025b's but the power, 68.84 mW
against 68.838 mW with the added decap, and its 17 rows are now in
``runs/signoff.csv``. The checks of the hand-off views apply only to release
2.2's levels, since the derivative has no hand-off views yet.

The derivative's sign-off leaves nothing open, so there is no
``signoff/pending``. Not run in this pass: the trial integration, the
derivative's hand-off views, the kit's density rules (the block carries no
metal fill) and the release bars (``--release``).

A first ``make signoff`` at 47dc7b6 returned at once with a pass, because
the shell that make runs lists no background jobs, so the recipe waited for
either of its two level runs. Those runs were stopped before they gave a
verdict. Commit 7251da7 waits for each by its process id, in ``make ci``
too.

CI
--

``.ci/run`` now runs the model's test and then the checks of both layouts
side by side, the derivative's function checks, its flow through global
placement with the floorplan and slice checks and their faults, its scan
shift, its equivalence check and its early sign-off among them. In a fresh
clone at c617491 with an empty HOME it gave ``17 passed, 0 failed`` in 3.7
minutes on 15 cores, with no other run beside it. An earlier run at 9b536f2
took 3.6 minutes with layout runs beside it.
