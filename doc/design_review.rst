Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each fault that a case showed is listed
below with the change it caused and the test or run that covers it. A second
reading of the plan added cases R1 to R5, the review of the RADIUS 2 change
cases C1 to C4, the review of the release 1.1 ECO plan cases 16 to 20, the
review of the release 2.0 plan cases 21 to 27, the review of the release 2.1
plan cases 28 to 31, the review of the release 2.2 plan cases 32 to 39, and
the review of the release 3.0 plan cases 40 to 46.
Bench runs are named by their plusargs (tb/espalier_shp_tb.sv).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With word bit 6i+3j+k, the slice of lane bit 10 takes word bits 30 to
       32, whose data pins lie 77 um apart across the SRAM's control pin
       gap, so no 40 um band can hold it.
     - serious
     - Pixel bits use word bits 0 to 29 and 32 to 61, and bits 30, 31, 62
       and 63 are zero. Slice bands come from a query of the placed pins.
     - Slice band report on the routed database (flow/slice_report.tcl)
   * - 2
     - A full-contrast vertical edge gives a Sobel sum of 4092, which wraps
       in 12-bit signed and moves the sector.
     - serious
     - Gx and Gy are the sums shifted right by one bit.
     - Model test ``test_sobel_fits_twelve_bits``, bench run ``test=sectors``
   * - 3
     - A line's last two windows wait for the next line, and a frame's last
       pixels for the next frame. Input gaps also inflate a same-column
       latency count.
     - serious
     - The window takes two line-end steps without input. Latency has a
       full-rate measure and a last-dependent-beat measure.
     - ``test=workload`` prints ``latency_cycles``; ``test=stalls`` checks
       the bound from the last dependent beat
   * - 4
     - A configuration copied at the input's frame start changes the table
       under the previous frame's last pixels.
     - serious
     - The commit is taken at a frame's first beat, and each unit loads its
       copy when that frame's first output pair reaches it.
     - ``test=commits``, bit-exact per frame
   * - 5
     - Nearest-pixel rounding at 45 degrees samples (1,1) twice.
     - serious
     - Samples step along the major axis, and the width is scaled by the
       sample spacing.
     - Model test ``test_samples_are_distinct``, bench run ``test=sectors`` (diagonal ramps)
   * - 6
     - Flush lines that stall the input drop back-to-back frames below two
       pixels per clock.
     - serious
     - Flush lines run in the next frame's first lines when it follows at
       once with the same width.
     - ``test=workload`` (``pixels_per_cycle`` of 2.0), ``test=flush``
   * - 7
     - At a width of 12 pixels the read-ahead reads a word before the
       previous line has written it.
     - serious
     - The width is at least 24 pixels, and a narrower commit is refused.
     - ``test=workload`` (1920), ``test=stalls`` (24), ``test=commits``
       (refused 18)
   * - 8
     - A one-cycle status pulse is missed by a ``pclk`` synchronizer.
     - serious
     - Events are held as levels until acknowledged (see R5).
     - ``test=errors`` reads every flag through APB
   * - 9
     - The pre-tree budget left out the 5% data derate.
     - serious
     - Every mode's SDC carries 5% early and late derates from the first
       synthesis, and 0.15 ns of extra setup uncertainty before the tree.
     - Placed timing at the slow corner (runs/), sign-off timing
   * - 10
     - ``presetn`` during a pending commit clears the staged registers while
       the pixel domain copies them.
     - minor
     - Staged registers have no reset (see also R2).
     - ``test=apb_reset``
   * - 11
     - Writing the cascade word on the edge that reloads the read register
       breaks the SRAM's 1.02 ns data hold at the slow corner.
     - minor
     - Read at phase 0, capture at phase 1, write at phase 2.
     - Hold slack at both corners in sign-off

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A width change between back-to-back frames runs the old frame's
       flush lines at the new width, cutting or overrunning its last lines.
     - serious
     - A frame whose width differs from the old frame's waits until the
       flush lines have run alone at the old width.
     - ``test=commits`` (96, 48 and 96 pixels back to back)
   * - R2
     - After ``presetn`` the register file shows no pending commit while the
       pixel domain still has to copy the table, so software can rewrite it
       under the copy.
     - serious
     - The pixel domain returns a busy level. The commit reads pending, and
       staged writes are refused, until that level has crossed and fallen.
       Its synchronizer resets to busy.
     - ``test=apb_reset``
   * - R3
     - After ``rst_n`` in mid-frame the block counts frame position from an
       arbitrary beat. An early TUSER leaves the old frame open.
     - serious
     - After ``rst_n`` beats are discarded up to TUSER (since C2, up to a
       TUSER that finds a commit pending). An early TUSER waits while fill
       beats complete the old frame.
     - ``test=reset``, ``test=errors``
   * - R4
     - On a thin line the two flanks cancel in signed moments, giving a
       centre far outside the window or a zero moment.
     - serious
     - Only the run of positive differences next to the pixel takes part,
       and a zero moment passes the pixel unchanged.
     - Model test ``test_thin_line_uses_rising_run_only``, ``test=sectors``,
       ``test=stalls`` and ``test=commits`` (thin lines and strokes)
   * - R5
     - A toggle crossing misses two close events and reports a false one
       after a reset of one side.
     - serious
     - Events are levels held until a four-phase acknowledge, and are read
       from the synchronized level.
     - ``test=errors`` (two errors on successive beats), ``test=apb_reset``
       and ``test=reset`` (no false flag)

RADIUS 2 change
---------------

Setting ``RADIUS`` to 2, with two SRAM strips in place of three, changed the
architecture, so the requirements and the as-built documents were read again
in the same way. These cases were changed after the RTL freeze, with this
review as the reason.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The width index kept the shift of 7 chosen at ``RADIUS`` 3. With the
       kept differences at doubled positions -3 to 3, the widest profiles
       reach index 17 on the axis sectors, 21 at 22.5 degrees and 35 on the
       diagonals, so entries 36 to 63 of the ratio table are never read and
       their registers drive no output.
     - serious
     - The shift follows ``RADIUS`` (6, 7 and 8 at ``RADIUS`` 2, 3 and 4).
       The widest profiles now reach 35, 42 and 63. The review's estimate
       of 36 on the axis came from the variance bound; the largest variance
       that a kept profile reaches is 2302 in v8, one step short of it.
     - Model test ``test_width_index_spans_table`` (fails with the old
       shift), ``test=sectors`` (a frame that reads both ends of the table)
   * - C2
     - A reset of the pixel domain alone restores 1920 x 1080. With another
       geometry committed and the stream running, every line raises
       TLAST_EARLY and each early TUSER holds ``s_axis_tready`` low for up
       to 3.23 ms of fill beats, in every frame until the next commit.
     - serious
     - After ``rst_n`` the pixel domain frames nothing until a frame's first
       beat finds a commit pending. Beats are accepted and discarded without
       error, and ``STATUS.NO_CONFIG`` tells software. ``s_axis_tready`` is
       low for at most seven cycles after the release.
     - ``test=reset`` (96-pixel geometry, stream kept running without a
       commit, longest low stretch of ``s_axis_tready``)
   * - C3
     - A same-width frame's first beat offered three or more cycles after the
       previous frame's last beat waits for both flush lines, about 1,918
       cycles at 1920 pixels against the 960 that the interface promises.
     - minor
     - A first beat being accepted holds off the next flush line, which its
       own frame then carries. The wait is at most W/2 cycles.
     - ``test=flush`` (width 24, first beat offered 0 to 28 and 40 cycles
       after the last beat, acceptance within 12 cycles)
   * - C4
     - The supply pins are TopMetal2 straps, the kit's top layer, so nothing
       can reach them from above, and the abstract's TopMetal2 obstruction
       covered them.
     - minor
     - The chip overlaps the straps with its own TopMetal2. The abstract
       leaves each strap open by the layer's spacing, and the integration
       notes give their positions and pitch.
     - LEF check (``make view-checks``), trial integration (``make trial``,
       runs/006)

Release 1.1 ECO plan
--------------------

Release 1.1 adds the pass-through mode (specification, Pass-through mode) as
an ECO on the routed database of release 1.0, with the RTL change as a patch
on the locked tree (commit e00533d). The plan for the ECO was read in the
same way. Its cases are numbered 16 to 20, following the earlier sections.
Bench runs named here belong to the release 1.1 testbench, which release 2.0
keeps unchanged.

``MODE`` departs from the fix of case 10. It resets with ``presetn``,
because software written for release 1.0 never writes it, and for that reason
its bit crosses into ``clk`` through a synchronizer and not as qualified
staged data.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - In a frame that switches mode, the first output pair comes out in
       the old mode. Stage 1 of the tracer samples the active copy on the
       same edge on which the copy loads at the marker. The first frame after
       ``rst_n`` is hit in the same way.
     - serious
     - In the marker's cycle stage 1 takes the incoming synchronized bit,
       as it already does for the edge threshold.
     - ``test=bypass_switch`` (BYPASS switched on and off between
       back-to-back frames at full rate and under stalls, each frame with a
       vertical step over columns 0 to 3 that sharpening changes at both
       pixels of the first pair). On RTL with the old stage 1 it fails at the first
       beat of each of the 14 switched frames. The sign-off fault
       ``bypass_first_pair_old_mode`` plants that RTL (runs/008)
   * - 17
     - The ``frozen`` check fails as first planned. The start database is
       filled, so every new cell removes fill, and the new flip-flops add
       clock sinks.
     - serious
     - Ports, pins, pin order, outline, placement and clock tree are kept.
       The six new flip-flops and the two new clock leaf buffers are listed
       as exceptions with their reason. The check counts no fill cells, so
       the fill removed at the new sites needs no entry (an entry for it
       fails as matching no change), and the ECO's own report lists it.
     - Sign-off of the ECO level, check ``frozen`` (runs/008)
   * - 18
     - After ``presetn`` alone ``MODE`` reads 0 while frames still pass
       through, and no register shows the mode in use.
     - minor
     - ``STATUS`` bit 6, ``BYPASS_ACTIVE``, reads the active copy through
       ``sync_bit``. The specification states what ``presetn`` alone does
       (Resets).
     - ``test=bypass_reset``
   * - 19
     - The scan bookkeeping rejects the change. The chain tools need every
       scan flip-flop in the stitch report, and a chain that ends on the
       first stage of a synchronizer fails the crossing check.
     - minor
     - The ECO writes its own chain report and places each new flip-flop
       inside a chain of its own clock, with the stages of a synchronizer
       in order.
     - Scan shift check, and the floorplan and scan check, on the ECO's
       routed netlist, and the sign-off ``crossings`` check (runs/008)
   * - 20
     - The router also moves wires next to the changed nets, so a bound on
       rerouted nets derived from the number of changed nets fails.
     - minor
     - The bound is set from a trial ECO and given with its reason. The
       trial touched 77 nets and the router rerouted 89; the bound is 120.
     - Goals of the ECO level (runs/008)
   * - 28
     - The floorplan check fails on the ECO's database. Its walk back from
       each ``m_axis_*`` pin follows only buffers and inverters to a flop,
       so with the pin driven by ``buf_2``, ``inv_1`` and ``nand2_1`` it
       stops at the NAND and reports ``m_axis_tuser`` and ``m_axis_tlast``
       as not driven by a register.
     - serious
     - The check reads the ECO's report of used spares. Its walk passes
       through the spare gates that the report names for that pin, and the
       60 um rule applies to the registers behind them (``beat_q[20]``,
       ``beat_q[21]``, ``valid_q``).
     - ``make signoff``'s floorplan check on the ECO's final DEF
       (runs/017, release run 018b); a copy of the report without
       ``spare_13_nand2_0`` fails it (``make floorplan-check-eco2-fault``),
       and the check without the report fails the ECO's DEF as the case
       says
   * - 29
     - Putting the revision into ID bits 7:4 breaks software written to
       release 2.0: a driver reads RADIUS 18 from 0x5348_5012 and rejects
       the block, and one that compares ID whole does not find it.
     - serious
     - ID keeps its value. The revision is a new read-only register
       ``REVISION`` at 0x028, which reads 1. Older releases answer 0x028
       with PSLVERR and zero.
     - The patched bench reads ID unchanged and ``REVISION`` as 1 without
       PSLVERR, as the first access after ``presetn``, and writes it
       expecting PSLVERR, in every run; the sign-off fault
       ``revision_not_decoded`` fails all twelve runs at both ECO levels
       (runs/017)
   * - 30
     - A mask comparison that fails when a layer below Metal1 differs
       repeats sign-off's ``[frozen]`` ``base_layers`` check.
     - minor
     - The comparison only lists the metal and via layers that differ, for
       the hand-off, and fails only on a GDS it cannot read. The base
       layers are left to ``[frozen]``.
     - ``frozen`` of both ECO levels (runs/017, release run 018b);
       ``make mask-list-eco2`` lists Via1 to Metal5, in the integration
       notes (Release 2.1)
   * - 31
     - ``valid_q`` must reach both spare groups, about 430 um of new wire on
       the net that drives ``m_axis_tvalid``, so its arc changes too, not
       only the flags'.
     - minor
     - The plan and the integration notes say that the ``m_axis_tvalid``
       arc changes, and its slack is reported beside the flags'.
     - Trial ECO (runs/016): ``m_axis_tvalid`` +1.557 to +1.069 ns at
       148.5 MHz; sign-off port slack of both ECO levels (runs/017); trial
       integration on the 2.1 views at both grades

The plan was also worked through for the following, and no case showed a
fault: the pass-through path to the output (the unclamped centre sample
reaches the reconstruction), latency and rate, flush lines across a change of
mode, the commit timing of ``MODE`` against the request, PSLVERR on writes
while a commit is pending, ``rst_n`` alone, the case analysis of scan shift,
the crossing constraints, the room for the roughly 15 cells that the plan
expects, and equivalence against the resynthesized patched RTL.

Release 2.0 plan
----------------

Release 2.0 is the 148.5 MHz speed grade of release 1.1's function, built
once at 6.734 ns and signed off at both grades (specification, Speed
grades). The plan was read with the SRAM macro's Liberty and model from the
kit. Its cases are numbered 21 to 27.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Change
     - Covered by
   * - 21
     - A read register that takes ``A_DOUT`` one edge early (the 1.x
       schedule left on one path, or a mutant of the phase compare) passes
       every check: timing is silent under the multicycle path of two,
       zero-delay simulation shows ``A_DOUT`` at the read edge, and an
       assertion that only forbids a second read before the capture does
       not see it. At the slow corner ``A_DOUT`` settles 6.45 to 6.8 ns
       after the read, after the next edge.
     - serious
     - The assertion ``capture_after_read`` in ``linebuf`` checks that every
       capture comes exactly two edges after a read, with no other read of
       that SRAM between. A read whose capture an ``rst_n`` pulse has
       cleared passes, since the reset empties the pipeline.
     - Sign-off fault ``capture_one_edge_early``: every bench run fails
       on the assertion (runs/012), and it failed the bench again in the
       release run 015b (faults 2 of 2). Sign-off's mutant runs are built
       without assertions, so a mutant of the capture delay is not caught
       there
   * - 22
     - The stage budget is about 0.6 ns too kind. Scan flip-flop
       clock-to-Q and setup take about 0.75 ns and the derate on 1.5 ns of
       unshared clock branch 0.15 ns, which leaves about 5.6 ns (5.3 ns on a
       late launch), so every path of release 1.1 with less than 1.74 ns of
       sign-off slack fails, in every unit.
     - serious
     - Release 1.1's routed layout was timed at 6.734 ns in sign-off's view
       first, the failing paths listed by unit and stage, and the added
       stages and restructurings chosen from that list.
     - Timing map (runs/010), placed timing at 6.734 ns before routing,
       +0.426 ns (runs/012), routed sign-off setup +0.560 ns at
       6.734 ns in the release run 015b
   * - 23
     - Spare cells are cells that do not serve the function.
     - minor
     - Kept, with the reason: the layout flow places them like fill and
       decap cells, they are no part of the RTL or of the netlist's function,
       and they are counted apart from the logic cells. Without them every
       later change reopens the base layers, as release 1.1 did.
     - Integration notes (spare cells), the floorplan and scan check and
       its broken copies ``spare_untied`` and ``spare_output_loaded``, the
       spare-cell table of the physical plan written from the routed
       database and compared with the layout in the release run 015b
   * - 24
     - The split of the Sobel unit was decided in advance, while the plan
       adds a stage only where placed timing shows the path.
     - minor
     - No stage is decided in advance. Each added stage and restructuring
       is recorded with the path that called for it. One stage was added,
       the direction stage after the Sobel unit.
     - runs/012
   * - 25
     - The plan both keeps the 1.x clock trunk as the start and re-derives
       it.
     - minor
     - The method is kept (four stages, buffers at most 650 um apart, each
       clock gate fed from the trunk stage of least skew) and the trunk is
       placed again for the 2.0 outline.
     - Clock report on the routed 2.0 layout: 1.750 ns insertion,
       0.250 ns skew (runs/012, and the release run 015b)
   * - 26
     - The locked limits of ``espalier_shp`` still hold release 1.0's die
       area goal, which a 2.0 outline at 52% fails.
     - minor
     - The goal is out of the limits until the RTL freeze of release 2.0,
       when both levels take the 2.0 outline's figure.
     - Both levels' ``goals``: ``die_area_um2`` at most 2,535,000 um2,
       2,527,666 um2 in the release run 015b
   * - 27
     - ``m_axis_tready`` has the same 2.28 ns as video out to reach the
       output register's enable and the FIFO control, which AXI needs in the
       same cycle, so it cannot come from a register.
     - minor
     - It drives no clock-gate enable and as little logic as the FIFO
       control allows, and is budgeted with the port paths.
     - Sign-off port budgets and slack at 6.734 ns: +0.564 ns from
       ``m_axis_tready`` (runs/012), the same layout in the release run 015b,
       and +0.601 ns on the same path in the trial top (runs/014)
   * - 32
     - Gating the profile pipeline on pixels that are not sharpened saves
       almost nothing on the workload: the model gives 499 of 46,080 pixels
       (1.1%) below EDGE_THRESHOLD and 2.4% in pass-through, under 1 mW
       against the 8.5 mW needed, while the four SRAMs' cascade takes about
       198 pJ per cycle.
     - serious
     - No isolation. Each new line is written only into the SRAM of the
       oldest line (four reads and one write per slot), and clock gates go
       only on banks that hold in most cycles (the line buffer's word
       registers and the output FIFO's entries).
     - Power breakdown of release 2.1 at both grades and the gain of each
       fix (runs/019, runs/020), goal ``power_mw`` at both grades
   * - 33
     - The locked bench reads its cases from the ECO's build folder unless
       ``+cases=`` is given, and that folder is no longer made, so every
       run fails on a clean checkout.
     - serious
     - Every run in both design files passes ``+cases=tests/cases``, which
       equals the locked cases.
     - CI's ``lock,design,bench`` on a clean checkout, and the power check
       on the run ``test=workload,cases=tests/cases``
   * - 34
     - Release 2.1's outline with the smaller netlist falls near 51.0%
       utilization, outside the floorplan check's 52 +/- 0.5%.
     - serious
     - The outline is derived again at 52% from the new netlist, in the same
       shape, with the pins on the same edges and in the same order.
     - Floorplan check in CI, goal ``die_area_um2``, the LEF check and the
       integration notes' outline beside release 2.1's
   * - 35
     - Feeding each of about 40 gates from the trunk through its own buffer
       exceeds the trunk's fanout, and a gate at the root of a 64-register
       subtree takes the skew to about 0.72 ns.
     - serious
     - A gate is the leaf driver of at most eight registers, at their centre.
       Only the remap table's gate keeps its feed. The clock stage fails on a
       clock net with more than eight loads.
     - Clock report on the routed layout, sign-off ``electrical``, and
       ``make clock-fanout-fault``
   * - 36
     - A Sobel-stage flag from the tracer's copy of EDGE_THRESHOLD takes a
       frame's first pair with the old threshold.
     - minor
     - Moot: no isolation (case 32).
     - None needed
   * - 37
     - The sign-off faults ``capture_one_edge_early`` and
       ``bypass_first_pair_old_mode`` find their place by the RTL's text,
       so an edit there breaks their build.
     - minor
     - Both are kept with the RTL, and the new fault
       ``new_line_wrong_sram`` writes each new line into the wrong SRAM.
     - Sign-off ``faults`` at 148.5 MHz
   * - 38
     - Skew over the registers of ``clk`` alone drops the SRAM clock pins,
       the earliest sinks.
     - minor
     - Skew is taken over every ``clk`` sink, the SRAM pins included, with
       the gates' own clock pins listed apart.
     - Clock report (flow/clock_report.tcl)
   * - 39
     - Survivors listed against an own activity check still count against
       sign-off's bars, and a release run allows nothing open.
     - minor
     - No own activity check. Sign-off's proof replaces a mutant that holds
       a power-saving enable high, and other survivors get an assertion or
       stay within the bars with their reason.
     - Sign-off ``mutants`` at both levels
   * - 40
     - In ``espalier_shp_radius3`` every flattened name starts with
       ``u_core.``, so the SDC's two-cycle read path to
       ``u_linebuf.read_word_q``, the slice step's patterns anchored at
       ``^u_linebuf``, ``^u_window`` and ``^u_tracer``, sign-off's crossings
       (``u_regfile.commit_req`` and the rest) and the power scripts' paths
       match nothing. The slice step then places none of the window stack's
       registers. A lost two-cycle path would not even show in slack, since
       the 6.42 ns read with its 5% derate fits one 8.47 ns cycle.
     - serious
     - The core's instance path is one setting, empty at ``RADIUS`` = 2,
       taken by the SDC, the slice, floorplan, clock, scan and power scripts
       and the derivative's sign-off configuration. A constraint or slice
       pattern that matches nothing fails its stage.
     - * The CI flow through global placement at both tops
         (``make DESIGN=espalier_shp_radius3 ci-flow`` and that of
         ``RADIUS`` = 2), which fails on a constraint or slice pattern that
         matches nothing
       * The slice report's count of placed registers on the derivative
       * Sign-off ``crossings`` and ``timing`` on ``espalier_shp_radius3``
       * A run of the derivative with the core path left empty, which fails
   * - 41
     - The floorplan check admits ``s_axis_*`` pins only between the highest
       MX top and the lowest R0 bottom. With a back-to-back pair at
       mid-height that range is empty (about 913 um down to 520 um), so every
       pin facing the north half-channel fails. The rule of R0 on the north
       edge and MX on the south fails both SRAMs of the pair, and the macro
       step stops on six SRAMs.
     - minor
     - The macro step and the floorplan check take their rules per column
       and half-channel, the orientation from the pin edge and the
       ``s_axis_*`` window from the half-channel that the pins face, with a
       broken-DEF fault for each rule.
     - Floorplan check on the derivative's placed and final DEF, and its
       broken-DEF faults (``make DESIGN=espalier_shp_radius3
       floorplan-check-faults``)
   * - 42
     - The cell estimate scaled run 001's cascade design, which had no
       rotation select. The select grows from 240 bits of 4:1 to 360 bits of
       6:1, about 1,080 cells where about 300 were allowed, which gives about
       37,950 cells against a first estimate of 37,500 and about 8,440
       flip-flops rather than 8,200.
     - minor
     - The select and the window stack are counted apart, which gives about
       38,000 cells and 8,400 flip-flops. The limits set ``cells`` to
       38,000.
     - Sign-off ``size`` on the derivative, and the cell counts by class in
       the run record of its first synthesis (runs/022)
   * - 43
     - The rotation fault was described as reading a stale SRAM on two lines
       in six. An index that wraps at eight takes codes 6 and 7 on two lines
       in eight instead, and on those no SRAM is written and the select
       reads a register that does not exist.
     - minor
     - The description is corrected, and the fault is named by its edit
       (``% LINES`` replaced by ``% 8`` in ``rotate``).
     - Sign-off ``faults`` on ``espalier_shp_radius3`` (fault
       ``rotation_wraps_at_eight``)
   * - 44
     - The window stack grows about 1.66 times rather than 1.5, to about
       2,750 registers counted by bank, or about 139 rows (525 um) over 20
       bands. That still fits the east column's channel of about 1,040 um.
     - minor
     - The slice plan uses the counted figure.
     - Slice report on the routed database
   * - 45
     - An outline of 2,320 x 1,450 um was a core sized from the placed cell
       area but was given as the die. The project's outline rule starts from
       the scan netlist's area (661,452 um2 in release 2.2) and gives a core
       of about 2,292 x 1,433 um in a die of about 2,312 x 1,456 um.
     - minor
     - The outline is derived by the project's rule, with core and die given
       apart.
     - Floorplan check (52% sized), and the die-area goal, which joins the
       derivative's limits at its RTL freeze
   * - 46
     - The fixed decap target of 1.5 nF is short of the project's rule of
       four times the charge switched per cycle. At the derivative's 65 mW,
       1.2 V and 118 MHz that charge is about 0.38 nF, so the target is about
       1.53 nF.
     - minor
     - The decap target is computed from the derivative's power.
     - Decap report of the power grid stage on the derivative

The plan was also worked through for the following, and no case showed a
fault: the SRAM write on the slot's middle edge with the read enable low
(the macro changes ``A_DOUT`` only on a read), the ``A_DIN`` hold through the
write edge, the port delays kept in nanoseconds, the IR drop at the higher
clock, and the latency budget of two stages.

For the release 2.2 plan, the following were worked through without a
fault: the goals (76.1 mW is 10.06% below 84.61 mW, 60.7 mW 10.07% below
67.50 mW), the clock gating check at 148.5 MHz with the enable from a
register or from the slot's read term, hold on the enables, scan shift with
``test_enable`` on ``scan_en``, reset and ``test_mode`` pulses, the latency,
the port budgets (``m_axis_tready`` drives no gate enable), ID and
``REVISION`` under the locked bench, the power window, the die-area goal and
the IR drop.

For the release 3.0 plan, which adds the derivative ``espalier_shp_radius3``
at ``RADIUS`` = 3, the cases were worked by reading, by running the model at
``RADIUS`` = 3 and by linting the RTL at ``RADIUS`` = 3. No fault was shown in
the schedule and overwrite order of six SRAMs at widths 24 and 1920, the
rotation modulo six, window shifting and the Sobel columns, the latency
bound of 21 cycles by both measures, the rate over back-to-back frames and
flush lines, the FIFO credit, the minimum height, the moment widths and the width
shift of 7, pass-through, commits and resets, scan shift and chain lengths,
the rejection of three SRAM columns, the channel heights, the pin counts and
pitches on every edge, the 40 um bands, the SRAM read, write-word and address
paths at 8.47 ns, the clock insertion and skew, the IR drop, the SRAM
energies behind the 65 mW estimate, the existing faults at ``RADIUS`` = 3 and
the lock. Whether CI stays within 20 minutes with the derivative's checks
could not be shown from the plan. With them, CI took 3.7 minutes in a fresh
clone at c617491 (runs/025), and 5 minutes with the survivor proofs at
7e510d0 (runs/028).
