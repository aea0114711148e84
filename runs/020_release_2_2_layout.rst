Run 020: the layout of release 2.2
==================================

Release 2.2 is a new layout of release 2.1's function for less power. Run
019 divided release 2.1's power and chose three fixes: the rotating line
buffer, clock gates on the line buffer's word registers and on the output
FIFO's entries. This run builds them, the clock tree they need and the
downsizing, and signs the result off at both grades. Every power figure is
sign-off's ``power`` check at the typical corner on the run
``test=workload,cases=tests/cases``, and every slack is sign-off's at the
slow corner, unless a line says otherwise.

020a: the new RTL on release 2.1's clock stage
----------------------------------------------

The RTL of the rotating line buffer and of 192 leaf clock gates (commit
1e411c8) was first taken through the floorplan and placement of commit
10758e0 and the clock tree and routing stages of release 2.1. It routed with
no router violation, but the clock tree failed the clock report::

    FAIL clk: insertion delay 3.198 ns over 2.7 ns, skew 1.758 ns over 0.6 ns, over 5994 sinks

Release 2.1's clock stage feeds each clock gate from the trunk through its
own sg13g2_buf_8 and builds a tree behind it. With 193 ``clk`` gates the
trunk nets took far more than eight feeds (one trunk net had 151 loads), the
gated branches came out up to 1.6 ns late, and hold repair added 1,524 hold
buffers against the skew. The layout's power was 75.44 mW at 148.5 MHz, with
17.25 mW in 1,344 clock buffers. The rotating line buffer had already taken
the SRAMs from 17.40 mW to 7.59 mW.

020b: leaf clock gates and a smaller tree
-----------------------------------------

The clock stage was changed as the plan states it (physical plan, Clock
tree). A gate of at most eight registers stays a sink of the tap tree at the
centre of its registers, and only the remap table's gate keeps a feed and a
tree. The first build of this kind failed sign-off's ``clocks`` check:
sg13g2_slgcp_1 drove its eight registers with edges of up to 460.8 ps at
``u_linebuf.last_pair_q[69]``, against sign-off's limit of 150 ps, on 1,008
pins. 188 of the 192 leaf gates therefore drive their registers through one
sg13g2_buf_4, and the tree is built again with the buffers in place. The
tree builder also takes sg13g2_buf_2 at a slew aim of 0.15 ns, which took the
``clk`` tree from 932 to 898 buffers on the release 2.1 netlist and its
clock estimate from 11.5 to 9.0 mW. A higher aim of 0.25 ns gained nothing
and cost more hold buffers. Without ``-no_insertion_delay`` the registers
behind the gates arrive within 0.01 ns of the ungated ones; with it, 0.31 ns
later.

Cells on paths with slack are sized down after the tree to 0.3 ns of setup
slack and in the ECO round after routing to 0.2 ns. On the release 2.2
netlist the step after the tree changed nothing, and the one after routing
resized 558 cells and gave up 0.203 ns (from +0.431 to +0.228 ns at
148.5 MHz in the flow's timing). On the release 2.1 netlist the same steps
gave up 0.144 and 0.223 ns for about 0.4 mW in the flow's estimate. The gain
of downsizing on the release 2.2 layout was not measured apart.

Hold repair adds 48 hold buffers in all (0.13% of the logic cells, 0.017 mW),
against 71 in release 2.1. The scan chains, stitched by location, cost
little: the shift mode's hold stage added 2 buffers and its round after
routing 2 more, and the ECO round that starts at 0.03 ns of hold or better
now pads only to 0.03 ns (53 buffers fell to 21 in one round).

With this stage the same placement gave 66.07 mW at 148.5 MHz and
52.72 mW at 118 MHz in sign-off's ``power`` check, and the ``slack``,
``electrical`` and ``clocks`` checks passed (``--only`` runs in the build of
the clock-tree change).

=======================================  ============  ============  ============
Figure, 148.5 MHz                        Release 2.1   020a          020b
=======================================  ============  ============  ============
``clk`` insertion, skew (ns)             1.750, 0.250  3.198, 1.758  1.652, 0.124
``clk`` tree buffers                     932           1,154         920
Hold buffers                             71            1,524         48
Clock buffers (mW)                       12.72         17.25         9.40
Total power (mW)                         84.61         75.44         66.07
Setup slack (ns)                         +0.560        not timed     +0.229
=======================================  ============  ============  ============

020c: the recorded run
----------------------

``make signoff SIGNOFF_ARGS="--record -j 7"`` ran at commit cb35d68 in the
working build, with the kit's extra DRC rules, and took 74 minutes, most of
it the extra rules of the two levels side by side. Every own check passed,
and the sign-off command gave SIGNOFF PASS on both levels::

    PASS  scan-shift: SCAN SHIFT PASS: 8 chains shifted 1007 cycles
    PASS  xcheck: XCHECK PASS
    PASS  xcheck-netlist: XCHECK PASS
    PASS  clock-report: PASS clk: insertion 1.652 ns, skew 0.124 ns over 5990 sinks, 2172 of them behind 193 clock gates
    PASS  slice-report: slices 80, widest band 33.60 um, largest displacement 0.00 um, missing registers 0
    PASS  floorplan-check: floorplan check passed: utilization 51.97% sized, 54.4% placed, 4 SRAMs, 6903 of 6903 flops on 8 chains, 230 clock gates (192 leaves), 23 output registers, 13 spare groups
    PASS  spare-table: PASS spare table: 13 groups as committed
    PASS  signoff: SIGNOFF PASS espalier_shp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  signoff-1080p120: SIGNOFF PASS espalier_shp_1080p120: 30 passed; not applicable: frozen, rebuilt, levels, record
    PASS  handoff: VIEW CHECKS PASS: SDC of each grade (118mhz 148p5mhz), Liberty, Liberty compare, LEF

It wrote both levels' figures into ``runs/signoff.csv``. The rows of release
2.1's ECO levels, which left the head, were taken out of the file. The final
DEF (sha256 b82bc6f13c4f04c9...) is the one that the build of 020b's
clock-tree change gave, byte for byte.

=============================================  ===============  ===============
Sign-off figure                                148.5 MHz        118 MHz
=============================================  ===============  ===============
Power, mW (goal)                               66.065 (76.1)    52.722 (60.7)
Setup slack, func, slow (ns)                   +0.229           +1.965
Setup slack, func, typical (ns)                +1.063           +2.799
Setup slack, func, fast (ns)                   +1.480           +3.216
Setup slack, shift, slow (ns)                  +2.591           +2.591
Worst hold slack, shift, fast (ns)             +0.072           +0.072
Static drop, VDD                               0.132%           0.105%
Mutants, all and control                       30/30, 19/20     30/30, 19/20
Coverage, lines and branches                   100%, 99.4%      100%, 99.4%
Faults caught by the bench                     5 of 5           none listed
DRC markers with the extra rules, router's     0, 0             0, 0
Die area (um2)                                 2,498,073        the same
Placed utilization                             54.4%            the same
Synthesized cells, logic cells                 29,868, 28,874   the same
=============================================  ===============  ===============

The mutants' control survivor at both levels is ``phase == 2'd2`` inverted in
the load of ``u_linebuf.done_address_q``. ``word`` changes only at the phase 2
step, so loading it in phases 0 and 1 as well gives the same value, and no
output can change. Six mutants were set aside by sign-off's rule (a RAM's
idle pins, unused reads or word order, or scan mode) and redrawn. The
second draw (``--seed 2``, on the RTL alone, before the layout) gave 28 of 30
and 19 of 20, with survivors in ``u_cfg_bridge.event_held``,
``u_tracer.sample_dc`` and ``u_stream_out.pop_held``, in code that release
2.2 did not change, and the same ``done_address_q`` mutant. The fault
``new_line_wrong_sram`` and the fault ``capture_one_edge_early`` are caught
by the assertions ``read_before_overwrite`` and ``capture_after_read`` in the
workload run, ``flags_not_gated`` and ``revision_not_decoded`` by the bench's
checks, and ``bypass_first_pair_old_mode`` by the run
``test=commits_eco1``. The clock report lists the gates' own clock pins
apart, from 0.620 to 1.407 ns.

Power before and after
----------------------

By group (sign-off ``power``, mW):

==================  ============  ============  ============  ============
Group (mW)          2.1, 148.5    2.2, 148.5    2.1, 118      2.2, 118
==================  ============  ============  ============  ============
Clock               12.751        10.306        10.192        8.252
Sequential          42.489        37.056        33.859        29.545
Combinational       11.975        11.117        9.551         8.867
Macro (SRAM)        17.398        7.586         13.893        6.059
Total               84.613        66.065        67.495        52.722
Goal                76.1                        60.7
==================  ============  ============  ============  ============

Release 2.2 takes 18.55 mW (21.9%) back at 148.5 MHz and 14.77 mW (21.9%) at
118 MHz, against the 8.51 mW and 6.80 mW that the goals need.

By cell class at 148.5 MHz (``make power-breakdown``, mW):

=========================  ===========  ===========  ========  ===========
Class                      Release 2.1  Release 2.2  Change    Predicted
=========================  ===========  ===========  ========  ===========
SRAM                       17.398       7.586        -9.812    -9.84
Flip-flops                 42.219       36.850       -5.369    -5.50
Clock gates                0.030        0.909        +0.879    in the above
Clock buffers              12.721       9.397        -3.324    not estimated
Logic                      11.912       11.067       -0.845    not estimated
Hold buffers, tie, fill    0.334        0.256        -0.078
Total                      84.613       66.065       -18.548   -15.34
=========================  ===========  ===========  ========  ===========

The rotating line buffer gave what run 019 predicted from the Liberty's
energies. The clock gates took 5.37 mW from the flip-flops and cost 0.88 mW
on their own pins, 4.49 mW net against 5.50 mW predicted gross. The clock
buffers lost 3.32 mW because 2,172 registers left the tap tree for 192 gates
and most leaves shrank to sg13g2_buf_2. The logic lost the line buffer's and
the FIFO's hold multiplexers and the downsized cells. By unit at 148.5 MHz,
``u_linebuf`` fell from 24.47 to 12.49 mW and ``u_stream_out`` from 5.25 to
2.53 mW; the clock tree fell from 12.55 to 9.24 mW.

Timing and congestion before and after
--------------------------------------

=====================================  ==================  ==================
Figure                                 Release 2.1         Release 2.2
=====================================  ==================  ==================
Placed setup slack, 148.5 MHz          +0.399 ns           +0.185 ns
Global route, Metal2 and Metal3 used   30.47%, 27.94%      30.88%, 29.05%
Overflow at placement                  0                   0
Window stack, gcells at 90% or more    2.6%                5.1%
=====================================  ==================  ==================

The placed figures are from builds of the same floorplan and placement flow
on the two netlists (physical plan, Bit slices). The window stack, where the
four held lines meet behind the rotation select, is the most crowded place
of the core, and nothing overflows there. The worst placed path of release
2.2 runs from ``m_axis_tready`` into ``u_stream_out.write_pointer_q``; the
rotation select's paths have +2.34 ns.

Cell counts
-----------

The cells of releases 2.0, 2.1 and 2.2 are counted by class in the
synthesized netlist and in the routed one. Release 2.0 and 2.1 figures come
from the build of release run 018b (runs/018_release_2_1.rst), release 2.2
figures from the build of record run 020c at commit cb35d68 (final DEF
sha256 b82bc6f13c4f04c9...). The classes are those of ``flow/power_breakdown.py``, with the leaf
gate buffers (``clk_leaf*``) of release 2.2 counted as clock buffers. Fill
and decap cells are counted in ``final.def``, since ``final.v`` leaves them
out. The routed netlist of release 2.0 is that of sign-off level
``espalier_shp`` in run 018b, and that of release 2.1 of level
``espalier_shp_eco2``.

=========================  ==========  ==========  ==========  ==========  ==========
Class                      Synthesis   Synthesis   Synthesis   Routed      Routed
                           2.0         2.1         2.2         2.1         2.2
=========================  ==========  ==========  ==========  ==========  ==========
Logic cells                25,274      25,255      22,733      29,184      27,106
of which buffers           1,401       1,284       992         3,745       3,547
Flip-flops                 6,907       6,907       6,903       6,907       6,903
Clock gates                38          38          230         38          230
Clock buffers              0           0           0           1,166       1,128
Hold buffers               0           0           0           71          48
Spares, ties included      0           0           0           221         169
Tie cells                  2           2           2           846         846
SRAMs                      4           4           4           4           4
Fill and decap             0           0           0           96,880      95,531
=========================  ==========  ==========  ==========  ==========  ==========

The routed netlists of releases 2.0 and 2.1 hold the same 38,437 instances
of the same 55 masters in the same numbers, so the routed 2.0 column equals
the routed 2.1 column and is not repeated. Release 2.1 is release 2.0's
layout with an ECO, so its routed netlist comes from release 2.0's synthesis
and has 3,910 logic cells more. Of the 29,184, 22,877 keep a synthesis name, and the router's
stages added 5,629 buffers and inverters in timing repair (``rebuffer*``),
346 cells in resynthesis (``remap*``, ``split*``), 149 port buffers, 148
fan-out buffers, 27 slew buffers and the 8 scan output gates. In release 2.2
the routed netlist has 4,373 logic cells more than its synthesis. 20,686 of
the 27,106 keep a synthesis name, and repair added 5,696 buffers and
inverters, 367 resynthesized cells, 167 fan-out buffers, 148 port buffers, 33
slew buffers, 8 scan output gates and one capacitance buffer. The 192 new
clock gates are the leaf gates of the word banks and the output FIFO.

Sign-off's size item
^^^^^^^^^^^^^^^^^^^^

Sign-off's ``size`` check counts the synthesized netlist of each level, not
the routed one (``signoff help checks``: "The synthesised netlist is mapped,
and has at most 1.5 times the planned cells"). The level's
``netlist/synth.log.cmd`` shows which file it read, and the item's text says
what it counts (``30916 cells (at most 48000), buffers and ties aside; 32000
planned`` in level ``espalier_shp_eco2``). Its ``synth_cells`` is that
netlist without the SRAMs, and its ``logic_cells`` leaves out the buffers and
tie cells as well:

==============================  ======================  ======================  ================
Figure                          2.0                     2.1                     2.2
==============================  ======================  ======================  ================
Level                           ``espalier_shp``        ``espalier_shp_eco2``   ``espalier_shp``
Synthesized cells, SRAMs aside  32,221                  32,202                  29,868
Buffers (``buf_*``)             1,401                   1,284                   992
Tie cells                       2                       2                       2
``synth_cells`` of sign-off     32,221                  32,202                  29,868
``logic_cells`` of sign-off     30,818                  30,916                  28,874
Same rule on the netlist        30,818                  30,916                  28,874
==============================  ======================  ======================  ================

Sign-off's count therefore holds nothing that synthesis does not. It leaves
out the buffers, the ties and the SRAMs of the synthesized netlist, and never
sees what the router adds (the clock tree, the hold buffers, repair, the spare
cells and fill). The 28,874 of release 2.2 is the rule applied to its
synthesized netlist, and sign-off's ``logic_cells`` in run 020c is the same.

The 98 logic cells that level ``espalier_shp_eco2`` counted above level
``espalier_shp`` are a difference between two syntheses. The ECO levels read
``build/eco2/synth/espalier_shp.v``, which is release 2.1's RTL synthesized
afresh from the patched copy in ``build/eco2/src`` and serves as their
equivalence reference. It has 19 cells fewer than release 2.0's synthesis
(32,202 against 32,221) but 117 buffers fewer (1,284 against 1,401), so 98
more cells remain once buffers and ties are set aside. The routed netlists do
not enter the count, so the 13 spare cells that the ECO wired (3 of them
buffers) and the tie cells whose loads it moved do not explain it. Their
masters and numbers are the same in both levels' ``final.v``.

Commands
^^^^^^^^

``RELEASE`` is the build folder of run 018b and ``build`` that of commit
cb35d68. ``flow/cell_counts.py`` stops on a master or an instance name of no
known class, and was seen to do so on a copy of ``final.v`` with one NAND
renamed to an unknown master and one on which a repair buffer had an unknown
name.

::

    python3 flow/cell_counts.py RELEASE/synth/espalier_shp.v
    python3 flow/cell_counts.py RELEASE/eco2/synth/espalier_shp.v
    python3 flow/cell_counts.py build/synth/espalier_shp.v
    python3 flow/cell_counts.py RELEASE/eco2/layout/final.v RELEASE/eco2/layout/final.def
    python3 flow/cell_counts.py build/layout/final.v build/layout/final.def
    python3 flow/cell_counts.py --origin RELEASE/eco2/layout/final.v
    python3 flow/cell_counts.py --origin build/layout/final.v
    python3 flow/cell_counts.py --masters RELEASE/signoff/final/layout/final.v
    python3 flow/cell_counts.py --masters RELEASE/signoff/eco2/layout/final.v
    grep -h ' cells$' RELEASE/synth/cells.txt RELEASE/eco2/synth/cells.txt build/synth/cells.txt
    cat RELEASE/signoff/final/netlist/synth.log.cmd RELEASE/signoff/eco2/netlist/synth.log.cmd
    signoff help checks


Flow estimate on release 2.2
----------------------------

``make power-estimate`` (run 019) was run on release 2.2's placed and
clock-tree databases of run 020c's build, with the workload dumped on the
placed netlist. Its first run on the placed database gave 350.04 mW at
118 MHz, 322 mW of it in the flip-flops: before the tree ``clk`` drives 4,011
pins on one net, and the propagated edge on it gave each flop several times
its clock-pin energy. The estimate now keeps the clocks ideal with a 0.15 ns
edge, the tree's slew aim, where ``clk`` has more than eight loads, and
leaves the tree's own power out there.

====================  =========  =======
Stage (mW)            148.5 MHz  118 MHz
====================  =========  =======
Placed, no tree       56.73      45.23
Clock tree            67.19      53.61
Sign-off, routed      66.07      52.72
====================  =========  =======

At the clock-tree stage the estimate is 1.7% above sign-off at both grades,
as on release 2.0's clock-tree stage (+1.6%, run 019). The placed figure
lacks the tree, whose buffers sign-off puts at 9.40 mW and 7.52 mW, and is
within 0.1 mW of sign-off once they are added. Given a dump with no scope of
the block, the estimate stops with ``no pin activity was read from
/tmp/pefault/empty.vcd``, the check that run 019 had not seen fail.

What failed or went unchecked
-----------------------------

* 020a's clock tree failed the clock report, as above. 020b's first build
  failed sign-off's ``clocks`` check on the leaf gates' edges, which the
  buffer behind 188 of the gates mends, against the plan's gate that drives
  its registers alone.
* Downsizing's own gain on release 2.2 was not measured apart from the
  clock tree's.
* The clock stage's check that at most 28 gates need a trunk feed has not
  been seen to fail, since no netlist of the block has more than one such
  gate. The fanout check after the tree has (``make clock-fanout-fault``).
* The flow's power estimate on a placed database first counted the
  unbuffered clock net's edge into every flop (350 mW); it now keeps the
  clocks ideal before the tree, as above.
* ``flow/mask_list.py`` was stopped after two of 35 layer pairs, since a full
  comparison would take over an hour; the layers were compared by count,
  extent and area instead (integration notes, Release 2.2).
