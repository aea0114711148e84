espalier_shp specification
==========================

espalier_shp sharpens the luma of upscaled video for a 1080p monitor scaler.
It takes two 10-bit pixels per clock on an AXI4-Stream input, rebuilds each
pixel from the gradient profile along the edge normal through it, and returns
two pixels per clock on an AXI4-Stream output. The profile is narrowed by a
64-entry ratio table indexed by the profile's width. The block is built on IHP
SG13G2 and hardened flat, with its line buffers in 512x64 single-port SRAMs.
At ``RADIUS`` = 2 it has four SRAMs and is built in two speed grades from one
layout, 118 MHz and 148.5 MHz. The derivative ``espalier_shp_radius3`` is the
same design at ``RADIUS`` = 3, with six SRAMs, on a layout of its own at
118 MHz (Derivative at RADIUS 3).

Ports and registers are listed in the interface description (interface.rst).
The floorplan and clocking are in the physical plan (physical.rst). This
document fixes the function, which the reference model (``model/``) follows
bit for bit.

Parameters
----------

The search radius along the normal is ``RADIUS``, from 2 to 4. The block
holds ``2*RADIUS`` line buffers and a window of ``2*RADIUS+1`` rows by
``2*RADIUS+2`` columns. The levels ``espalier_shp`` and
``espalier_shp_1080p120`` use ``RADIUS`` = 2, which gives four SRAMs and a 5x6
window. The value was chosen by cell count: the first synthesis gave 39,752
cells at ``RADIUS`` = 3 and 31,865 at 2, against a plan of about 32,000
(runs/001_first_synthesis.rst). The derivative ``espalier_shp_radius3`` uses
``RADIUS`` = 3. Figures in this document are for ``RADIUS`` = 2 unless stated
otherwise.

Video stream
------------

Each input beat carries two horizontally adjacent pixels. TDATA bits 9:0 hold
the even pixel (column 2j) and bits 19:10 the odd pixel (column 2j+1). TUSER
marks the first beat of a frame and TLAST the last beat of a line. The output
stream has the same format.

A frame has the geometry of the active configuration when its first beat is
accepted. The width W is a multiple of 6 from 24 to 1920 pixels, so a line has
W/2 beats and W/6 SRAM words. The height H is from 8 to 2047 lines.

Beats are placed by count. Line ends and frame ends follow from the geometry,
and TUSER and TLAST are only checked against it:

* A beat accepted outside a frame with TUSER low is discarded and sets
  ``TUSER_MISSING``. A discarded beat sets no TLAST event. Until the pixel
  domain has taken a commit after ``rst_n``, every beat is discarded instead
  and sets no event (see Resets).
* A beat accepted inside a frame with TUSER high, other than the frame's
  first, sets ``TUSER_EARLY``. The beat is held (``s_axis_tready`` low), the
  rest of the old frame is completed with fill beats, and the held beat then
  starts the new frame. Each fill beat repeats the TDATA of the old frame's
  last placed beat. The old frame's output is therefore complete, and the
  blender sees whole frames.
* TLAST high on a beat that is not the last of its line sets ``TLAST_EARLY``.
  TLAST low on a line's last beat sets ``TLAST_LATE``. In both cases the beat
  is taken as a normal pixel beat.

The output frame has H lines of W/2 beats. ``m_axis_tuser`` is high on its
first beat and ``m_axis_tlast`` on the last beat of every line. Between beats
release 2.1 holds both flags low (see Release 2.1).

Window and border rule
----------------------

Output pixel (x, y) is computed from the window of pixels (x+dc, y+dr) for dr
and dc from -RADIUS to RADIUS. Pixels outside the frame are replaced by the
nearest frame pixel, by clamping the offsets::

    u = min(RADIUS, y)          d = min(RADIUS, H-1-y)
    l = min(RADIUS, x)          r = min(RADIUS, W-1-x)
    P(dr, dc) = pixel(x + clamp(dc, -l, r), y + clamp(dr, -u, d))

Every read of the window in the steps below goes through P.

Pixel function
--------------

All arithmetic is on integers. ``>>`` is an arithmetic shift to the right
(rounding towards minus infinity), and ``sat(v, lo, hi)`` limits v to the
range. The steps below are given for one pixel and are applied to both pixels
of a beat.

Sobel gradient
~~~~~~~~~~~~~~

::

    sx = P(-1,1) + 2 P(0,1) + P(1,1) - P(-1,-1) - 2 P(0,-1) - P(1,-1)
    sy = P(1,-1) + 2 P(1,0) + P(1,1) - P(-1,-1) - 2 P(-1,0) - P(-1,1)
    gx = sx >> 1
    gy = sy >> 1

The sums reach plus or minus 4092, so the shift keeps gx and gy within 12-bit
signed (plus or minus 2046). A positive gy means that intensity grows
downwards. The 3x3 minimum ``mn`` and maximum ``mx`` are taken over P(dr, dc)
for dr and dc from -1 to 1. The edge strength is ``e = |gx| + |gy|``.

Direction
~~~~~~~~~

The gradient direction is quantized to 16 sectors of 22.5 degrees, sector s
centred on the angle s x 22.5 degrees measured from the +x axis towards +y.
With ``ax = |gx|`` and ``ay = |gy|``, the angle within the quadrant is
``a = t1 + t2 + t3 + t4`` (0 to 4), where each term is 1 when its comparison
holds:

=====  ===================  =========================
Term   Comparison           Boundary
=====  ===================  =========================
t1     256 ay > 51 ax       tan 11.25 degrees
t2     256 ay > 171 ax      tan 33.75 degrees
t3     256 ay > 383 ax      tan 56.25 degrees
t4     256 ay > 1287 ax     tan 78.75 degrees
=====  ===================  =========================

The comparisons define the sectors, and their boundaries lie within 0.02
degrees of the angles given.

The sector then follows from the signs:

=============  ==============  ==================
gx             gy              Sector s
=============  ==============  ==================
0 or more      0 or more       a
below 0        0 or more       8 - a
below 0        below 0         8 + a
0 or more      below 0         (16 - a) mod 16
=============  ==============  ==================

Normal offsets
~~~~~~~~~~~~~~

The samples lie along the gradient direction of the sector, stepping one
pixel at a time along the major axis. For sector s with angle t = s x 22.5
degrees, sample d (d = 1 to RADIUS) is at::

    |cos t| >= |sin t|:   dc = d sign(cos t),   dr = round(d sin t / |cos t|)
    otherwise:            dr = d sign(sin t),   dc = round(d cos t / |sin t|)

rounded to the nearest integer (no case falls on a half). Sample -d is at
(-dr, -dc), and sample 0 is the pixel itself. For sectors 0 to 4 this gives:

======  ===========  ===========  ===========  ===========
Sector  d = 1        d = 2        d = 3        d = 4
======  ===========  ===========  ===========  ===========
0       (0, 1)       (0, 2)       (0, 3)       (0, 4)
1       (0, 1)       (1, 2)       (1, 3)       (2, 4)
2       (1, 1)       (2, 2)       (3, 3)       (4, 4)
3       (1, 0)       (2, 1)       (3, 1)       (4, 2)
4       (1, 0)       (2, 0)       (3, 0)       (4, 0)
======  ===========  ===========  ===========  ===========

Entries are (dr, dc). Sectors 5 to 7 mirror sectors 3 to 1 in dc, and
sectors 8 to 15 are sectors 0 to 7 with both offsets negated. Every sector
and distance gives distinct samples, so no sample is used twice.

Profile and moments
~~~~~~~~~~~~~~~~~~~

The samples are ``p[d] = P(dr_d, dc_d)`` for d from -RADIUS to RADIUS. Their
neighbour differences form the profile ``g[k] = p[k+1] - p[k]`` for k from
-RADIUS to RADIUS-1. Difference k lies at position k + 1/2, which is held
doubled as ``X[k] = 2k + 1``.

Only the run of positive differences next to the pixel takes part in the
moments. A difference is kept when it is positive and every difference
between it and the pixel is kept::

    keep[0]  = g[0] > 0           keep[k]  = g[k] > 0 and keep[k-1]    (k > 0)
    keep[-1] = g[-1] > 0          keep[k]  = g[k] > 0 and keep[k+1]    (k < -1)
    h[k] = g[k] if keep[k] else 0

The sampling direction follows the gradient, so an edge through the pixel
gives positive differences, and the opposite flank of a thin line is left
out. The moments are::

    m0 = sum h[k]         m1 = sum h[k] X[k]         m2 = sum h[k] X[k]^2

Every kept difference is positive and at most 1023, and the differences on
one side of the pixel lie at doubled positions 1, 3, ..., 2 RADIUS - 1. The
moments are therefore bounded as follows, and the moment registers are sized
from these bounds:

=========  ==================================  ===========  ===========  ===========
Moment     Bound                               RADIUS = 2   RADIUS = 3   RADIUS = 4
=========  ==================================  ===========  ===========  ===========
m0         1023 x 2 RADIUS                     4092         6138         8184
abs(m1)    1023 x RADIUS^2                     4092         9207         16368
m2         1023 x 2 RADIUS (4 RADIUS^2 - 1)/3  20460        71610        171864
=========  ==================================  ===========  ===========  ===========

Bypass
~~~~~~

The pixel passes unchanged (output ``p[0]``) when ``e`` is below
``EDGE_THRESHOLD``, when m0 is zero, or when m0 is below
``CONTRAST_THRESHOLD``. In a frame in pass-through mode every pixel passes
unchanged (see Pass-through mode).

Reciprocal, centre and width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reciprocal of m0 comes from a 128-entry table on the normalized value::

    b = position of the highest set bit of m0      (0 to 12)
    n = m0 << (12 - b)                             (4096 to 8191)
    i = (n >> 5) & 127
    T[i] = floor((2^25 + 4112 + 32 i) / (2 (4112 + 32 i)))

``T[i]`` is 2^24 divided by the middle of the table interval, rounded half
up, and lies from 2052 to 4080. With ``q = 12 - b``::

    c8 = (m1 T[i] 2^q) >> 16          centre, doubled position, 8 fraction bits
    e8 = (m2 T[i] 2^q) >> 16          mean of X^2, 8 fraction bits
    v8 = max(0, e8 - ((c8 c8) >> 8))  variance in doubled units

The sample spacing along the normal is 1/cos of the sector's angle from its
major axis, so the variance is scaled by its square:

=============  =========================  ======
s mod 4        Angle from major axis      S
=============  =========================  ======
0              0 degrees                  256
1 or 3         22.5 degrees               300
2              45 degrees                 512
=============  =========================  ======

::

    vs  = (v8 S) >> 8
    idx = min(63, vs >> W)
    W   = ceil(log2(4 (2 RADIUS - 1)^2))       (6, 7 and 8 at RADIUS = 2, 3 and 4)

The kept differences lie at doubled positions up to 2 RADIUS - 1 from the
centre, so the variance stays below (2 RADIUS - 1)^2 doubled units, which is
256 (2 RADIUS - 1)^2 in v8. W is the smallest shift that keeps this bound
within the table, with room to spare for the reciprocal's rounding. The widest
profile of the axis sectors then lands in the upper half of the table, that of
the 22.5 degree sectors below entry 63, and the diagonal sectors reach entry
63, at every ``RADIUS``. At ``RADIUS`` = 2 the widest kept profiles give
entries 35 on the axis sectors, 42 at 22.5 degrees and 63 on the diagonals
(model test ``test_width_index_spans_table``), and one step of ``idx`` is 1/16
of a square pixel of variance (1/8 at ``RADIUS`` = 3, 1/4 at 4).

The shift was a fixed 7 until it was changed after the RTL freeze, on a
finding of the design review of the ``RADIUS`` = 2 change. At ``RADIUS`` = 2
that shift left the index at 35 or below, so entries 36 to 63 of the table
were never read.

The centre, rounded half up to the nearest sample, is::

    ci = sat((c8 + 256) >> 9, -RADIUS, RADIUS)

Remap
~~~~~

The ratio ``ratio = RATIO[idx]`` is unsigned Q2.10 (1024 is 1.0). Each kept
difference is scaled, rounding half up and saturating to 12-bit signed.
Differences that are not kept are used as they are::

    gs[k] = sat((g[k] ratio + 512) >> 10, -2048, 2047)   if keep[k]
    gs[k] = g[k]                                         otherwise

Reconstruction
~~~~~~~~~~~~~~

The scaled profile is integrated from the centre sample to the pixel::

    ci <= 0:   acc = p[ci] + sum of gs[k] for k = ci .. -1
    ci > 0:    acc = p[ci] - sum of gs[k] for k = 0 .. ci-1

and limited to the local range widened by the margin, then to 10 bits::

    out = sat(sat(acc, mn - MARGIN, mx + MARGIN), 0, 1023)

With every ratio at 1024 the output equals the input.

Line buffers
------------

The 2 RADIUS SRAMs hold the last 2 RADIUS lines, one line of up to 1920
pixels each, in 320 words of six pixels. A new line is written into the SRAM
that holds the oldest line, and the others keep theirs, so the SRAM of a given
window row changes from line to line. Word w holds columns 6w to 6w+5, as
pixel 2 ph + j of the word for phase ph (0 to 2) and lane j (0 even, 1 odd).
Pixel bit i of that pixel is word bit::

    6 i + 3 j + ph          for i below 5
    6 i + 3 j + ph + 2      for i of 5 and above

Word bits 30, 31, 62 and 63 are written as zero. Each lane bit therefore
occupies three adjacent data pins on one side of the SRAM's central control
pins.

A word slot is three beats of the input line, phases 0 to 2. In every slot
each SRAM is read once, and one SRAM is written:

* Phase 0 reads word w+2 of every SRAM (two slots ahead of the line's word
  w). Reads past the line's last word wrap to words 0 and 1 of the next line.
* Phase 1 writes the input word completed in the previous slot into the SRAM
  of the oldest line, with the read enable low. The word is on the data pins
  of every SRAM, and only that SRAM's memory and write enables rise. The
  other SRAMs are idle in phase 1.
* The read registers (``read_word_q``) capture the read words on the second
  clock edge after the read, whatever the steps between. The SRAM's clock to
  ``A_DOUT`` at the slow corner (6.31 to 6.73 ns over the tables of its slow
  Liberty) is below the 148.5 MHz period of 6.734 ns, but with the 5% late
  derate, the 0.25 ns setup uncertainty and the read register's setup time the
  read path is longer than that period. ``A_DOUT`` changes only on a read, so
  the word is stable at the second edge.
  The next read comes at least three edges after a read.
* At the phase 0 step the captured words pass a rotation select that puts
  them back in line order, and move into the held words (``next_word_q``),
  with a copy of their second and third pixel pairs. Held word r feeds window
  row 2 RADIUS - 1 - r (held word 0 is the newest line), and the window takes
  its pairs from it in phases 0, 1 and 2 of the next slot. The Sobel
  look-ahead register reads the held words too, so the window and the Sobel
  unit see the lines in the order of release 2.1.

Two rotation indexes count the SRAMs modulo 2 RADIUS:

======================  =====  ==========================================  ===============================================
Register                Reset  Advances by one                             Selects
======================  =====  ==========================================  ===============================================
``read_rotation_q``     0      at the phase 2 step of the slot that reads   held word r takes the word of SRAM
                               word 0, the line's second-last slot          ``read_rotation_q`` - r
``write_rotation_q``    0      at the phase 2 step of the line's slot 0     the SRAM written in phase 1
======================  =====  ==========================================  ===============================================

The reads for a line begin two slots before it, with its words 0 and 1, and
their words enter the held words one slot after the read. The read index
therefore turns after the read of word 0, so that the word read then is the
first to pass the new order. The write of a line's last word falls in phase 1
of the next line's slot 0, after the reads of the line after it have begun,
so the write side keeps its own index, which turns after that write. The
first line after ``rst_n`` is written into SRAM 1.

A word of the oldest line is read in phase 0 of slot a-2 (in the line's last
two slots before, for words 0 and 1) and is overwritten by the new line's
word at the same address in phase 1 of slot a+1. The assertion
``read_before_overwrite`` in the RTL checks this order at every write. The
written SRAM must either hold the oldest line of the reads under way, and
then the written address is below the address read in that slot, or hold
their newest line, whose reads of the oldest line are over. The reads under
way belong to ``read_rotation_q``, or to the next index in the slot that
reads word 0.

An assertion in the RTL (``capture_after_read``) checks that each capture
comes exactly two edges after its own read, with no other read of that SRAM
between, and the SDC's multicycle path of two on the read rests on it. A_DIN
is stable for at least a whole cycle on both sides of the write edge, which
the SRAM's 1.02 ns data hold at the slow corner needs. The reads of words 0
and 1 of the next line happen in a line's last two slots, after the writes to
those addresses in its slots 1 and 2, which needs at least four words per
line, hence the minimum width of 24 pixels.

Up to release 2.1 the SRAMs formed a cascade, in which every SRAM was
written in every slot with the word that the SRAM before it had read, so
that SRAM k held line L-1-k while line L entered. Release 1.x captured the
read words at phase 1 and wrote at phase 2. The window sees the same pairs in
the same cycles with each of these schedules.

Window
------

The window holds 2 RADIUS + 1 rows and 2 RADIUS + 2 columns. Columns 0 to
2 RADIUS are the even pixel's window and columns 1 to 2 RADIUS + 1 the odd
pixel's. Row 2 RADIUS comes from the live input and rows 0 to 2 RADIUS - 1
from the SRAM words. Each step shifts two columns in. The window for the pair
at columns x and x+1 ends at column x + RADIUS + 1 and is complete when the
beat holding that column has been shifted in, ceil(RADIUS/2) beats after the
pair's own beat. For an odd RADIUS that column is the even pixel of its beat,
so a staging register keeps the odd column of the newest beat until the next
step. For an even RADIUS both columns of a beat enter the window directly.

After a line's last beat the window takes ceil(RADIUS/2) more steps (one at
RADIUS = 2) without waiting for the next line, using the next line's first
beats or idle cycles. The columns shifted in then are outside the line and are
removed by the border rule.

The Sobel unit works on window rows RADIUS - 1 to RADIUS + 1, which come from
the SRAMs. It computes the gradients and the column extremes of a pair one
step before that pair's window is complete and registers them with the step.
At RADIUS = 2 the pair's column x + 2 enters the window only with that step,
so its three Sobel pixels are taken from a register that the line buffers
load, one beat ahead, from the SRAM words. At a larger ``RADIUS`` the four
Sobel columns of the pair are already in the window, and that register is
left out. In the next cycle, the direction stage, the sector, the edge
strength and the 3x3 minimum and maximum are formed from those registers, and
a copy of the window and of the pair's flags is taken beside them, because
the next step may shift the window. The tracer works on that copy.

Frames and flush lines
----------------------

Output line y is produced while input line y + RADIUS enters. A frame's last
RADIUS output lines therefore need RADIUS more window lines, the flush lines,
whose content the border rule removes. A frame's first RADIUS input lines
produce no output of their own.

A flush line is started at a line boundary after the frame's last line,
unless the next frame's first beat (TVALID and TUSER high) is in the input
register or is being accepted in that cycle and the next frame has the same
width. That frame's first RADIUS lines then carry the flush lines in their
slots. This holds for a first beat accepted no later than the cycle after
the step that ends the frame's last line, which without output back-pressure
is the second cycle after the frame's last beat is accepted. Frames sent back
to back therefore keep two pixels per clock.

Otherwise each flush line is generated alone, at the old frame's width, with
``s_axis_tready`` low. A first beat offered meanwhile is accepted in the
cycle after that flush line's last step, and if its width is the same, its
frame carries the remaining flush lines. It never waits for a second flush
line. The bound in cycles is given in the interface description
(interface.rst, Where requests meet). A commit that changes the width makes
all the flush lines run alone at the old width before the new frame starts.
Its first beat, and the next one in the skid entry, can be accepted meanwhile
and wait for the last flush line.

The acceptance of a first beat offered during a flush line was changed after
the RTL freeze, on a finding of the design review of the RADIUS 2 change.
Before, such a beat reached the input register one cycle after the flush
line had ended, when the next flush line had already started alone, so the
frame waited for a second flush line.

Output flow control
-------------------

The output has a 32-entry FIFO, bypassed when empty. Every window step that
completes a pixel pair takes one credit, and every beat that leaves the
output returns one. Steps, including flush, fill and line-end steps, are made
only with a credit in hand, so no accepted beat can overflow the FIFO under
back-pressure. The pipeline holds fewer than 32 pairs, so with
``m_axis_tready`` high the credit never runs out and the rate stays at two
pixels per clock.

Latency
-------

The bound is 21 cycles, with no back-pressure. At full rate it is measured
from the acceptance of the beat of line y + RADIUS that holds the output's
column to the output beat. With gaps in the input it is measured from the last
input beat that the output depends on (the beat holding column
x + RADIUS + 1, or the line's last beat). The design gives 20 cycles at
RADIUS = 2 by the first measure (21 at RADIUS = 3 and 4). By the second it
gives 19, except for the last pairs of a line, which complete with the steps
after the line's last beat and take up to 20 (21 at RADIUS = 3 and 4):

======================================  ================
Step                                    Cycles
======================================  ================
Input register                          1
Look-ahead to column x + RADIUS + 1     ceil(RADIUS/2)
Window column load                      1
Direction stage                         1
Sample multiplexers                     2
Profile differences                     1
Moments                                 2
Reciprocal of the zeroth moment         2
Centre and width                        2
Width index and table read              1
Remap products                          2
Reconstruction                          2
Clamp and saturation                    1
Output register                         1
Total at RADIUS = 2                     20
======================================  ================

Configuration and commit
------------------------

Software writes the staged registers on ``pclk`` and then requests a commit
by writing 1 to ``CTRL.COMMIT``. The request is refused, with
``GEOMETRY_REFUSED`` set, when the staged width is not a multiple of 6 from
24 to 1920 or the staged height is outside 8 to 2047. An accepted request is
a level that crosses into ``clk`` through a synchronizer.

The pixel domain takes a pending request at the first beat of the next frame,
as that beat leaves the input register, after any fill beats or flush lines
that it waits for.
The geometry applies from that beat. A start-of-frame marker travels with the
frame's first pixel pair, marked as taking the commit. The tracer loads its
thresholds and the pass-through bit, the remap unit its table and the
reconstruction unit its margin, each from the staged registers, when the
marker reaches it. The whole of that frame's output therefore uses the new
values, and the frames before it the old ones. After the last load the pixel
domain raises its acknowledge, and the request and acknowledge return to zero
in a four-phase handshake.

``CTRL.COMMIT`` reads as pending from the request until the handshake is
complete, including the time in which the pixel domain is loading. While it
is pending, writes to staged registers and new commit requests complete with
PSLVERR and change nothing. The staged values are therefore constant while
the pixel domain copies them, and every crossing of staged data but one is
held stable by this rule. The exception is ``MODE.BYPASS``, which ``presetn``
clears (see Resets), so it crosses into ``clk`` through a two-stage
synchronizer.

Pass-through mode
-----------------

A frame that takes a commit with ``MODE.BYPASS`` at 1 runs in pass-through
mode. Every output pixel of such a frame equals its input pixel, the centre
of its window (``p[0]``). The output has the same latency, rate, TUSER and
TLAST as a sharpened frame, and flush lines, fill beats and back-pressure are
handled in the same way. The ratio table, the thresholds and the margin keep
their values and have no effect. A commit with ``BYPASS`` at 0 returns to
sharpening. The mode was added in release 1.1.

``MODE`` is staged and committed like the other staged registers, and the
mode applies to the whole of the frame that takes the commit. The tracer
holds the mode in use, the active copy, and loads it with its thresholds when
the start-of-frame marker reaches it. The marker's own pair takes the
incoming synchronized bit in that cycle, as it takes the staged edge
threshold, so the first pixel pair of the frame is already in the new mode.
``rst_n`` resets the active copy to 0.

A frame is never partly in one mode and partly in the other, whatever the
timing of ``presetn``. The active copy is one bit and changes only when a marker
reaches the tracer, and the marker's pair uses the value that the copy loads.

Status
------

Each status event in ``clk`` (the four stream errors and the start of a
frame) sets a pending level, which is held until ``pclk`` acknowledges it
through a four-phase handshake. The ``pclk`` side sets its write-one-to-clear
status bit, or counts the frame, from the synchronized high level, not from an
edge. Events that occur while their handshake is in progress are merged into
one report. A frame lasts at least 96 cycles and the handshake about 20, so
frames are never merged while ``pclk`` runs. Frames that start while ``pclk``
is stopped are counted as one.

An event is raised at the ``clk`` edge at which its beat leaves the input
register (``TUSER_EARLY`` one edge after its beat enters it), and the pending
level rises at the next ``clk`` edge. With no handshake of that event in
progress, the event shows in a read decoded at the fourth rising edge of
``pclk`` after that ``clk`` edge, or the fifth when the first ``pclk`` edge
misses it.

``STATUS.NO_CONFIG`` is not an event. It is the level of the pixel domain's
configuration state, 1 from ``rst_n`` until the pixel domain has taken a
commit and 0 afterwards, read through a two-stage synchronizer in ``pclk``
whose reset value is 1. Writes to it are ignored, and it has no part in
``FRAME_COUNT``.

``STATUS.BYPASS_ACTIVE`` is the level of the active copy of ``BYPASS``, read
in the same way through a two-stage synchronizer in ``pclk`` whose reset value
is 0. It changes once the first pixel pair of a frame that takes a commit has
reached the tracer and the level has crossed. It is the mode in use, which
can differ from the staged ``MODE`` after ``presetn`` (see Resets).

Resets
------

``rst_n`` resets the pixel domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a synchronizer in its own
domain. ``test_mode`` bypasses both synchronizers. ``presetn`` must be held
for at least two ``pclk`` cycles.

While ``rst_n`` is asserted, ``s_axis_tready`` and ``m_axis_tvalid`` are low,
and the output FIFO and pipeline are emptied. After the release of ``rst_n``,
``s_axis_tready`` stays low for a settle time, so that a commit request still
set in ``pclk`` has crossed before the first beat is accepted. It is high from
the sixth rising edge of ``clk`` after the release, or from the seventh when
the release is too close to the first edge to be captured by the
synchronizer. The settle time of at most seven ``clk`` cycles is the longest
stretch for which ``s_axis_tready`` is low after ``rst_n`` until a frame has
started.

After ``rst_n`` the pixel domain has no committed configuration, and
``STATUS.NO_CONFIG`` reads 1. The pixel domain stays outside a frame and
accepts every beat and discards it, with ``s_axis_tready`` high, until a
frame's first beat (TUSER high) finds a commit request pending. That frame
takes the commit exactly as at any other frame start, ``NO_CONFIG`` returns
to 0, and frames run normally from then on. The beats discarded while
``NO_CONFIG`` is 1 set no stream-error event, in particular not
``TUSER_MISSING``. A first beat that finds no request pending is discarded
like any other beat, starts no frame and is not counted in ``FRAME_COUNT``.
A request is found pending by a first beat accepted at the third rising edge
of ``clk`` after the ``pclk`` edge that ends the write of ``CTRL.COMMIT``, or
at a later edge (the fourth when the first edge misses the request).
The registers of the active configuration still take their defaults at reset
(width 1920, height 1080, margin 0, both thresholds 0, every ratio 1024,
pass-through off), but no frame runs with them. The stream is therefore never
framed with a geometry that software did not commit.

A commit that was taken but not finished is abandoned. A request that is
still pending in ``pclk`` is taken at the next frame's first beat. After a
take the request stays set in ``pclk`` until the pixel domain's busy level has
crossed, so ``rst_n`` asserted after the take and before the first ``pclk``
edge that follows the next ``clk`` edge leaves the request pending, and the
next frame takes it again. That is within one ``clk`` cycle and one ``pclk``
cycle of the take, or two ``pclk`` cycles when that edge misses the busy
level. ``CTRL.COMMIT`` in a read decoded at the third rising edge of ``pclk``
after the assertion of ``rst_n`` or later (the fourth when the first edge
comes too close to the assertion) shows which: 1 while the request waits for
the next frame, 0 once the commit is abandoned. In the second case software
must commit again, which it can tell from ``CTRL.COMMIT`` reading 0 while
``NO_CONFIG`` reads 1. Pending status events are dropped. The APB side
keeps running and sees nothing but ``NO_CONFIG``, ``BYPASS_ACTIVE`` and the
events that follow. A read decoded at the third rising edge of ``pclk`` after
the assertion of ``rst_n``, or at a later one before the pixel domain has taken
a commit, returns ``NO_CONFIG`` as 1. The third edge becomes the fourth when
the first edge comes too close to the assertion to capture it.
``BYPASS_ACTIVE`` reads 0 from the same edge on, until a commit with
``BYPASS`` at 1 is loaded. ``rst_n`` leaves ``MODE`` as it is, and the commit
that ends ``NO_CONFIG`` loads it as staged.

This behaviour was changed after the RTL freeze, on a finding of the design
review of the RADIUS 2 change. Before, ``rst_n`` put the active
configuration back to 1920 by 1080 and framed the stream with it. A 1280 by
1024 stream then raised ``TLAST_EARLY`` on every line, and each early TUSER
held ``s_axis_tready`` low for 381,440 fill beats (3.23 ms), in every frame
until software committed again.

While ``presetn`` or its synchronized release is asserted the APB slave
accepts no transfer: PREADY is low and PRDATA is zero. PREADY rises at the
third rising edge of ``pclk`` after the release of ``presetn``, or the fourth
when the release misses the first. A transfer that starts then waits in its
access phase and completes normally once the domain is out of reset. The
status flags (bits 4:0), the frame count and the commit request are cleared.
The staged registers have no reset and keep their values, except ``MODE``,
which is cleared to 0. Software written for release 1.0 never writes ``MODE``,
and the reset makes its commits sharpen. ``STATUS.NO_CONFIG`` reads 1 after
``presetn`` until the pixel domain's level has crossed. A read decoded at the
first or the second ``pclk`` edge after the domain leaves reset (the edge at
which PREADY rises, and the next) returns it as 1 whatever the pixel domain's
state, and a read decoded at a later edge returns the pixel domain's level.
After ``presetn`` the commit reads as pending until the pixel domain's state
has crossed, so a commit that the pixel domain is still loading cannot be
followed by staged writes. ``CTRL.COMMIT`` reads 1 at the first and second
edge after the domain leaves reset, as ``NO_CONFIG`` does. A staged write or
commit decoded there, one that waited in its access phase through the reset
included, completes with PSLVERR. The video path keeps running and sees
nothing of it, apart from the effect on ``MODE`` given below. A status event
whose handshake was cut by the reset may be reported once more afterwards.

``presetn`` alone does not change the active copy. Frames go on in the mode in
use while ``MODE`` reads 0, and the next commit loads 0 unless ``MODE`` is
written again. A read decoded at the first or the second ``pclk`` edge after
the domain leaves reset returns ``STATUS.BYPASS_ACTIVE`` as 0, and a read
decoded at a later edge returns the active copy, so the bit shows the mode in
use. A display that must show the unprocessed image confirms the mode there.

When ``presetn`` meets a commit that changes ``BYPASS``, the active copy loads
either the old staged bit or 0. It loads the old bit when the commit's marker
reaches the tracer before ``presetn`` is asserted, and 0 when the marker comes
a few ``clk`` cycles after it. Both values are possible in between. The frame
is wholly in the mode that was loaded, ``MODE`` reads 0, and ``BYPASS_ACTIVE``
shows the mode that was loaded. A request that no frame has taken is cleared
as usual. If a frame start still takes it while the cleared request crosses,
the active copy loads in the same way.

Speed grades
------------

Release 2.0 is signed off at two pixel clock frequencies on the same layout,
each as a level of its own:

==========================  ================  ==================  ==========================
Level                       Pixel clock       Pixel rate          Use
==========================  ================  ==================  ==========================
``espalier_shp``            118 MHz, 8.47 ns  236 Mpixel/s        1080p up to 90 Hz
``espalier_shp_1080p120``   148.5 MHz,        297 Mpixel/s        1080p at 120 Hz (frame of
                            6.734 ns                              2200 by 1125 pixels)
==========================  ================  ==================  ==========================

The function, register map, latency in cycles and every other figure of this
document are the same at both grades. The APB clock is 50 MHz, asynchronous,
and scan shift runs at 25 MHz in both. Release 2.0's function is release
1.1's, bit for bit; its RTL differs in the line-buffer schedule and in the
pipeline, which take the higher clock.

Derivative at RADIUS 3
----------------------

The level ``espalier_shp_radius3`` is the design at ``RADIUS`` = 3, built for
118 MHz (8.47 ns) only. Its top module of the same name holds the core as
``espalier_shp #(.RADIUS(3)) u_core`` and has the ports, clocks, resets, modes
and port budgets of ``espalier_shp`` at 118 MHz. The wrapper gives the
derivative's views a macro name of their own. Every name inside it starts
with the core's instance path (``u_core.u_linebuf.read_word_q`` for
``u_linebuf.read_word_q``), which the constraints and the layout scripts take
as a setting that is empty at ``RADIUS`` = 2.

The function is that of release 2.2 with ``RADIUS`` at 3. The register map,
pass-through mode, the output flags of release 2.1, ``REVISION`` (1), the
clock-gating rule and the frame, flush and commit rules are unchanged. The figures
that depend on ``RADIUS`` are:

==================================  ================  ================
Figure                              ``RADIUS`` = 2    ``RADIUS`` = 3
==================================  ================  ================
SRAMs and line buffers              4                 6
Rotation index                      2 bits, mod 4     3 bits, mod 6
Window, rows by columns             5x6               7x8
Samples each way along the normal   2                 3
Profile differences                 4                 6
Width shift W                       6                 7
Flush lines after a frame           2                 3
Look-ahead, beats                   1                 2
ID                                  0x5348_5002       0x5348_5003
==================================  ================  ================

The window of 7 rows by 8 columns holds the two overlapping 7x7 windows of a
pixel pair, columns 0 to 6 for the even pixel and 1 to 7 for the odd one. Row
6 comes from the live input and rows 0 to 5 from the six SRAM words. The
window of the pair at columns x and x+1 ends at column x + 4, the even pixel
of its beat, so the odd pixel of the newest beat waits in the staging
register (Window). The sample offsets are those of d = 1 to 3 in the table of
Normal offsets, and the moments stay within the bounds given for
``RADIUS`` = 3 in Profile and moments. With W = 7 the widest kept profiles give
width indices 49 on the axis sectors, 58 at 22.5 degrees and 63 on the
diagonals (``largest_indices`` of model/test_model.py at radius 3). The model
test ``test_width_shift_at_every_radius`` checks their order at radii 3 and 4.

The six SRAMs hold the last six lines, and each new line is written into the
SRAM of the oldest line, as at ``RADIUS`` = 2 (Line buffers). Both rotation
indexes count modulo six in three bits. Reset sets them to 0 and the rotation
goes from 5 back to 0, so codes 6 and 7 are never used. An index at 6 or 7
would write no SRAM and make the rotation select read a register that does
not exist. The sign-off fault ``rotation_wraps_at_eight`` replaces
``% LINES`` in ``rotate`` by ``% 8``, which takes codes 6 and 7 on two lines
in eight.

The latency follows from the table in Latency. The look-ahead to column
x + 4 takes two beats, one more than at ``RADIUS`` = 2, which gives 21 cycles
at full rate. That is the bound itself, so no pipeline stage can be added at
``RADIUS`` = 3. A path that does not meet 8.47 ns must be closed within its
stage.

Modes
-----

In the functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift
both are 1, and ``clk`` and ``pclk`` run at 25 MHz. Scan outputs are gated by
``scan_en``, so they are constant in the functional mode. The pixel domain's
flip-flops lie on chains 0 to 6 and the APB domain's on chain 7.

Clock gates
-----------

Register banks that hold in most cycles are clocked through the
``clock_gate`` wrapper (sg13g2_slgcp_1) and load on every edge of their gated
clock, with no hold multiplexer. Each gate drives at most eight registers of
one bank, consecutive data bits, and is placed at the centre of its cluster
as the cluster's leaf driver. Its test enable is ``scan_en``, so in scan
shift every gated register is clocked and shifts.

============================  =========  =====  ==============================================
Bank                          Registers  Gates  Enable
============================  =========  =====  ==============================================
``u_linebuf.read_word_q``     240        32     ``capture_q``, two edges after the read
``u_linebuf.next_word_q``     240        32     the phase 0 step (the read)
``u_linebuf.middle_pair_q``   80         12     the phase 0 step
``u_linebuf.last_pair_q``     80         12     the phase 0 step
``u_linebuf.write_word_q``    60         8      ``word_done_q``, after the phase 2 step
``u_stream_out.fifo_q``       704        96     ``in_valid`` and the write pointer at the entry
============================  =========  =====  ==============================================

The table is for ``RADIUS`` = 2. At ``RADIUS`` = 3 the four line-buffer banks
of six lines hold 360, 360, 120 and 120 registers behind 48, 48, 18 and 18
gates, which gives 236 leaf gates with those of ``write_word_q`` and the FIFO.

A gate's clock arrives ahead of its registers' clock, so every enable is a
register or one gate behind registers, and each is defined from ``rst_n`` on.
The phase 0 step is the AND of ``credit_ok_q``, ``beat_ready_q`` and the
phase. ``beat_ready_q`` in stream_in is loaded with the next state of the
terms that say a beat can step (a beat in the input register that belongs to
a frame or starts one, or a flush line), and the assertion
``beat_ready_registered`` checks that it equals them in every cycle. The FIFO
enable of an entry is the AND of ``in_valid``, a register of the
reconstruction stage, and the decode of the 5-bit write pointer.

The Sobel look-ahead register (``sobel_ahead_q``) loads on every beat, the
output register of stream_out on almost every cycle, and the pipeline stages
on ``valid``, whose input is busy in about 90% of the workload's cycles. A
gate costs about one register clock pin per cycle, so these are not gated.

Release 2.1
-----------

Release 2.1 changes the function of release 2.0 in two places and nowhere
else. It is made on release 2.0's layout by the metal and via layers alone,
wired from the spare cells that release 2.0 placed for such a change, and
keeps both speed grades, as the levels ``espalier_shp_eco2`` (118 MHz) and
``espalier_shp_1080p120_eco2`` (148.5 MHz).

Each output flag is the AND of its output register and the register that
drives ``m_axis_tvalid``, formed after the registers, so that both flags are
low whenever ``m_axis_tvalid`` is low (interface description, Ports). TDATA,
TVALID, TREADY, every beat, the latency and the rate stay as in release 2.0.
In release 2.0 each flag is its output register alone, which can hold it
high between beats, for example TLAST after the last beat of a line, or TUSER
after the first beat of a frame while the input stalls. A sink that samples
the flags without TVALID, such as a frame-sync detector, misreads them then.

The read-only register ``REVISION`` at 0x028 gives the revision of the design
(interface description, Registers). Its read is decoded in the setup phase like
every other read, so PRDATA and PSLVERR still leave flip-flops. ID keeps the
value of release 2.0, because software written for release 2.0 may take
``RADIUS`` from its low bits or compare it whole.

Release 2.2
-----------

Release 2.2 keeps the function of release 2.1 bit for bit and lowers its
power. The line buffers write each new line only into the SRAM of the oldest
line, which gives four reads and one write per word slot instead of four of
each (Line buffers), and the word registers of the line buffers and the
output FIFO are clock gated (Clock gates). The latency stays at 20 cycles and
the rate at two pixels per clock.
