Run 001: first synthesis and the choice of RADIUS
=================================================

The whole RTL was synthesized at the slow corner with the functional SDC
(tools/synthesis.tcl, registers kept, no scan), first at the planned
``RADIUS`` of 3 and then at 2, from the RTL of commit 47902b0 with only the
parameter changed. The synthesis report gives the figures below. Slack is the
synthesis estimate, with ideal clocks and wire loads from fan-out, before any
repair.

======  ======  =========  ===================  ======  ==============  ==================  =========
RADIUS  SRAMs   Cells      Buffers and ties     Flops   Logic cells     Area (um2)          Slack (ns)
======  ======  =========  ===================  ======  ==============  ==================  =========
3       6       39,752     2,050                7,444   37,702          1,566,892           -1.20
2       4       31,865     1,633                6,238   30,232          1,146,592           -1.01
======  ======  =========  ===================  ======  ==============  ==================  =========

The area includes the SRAMs (150,102 um2 each). The cell counts include the
SRAMs and the 38 clock gates.

The plan estimated about 32,000 cells at ``RADIUS`` = 3. The measured count
at 3 is 24% over, while ``RADIUS`` = 2 lands within 0.5% of the estimate by
the total and within 6% by logic cells. ``RADIUS`` = 2 is therefore the
delivered value, with four SRAMs and a 5x6 window. The reduction comes from
the window (30 pixels against 56), the sample multiplexers (two samples
each way against three) and one SRAM read path fewer per pair of lines. The
function is otherwise unchanged, and the model and testbench follow the
parameter.

At ``RADIUS`` = 2 the front end failed the testbench from the first output
lines. It had been simulated at 3 only, and its window alignment assumed an
odd radius. The fix is recorded with the next run.

The worst synthesis estimate at ``RADIUS`` = 2 is the remap product of a
ratio and a kept difference (-1.01 ns over 27 levels). The placed timing,
after sizing, decides whether it needs an RTL change.
