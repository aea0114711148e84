Run 009: release 1.1
====================

009a: the recorded run
----------------------

``make signoff SIGNOFF_ARGS="--record -j 6"`` ran at commit 783d5d9 in a
fresh clone with an empty build folder (a link to a new folder under
/var/cache) and an empty HOME. That commit's recipe ran the two levels'
sign-off commands side by side, and the whole target took 84 minutes. Both
levels gave ``SIGNOFF PASS``, and every own check and hand-off step passed::

    PASS  signoff: SIGNOFF PASS espalier_shp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  signoff-eco1: SIGNOFF PASS espalier_shp_eco1: 30 passed; not applicable: lock, rebuilt, levels, record
    PASS  handoff: LEF CHECK PASS
    PASS  lef-compare: LEF COMPARE PASS: build/eco1/handoff/espalier_shp.lef equals build/handoff/espalier_shp.lef

The run added the rows of ``espalier_shp_eco1`` to ``runs/signoff.csv`` and
left those of ``espalier_shp`` as run 005d wrote them. The clone lay outside
the folder that holds the locked files, so ``lock`` had nothing to compare
there; ``signoff lock`` passes in the working tree. The final DEF of release
1.0 (sha256 f1dfa29b…7923) and of the ECO (c29e29ea…5566) are those of runs
005d and 008d, byte for byte.

Side by side, the two runs shared the cores with each other's mutants, LVS
and DRC, so the recipe now runs them one after the other.

009b: the release run
---------------------

The release run is ``make signoff SIGNOFF_ARGS="--release -j 12"`` at commit
e00533d in a fresh clone beside the locked files, with an empty build folder
(a link to a new folder under /var/cache) and an empty HOME. It took 60
minutes. Both levels gave ``SIGNOFF PASS`` at the release bars, with nothing
open, ``lock`` and ``record`` among the passed checks, and every own check
and hand-off step passed::

    PASS  signoff: SIGNOFF PASS espalier_shp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  signoff-eco1: SIGNOFF PASS espalier_shp_eco1: 32 passed; not applicable: rebuilt, levels
    PASS  equivalence-eco1: Verdict: EQUIVALENT (exit 0)
    PASS  scan-shift-eco1: SCAN SHIFT PASS: 8 chains shifted 970 cycles
    PASS  clock-report-eco1: PASS clk: insertion 1.627 ns, skew 0.318 ns over 5335 sinks
    PASS  slice-report-eco1: slices 80, widest band 33.60 um, largest displacement 0.00 um, missing registers 0
    PASS  floorplan-check-eco1: floorplan check passed: utilization 54.2%, 4 SRAMs, 6233 of 6233 flops on 8 chains
    PASS  lef-compare: LEF COMPARE PASS: build/eco1/handoff/espalier_shp.lef equals build/handoff/espalier_shp.lef

The ECO level's figures equal run 008d's (setup +1.0155 ns, hold +0.12297 ns,
61.18 mW, wire 2,051,302 um), and release 1.0's equal run 005d's. The final
DEF of release 1.0 is again f1dfa29b…7923 and the ECO's c29e29ea…5566.

Not run in this release run: the trial integrations (``make trial``,
``make trial-eco1``), which ran on the views of the same layouts
(doc/integration.rst, Release 1.1).
