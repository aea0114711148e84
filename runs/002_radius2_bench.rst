Run 002: bench at RADIUS 2, mutants and the four-state check
============================================================

With ``RADIUS`` set to 2 (run 001) the bench failed from the first output
lines of every run, for example ``test=random``:

::

    ERROR ... output beat 5: got data 77734 user 0 last 0, expected data cd334 user 0 last 0

The front end had only been simulated at ``RADIUS`` = 3. Each beat put its
even pixel into the newest window column and its odd pixel into a staging
register, which centres the pair on an even column only for an odd radius.
At 2 every window was one pixel off, and two constants of ``stream_in``
(where the first pair of a line completes, and how many pairs are left after
a line's last beat) were those of 3. The window now loads both pixels of a
beat at an even radius, the look-ahead is ceil(RADIUS/2) beats, and a
register one beat ahead feeds the Sobel unit the column that enters the
window with the completing step.

=========================  ===========  ===========
Figure (sign-off bench)    RADIUS 3     RADIUS 2
=========================  ===========  ===========
Runs passing               12 of 12     12 of 12
pixels_per_cycle           2.0          2.0
latency_cycles             20           19
=========================  ===========  ===========

The four-state check (``make xcheck``) then found ``m_axis_tuser`` and
``m_axis_tlast`` unknown from reset until the first pair reached the output:

::

    XCHECK ERROR at 211.750 ns: stream control unknown: tready 1 tvalid 0 tuser x tlast x

The window's ``sof_q`` and ``eol_q`` had no reset, and the idle output
register copies them. Both are now reset, and the check passes. It fails, as
it should, on a copy with the reset of ``stream_out``'s count removed.

The assertion ``write_data_stable`` in ``sram_512x64``, which the hold cut on
A_DIN rests on, fails on a copy whose SRAM 0 write word loads at the write
edge:

::

    %Error: sram_512x64.sv:13: Assertion failed in espalier_shp_tb.dut.u_linebuf.g_line[0].u_sram.write_data_stable

Mutants
-------

The first draw at ``RADIUS`` = 2 left a survivor in the RATIO write enables
(``ratio_index == n`` inverted for register 16) and one in the input skid
entry. The bench now writes distinct values to every staged register and
reads them back, and resets the pixel domain with the skid entry occupied.

=====================  ==============  ==============
Draw                   All modules     Control logic
=====================  ==============  ==============
default, before        27 of 30        18 of 20
default, after         28 of 30        19 of 20
seed 2, after          26 of 30        19 of 20
=====================  ==============  ==============

The remaining survivors of the default draw cannot be shown by any input:

* ``line_wrap_beat_q`` without its reset: it is read only by a step in
  phase 2, and the first step after ``rst_n`` is a frame start, which loads
  it.
* ``skid_valid_q`` without its reset: the flop is still clocked during the
  synchronized reset, and its next value there is 0 because the input
  register is held in reset, so it is empty when the domain leaves reset.
* ``edge_odd_q`` loaded every cycle: the tracer takes it only in the cycle
  after a step, so it changes ``m_axis_tdata`` only while ``m_axis_tvalid`` is
  low.

Of the seed 2 draw, an inverted bit of ``cfg_bridge``'s held events can
report TUSER_EARLY again by chance, and a sample column pick in the tracer
was not analysed. Both are open.
