Run 005: closure on the updated limits
======================================

The locked limits now plan 32,000 cells and bound the die area at
2,450,000 um2. The review's findings were fixed before this run: the packed
sideband pipelines and the width index shift of 6 (design review C1), the
pixel-domain reset rule with ``STATUS.NO_CONFIG`` (C2), the flush acceptance
(C3), decap cells before detailed routing, the abstract with open supply
straps (C4), and ``make signoff`` running the project's own checks beside the
command. Each run below is ``make signoff`` in a fresh clone with an empty
build folder (a link to a new folder under /var/cache) and an empty HOME.

Run 005a
--------

Commit e2ad49e, ``make signoff SIGNOFF_ARGS="--record -j 10"``, 49 minutes.
The command gave ``SIGNOFF PASS`` (29 passed; frozen, rebuilt, levels, faults
and record not applicable), but the run was not accepted, for three reasons:

* The project's floorplan and scan check failed on the final DEF: 1,869 flops
  on no chain, and chains 4, 6 and 7 not reaching their outputs. Hold repair
  had put sg13g2_dlygate4sd* cells on the shift paths of those chains, and
  the check's chain walk passed only buffers and inverters. The scan shift
  simulation of the same netlist passed all eight chains, so the chains were
  whole. Fixed in the check (33b7169); on the 005a DEF it then gives 6,227 of
  6,227 flops on 8 chains.
* Hold fell to +0.023 ns (func, fast) and +0.016 ns (shift, fast), below run
  004's +0.038 ns. The ECO stage timed only the functional SDC and repaired
  only below 0.01 ns, and the shift mode's hold had last been repaired on
  placement estimates. The flow also times with the kit's Liberty and its own
  extraction, which read the fast hold 8 to 15 ps above sign-off's. Fixed by
  an ECO round on the routed wires in each mode, repairing hold below
  0.07 ns to 0.08 ns (be1a87c).
* The ``clk`` insertion delay rose to 1.771 ns, above run 004's 1.684 ns. The
  whole tree below the tap arrived about 70 ps later (median 1.705 against
  1.635 ns), with heavier upper levels (the second level drove 0.277 pF
  against 0.179 pF) after the RTL changes moved the placement. Two settings
  of the tree builder were tried at the tree stage: a lower load share for
  new cells changed nothing, and buffers every 200 um made the tree 0.5 ns
  later. The trunk above the tap was the part to cut: a stage there costs
  about 0.12 ns, nearly all of it the buffer's own delay, so the trunk now
  has four buffers at most 650 um apart in place of six at 350 um
  (6235650). The insertion is then 1.547 ns.

::

    FAIL  floorplan-check, see build/own_checks/floorplan-check.log
    PASS  signoff: SIGNOFF PASS espalier_shp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup/func/slow_1p08V_125C   0.88211 ns, u_stream_in.sobel_up_q to u_window.sector_odd_q[3]
    hold/func/fast_1p32V_m40C    0.023486 ns, u_stream_in.ahead_q[4] to SRAM 2 A_ADDR[4]
    hold/shift/fast_1p32V_m40C   0.015607 ns, scan_in[5] to u_linebuf.read_word_q[172] SCD
    clk: insertion 1.771 ns, skew 0.327 ns over 5332 sinks

Run 005b
--------

Commit 48da528 carried the two fixes above. ``make signoff`` was started twice
in fresh clones, once with ``--record`` and once with ``--release``. The
release run gave ``SIGNOFF PASS`` (30 passed; record compared within 2% of
run 005a's figures), and every own check passed: ``clk`` insertion
1.547 ns and skew 0.319 ns, setup +0.976 ns at slow, hold +0.118 ns at fast in
both modes, 132 hold buffers from the two ECO rounds. The hand-off SDC check
agreed with sign-off within 0.5 ps, and the trial integration passed.

Its die was 1968.96 x 1239.84 um, one site narrower than run 004's: the
floorplan still sized the core from the netlist's area, so the RTL changes
after the freeze moved the east and south pins by 0.48 um. The outline is
fixed with the RTL freeze, so the floorplan now takes the core of the frozen
outline (1949.28 x 1217.16 um) and stops if the netlist no longer fills it to
about 52% (262146b; the closure netlist fills 52.0%). The recording run was
stopped, since its layout was to change.

Run 005c
--------

Commit 262146b, the frozen outline. Every own check passed, but the clock
report gave a skew of 0.430 ns over the ``clk`` sinks, against 0.335 ns in
run 004: the latest sinks were the remap table's registers behind its clock
gate (1.651 ns), whose tree the builder does not balance against the tap's.
That tree's own latency was 1.018 to 1.080 ns here and 0.834 to 0.904 ns in
run 005b, for the same netlist in another placement. The gate's feed buffer,
fixed two trunk stages ahead of the tap, could not follow. The tree stage now
measures, after building the trees, the skew over the tap tree's sinks and
the gate's for each trunk stage as the feed, and hangs the feed buffer on the
stage with the least (4959340). Here that is one stage earlier, which gives
1.627 ns of insertion and 0.319 ns of skew. Both runs of 005c were stopped.

Run 005d
--------

Commit 4959340. ``make signoff SIGNOFF_ARGS="--record -j 8"`` and
``make signoff SIGNOFF_ARGS="--release -j 6"`` ran side by side, each in a
fresh clone, and built byte-identical DEFs (the same as the trial build of
the tree change). The recording run gave ``SIGNOFF PASS`` in 53 minutes (29
passed; frozen, rebuilt, levels, faults and record not applicable), with the
DRC deck's extra rules (862 rules, no marker). The release run passed every
check but ``record``, which compared its wire length (2,042,925 um) with run
005a's 2,131,146 um, since the frozen outline had changed the placement; the
release is therefore run again on this run's record (runs/007). Every own
check passed in both runs:

::

    PASS  scan-shift: SCAN SHIFT PASS: 8 chains shifted 967 cycles
    PASS  xcheck: XCHECK PASS
    PASS  xcheck-netlist: XCHECK PASS
    PASS  clock-report: PASS clk: insertion 1.627 ns, skew 0.319 ns over 5332 sinks
    PASS  slice-report: slices 80, widest band 33.60 um, largest displacement 0.00 um, missing registers 0
    PASS  floorplan-check: floorplan check passed: utilization 54.2%, 4 SRAMs, 6227 of 6227 flops on 8 chains
    PASS  handoff: LEF CHECK PASS

Lines of the command's report, recording run:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  bench        16 of 16 items passed, 29 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 98 s
    PASS  placement    3 of 3 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 137 s
    PASS  electrical   19 of 19 items passed, 138 s
    PASS  crossings    8 of 8 items passed, 143 s
    PASS  corners      12 of 12 items passed, 145 s
    PASS  slack        36 of 36 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  antenna      1 of 1 items passed, 169 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  macros       7 of 7 items passed, 235 s
    PASS  constrained  19 of 19 items passed, 304 s
    PASS  clocks       16 of 16 items passed, 304 s
    PASS  exceptions   3 of 3 items passed, 305 s
    PASS  sdc          23 of 23 items passed, 306 s
    PASS  gatesim      24 of 24 items passed, 522 s
    PASS  power        4 of 4 items passed, 525 s
    PASS  ir           2 of 2 items passed, 803 s
    PASS  lvs          10 of 10 items passed, 1140 s
    PASS  routing      5 of 5 items passed, 1344 s
    PASS  mutants      2 of 2 items passed, 1395 s
    PASS  rtl          7 of 7 items passed, 1416 s
    PASS  drc          3 of 3 items passed, 2955 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS espalier_shp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths, from the slack check:

::

    setup/func/slow_1p08V_125C    1.0155 ns, u_window.window_q[230] to u_window.sector_odd_q[3]
    hold/func/fast_1p32V_m40C     0.11287 ns, pwrite to u_regfile.write_accepted
    setup/shift/slow_1p08V_125C   4.6482 ns, u_regfile.staged_edge_threshold[1] to u_tracer.bypass_q[0]
    hold/shift/fast_1p32V_m40C    0.11287 ns, pwrite to u_regfile.write_accepted
    pclk setup, slow              6.008 ns, paddr[5] to u_regfile.prdata[9] (path group pclk)
    pclk hold, fast               0.113 ns, pwrite to u_regfile.write_accepted (path group pclk)

The functional ECO round found hold at +0.067 ns in the flow's view and
added 94 hold buffers, and the shift round found +0.059 ns and added 18; both
left +0.110 ns. The route stage placed 39,976 sg13g2_decap_8 and 4,516
sg13g2_decap_4 cells (1.5 nF, 540,503 um2).

Before and after
----------------

==========================================  ======================  ======================
Figure                                      Run 004                 Run 005d
==========================================  ======================  ======================
Setup slack, func slow / typ / fast (ns)    +0.878 / 2.342 / 2.929  +1.016 / 2.198 / 2.838
Setup slack, shift slow (ns)                +4.325                  +4.648
Hold slack, func fast / typ / slow (ns)     +0.055 / 0.152 / 0.287  +0.113 / 0.215 / 0.368
Hold slack, shift fast / typ / slow (ns)    +0.038 / 0.096 / 0.190  +0.113 / 0.215 / 0.368
``pclk`` setup at slow / hold at fast (ns)  +6.445 / +0.083         +6.008 / +0.113
``clk`` insertion / skew, own report (ns)   1.684 / 0.335           1.627 / 0.319
``clk`` latest / spread, hand-off SPEF      1.765 / 0.338           1.736 / 0.355
Static IR drop, VDD / VSS                   0.122% / 0.088%         0.121% / 0.093%
Power, of it leakage (mW)                   61.22, 0.010            61.14, 0.043
Decap cells                                 none                    44,492, 1.5 nF
Synthesized cells, logic cells              31,795, 30,221          31,774, 30,208
Registers                                   6,224                   6,227
Die (um)                                    1969.44 x 1239.84       1969.44 x 1239.84
Utilization, floorplan / routed             52.1% / 54.2%           52.0% / 54.2%
Placed cells, cell area (um2)               37,306, 685,010         37,477, 685,520
Wire length (um), vias                      2,067,733, 295,277      2,042,925, 295,673
Router, antenna, DRC markers                0, 0, 0                 0, 0, 0
LVS                                         clean                   clean
Slices                                      80, 33.60 um, 0 moved   80, 33.60 um, 0 moved
Coverage, lines / branches                  99.8% / 98.7%           100% / 99.0%
Mutants, all / control                      28 of 30, 19 of 20      28 of 30, 19 of 20
``rtl`` points on random cycles             203 of 19,926           204 of 19,935
==========================================  ======================  ======================

The ``clk`` figures of the own report use the router's extraction at the slow
corner. The hand-off row measures the same sinks from the hand-off netlist
and the slow SPEF, with the sign-off's capacitance scaling
(``flow/trial/clock_insertion.tcl``); by that measure the spread is 17 ps
wider than run 004's.

Findings of the review of what landed
-------------------------------------

1. ``[[retimed]]``: the sideband arrays are packed descending vectors
   (737507c), ``make equivalence`` proves the netlist, and the entry is gone.
   The ``rtl`` check pairs every one of them by name. 204 compare points of
   the arithmetic datapath (centroid, moments, products, window edge and
   sector registers) still rest on 20,000 random cycles, which the check
   allows and the README lists.
2. Mutants: see below. Two survivors are killed by new tests, and the rest
   have their arguments.
3. Decap: 1.5 nF of sg13g2_decap_8 and _4 before detailed routing, fill after.
   On the run 004 netlist they cost 33 uW of leakage and nothing in timing,
   routing or DRC (862 rules, 0 markers); the figures of this run are above.
4. ``make signoff`` runs the command and the own checks, prints a line for
   each and fails when any fails (run 005a failed on the floorplan check).
5. README: the APB clock row gives the worst ``pclk`` setup and hold with the
   check and path group that reported them, and every figure names its run.

What was not checked
--------------------

* The DRC of the recording run includes the kit's extra rules; the release
  run's DRC left them out (590 rules), as the command does for a release of
  over 10,000 cells.
* Dynamic voltage droop, which the decap cells are for, is not analysed.
* The IR drop takes the block's TopMetal2 pins as ideal supplies.

Mutant survivors
----------------

Both draws were run on the closure RTL with the new tests
(``signoff run ... --only design,bench,coverage,mutants``, default draw and
``--seed 2``): 28 of 30 over all modules and 19 of 20 in control logic in
each. Of the second draw, two survivors of the landed RTL are now caught: the
held TUSER_EARLY bit of ``cfg_bridge`` (``test=errors`` raises one event at
six ``pclk`` phases and reads the flag clear afterwards), and
``u_rst_sync.first_stage`` without reset (``test=reset`` checks that
``s_axis_tready`` rises exactly at the sixth edge after the release). Each
remaining survivor was also run with a trace of every output port at every
``clk`` edge in all twelve runs and compared with the run without it. That
supports the arguments below, and is not a proof.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Draw, No.
     - Mutant
     - Why no input of the ports shows it
   * - default 4
     - regfile.sv:106, bit 0 of the STATUS address constant inverted in the
       read decode
     - The compare is one term of an OR that only forces bit 10 of the read
       value to 0 in a priority chain. At 0x008 bit 10 falls through to the
       RATIO term, which is 0 there, and at 0x00C the FRAME_COUNT select sits
       ahead of the OR. PRDATA is the same for every address and state.
   * - default 26
     - stream_in.sv:286, ``line_wrap_beat_q`` never reset
     - Its only reader is the ``ahead_q`` update in a step at phase 2. After
       ``rst_n`` the first step is a frame start in phase 0, which loads it,
       so it is loaded before it is read (also with NO_CONFIG, where discards
       make no step).
   * - default 103, seed 2 92
     - window.sv:188 and :180, ``step`` stuck at 1 for ``edge_odd_q`` and
       ``eol_q``
     - The registers load every cycle instead of at steps. A slot is valid in
       the tracer only in the cycle after a step, when both versions hold the
       value loaded at the step. The other values reach only
       ``m_axis_tdata`` and ``m_axis_tlast`` while ``m_axis_tvalid`` is low,
       which AXI4-Stream leaves open.
   * - seed 2 10
     - recon.sv:33, ``eol_q`` never reset
     - The three-stage shift register is flushed by reset zeros from the
       remap unit within three edges, and nothing valid reaches the output
       for 19 cycles, so the stale bits reach ``m_axis_tlast`` only while
       ``m_axis_tvalid`` is low.
   * - seed 2 19
     - tracer.sv:229, sample column compare stuck at 1 in the pick for
       d = +2 in row 3
     - No sector places sample +2 at (1, 0) except through the border clamp.
       At the bottom border the clamp folds sample +2 onto +1, and at the
       side borders sample +1 onto the pixel; in both cases the difference
       that the pick feeds is not kept, the centre is at most 1, and the
       reconstruction does not read that sample.

The saturation of the width index to 63 cannot change the output at
RADIUS 2: a saturated index needs a variance of 8 doubled units on a diagonal,
which only a profile centred on the pixel reaches, and such a pixel keeps its
value whatever the ratio (checked over every kept profile with outer
differences 1 to 1022 and inner ones 1 to 3). A tracer that saturates to 62
passes every run, so a mutant there would survive. Entry 63 is read with
effect by pixels whose index is exactly 63, which ``test=sectors`` requires.
