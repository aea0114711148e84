Run 015: release 2.0
====================

015a: the recorded run
----------------------

``make signoff SIGNOFF_ARGS="--record -j 10"`` ran at commit 8d44be6 in a
fresh clone beside the locked files, with an empty build folder (a link to a
new folder under /var/cache) and an empty HOME. Commit 8d44be6 holds the
grown bench of run 013 and the hand-off of both grades of run 014. The whole
target took 105 minutes, the two sign-off runs one after the other::

    PASS  scan-shift: SCAN SHIFT PASS: 8 chains shifted 1007 cycles
    PASS  xcheck: XCHECK PASS
    PASS  xcheck-netlist: XCHECK PASS
    PASS  clock-report: PASS clk: insertion 1.750 ns, skew 0.250 ns over 6006 sinks
    PASS  slice-report: slices 80, widest band 33.60 um, largest displacement 0.00 um, missing registers 0
    PASS  floorplan-check: floorplan check passed: utilization 54.5%, 4 SRAMs, 6907 of 6907 flops on 8 chains, 23 output registers, 17 spare groups
    PASS  spare-table: PASS spare table: 17 groups as committed
    PASS  signoff: SIGNOFF PASS espalier_shp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  signoff-1080p120: SIGNOFF PASS espalier_shp_1080p120: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  handoff: VIEW CHECKS PASS: SDC of each grade (118mhz 148p5mhz), Liberty, Liberty compare, LEF

The recorded figures are those of run 012b to the last printed digit, so
``runs/signoff.csv`` came out of the run unchanged and needed no new commit.
The final DEF is again dd99a24424ba5ae5..., byte for byte.

015b: the release run
---------------------

The release run is ``make signoff SIGNOFF_ARGS="--release -j 8"`` at commit
a338c8b in a fresh clone beside the locked files, with an empty build folder
and an empty HOME. Commit a338c8b is 8d44be6 with the run 013 record's last
paragraph, the tools' notes of the new steps, and the case generator's
early-TUSER report written by one function, which writes every case byte for
byte as before. It started while
015a's second level ran, once the first level had left ``runs/signoff.csv``
unchanged, and took 51 minutes::

    PASS  scan-shift: SCAN SHIFT PASS: 8 chains shifted 1007 cycles
    PASS  xcheck: XCHECK PASS
    PASS  xcheck-netlist: XCHECK PASS
    PASS  clock-report: PASS clk: insertion 1.750 ns, skew 0.250 ns over 6006 sinks
    PASS  slice-report: slices 80, widest band 33.60 um, largest displacement 0.00 um, missing registers 0
    PASS  floorplan-check: floorplan check passed: utilization 54.5%, 4 SRAMs, 6907 of 6907 flops on 8 chains, 23 output registers, 17 spare groups
    PASS  spare-table: PASS spare table: 17 groups as committed
    PASS  signoff: SIGNOFF PASS espalier_shp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  signoff-1080p120: SIGNOFF PASS espalier_shp_1080p120: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  handoff: VIEW CHECKS PASS: SDC of each grade (118mhz 148p5mhz), Liberty, Liberty compare, LEF

Figures of the release run
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 148.5 MHz level
     - 118 MHz level
     - Run 012b
   * - Setup, func slow (ns)
     - +0.560
     - +1.947 (reset recovery)
     - +0.560 / +1.947
   * - Setup, func typical / fast (ns)
     - +1.215 / +1.599
     - +2.951 / +3.335
     - the same
   * - Setup, shift slow (ns)
     - +2.426
     - +2.426
     - +2.426
   * - Hold, worst (ns)
     - +0.063 (shift fast); func fast +0.081
     - +0.063
     - +0.063
   * - Power (mW), IR drop
     - 84.68, 0.133%
     - 67.54, 0.106%
     - 84.68 / 67.54
   * - Pixel rate (Mpixel/s), latency
     - 297.0, 20 cycles
     - 236.1, 20 cycles
     - the same
   * - Die area (um2)
     - 2,527,666
     - 2,527,666
     - 2,527,666
   * - Wire length (um)
     - 2,185,342
     - 2,185,342
     - 2,185,342
   * - Synthesized, logic cells
     - 32,221, 30,818
     - 32,221, 30,818
     - the same
   * - DRC, router, antenna
     - 0, 0, clean
     - 0, 0, clean
     - the same
   * - Mutants, coverage
     - 30/30, 20/20; 100%, 99.4%
     - 30/30, 20/20; 100%, 99.4%
     - 28/30, 19/20; 100%, 99.1%

No figure of the layout moved from run 012b. The layout is the same to the
byte, and the bench changes of run 013 changed no stimulus of the workload
run, which gives the activity for power. Only the mutant score and the
branch coverage moved, with the bench of run 013. 015a's target took longer
than 015b's because the two shared the cores for most of an hour.

Checks
------

Both levels passed ``lock``, ``goals`` (with the die-area goal of the frozen
outline, at most 2,535,000 um2) and ``record`` at the release bars with
``tb/pending`` empty. The 148.5 MHz level also passed ``faults`` (2 of 2).
The own checks passed on the final layout, and the hand-off views of both
grades were written and passed every view check, the SDC check of each grade
against that grade's run of the sign-off command.

Not run in this release run: the trial integration (``make trial``), which
ran on the views of the same layout at both grades in run 014, the fault
demonstrations of the own and view checks (runs 012, 013 and 014), and the
second draw of mutants (run 013).
