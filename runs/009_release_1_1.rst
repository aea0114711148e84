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
