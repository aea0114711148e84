espalier_shp interface
======================

The block has a video input and a video output on the pixel clock ``clk``, an
APB3 slave on ``pclk``, and scan ports. The two clocks are asynchronous. The
function behind the ports is given in the specification (specification.rst).

Ports
-----

===================  =====  =====  ======  ============================================
Port                 Dir    Width  Clock   Function
===================  =====  =====  ======  ============================================
clk                  in     1              pixel clock, 118 MHz or 148.5 MHz by grade
rst_n                in     1      async   pixel domain reset, active low
s_axis_tdata         in     20     clk     two input pixels, even in bits 9:0
s_axis_tvalid        in     1      clk     input beat valid
s_axis_tready        out    1      clk     input beat accepted when high with TVALID
s_axis_tuser         in     1      clk     first beat of a frame
s_axis_tlast         in     1      clk     last beat of a line
m_axis_tdata         out    20     clk     two output pixels, even in bits 9:0
m_axis_tvalid        out    1      clk     output beat valid
m_axis_tready        in     1      clk     output beat taken when high with TVALID
m_axis_tuser         out    1      clk     first beat of a frame
m_axis_tlast         out    1      clk     last beat of a line
pclk                 in     1              APB clock, 50 MHz
presetn              in     1      async   APB domain reset, active low
paddr                in     12     pclk    byte address
psel                 in     1      pclk    select
penable              in     1      pclk    access phase
pwrite               in     1      pclk    write when high
pwdata               in     32     pclk    write data
prdata               out    32     pclk    read data, zero outside a read's access phase
pready               out    1      pclk    low while the APB domain is in reset, else high
pslverr              out    1      pclk    error response, valid in the access phase
scan_en              in     1      clk     scan shift enable
test_mode            in     1      static  bypasses the reset synchronizers
scan_in              in     8      clk     scan chain inputs
scan_out             out    8      clk     scan chain outputs, gated by scan_en
===================  =====  =====  ======  ============================================

AXI4-Stream rules hold on both video ports. An output beat, once valid, keeps
its data until it is taken. ``s_axis_tready`` may fall without a transfer.

In release 2.1, ``m_axis_tuser`` and ``m_axis_tlast`` are low in every cycle
in which ``m_axis_tvalid`` is low. This holds from the first rising edge of
``clk`` after ``rst_n`` is asserted, and with ``test_mode`` high as well. In
release 2.0 and earlier the two flags carry no meaning while
``m_axis_tvalid`` is low and can be high, for example after the last beat of a
line. They are held low only from the first rising edge of ``clk`` after
``rst_n`` is asserted until the first output beat.

Registers
---------

Addresses are byte addresses on ``paddr``. Every access is 32 bits wide, and
``paddr[1:0]`` is ignored. An access to an address not listed completes with
PSLVERR, and a read of it returns zero.

========  ==================  ======  ===========================================
Address   Name                Access  Content
========  ==================  ======  ===========================================
0x000     ID                  RO      0x5348_5000 plus RADIUS
0x004     CTRL                RW      bit 0 COMMIT: write 1 to request a commit,
                                      reads 1 while a commit is pending
0x008     STATUS              W1C/RO  bits 4:0 error flags (W1C), bit 5
                                      NO_CONFIG and bit 6 BYPASS_ACTIVE (RO),
                                      see below
0x00C     FRAME_COUNT         RO      bits 15:0, frames started, wraps
0x010     WIDTH               staged  bits 10:0, line width in pixels
0x014     HEIGHT              staged  bits 10:0, frame height in lines
0x018     MARGIN              staged  bits 9:0, clamp margin
0x01C     EDGE_THRESHOLD      staged  bits 11:0, least edge strength sharpened
0x020     CONTRAST_THRESHOLD  staged  bits 12:0, least zeroth moment sharpened
0x024     MODE                staged  bit 0 BYPASS: 1 for pass-through, reset
                                      to 0 by ``presetn``
0x028     REVISION            RO      revision of the design, 1 in release 2.1
0x100     RATIO0 to RATIO31   staged  entry 2n in bits 11:0 and 2n+1 in bits 27:16
to 0x17C                              of RATIOn (address 0x100 + 4n), Q2.10
========  ==================  ======  ===========================================

The map is that of release 2.1. Releases 2.0 and 1.1 have no REVISION and
are otherwise the same, so in them an access to 0x028 completes with PSLVERR
and a read of it returns zero. Software written for release 2.1 therefore
reads revision 0 from an older block, and software written for release 2.0
never reads 0x028. Release 1.0 also has neither MODE nor STATUS bit 6, so in
release 1.0 an access to 0x024 completes with PSLVERR too. ID is the same in
every release.

Bits not listed read as zero and are ignored on writes. A write to ID,
FRAME_COUNT or REVISION completes with PSLVERR and changes nothing.

STATUS bits 4:0 are set by events and cleared by writing 1. Bits 5 and 6 are
levels that writes leave unchanged:

===  ==================  ==========================================================
Bit  Name                Set when
===  ==================  ==========================================================
0    TUSER_MISSING       a beat outside a frame had TUSER low and was discarded
1    TUSER_EARLY         a beat inside a frame had TUSER high
2    TLAST_EARLY         TLAST was high before the line's last beat
3    TLAST_LATE          TLAST was low on the line's last beat
4    GEOMETRY_REFUSED    a commit was requested with a staged width or height
                         out of range
5    NO_CONFIG           the pixel domain has taken no commit since ``rst_n``
                         (a level, read-only, 1 after ``rst_n``)
6    BYPASS_ACTIVE       the mode in use is pass-through (the tracer's active copy
                         of BYPASS, a level, read-only, 0 after ``rst_n``)
===  ==================  ==========================================================

Beats discarded while NO_CONFIG is 1 do not set TUSER_MISSING.

Reset values: CTRL, FRAME_COUNT, STATUS bits 4:0 and MODE are zero after
``presetn``. ID and REVISION are constants, which no reset changes. STATUS
bits 5 and 6 follow the pixel domain, and a read decoded at the first or
second ``pclk`` edge after the APB domain leaves reset returns bit 5 as 1,
bit 6 as 0 and CTRL.COMMIT as 1 (see the specification, Resets). ``presetn`` leaves
the active copy of BYPASS as it is, so afterwards the mode in use is read from
BYPASS_ACTIVE and not from MODE. ``rst_n`` resets the active copy to 0 and
leaves MODE as it is. The other staged registers have no reset and must all
be written before the first commit. Software that never writes MODE gets
sharpened frames.

Where requests meet
-------------------

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Staged write while a commit is pending         PSLVERR, the register keeps its value
Commit request while one is pending            PSLVERR, no new request
Commit request with a bad staged geometry      no request, GEOMETRY_REFUSED set, no PSLVERR
Event and a write of 1 to its STATUS bit in    the bit stays set: the event wins
the same cycle
Read of REVISION after a write to it           the read returns 1 without PSLVERR
First access after ``presetn`` is a read of    it returns 1 without PSLVERR, also when
REVISION                                       it waited in its access phase through
                                               the reset
``presetn`` during a pending commit            the request is cleared, the staged values
                                               stay. If the pixel domain has taken the
                                               request it completes its loads, and COMMIT
                                               reads 1 until it has
Write to MODE while a commit is pending        PSLVERR, MODE keeps its value, and the
                                               pending commit loads the earlier bit
``presetn`` during a taken commit that         the frame is wholly in the mode that the
changes BYPASS                                 active copy loaded, the bit staged before
                                               the reset or 0
                                               (see the specification, Resets). MODE reads
                                               0, and BYPASS_ACTIVE still shows the mode
                                               in use
``presetn`` while a commit that changes        the request is cleared. If a frame start
BYPASS waits to be taken                       still takes it, the active copy loads either
                                               the old staged bit or 0 when that frame's
                                               marker reaches the tracer, never a mix
                                               inside a frame. Otherwise the mode in use
                                               stays. A frame that starts as ``presetn``
                                               meets a request already synchronized in
                                               ``clk`` therefore runs wholly in one of
                                               three ways: the old configuration and
                                               mode, the new configuration with the bit
                                               staged before the reset, or the new
                                               configuration with 0
``rst_n`` during a pending commit              a taken commit is abandoned. A request
                                               still set in ``pclk`` is taken at the next
                                               frame's first beat. ``rst_n`` after the
                                               take and before the first ``pclk`` edge
                                               that follows the next ``clk`` edge leaves
                                               the request pending, and the next frame
                                               takes it again (the specification, Resets,
                                               bounds this window). COMMIT, read from
                                               the third ``pclk`` edge after ``rst_n``
                                               (the fourth when the first misses it),
                                               shows which.
                                               Otherwise NO_CONFIG stays 1 until software
                                               commits again
``rst_n`` with the stream running              ``s_axis_tready`` is low while ``rst_n`` is
                                               low and for the settle time after its
                                               release, at most 7 ``clk`` cycles: it is
                                               high from the 6th rising edge after the
                                               release (the 7th if the release misses the
                                               first). Until a first beat finds a commit
                                               pending, every beat is then accepted and
                                               discarded with no event, NO_CONFIG reads 1
                                               and there is no output
Back-pressure on the output during flush       flush steps wait for credit like input beats.
lines                                          ``s_axis_tready`` stays low until the flush
                                               line ends
A frame's first beat offered during a flush    it is accepted in the cycle after the flush
line                                           line's last step, so with ``m_axis_tready``
                                               high it waits at most W/2 cycles, W being
                                               the old width (see below). Its lines carry
                                               the remaining flush lines if its width is
                                               the old one. Otherwise the flush lines all
                                               run alone first
TUSER inside a frame                           the beat waits while fill beats complete
                                               the old frame, then starts the new one
=============================================  ==============================================

A first beat of a frame with the old width W, offered while a flush line runs
alone and ``m_axis_tready`` stays high, is accepted after at most W/2 cycles
with TVALID high and ``s_axis_tready`` low. At W = 24 that is 12 cycles, and at
W = 1920 it is 960. The cycle of acceptance is the one after the flush line's
last step. Each cycle in which a flush step waits for output credit adds one
cycle to the bound. The frame's later beats are not held by a flush line.
