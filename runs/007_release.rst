Run 007: release 1.0
====================

The release run is ``make signoff SIGNOFF_ARGS="--release -j 12"`` at commit
7d6ba9b in a fresh clone with an empty build folder (a link
to a new folder under /var/cache) and an empty HOME. It took 23 minutes. The
build gave the same DEF, byte for byte, as run 005d, so every figure of the
README's table holds for it.

The command applied the release bars, with nothing open in
``signoff/pending``, and gave ``SIGNOFF PASS``: 30 passed, with ``record``
comparing 18 figures with run 005d's record within 2%. For a release of over
10,000 cells the command leaves out the DRC deck's extra rules (590 rules);
run 005d ran them on the same layout (862 rules, no marker).

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  bench        16 of 16 items passed, 24 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 76 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 115 s
    PASS  crossings    8 of 8 items passed, 119 s
    PASS  macros       7 of 7 items passed, 126 s
    PASS  parasitics   3 of 3 items passed, 130 s
    PASS  electrical   19 of 19 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  corners      12 of 12 items passed, 136 s
    PASS  slack        36 of 36 items passed, 136 s
    PASS  mutants      2 of 2 items passed, 202 s
    PASS  constrained  19 of 19 items passed, 216 s
    PASS  clocks       16 of 16 items passed, 216 s
    PASS  exceptions   3 of 3 items passed, 217 s
    PASS  sdc          23 of 23 items passed, 217 s
    PASS  gatesim      24 of 24 items passed, 233 s
    PASS  power        4 of 4 items passed, 482 s
    PASS  ir           2 of 2 items passed, 647 s
    PASS  rtl          7 of 7 items passed, 733 s
    PASS  lvs          10 of 10 items passed, 877 s
    PASS  drc          3 of 3 items passed, 1015 s
    PASS  routing      5 of 5 items passed, 1124 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS espalier_shp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed, and the hand-off SDC check agreed with this run
within 1.3 ps:

::

    PASS  scan-shift: SCAN SHIFT PASS: 8 chains shifted 967 cycles
    PASS  xcheck: XCHECK PASS
    PASS  xcheck-netlist: XCHECK PASS
    PASS  clock-report: PASS clk: insertion 1.627 ns, skew 0.319 ns over 5332 sinks
    PASS  slice-report: slices 80, widest band 33.60 um, largest displacement 0.00 um, missing registers 0
    PASS  floorplan-check: floorplan check passed: utilization 54.2%, 4 SRAMs, 6227 of 6227 flops on 8 chains
    PASS  signoff: SIGNOFF PASS espalier_shp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  handoff: LEF CHECK PASS

=========================================  =============  =============
Figure                                     Run 005d       Run 007
=========================================  =============  =============
Setup slack, func slow (ns)                +1.016         +1.016
Hold slack, worst, fast (ns)               +0.113         +0.113
``clk`` insertion / skew, own report (ns)  1.627 / 0.319  1.627 / 0.319
Wire length (um)                           2,042,925      2,042,925
Power (mW)                                 61.14          61.14
DRC rules, markers                         862, 0         590, 0
=========================================  =============  =============

CI (``.ci/run``) on a clean clone of the same commit with an empty HOME
passed all nine targets in 4 minutes.
