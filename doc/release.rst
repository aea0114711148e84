Release notes
=============

Each release is named by its commit and is rebuilt from it with
``make signoff``, which builds the release's layout from its RTL, runs the
project's own checks and the sign-off command on each of its levels, and
writes its hand-off views.

Release run
-----------

A release run starts from a fresh clone checked out at the release commit.
``build`` is made a link to an empty folder on a disk with room for the whole
build, and HOME is an empty folder, so that nothing from an earlier build or
session is read. The trial integration follows ``make signoff`` in the same
build, from the hand-off folders it wrote. For release 3.1 the commands
are::

    git clone <repository> espalier_shp
    cd espalier_shp
    git checkout <release commit>
    ln -s <empty folder> build
    export HOME=$(mktemp -d)
    make signoff SIGNOFF_ARGS="--release -j 4"
    make trial
    make DESIGN=espalier_shp_radius3 trial

For release 3.0 they were the same at commit 1723353. For release 2.2 they
were the first six lines, at commit 1ed3d34 and with ``-j 7``, followed by
``make trial``.

Release 3.1
-----------

Release 3.1 keeps release 3.0's three levels, netlists and layouts, which it
rebuilds byte for byte: the RADIUS 2 netlist (sha256 7877fd3e...) and final
DEF (b82bc6f13c4f04c9...), and the derivative's netlist (506991d4...) and
final DEF (257f39681811f2b0...).

Contents
~~~~~~~~

* The line buffer's assertion ``capture_after_read`` is one-sided: a capture
  must come exactly two edges after a read, with no read between. The
  two-sided form failed after an ``rst_n`` pulse in test mode, which clears a
  pending capture while ``$past`` still holds the read from before it.
* The bench case ``reset_pulses`` plays ``rst_n`` pulses over no ``clk``
  edge and over exactly one, with ``test_mode`` high from power-up, at every
  phase of the word slot with frames streaming. It runs after ``reset`` in
  one bench run, so each level keeps twelve runs.
* The comments on the SRAM read's two-cycle path and the specification,
  interface description and integration notes state true reasons and the
  figures that were missing (Line buffers, Configuration and commit, Status,
  Resets, and Resets and test mode).
* The files of the ECO releases 1.1 and 2.1 are back in ``eco/``, outside the
  build and CI (eco/README.rst).

Sign-off
~~~~~~~~

Record run 030 is ``make signoff SIGNOFF_ARGS="--record -j 4"`` at commit
2d10bc4 in a fresh clone, with the kit's extra DRC rules
(runs/030_reset_pulses_signoff.rst). All three levels gave ``SIGNOFF
PASS``, every own check and every check of both sets of hand-off views
passed, and the run rebuilt release 3.0's netlists and final DEFs byte for
byte. Release 3.1 is commit a5e90fa. The release run 031 is the commands
above at that commit. All three levels gave ``SIGNOFF PASS`` at the release
bars with nothing open, every own check and every check of both sets of
hand-off views passed, both trials passed with release 3.0's figures, and
the netlists and final DEFs were release 3.0's byte for byte
(runs/031_release_3_1.rst).

Release 3.0
-----------

Release 3.0 adds the level ``espalier_shp_radius3``, the design at
``RADIUS`` = 3 with six SRAMs on a layout of its own at 118 MHz
(specification, Derivative at RADIUS 3), beside release 2.2's two levels
``espalier_shp`` and ``espalier_shp_1080p120``. Their layout is release
2.2's, which the release commit rebuilds byte for byte (final DEF sha256
b82bc6f13c4f04c9...), with its hand-off views.

Contents
~~~~~~~~

* The wrapper ``rtl/espalier_shp_radius3.sv``, which sets ``RADIUS`` to 3 on
  the core instance ``u_core``. ``ID`` reads 0x5348_5003, and the latency is
  21 cycles. The core is release 2.2's RTL, frozen since commit 170a100, and
  ``rtl/`` last changed in commit 9288be6.
* The derivative's cases (``tests/cases/radius3``), its design description
  and its sign-off configuration with six faults.
* Its layout from the same scripts: two SRAM columns with a back-to-back pair,
  the window stack in the east column's channel, a clock trunk that rises
  under the middle of the east column, straps without rail vias over the
  window stack's west bands, clock nets above Metal2 and power recovery to
  1.0 ns of setup (physical plan, Derivative at RADIUS 3). The global route
  leaves no overflow.
* Its hand-off views in ``build/radius3/handoff`` with their checks, and its
  trial integration at 118 MHz (integration notes, Derivative at RADIUS 3).
* Proofs of the mutant survivors (``make survivors``, tests/mutants).

Sign-off
~~~~~~~~

Record run 028 is ``make signoff SIGNOFF_ARGS="--record -j 4"`` at commit
be410bc in a fresh clone, with the kit's extra DRC rules. All three levels
gave ``SIGNOFF PASS``, and every own check and view check passed but the
derivative's spare table, which was stale and passed once commit 69bf077
wrote it again (runs/028_radius3_closure_signoff.rst). Release 3.0 is commit
1723353. The release run 029 is the commands above at that commit. All
three levels gave ``SIGNOFF PASS`` at the release bars with nothing open,
every own check and every check of both sets of hand-off views passed, and
both trials passed. It rebuilt release 2.2's netlist and final DEF and run
028's derivative DEF byte for byte (runs/029_release_3_0.rst).

Release 2.2
-----------

Release 2.2 keeps release 2.1's function bit for bit and builds a new layout
for less power, at most 76.1 mW at 148.5 MHz and 60.7 mW at 118 MHz (goal
``power_mw`` of both grades), with every other target as before. Release
2.1's changes of function moved from the patches in ``eco/`` into ``rtl/``,
the bench and the case generator, whose cases equal the released ones byte
for byte. The ECO levels, their patches and their stages left the head and
build from commit 4f78aa3, as release 2.0 builds from a338c8b. ``REVISION``
still reads 1, since software sees the same function.

Contents
~~~~~~~~

* The rotating line buffer: each new line is written only into the SRAM that
  holds the oldest line, and a rotation select puts the words back in line
  order before the held words (specification, Line buffers).
* 192 leaf clock gates of at most eight registers on the line buffer's word
  banks and the output FIFO's entries, with ``scan_en`` as their test enable
  (specification, Clock gates).
* A new outline at 52% from the smaller netlist, 1990.56 x 1254.96 um, pins
  on the same edges in the same order, slices derived again for the rotation
  select, and a clock tree with the gates as leaf drivers and smaller
  buffers; cells on paths with slack sized down after the tree and after
  routing (physical plan).
* The hand-off views of both grades in ``build/handoff``, as for release 2.0,
  with a new abstract and a full mask set (integration notes, Release 2.2).

Sign-off
~~~~~~~~

Record run 020c is ``make signoff SIGNOFF_ARGS="--record -j 7"`` at commit
cb35d68 in the working build, with the kit's extra DRC rules. Both levels gave
``SIGNOFF PASS``, at 66.07 mW and 52.72 mW, and every own check and every
check of the hand-off views passed (runs/020_release_2_2_layout.rst). Release
2.2 is commit 1ed3d34. The release run 021 is ``make signoff
SIGNOFF_ARGS="--release -j 7"`` at that commit, in a fresh clone with an
empty build folder and an empty HOME. Both levels gave ``SIGNOFF PASS`` at
the release bars with nothing open, and every own check and every check of
the hand-off views passed. It rebuilt run 020c's final DEF byte for byte. The
trial integration on its views passed at both grades
(runs/021_release_2_2.rst).

The RTL of release 2.2 is frozen at commit 1e411c8, the rotating line buffer
and the clock gates. Run 020b's layout of it met the power goals at both
grades with positive slack at 6.734 ns, and no commit between it and the
release commit changes ``rtl/``.

Release 2.1
-----------

Release 2.1 is release 2.0 with two changes of function, made on release
2.0's routed layout by the metal and via layers alone (specification,
Release 2.1):

* ``m_axis_tuser`` and ``m_axis_tlast`` are low in every cycle in which
  ``m_axis_tvalid`` is low. Release 2.0 left them meaningless then.
* ``REVISION`` at 0x028 is a read-only register that reads 1. Earlier
  releases answer 0x028 with PSLVERR and zero. ID keeps its value.

Contents
~~~~~~~~

* Release 2.0's RTL, bench, cases, flow, constraints and ``make`` targets as
  they stand at commit a338c8b, so that ``make`` rebuilds release 2.0's final
  DEF byte for byte (sha256 dd99a24424ba5ae5..., checked by ``make
  eco2-start-check`` before the ECO reads it).
* The change as patches in ``eco/`` against the RTL (``rtl.patch``), the
  bench (``tb.patch``) and the case generator (``cases.patch``), which ``make
  eco-source`` applies to a copy of the tree in ``build/eco2/src``. That copy
  is synthesized as the ECO levels' equivalence reference.
* The ECO stages ``flow/eco2_*`` (``make eco2``), which wire 13 spare cells
  of groups 1, 8 and 13, route the 28 nets they touch again, and write the
  layout of release 2.1 into ``build/eco2/layout`` with a report of the
  spares used (doc/physical.rst, Release 2.1 ECO; runs/016).
* The two sign-off levels ``espalier_shp_eco2`` (118 MHz) and
  ``espalier_shp_1080p120_eco2`` (148.5 MHz), with their grades' limits, a
  ``[frozen]`` table whose start is release 2.0's final DEF and which keeps
  ports, pins, pin order, outline, placement, base layers and the clock tree,
  and goals of no cell added, removed, resized or moved and at most 30 nets
  rerouted.
* The hand-off views of both grades in ``build/eco2/handoff``, with the LEF
  equal to release 2.0's and the masks to remake listed (doc/integration.rst,
  Release 2.1).

Sign-off
~~~~~~~~

Record run 018a is ``make signoff SIGNOFF_ARGS="--record -j 7"`` at commit
4dc4eb5 in the working build. Release 2.1 is commit 4f78aa3. The
release run 018b is ``make signoff SIGNOFF_ARGS="--release -j 7"`` at the
release commit, in a fresh clone with an empty build folder and an empty
HOME. All four levels gave ``SIGNOFF PASS`` at the release bars with nothing open, and every own check and every check of the hand-off views of both releases passed. The release run built release 2.0's final DEF byte for byte and the same ECO layout as the recorded run. The record is runs/018_release_2_1.rst.

Release 2.0
-----------

Release 2.0 is a speed grade of release 1.1 for 1080p at 120 Hz: the frame of
2200 by 1125 pixels at 120 Hz is 297 Mpixel/s, which is 148.5 MHz (6.734 ns)
at two pixels per clock. Its function, register map and pass-through mode
are release 1.1's, bit for bit. It is a new base-layer release: the RTL
changes where its timing needs it (specification, Speed grades), and the
block is built once through the whole flow at 6.734 ns. That one layout is
signed off at both grades, as the levels ``espalier_shp`` (118 MHz) and
``espalier_shp_1080p120`` (148.5 MHz).

Contents
~~~~~~~~

* The RTL frozen at commit 1f1aaff, with the SRAM read captured two edges
  after it, the direction stage and the restructured paths of the timing map
  (runs/010, runs/012). The latency is 20 cycles.
* The testbench of release 1.1 with additions only (runs/013): TUSER and
  TLAST low from ``rst_n`` to the first output beat, ``presetn`` in the
  access phase of staged writes, random ratio tables with wide differences,
  ``presetn`` against a synchronized ``BYPASS`` commit with the outcomes that
  the interface description allows, and swept TUSER_EARLY reports.
* The layout of run 012b, with 17 groups of spare cells for a later
  metal-only change (doc/physical.rst, Spare cells).
* The hand-off views that ``make signoff`` writes into ``build/handoff/``
  with their checksums: GDS, the LEF abstract, the routed scan netlist, SPEF
  at slow, typical and fast, a functional SDC for each grade at slow and
  fast, one pair of functional Liberty models that serves both grades, and
  the shift SDCs and models (doc/integration.rst, Release 2.0; runs/014).

The ECO level of release 1.1, its patches and its stages left the head when
release 1.1's RTL, model and case generator were folded into the tree. They
build from commit e00533d.

Sign-off
~~~~~~~~

Record run 015a is ``make signoff SIGNOFF_ARGS="--record -j 10"`` at commit
8d44be6 in a fresh clone with an empty build folder and an empty HOME. It
recorded ``runs/signoff.csv``, which came out unchanged. Release 2.0 is
commit a338c8b. The release run 015b is ``make signoff
SIGNOFF_ARGS="--release -j 8"`` at the release commit a338c8b, also in a fresh
clone. Both levels gave ``SIGNOFF PASS`` at the release bars with nothing
open, ``lock``, ``goals``, ``record`` and (at 148.5 MHz) ``faults`` among the
passed checks, and every own check and every check of the hand-off views of
both grades passed. Both runs built the final DEF of run 012b byte for byte,
and the recorded figures were unchanged. The figures are in the README's table
of targets, and the record is runs/015_release_2_0.rst.

Release 1.1
-----------

Release 1.1 adds a pass-through mode. ``MODE`` at 0x024, bit 0 ``BYPASS``,
is staged and committed like the other staged registers and resets with
``presetn``. A frame that takes a commit with ``BYPASS`` at 1 leaves the
block unchanged, at the same latency, rate, TUSER and TLAST. ``STATUS`` bit 6
``BYPASS_ACTIVE`` reads the mode in use (doc/specification.rst, Pass-through
mode, and doc/interface.rst). Software written for release 1.0 never writes
``MODE`` and gets the output of release 1.0, bit for bit.

The change was made as an ECO on the final routed database of release 1.0,
as the design review of the ECO plan fixed it (doc/design_review.rst, cases
16 to 20). At that commit the RTL, testbench and model changes are patches in ``eco/``,
applied by ``make`` to a copy of the locked tree. The ECO stages
(``flow/eco1_*.tcl``) add 35 cells to the 1.0 layout and move none, reroute
89 nets, and write the layout of release 1.1 into ``build/eco1/layout``. The
sign-off level ``espalier_shp_eco1`` has the limits of ``espalier_shp``, a
``[frozen]`` table whose start is release 1.0's final DEF, and the ECO's own
goals (runs/008_eco_bypass.rst).

Release 1.0 has no spare cells, so no metal-only ECO was possible: the base
layers change at the sites of the new cells (doc/integration.rst, Release
1.1). The abstract is equal to release 1.0's, and the timing models keep
their pins and arcs, with the values that the integration notes give.

Release 1.1 is commit e00533d. Its release run,
``make signoff SIGNOFF_ARGS="--release -j 12"`` at that commit in a fresh
clone with an empty build folder and an empty HOME (runs/009), built release
1.0 and then the ECO, and gave ``SIGNOFF PASS`` at the release bars on both
levels with nothing open, and every own check passed. Its figures are in the
README's table of targets.

Release 1.0
-----------

Release 1.0 of espalier_shp is the block at ``RADIUS`` = 2 as closed in run
005d (runs/005_closure_signoff.rst), commit 7d6ba9b. It builds from its own
checkout with ``make signoff``, which synthesizes the RTL, builds the layout,
runs the project's own checks on it and the sign-off command, writes the
hand-off views and checks them, and fails if any of these fails.

Contents
~~~~~~~~

* The RTL (``rtl/``), the reference model (``model/``), the testbench and its
  generated cases (``tb/``, ``tests/``).
* The constraints by mode (``constraints/``) and the layout flow (``flow/``),
  with the bit-slice placement step ``flow/slices.tcl``.
* The hand-off views that ``make signoff`` writes into ``build/handoff/``
  with their checksums: GDS, the LEF abstract with open supply straps on
  TopMetal2, the routed scan netlist, SPEF at slow, typical and fast, and an
  SDC and a Liberty model for each of ``func`` and ``shift`` at slow and fast
  (doc/integration.rst, Hand-off views).
* The specification, interface description, physical plan, integration
  notes and design review (``doc/``), and the run records (``runs/``).

Changes since the layout of run 004
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The width index spans the whole ratio table at ``RADIUS`` = 2 (design
  review C1), a pixel-domain reset frames nothing until software commits,
  with ``STATUS.NO_CONFIG`` (C2), and a same-width frame's first beat waits
  for at most one flush line (C3).
* 1.5 nF of decap cells, an ECO repair round in each mode on the routed
  wires, a four-stage clock trunk, clock gates fed from the trunk stage of
  least skew, and the core held to the outline frozen with the RTL.
* Per-mode, per-corner SDC and Liberty views, an abstract that the chip can
  join at the straps, and the checks of these views.

Sign-off
~~~~~~~~

Run 005d is ``make signoff SIGNOFF_ARGS=--record`` at commit 4959340 in a
fresh clone with an empty build folder and an empty HOME. The command gave
``SIGNOFF PASS`` and every own check passed. The release run is
``make signoff SIGNOFF_ARGS=--release`` at commit 7d6ba9b, also in a fresh
clone (runs/007_release.rst). It gave ``SIGNOFF PASS`` at the
release bars with nothing open, built the same DEF as run 005d, and passed
every own check. The figures are in the README's
table of targets.

Known limits
~~~~~~~~~~~~

The known limits are those listed in the README: the IR drop with ideal
supplies at the block's pins and no dynamic droop analysis, the sharpening
anchored at the nearest sample, the compare points of the ``rtl`` check that
rest on random cycles, the surviving mutants argued in runs/005, and the
flow's timing view, which differs from the sign-off's by the Liberty copy and
the extraction.
