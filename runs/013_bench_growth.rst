Run 013: growth of the testbench for release 2.0
================================================

The bench and cases of release 1.1 (commit b17c533) were unlocked to grow
only. Every check and every stimulus of that bench stays, the twelve runs of
``design.json`` are the same, and the RTL is the frozen RTL of commit
1f1aaff. The changes answer the three survivors of run 012, the race of
``presetn`` with a commit at a frame start, and one survivor of the second
draw. The figures are the sign-off command's ``lock,design,bench,coverage,
mutants`` checks on both levels, in ``build/signoff/bench_*``.

TUSER and TLAST while TVALID is low
-----------------------------------

Survivor 5 (``u_window.pair_sof_q`` never reset) was to be answered by a
check of TUSER and TLAST low while TVALID is low. The AXI4-Stream rules leave
both free in that state, and the frozen RTL does not hold them low: a scratch
copy of the bench with that check failed on the RTL in every run, TLAST
staying high after the last beat of each line, and TUSER staying high after a
frame's first beat while the input stalls (runs ``stalls`` and ``reset``)::

    +test=stalls +seed=1: ERROR at 39397.3 ns, cycle 5851: m_axis_tuser 1 m_axis_tlast 0 while m_axis_tvalid is low

The interface description now says that both carry no meaning while
``m_axis_tvalid`` is low, and that they are low from the first rising edge of
``clk`` after ``rst_n`` is asserted until the first output beat, which the
reset flags of the pipeline give. The bench checks that rule in every run and
after every ``rst_n``.

The mutant cannot show in the functional mode. The register loads the
window's reset flag at the first ``clk`` edge of any reset that passes the
synchronizer, and every register that reads it is in reset at that edge. It
shows only with ``test_mode`` at 1, when ``rst_n`` reaches the pipeline
directly, as a pulse between two ``clk`` edges while the window waits after
a frame's first pair. The run ``reset`` now ends with that pulse.

Changes against b17c533
-----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Answers
   * - ``tb/espalier_shp_tb.sv``
     - TUSER and TLAST low from the first ``clk`` edge after ``rst_n`` falls
       to the first output beat, in every run
     - survivor 5
   * - ``tb/espalier_shp_tb.sv``
     - commands ``RSTN_PULSE`` (a 1 ns pulse after a rising edge),
       ``TEST_MODE``, ``WRITE_CUT`` (``presetn`` in the access phase of a
       write, which the master drops) and ``OUTCOME`` (other beats a frame
       may hold as a whole)
     - 5, 98, the ``presetn`` race
   * - ``tests/cases/reset``
     - appended: ``test_mode`` at 1, a frame cut after its first pair, the
       pulse, NO_CONFIG with a silent output, ``test_mode`` at 0, a commit
       and a frame (3,769 to 3,891 input beats)
     - survivor 5
   * - ``tests/cases/apb_reset``
     - appended: ``presetn`` in the access phase of a write to WIDTH,
       HEIGHT, MARGIN, both thresholds and one RATIO register, each followed
       by a read of the old value as the first access, then a frame
       (2,688 to 3,072)
     - survivor 98
   * - ``tests/cases/random``
     - appended: a frame for the commit left pending, then six frames of
       96 by 16 with random tables (entry 0 below 2.0), margin 1023, on
       steps whose centre lies two samples from the pixel (6,636 to 11,673)
     - survivor 19
   * - ``tests/cases/bypass_reset``
     - appended: six trials of ``presetn`` against a commit that sets
       BYPASS with a new table, 3, 2, 1 and 0 cycles before the first beat
       is offered and 98 and 99 after it, each frame allowed the three
       outcomes, then a commit and a frame (5,750 to 10,358)
     - the ``presetn`` race
   * - ``tests/cases/errors``
     - appended: 33 TUSER_EARLY reports at 24 by 8, the early beat held
       back 3k cycles (3,218 to 7,277)
     - seed 2, survivor 4
   * - ``tests/gen_cases.py``
     - the cases above, ``outer_rises``, ``far_steps`` and the check
       ``outer_reads`` (at least 100 such pixels in each lane)
     -

The old stimulus of each case is a prefix of the new one, and the generator
writes all eleven cases byte for byte. Only the closing send and wait
commands of each script move to its new end. In ``apb_reset`` and
``bypass_reset`` the latency references of the last two output lines of the
old last frame (96 words each) now name the appended frame, as for any frame
that has a successor of its width. Their data and flags are unchanged, and
the bench times them only when the next frame follows without a gap, which
it does not here.

Survivor 19 needs a second difference of the profile that is integrated,
which happens only when the centre lies two samples away. At RADIUS 2 that
takes a first difference of exactly 1 and a second one from 514 to 1022, at
128 values where the reciprocal rounds the centre up, and every such pixel
reads ratio entry 0. The old cases had none. The new frames hold 237 in lane
0 and 228 in lane 1 whose output is not limited, and the mutant changed 29
output beats.

The ``presetn`` race
--------------------

The interface description listed the outcomes without a single one, and now
states them for a frame that starts as ``presetn`` meets a request already
synchronized in ``clk``: the old configuration and mode, the new
configuration with the bit staged before the reset, or the new configuration
with 0. The bench accepts exactly these, matched over the whole frame, and
prints the one taken. All three occur at both periods::

    offset  3   2   1   0   -98   -99     (cycles from presetn to the first beat's offer)
    outcome old old 0   0   0     staged bit

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - Draw, level (folder)
     - All modules
     - Control logic
     - Run 012's survivors
   * - default, 148.5 MHz (``bench_default``)
     - 30 of 30
     - 20 of 20
     - 5 by ``reset``, 19 by ``random``, 98 by ``apb_reset``
   * - default, 118 MHz (``bench_default_118``)
     - 30 of 30
     - 20 of 20
     - the same
   * - seed 2, 148.5 MHz (``bench_seed2``)
     - 29 of 30
     - 18 of 20
     - not drawn
   * - seed 2, 118 MHz (``bench_seed2_118``)
     - 29 of 30
     - 18 of 20
     - not drawn
   * - run 012, default, 148.5 MHz
     - 28 of 30
     - 19 of 20
     - survived

Survivor 4 of the second draw (bit 1 of ``event_held | event_pulse``
inverted in ``cfg_bridge``) reports a TUSER_EARLY once more when the status
handshake's return phase lasts an even number of cycles. The handshake locks
its phase to ``pclk``, and at 148.5 MHz the six old repetitions never hit the
phases that show it, although they did at 118 MHz. The 33 new reports sweep
the phase in steps of 0.2 ns and catch it at both levels. Three survivors are
left, none with a test that could catch it:

.. list-table::
   :header-rows: 1

   * - Survivor (seed 2)
     - Why no test catches it
   * - 20: ``sample_dc`` of lane 0, sample +2, stuck at 1 in the compare
       with column 0 of window row 3
     - that pick is taken only when the sample is clamped onto (1, 0), the
       place of sample +1, so the difference is 0 and not kept. The mutant
       reads 0 there, which gives a difference below 1, also not kept. A
       scratch RTL with this change passed all twelve runs
   * - 92: ``step`` stuck at 1 for ``u_window.eol_q``
     - the flag is loaded at every step in both designs, so it differs only
       between steps, while TVALID is low, where TLAST is free
   * - 93: ``pop_held`` stuck at 0
     - ``pop_held`` is ``!valid_q && !empty_q``, and ``valid_q`` low implies
       ``empty_q`` high from reset on, so the term is always 0
       (redundant logic)

Coverage is 100% of lines (988 of 988) and 99.415% of branches (340 of 342,
against 99.1% in run 012) on every run above. The two branches missed are
the ``else`` arms at ``rtl/stream_in.sv`` lines 431 and 432, as before.

Sign-off faults
---------------

Both faults of the 148.5 MHz level still fail the bench
(``build/signoff/bench_faults``): ``capture_one_edge_early`` on the assertion
``capture_after_read`` in ``test=workload``, and
``bypass_first_pair_old_mode`` in ``test=commits_eco1`` (output beat 2208).

Each new check failing
----------------------

Each change was applied to a copy of the RTL outside the repository and run
through the bench in Verilator with the sign-off command's options, at
6.734 ns and 8.47 ns, with the same failure at both:

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - First failure (6.734 ns)
   * - ``/tmp/mutant_5``, ``pair_sof_q`` without reset
     - ``reset``, the only failing run
     - cycle 6045: m_axis_tuser 1 m_axis_tlast 0 before the first output beat
       after rst_n
   * - ``/tmp/mutant_98``, ``width_write`` without reset
     - ``apb_reset``
     - read 010: got 0000064f, expected 00000060
   * - ``/tmp/mutant_19``, bit 6 of the lane 1, j 1, digit 1 partial not
       inverted
     - ``random``, 29 errors
     - output beat 7140: got data d674b, expected d6b4b
   * - ``/tmp/mutant_4``, bit 1 of ``event_held`` inverted
     - ``errors``
     - cycle 12639, step 7: read 008: got 00000002, expected 00000000
   * - ``/tmp/fault_outcome``, first pair in the old mode
     - ``bypass_reset``, trial at -99
     - output beat 9649: no outcome allowed for beats 9648 to 10031 holds it

The sign-off command's own mutant runs (``mutants/runs/5.log``, ``19.log``,
``98.log`` in ``bench_default``) fail the same runs.

Run time
--------

The twelve runs take 1.84 s at 148.5 MHz and 1.80 s at 118 MHz (1.57 s
before), and 992 us of simulated time against 813 us, 22% more, which the
gate simulation repeats. The ``bench`` check took 16 to 20 s with the build.

Not checked
-----------

Gate simulation was not run. The outcome of each race trial depends on the
zero-delay timing of the runs, so a netlist may take other outcomes, all of
which are allowed. Survivor 5 is caught only through ``test_mode``.
