Run 021: release 2.2
====================

Release 2.2 is commit 1ed3d34. The release run is ``make signoff
SIGNOFF_ARGS="--release -j 7"`` at that commit, in a fresh clone with an
empty build folder and an empty HOME, by the commands of the release notes (doc/release.rst, Release run). It took 42 minutes, with the
flow's power estimate of run 020 running beside it for part of that time::

    PASS  scan-shift: SCAN SHIFT PASS: 8 chains shifted 1007 cycles
    PASS  xcheck: XCHECK PASS
    PASS  xcheck-netlist: XCHECK PASS
    PASS  clock-report: PASS clk: insertion 1.652 ns, skew 0.124 ns over 5990 sinks, 2172 of them behind 193 clock gates
    PASS  slice-report: slices 80, widest band 33.60 um, largest displacement 0.00 um, missing registers 0
    PASS  floorplan-check: floorplan check passed: utilization 51.97% sized, 54.4% placed, 4 SRAMs, 6903 of 6903 flops on 8 chains, 230 clock gates (192 leaves), 23 output registers, 13 spare groups
    PASS  spare-table: PASS spare table: 13 groups as committed
    PASS  signoff: SIGNOFF PASS espalier_shp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  signoff-1080p120: SIGNOFF PASS espalier_shp_1080p120: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  handoff: VIEW CHECKS PASS: SDC of each grade (118mhz 148p5mhz), Liberty, Liberty compare, LEF

Both levels passed at the release bars with nothing open, ``lock``,
``goals`` (``power_mw`` 66.065 of at most 76.1 and 52.722 of at most 60.7)
and ``record`` among the passed checks, and ``faults`` (five of five) at
148.5 MHz. ``tb/pending`` is empty, and there is no ``signoff/pending``. The fresh
build made the final DEF of run 020c byte for byte (sha256
b82bc6f13c4f04c953d244adf57327cb8ed0d0848627462e1c3f709236929a9f), so every
figure of run 020c's table stands for the release. The hand-off views equal
run 020c's but for the date lines of the SPEF files and the time stamps of
the GDS structures.

Between cb35d68, where run 020c recorded, and the release commit 1ed3d34
the commits change only the power breakdown script's cell names, documents,
run records and ``runs/signoff.csv`` (0d6cb91, 04808bb, 1ed3d34), and no
input of a stage that ``make signoff`` builds.

The release bars leave out the kit's extra DRC rules on a block of over
10,000 cells; run 020c ran them on the same layout and passed. The density
rules are not run at either level, since the block carries no metal fill.

The trial integration ran on the release run's own ``build/handoff`` after
the run, at both grades:

``make trial TRIAL_VIEWS=build/handoff`` in the release clone gave ``TRIAL
PASS`` at both grades: no router marker, antenna or overflow, every strap
joined at both ends, and every group of block pins meeting setup and hold at
slow and fast. The worst setup at the top is ``m_axis_tready`` at 148.5 MHz
and slow, +0.335 ns (block sign-off +0.309 ns on that group), and the worst
hold is the APB inputs at fast, +0.141 ns (+0.088 ns). The chip's clock
latency at slow is 1.636 ns for ``clk`` and 1.243 ns for ``pclk``.

CI
--

``.ci/run`` in a fresh clone with an empty HOME gave ``9 passed, 0 failed`` in
10.5 minutes at 04808bb, whose CI inputs equal the release commit's, and
again ``9 passed, 0 failed`` in 10.4 minutes at bdd9351, which adds
only the flow's power estimate script and documents.
