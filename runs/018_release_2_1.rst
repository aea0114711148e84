Run 018: release 2.1
====================

018a: the recorded run
----------------------

``make signoff SIGNOFF_ARGS="--record -j 7"`` ran at commit 4dc4eb5 in the
working build, whose release 2.0 layout and ECO were those of run 017. Every
own check of both layouts passed, and the sign-off command gave::

    PASS  signoff-eco2: SIGNOFF PASS espalier_shp_eco2: 31 passed; not applicable: rebuilt, levels, record
    PASS  signoff-eco2-1080p120: SIGNOFF PASS espalier_shp_1080p120_eco2: 31 passed; not applicable: rebuilt, levels, record
    PASS  signoff: SIGNOFF PASS espalier_shp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  signoff-1080p120: SIGNOFF PASS espalier_shp_1080p120: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  handoff: VIEW CHECKS PASS: SDC of each grade (118mhz 148p5mhz), Liberty, Liberty compare, LEF
    PASS  handoff-eco2: VIEW CHECKS PASS: SDC of each grade (118mhz 148p5mhz), Liberty, Liberty compare, LEF
    PASS  compare-eco2: LEF COMPARE PASS: build/eco2/handoff/espalier_shp.lef equals build/handoff/espalier_shp.lef byte for byte

It added the rows of the two ECO levels to ``runs/signoff.csv`` (commit
4f78aa3) and left the rows of release 2.0's levels unchanged. It took 130 minutes,
most of it the extra DRC rules of the four levels, two at a time. The ECO
levels ran the kit's extra DRC rules, as in run 017, and passed them. The
release run was started once the ECO levels' rows were committed, while the
recorded run's second pair was still running.

Between 4dc4eb5 and the release commit 4f78aa3 the commits change only
documents, run records, the tools' notes, ``runs/signoff.csv`` and the
``early`` target, which ``make signoff`` does not run (ab20cf2, 22dba31,
1e8bc6b, b111729, d4c2c45, 4f78aa3).

018b: the release run
---------------------

Release 2.1 is commit 4f78aa3. The release run is ``make signoff
SIGNOFF_ARGS="--release -j 7"`` at that commit, in a fresh clone beside the
lock with an empty build folder and an empty HOME. It took 86
minutes, with run 018a's second pair running beside it for its first hour.

The fresh build made release 2.0's final DEF byte for byte, and the ECO's
final DEF equal to the working build's (sha256 1f9fd0ab315bc2f1...)::

    PASS  eco2-start: PASS release 2.0 final DEF: sha256 dd99a24424ba5ae561eb34df894de9a963a2ed7bdbc78cbcff99baa6d193636a
    PASS  eco2-equivalence: ... Verdict: EQUIVALENT (exit 0)
    PASS  floorplan-check-eco2: floorplan check passed: ... 13 used spare gates with 34 pins as reported
    PASS  spare-table-eco2: PASS spare table of release 2.1: 13 used cells as committed
    PASS  mask-list-eco2: metal and via masks that differ: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
    PASS  signoff-eco2: SIGNOFF PASS espalier_shp_eco2: 32 passed; not applicable: rebuilt, levels
    PASS  signoff-eco2-1080p120: SIGNOFF PASS espalier_shp_1080p120_eco2: 32 passed; not applicable: rebuilt, levels
    PASS  signoff: SIGNOFF PASS espalier_shp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  signoff-1080p120: SIGNOFF PASS espalier_shp_1080p120: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  handoff: VIEW CHECKS PASS: SDC of each grade (118mhz 148p5mhz), Liberty, Liberty compare, LEF
    PASS  handoff-eco2: VIEW CHECKS PASS: SDC of each grade (118mhz 148p5mhz), Liberty, Liberty compare, LEF
    PASS  compare-eco2: LEF COMPARE PASS: build/eco2/handoff/espalier_shp.lef equals build/handoff/espalier_shp.lef byte for byte

Every own check of both layouts passed: the scan shift through the eight
chains, the four-state check of the RTL and of the routed netlist, the clock
and slice reports, the floorplan check and the spare-table comparison, each
on release 2.0's layout and on the ECO's. ``lock``, ``frozen``, ``goals``,
``faults`` and ``record`` passed on both ECO levels, and nothing was open in
``tb/pending``. The release bars leave out the kit's extra DRC rules on a
block of over 10,000 cells, as the DRC check notes, so those rules were run
only in runs 017 and 018a.

Figures
-------

=============================  ================  ================  ================  ================
Figure                         2.0, 148.5 MHz    2.1, 148.5 MHz    2.0, 118 MHz      2.1, 118 MHz
=============================  ================  ================  ================  ================
Setup, slow, func              +0.560 ns         +0.560 ns         +1.947 ns         +1.947 ns
Hold, worst                    +0.063 ns         +0.063 ns         +0.063 ns         +0.063 ns
``m_axis_tuser`` setup, slow   +1.618 ns         +0.733 ns         +3.372 ns         +2.487 ns
``m_axis_tlast`` setup, slow   +1.593 ns         +0.755 ns         +3.347 ns         +2.509 ns
``m_axis_tvalid`` setup, slow  +1.557 ns         +1.069 ns         +3.311 ns         +2.823 ns
Power                          84.7 mW           84.6 mW           67.5 mW           67.5 mW
IR drop                        0.133%            0.133%            0.106%            0.106%
Pixel rate                     297.0 Mpixel/s    297.0 Mpixel/s    236.1 Mpixel/s    236.1 Mpixel/s
Latency                        20 cycles         20 cycles         20 cycles         20 cycles
Cells added, removed,          not applicable    0, 0, 0, 0        not applicable    0, 0, 0, 0
resized, moved
Nets rerouted                  not applicable    28                not applicable    28
DRC markers, LVS               0, clean          0, clean          0, clean          0, clean
=============================  ================  ================  ================  ================

The port figures are ``make eco2-ports`` (``ports_compare.txt``), the others
the sign-off command's.

Not run in the release run: the trial integration (``make trial-eco2``),
which was run on the views of the run 016b layout against slack-only
sign-off runs (doc/integration.rst, Release 2.1), and again after run 018a
on the same views against that run's reports of the ECO levels, with
``TRIAL PASS`` at both grades::

    148p5mhz: worst slack (ns) through each group of block pins, trial top / block sign-off (build/signoff/eco2_1080p120)
    group          corner    setup  sign-off     hold  sign-off
    video_out      slow      0.833     0.806    0.491     0.432
    m_axis_tready  slow      0.599     0.562    0.660     0.551
    TRIAL PASS

CI (``.ci/run`` in a fresh clone at 4f78aa3 with an empty HOME, beside the
release run) gave ``11 passed, 0 failed`` in 15 minutes.
