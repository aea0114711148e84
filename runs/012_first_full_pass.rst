Run 012: first full pass of release 2.0
=======================================

The RTL of release 2.0 (commit 1f1aaff) was taken through the whole flow at
6.734 ns, and the routed layout through the sign-off command on both levels
and through the project's own checks. Run 012a is the working build of the
tree at commit a22535d. Run 012b is ``make signoff SIGNOFF_ARGS="--record
-j 6"`` in a fresh clone at commit 165b94f, whose build inputs are the same,
with an empty build folder and an empty HOME. It built the same final DEF
byte for byte (sha256 dd99a24424ba5ae5...).

RTL changes and the paths that called for them
----------------------------------------------

Each group of the timing map (run 010) got one change. The placed slack of
each group is from a placement of the 2.0 RTL in the flow of commit 65fe978,
against the same flow's placement of release 1.1's RTL; the routed slack is
sign-off's at the slow corner on run 012a's layout.

.. list-table::
   :header-rows: 1

   * - Map group (run 010 slack)
     - Change
     - Placed before, after (ns)
     - Routed, sign-off (ns)
   * - SRAM read to ``read_word_q`` (-0.719)
     - capture exactly two edges after the read, multicycle path of two,
       cascade written at phase 1, held word and pair copies for the window
     - not timed before; +5.59 after
     - +2.23 (the enable path from ``capture_q``; the ``A_DOUT`` path has more)
   * - Sobel sector, extremes and edge (-0.720, -0.555, -0.475)
     - added stage: the direction stage
     - edge -0.59, sector -0.17; gradients +0.80, sector +0.72, edge +1.13
     - gradients +0.665, sector +0.684, extremes +0.790
   * - ``m_axis_tready`` into the FIFO control (-0.653)
     - next state formed for both values of TREADY from registers
     - -0.11; +0.26
     - +0.564 (``empty_q``), +0.695 (``count_q``)
   * - Remap ratio product (-0.447)
     - radix-4 digits recoded in the table-read stage
     - +0.16; +0.69
     - +0.619
   * - Tracer centre from the reciprocal (-0.413)
     - reciprocal table held as radix-4 digits
     - +0.06; +0.88
     - +0.560 (the worst path of the block)
   * - Row clamp flag (-0.239)
     - first-output flag and row distances registered a step ahead
     - +0.40; +1.54
     - above +1.0
   * - Tracer width index (-0.202)
     - saturation compared from the variance beside the scaling
     - +0.41; +1.12
     - above +1.0

The second stage that the latency bound leaves was not needed: every other
group closed by restructuring. The register-file clock gates also take their
enables from registers of their own, so that each enable leaves a flop
beside its gate. Synthesis at 6.734 ns gives 32,225 cells with 6,907
registers (release 1.1's RTL: 32,619 and 6,233, missed by 0.77 ns). The
locked bench passes at both periods with 2.0 pixels per clock and at most
20 cycles of latency by both measures (release 1.1: 19).

Layout
------

::

    core_um 1981.92 1239.84
    die_um 2002.08 1262.52
    die_area_um2 2527666
    utilization_pct 52.0
    slices: 1870 registers fixed, window stack of 60 rows from y = 740.88
    spare cells: 221 in 17 groups
    wns_ns 0.426                                   (placed, slow, ideal clocks)
    PASS clk: insertion 1.750 ns, skew 0.250 ns over 6006 sinks

.. list-table::
   :header-rows: 1

   * - Stage (flow reports, slow corner, func)
     - Setup WNS (ns)
     - Hold WNS, slow / fast (ns)
   * - Placement
     - +0.426
     - not timed
   * - Repair
     - +0.586
     - -0.292 / -0.142 (ideal clocks)
   * - Clock tree
     - +0.559
     - +0.284 / +0.101
   * - Global route
     - +0.571
     - +0.261 / +0.081
   * - Routed, before the ECO rounds
     - +0.542
     - +0.254 / +0.072
   * - Final (``final_timing.txt``)
     - +0.542
     - +0.315 / +0.100

Detailed routing ended with no marker, and no antenna violation was left.
Both ECO rounds ran only because the SRAM Liberty's ``max_capacitance`` on
``A_DOUT`` reads as a limit near zero in the timer (240 pins); the nets are
1.1 to 2.7 fF and sign-off's ``electrical`` check passes them.

Sign-off
--------

::

    run 012a, espalier_shp_1080p120 (148.5 MHz), 30 passed, failed: record
    setup/func/slow_1p08V_125C   +0.560 ns, u_tracer.reciprocal_q to u_tracer.mean_q
    setup/func/typ_1p20V_25C     +1.215 ns
    setup/func/fast_1p32V_m40C   +1.599 ns
    setup/shift/slow_1p08V_125C  +2.426 ns
    hold/func/fast_1p32V_m40C    +0.081 ns, pwdata[17] to a ratio table register
    hold/shift/fast_1p32V_m40C   +0.063 ns, scan_in[7] to u_regfile.prdata[31] SCD
    output setup, m_axis_tvalid  +1.630 ns
    power 84.7 mW, IR drop 0.133%, DRC 0, LVS clean, goals 3 of 3 (pixel_rate_mps 297)
    faults 2 of 2, mutants 28/30 and 19/20, coverage 100% lines, 99.1% branches

    run 012a, espalier_shp (118 MHz), 29 passed, failed: record
    setup/func/slow_1p08V_125C   +2.203 ns (reset recovery +1.947 ns, the level's setup figure)
    setup/func/typ_1p20V_25C     +2.951 ns
    setup/func/fast_1p32V_m40C   +3.335 ns
    hold, both modes             +0.063 ns (the same layout and hold constraints)
    power 67.5 mW, IR drop 0.106%, DRC 0, LVS clean, goals 3 of 3 (pixel_rate_mps 236.13)

    error run: runs/signoff.csv has no row for espalier_shp_1080p120: run once with --record, and commit it
    fail wire_length_um: 2.1853e+06, recorded as 2.0429e+06 (within 4.09e+04)

The ``record`` check compares with ``runs/signoff.csv``, which held release
1.x's figures. That was the only failure on either level, and run 012b
records the new figures.

Run 012b, ``make signoff SIGNOFF_ARGS="--record -j 6"`` in a fresh clone at
commit 165b94f, from an empty build folder, wrote the same final DEF and gave:

::

    PASS  signoff: SIGNOFF PASS espalier_shp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  signoff-1080p120: SIGNOFF PASS espalier_shp_1080p120: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
    PASS  handoff: LEF CHECK PASS

    espalier_shp_1080p120  setup_slack_ns 0.559699  hold_slack_ns 0.063066  pixel_rate_mps 297
    espalier_shp           setup_slack_ns 1.94694   hold_slack_ns 0.063066  pixel_rate_mps 236.13
    both                   synth_cells 32221  die_area_um2 2.52767e+06  wire_length_um 2.18534e+06  power_mw 84.68 / 67.54

Every figure equals run 012a's. ``runs/signoff.csv`` is the file that this run
wrote; release 1.x's rows of the ECO level stay in it as they were. The
hand-off check above is release 1.x's set of views, written from the 118 MHz
SDC; the views of the 148.5 MHz grade are open (``tb/pending``,
``handoff_1080p120``).

Own checks on the routed layout, all passing: scan shift through the eight
chains (1,007 cycles), the four-state check on the RTL and on the routed
netlist, the clock report, the slice report (80 slices, widest band
33.60 um, no register moved), the floorplan and scan check (6,907 of 6,907
flops on 8 chains, 23 output registers, 17 spare groups), and the equivalence check of the
placed netlist against the RTL. Each is shown failing on a bad input: a cut
and a swapped chain, a netlist without resets, the database without a tree, a
moved slice register, and seven broken DEFs, two of them of the spares.
The sign-off faults of the 148.5 MHz level fail the bench as they should:
``capture_one_edge_early`` on the assertion ``capture_after_read`` of SRAM 2
in every run, and ``bypass_first_pair_old_mode``.

Mutants and coverage
--------------------

Coverage is 100% of lines and 99.1% of branches (release 1.1: 100% and
99.0%). Mutants are 28 of 30 drawn over all modules and 19 of 20 in control
logic, against release 1.1's 29 of 30 and 19 of 20, so the first figure is
one below. All three survivors are in logic that release 2.0 added, and the
locked bench cannot show them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the bench misses it
     - Bench change it needs
   * - 5: ``u_window.pair_sof_q`` never reset
     - the flag reaches ``m_axis_tuser`` only while ``m_axis_tvalid`` is low
     - check TUSER and TLAST low while TVALID is low, from reset on
   * - 19: bit 5 of a remap digit stuck at 0 in the partial product
     - no random ratio entry and difference reach that digit with a carry
       that the rounding keeps
     - random ratio tables with wide differences in the random run
   * - 98: ``u_regfile.width_write`` never reset
     - a ``presetn`` in the access phase of a WIDTH write is not applied
     - assert ``presetn`` in the access phase of a WIDTH write and read the
       old value back

Each has an RTL assertion of the design's own rule (``pair_flags_reset``,
``product_from_digits``, ``write_enables_reset``) that was seen failing on a
matching fault, but the sign-off's mutant runs are built without assertions,
so these do not count there. The bench is locked, so the changes wait for the
next lock (tb/pending).
