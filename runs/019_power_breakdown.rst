Run 019: power breakdown of release 2.1
=======================================

Release 2.2 recovers power on a new layout of release 2.1's function. Its
goals are 76.1 mW at 148.5 MHz and 60.7 mW at 118 MHz, against release 2.1's
84.61 mW and 67.50 mW, so 8.51 mW and 6.80 mW must be recovered. This run
divides release 2.1's power by unit and by cell class, derives the energy of
each event that the candidate fixes remove, and sets the flow's own power
estimate against the sign-off figure.

Every 2.1 figure below is read from the build of release run 018b (a fresh
clone at 4f78aa3, ``make signoff --release``), whose sign-off levels
``eco2`` (118 MHz) and ``eco2_1080p120`` (148.5 MHz) hold the power check's
``report.json``, its per-instance table ``power/instances.tsv``, the SRAM
Liberty it read and the activity it annotated. Nothing of release 2.1 was
rebuilt or signed off again.

Power by group
--------------

The groups are those of the sign-off power check (typical corner, workload
activity of the routed netlist).

======================  =========  =======
Group (mW)              148.5 MHz  118 MHz
======================  =========  =======
Sequential                 42.489   33.859
Macro (SRAM)               17.398   13.893
Clock                      12.751   10.192
Combinational              11.975    9.551
Leakage (in the above)      0.044    0.044
Total                      84.613   67.495
======================  =========  =======

Power by unit and cell class
----------------------------

``flow/power_breakdown.py`` sums ``power/instances.tsv`` by unit and by cell
class and prints the tables in reStructuredText (``make power-breakdown
POWER_SIGNOFF=DIR``). A cell belongs to the top-level instance that its name
starts with (``u_linebuf``, ``u_tracer`` and so on). The cells that synthesis
and the router name themselves (``_12345_``, ``rebuffer*``, ``fanout*``,
``hold*``) are given by the netlist to the unit of the nearest named cell in
their fan-out, or in their fan-in where nothing named follows. Clock tree,
clock trunk, port buffers, spares and fill are kept apart. The Sobel operator
has no instance of its own at the top and is counted in its parent. The
script stops on a row it cannot read and on a cell of no known class.

==============  ======  =========  =====  =======
Unit            Cells   148.5 MHz  %      118 MHz
==============  ======  =========  =====  =======
u_linebuf         4501     24.467   28.9   19.520
u_tracer         11543     21.588   25.5   17.186
u_window          6103     11.088   13.1    8.829
u_stream_out      3710      5.248    6.2    4.174
u_remap           5820      4.569    5.4    3.636
u_recon            999      2.165    2.6    1.723
u_stream_in       1383      1.830    2.2    1.456
u_regfile         2706      0.284    0.3    0.283
u_cfg_bridge        82      0.168    0.2    0.134
reset syncs         27      0.020    0.0    0.016
ports              176      0.160    0.2    0.127
clock trunk          6      0.167    0.2    0.133
clock tree        1160     12.554   14.8   10.029
spares             221      0.271    0.3    0.215
fill and decap   96880      0.033    0.0    0.033
==============  ======  =========  =====  =======

========================  ======  =========  =====  =======
Class                     Cells   148.5 MHz  %      118 MHz
========================  ======  =========  =====  =======
SRAM                           4     17.398   20.6   13.893
clock buffers               1166     12.721   15.0   10.163
clock gates                   38      0.030    0.0    0.030
flip-flops                  6907     42.219   49.9   33.644
hold buffers                  71      0.030    0.0    0.024
logic                      29184     11.912   14.1    9.494
tie, fill, decap, spares   97947      0.304    0.4    0.249
========================  ======  =========  =====  =======

Half of the power is in the flip-flops, and 39.2 mW of their 42.2 mW at
148.5 MHz is internal power, most of it at the clock pin. The 34 spare
flip-flops are clocked and take 0.27 mW. Of ``u_linebuf``'s 24.5 mW, 17.4 mW
are the four SRAMs and 5.3 mW its 759 flip-flops. The clock buffers and clock
gates together give exactly the check's clock group, and the flip-flops with the
spare flip-flops its sequential group.

Workload shares
---------------

``tests/workload_shares.py`` rebuilds the workload case with the case
generator, stops unless it equals ``tests/cases/workload/`` byte for byte, and
runs every pixel of its three 1920 x 8 frames through the model
(EDGE_THRESHOLD 16, CONTRAST_THRESHOLD 4).

==============================================  ======  =====
Pixels of 46,080                                Count   Share
==============================================  ======  =====
Edge below EDGE_THRESHOLD                          499   1.1%
Passed through the bypass (any of its reasons)    1095   2.4%
Output value equal to the input value            26410  57.3%
==============================================  ======  =====

The 2.4% are the pixels that the trace passes unchanged through the bypass.
Many more leave with their own value because the sharpening rounds to no
change, but their stages still work, so only the 2.4% can be idle.

Per-event energies
------------------

``flow/power_events.py`` reads the Liberty files at the typical corner (the
SRAM model that sign-off read, ``power/macro0.lib``, and the platform's cell
Liberty) and weighs each conditional internal-power group with the product of
the duties of the pins in its condition, as the sign-off check does.

The SRAM charges its energy on the rising clock edge, by the state of A_MEN,
A_WEN and A_REN.

====================================  ===========
Clock edge                            Energy (pJ)
====================================  ===========
Read (A_MEN, A_REN)                        68.897
Write (A_MEN, A_WEN)                       80.016
Read and write                             91.423
A_MEN low, A_WEN or A_REN high         0.35 to 2.13
Idle (all low, or A_MEN alone)              0.000
====================================  ===========

In release 2.1 every SRAM is read in one cycle and written in another of each
three-cycle slot, so A_MEN is high 65.2% of the time and A_REN and A_WEN 32.6%
each (the workload keeps the slots busy 97.9% of the time). Taken as
independent, these duties give 29.3 pJ per SRAM and cycle with the data and
mask pins, which predicts 17.375 mW at 148.5 MHz and 13.875 mW at 118 MHz,
against the check's 17.398 mW and 13.893 mW. A count of the real events gives
about 48.6 pJ, so the check's figure of the SRAMs is about 40% below the
event count, and a fix will be judged by the check's model.

The clock-pin energies are taken at a clock slew of 0.1 ns, with the data
inputs at duty 0.5, SCE low and RESET_B high.

================  ==================  ===========  ==============  ==================
Cell              Clock pin internal  Clock pin    Clock net       Per output toggle
                  (fJ per cycle)      (fF)         CV^2 (fJ)       (fJ, 5 fF)
================  ==================  ===========  ==============  ==================
sg13g2_sdfrbpq_1               31.73         2.94            4.23               31.53
sg13g2_dfrbpq_1                57.94         2.77            3.99               25.23
sg13g2_slgcp_1                 14.55         4.98            7.17                7.03
================  ==================  ===========  ==============  ==================

With 0.169 Q toggles per flip-flop and cycle in the workload, 6,907
flip-flops take 38.01 mW of internal power at 148.5 MHz (32.55 mW at the
clock pins) and 30.23 mW at 118 MHz, against the check's 39.21 mW and
31.25 mW, 3% more. The clock pins of the flip-flops alone load the clock nets
with 20.3 pF, which is 4.34 mW of the clock buffers' 6.70 mW of switching power
at 148.5 MHz.

Gating N registers that are loaded in a share d of the cycles, with one
sg13g2_slgcp_1 for at most eight of them, saves N (1 - d) times the clock-pin
and clock-net energy of a flip-flop, and costs each gate its own clock pin and
net every cycle and its GCLK output while enabled. Below a duty of about 0.88
a gate saves more than it costs.

Flow estimate against sign-off
------------------------------

``flow/power_estimate.tcl`` reads a stage at the typical corner with the
grade's SDC, the SPEF if one is given (otherwise the placement estimate of
parasitics) and a VCD of the workload, and writes the group report and a
per-instance table in the columns of the sign-off table, which
``power_breakdown.py`` then divides (``make power-estimate``, by default on
``9_place.def``). The VCD is made by the simulator from the stage's netlist on
the locked bench, ``+test=workload +cases=tests/cases``, at the grade's period
(``tools/power_sim.mk``), and is kept only on ``BENCH PASS``. The dump of
release 2.1's routed netlist took about a minute and 3.9 GB per grade, and
reading it about 7 minutes. Every pin was annotated from the dump.

``make power-estimate`` ran on release 2.1's routed DEF with the typical SPEF
that sign-off extracted (``POWER_NETLIST``, ``POWER_DB`` and ``POWER_SPEF``
set to the files of run 018b's ``eco2`` level), in OpenROAD:

=============  =========  =========  ========  ========
Group (mW)     Sign-off   Estimate   Sign-off  Estimate
               148.5 MHz  148.5 MHz  118 MHz   118 MHz
=============  =========  =========  ========  ========
Sequential        42.489     42.3      33.859    33.7
Combinational     11.975     11.7       9.551     9.31
Clock             12.751     12.8      10.192    10.2
Macro             17.398     17.4      13.893    13.9
Total             84.613     84.191    67.495    67.154
=============  =========  =========  ========  ========

The estimate is 0.42 mW (0.5%) below sign-off at 148.5 MHz and 0.34 mW
(0.5%) below at 118 MHz, nearly all of it in the logic (11.66 mW against
11.91 mW at 148.5 MHz). The SRAMs and the clock buffers agree to 0.02 mW.

The same script run by the router on its own database gave 70.4 mW at
148.5 MHz, 14.2 mW below sign-off. Its SRAMs, clock buffers and logic agree
with OpenROAD's, and the whole difference is in the flip-flops' internal power
(25.46 mW against 39.09 mW). The router's power engine gives a flip-flop whose
inputs never change 21 fJ per cycle, where OpenROAD gives 43 fJ and the sum
of the clock pin's conditional and unconditional groups in the Liberty gives
42 fJ. The make rule therefore runs OpenROAD on the stage's DEF.

Ideas are judged before routing on the clock-tree stage. On release 2.0's
``11_cts`` (the same netlist but for the ECO's 28 nets, placement parasitics),
with the dump of release 2.1's routed netlist at 148.5 MHz, OpenROAD estimated
85.96 mW, 1.35 mW (1.6%) above sign-off's 84.61 mW. The clock buffers take
13.66 mW against 12.72 mW, because their switching is higher on placement
parasitics (7.62 mW against 6.70 mW), and the logic 12.21 mW against
11.91 mW. The SRAMs and the flip-flops agree within 0.2 mW. An estimate is
therefore 0.4 mW below sign-off on a routed stage with its SPEF and 1.35 mW
above it on the clock-tree stage, at 148.5 MHz. The router's estimate of the same stage
was 71.9 mW.

Fixes and expected gains
------------------------

The gains are at the typical corner in the sign-off check's terms, from the
energies above and release 2.1's workload activity.

========================================================  =========  =======
Fix                                                       148.5 MHz  118 MHz
========================================================  =========  =======
Rotating line buffer (four reads and one write per slot)       9.84     7.85
Clock gates on the line buffer's 700 word registers            2.17     1.72
Clock gates on the output FIFO's 704 entry registers           3.33     2.65
Sum of the three                                              15.34    12.22
Needed                                                         8.51     6.80
========================================================  =========  =======

The rotating line buffer leaves each SRAM read once per slot and written in
one slot of four (A_MEN 5/12, A_REN 1/3, A_WEN 1/12 of the busy cycles), which
takes the check's SRAM power from 17.40 mW to 7.54 mW at 148.5 MHz. Counted
event by event the gain would be 11.63 mW. The prediction assumes that the
written SRAM is read and written in separate cycles. The 240-bit rotation
select that the change adds is not counted.

The line buffer's word registers (read_word_q, next_word_q, middle_pair_q,
last_pair_q and write_word_q) load once per three-cycle slot (duty 0.326) and
take 90 gates. Each of the 32 FIFO entries (22 registers, three gates) takes
one beat in 32 (duty 0.031) and takes 96 gates in all.

Gating pipeline stages on valid pays only where they are idle: the workload
keeps the stream valid 90.3% of the cycles, above the break-even duty of
0.88, so such gates would cost more than they save outside the stages that
the bypass leaves idle (2.4% of the pixels). Downsizing was not estimated.
A clock tree with fewer buffers can gain at most part of the buffers' internal
power (6.03 mW at 148.5 MHz and 4.82 mW at 118 MHz), and was not estimated
either.

Release 2.2's RTL
-----------------

The RTL of the rotating line buffer and the clock gates was copied into
``rtl/`` once it was ready. Its workload run on the locked bench passes
(``BENCH PASS``, 2.0 pixels per cycle), and synthesis gives 230 clock gates
(96 in ``u_linebuf``, 96 in ``u_stream_out``, 37 in ``u_regfile`` and the
remap table's one) against 38 in release 2.1. A dump of the RTL's workload run
at 148.5 MHz gives the SRAMs A_REN 0.326, A_MEN 0.40 to 0.41 and A_WEN 0.075 to
0.088, close to the 0.408 and 0.082 assumed above. With these duties, and the
data pins toggling as in 2.1, ``power_events.py --dump`` predicts 7.55 mW for
the four SRAMs at 148.5 MHz and 6.01 mW at 118 MHz (gains of 9.85 mW and
7.89 mW). The same command on the dump of release 2.1's RTL gives 17.38 mW at
148.5 MHz, against the check's 17.40 mW.

Checks of the scripts
---------------------

Each script was seen to fail on a bad input. ``make power-breakdown-fault``
gives the breakdown a table with one power that is not a number and one with
an unknown cell, and both stop::

    power_breakdown: build/power/fault/bad_number.tsv:100: a power that is not a number: 'DECAP_10085\tsg13g2_decap_8\t0.0\t0.0\t7.911979960084636e-10\tnot-a-number'
    power_breakdown: no class for DECAP_10175 (sg13g2_unknown_1)

``tests/workload_shares.py`` given a copy of the workload case with one input
beat changed stops with ``the generated workload case differs from the
locked input.hex``. ``flow/power_events.py`` given the SRAM Liberty in place of
the cell Liberty stops with ``no cell sg13g2_sdfrbpq_1``. The dump rule
refused release 2.0's placed netlist, whose bench run ended in ``BENCH FAIL
(50 errors)``. The estimate script stops when the dump annotates no pin.
That last check was not seen to fail.

What was not run
----------------

No layout of release 2.2 was made and no sign-off ran in this run; run 020
builds and signs off the layout, after the slice stage was mended. At the time
of this run the flow stopped at the
slice stage (``6_slices``) on the head's RTL and on release 2.2's alike, with
``output m_axis_tuser is not driven by a register``, since release 2.1's flag
gating drives that output through logic. The estimate was therefore not run on
a placed or clock-tree stage of release 2.2, and every 2.2 gain in this record
is a prediction. The clock gates' gains were not checked against a dump of the
new RTL.
The simulator's run of release 2.0's placed netlist (``9_place.v``) on the 2.1
bench failed, as expected of that netlist (``BENCH FAIL``, REVISION and the
output flags), so no estimate was made on a placed stage (``9_place``), and
the dump was discarded. The clock-tree stage was estimated at 148.5 MHz only.
Downsizing and a clock tree with fewer buffers were not estimated.
