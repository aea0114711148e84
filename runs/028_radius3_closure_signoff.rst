Run 028: the closed derivative's recorded sign-off
==================================================

``make signoff SIGNOFF_ARGS="--record -j 4"`` ran at commit be410bc in a
fresh clone with an empty build folder, from 20:54 to 21:31 (37 minutes). It
built both layouts from the RTL, ran the own checks on each, the sign-off
command on all three levels with the kit's extra DRC rules, and the checks of
both sets of hand-off views. The derivative's final DEF is run 026's
(sha256 257f39681811f2b0...), and release 2.2's is b82bc6f13c4f04c9....

Every level gave SIGNOFF PASS, and every own check passed except one::

    PASS  espalier_shp sign-off: SIGNOFF PASS espalier_shp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  espalier_shp_1080p120 sign-off: SIGNOFF PASS espalier_shp_1080p120: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  espalier_shp handoff: VIEW CHECKS PASS: SDC of each grade (118mhz 148p5mhz), Liberty, Liberty compare, LEF
    PASS  espalier_shp_radius3 clock-report: PASS clk: insertion 2.095 ns, skew 0.220 ns over 7572 sinks, 2492 of them behind 237 clock gates
    PASS  espalier_shp_radius3 floorplan-check: floorplan check passed: utilization 52.02% sized, 54.2% placed, 6 SRAMs, 8467 of 8467 flops on 8 chains, 274 clock gates (236 leaves), 23 output registers, 21 spare groups
    FAIL  espalier_shp_radius3 spare-table, see build/radius3/own_checks/spare-table.log
    PASS  espalier_shp_radius3 sign-off: SIGNOFF PASS espalier_shp_radius3: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  espalier_shp_radius3 handoff: VIEW CHECKS PASS: SDC of each grade (118mhz), Liberty, LEF

The spare table of the derivative in the physical plan was still run 025's.
The spare groups and their places had not moved, but the spare flops' clock
leaves have the new tree's names (``clknet_leaf_61`` became
``clknet_leaf_53``, and so on), which the check compares too. Commit 69bf077
wrote the table from this layout (``make DESIGN=espalier_shp_radius3
spare-table``), and the check then passed on the same build::

    PASS spare table: 21 groups as committed

The scratch check of run 026 had compared a copy of the report that the
copied build folder still held, not one written from the new layout.

Figures of the derivative
-------------------------

=========================================  =====================  =====================
Figure (sign-off ``report.json``)          Run 025c               Run 028
=========================================  =====================  =====================
Setup at slow, typical, fast (ns)          +0.299, +2.588,        +1.015, +2.715,
                                           +3.104                 +3.175
Hold, worst (shift, fast) (ns)             +0.054                 +0.051
Shift setup at slow (ns)                   +2.161                 +2.487
Power at 118 MHz, typical (mW)             68.840                 68.969
Static drop                                0.108%                 0.169% (2.03 mV)
Clock skew, sign-off (ns)                  0.169                  0.220
Die area (um2), goal at most 3,410,000     3,401,325              3,401,325
Cell area (um2)                            897,527                898,106
Cells (synthesis), logic cells             38,223                 38,223, 36,421
DRC markers, main and extra rules          0                      0 (862 rules)
LVS, antennas                              clean                  clean
Mutants, all and control                   30 of 30, 19 of 20     30 of 30, 19 of 20
Coverage, lines and branches               100%, 100%             100%, 100%
Faults caught                              6 of 6                 6 of 6
=========================================  =====================  =====================

The hand-off SDCs gave each worst slack of the derivative's sign-off run
within 0.6 ps (limits 85 ps in the functional mode and 400 ps in shift)::

    mode   corner check   hand-off   sign-off difference   limit
    func   slow   setup     1.0145     1.0149    -0.0004   0.085
    func   fast   hold      0.0818     0.0819    -0.0001   0.085
    shift  fast   hold      0.0509     0.0509     0.0000   0.400

Release 2.2's levels gave the figures of run 020c again (148.5 MHz: +0.229
ns, 66.065 mW; 118 MHz: +1.965 ns, 52.722 mW; hold +0.072 ns). The run wrote
all three levels into ``runs/signoff.csv``. Only the derivative's rows
changed.

The derivative's mutant run leaves the same control survivor, ``step`` held
at 1 in the load of ``u_window.column_max_q``. The equivalence proof of
tests/mutants shows that it differs at the block's ports, in ``m_axis_tdata``
while ``m_axis_tvalid`` is low, which no bench check can judge without a rule
for TDATA between beats (tests/mutants/README.rst).

CI
--

``.ci/run`` in a fresh clone at commit 7e510d0 with an empty HOME, with the
survivor proof and its fault added, counted 19 steps and took 5 minutes::

    CI took 5 minutes
    19 passed, 0 failed
