Run 008: the pass-through ECO of release 1.1
=============================================

Release 1.1 adds ``MODE.BYPASS`` and ``STATUS.BYPASS_ACTIVE`` (doc/specification.rst,
Pass-through mode) as an ECO on the final routed database of release 1.0 (run
005d). The RTL, testbench and model changes are the patches in ``eco/``, which
``make eco-source`` applies to a copy of the locked tree in ``build/eco1/src``.
The ECO stages (``flow/eco1_*.tcl``, ``make eco1-layout``) insert, route,
repair and write the layout in ``build/eco1/layout``, and the sign-off level
``espalier_shp_eco1`` judges it against the frozen start
``build/layout/final.def``.

Rounds 008a to 008c ran on the layout of a build of 1.0 at 7d6ba9b, whose
final DEF equals run 005d's. Round 008d is the whole sign-off run of the ECO
level at commit 1a06e1b.

008a: fanout over the limit
---------------------------

The first insert stage hung each new cell's pins on the 1.0 nets that carry
their signals, and the first timing of the routed ECO in sign-off's view gave
three fanout violations more than release 1.0 (243 against 240, the 240 being
the SRAM data-out capacitance entries that sign-off does not count)::

    u_window.load_q$_DFFE_PP_/Q               8     10     -2 (VIOLATED)
    rebuffer3654/X                            8     10     -2 (VIOLATED)
    rebuffer5137/X                            8     10     -2 (VIOLATED)

The load flag of the window and two reset buffers already drove eight pins,
the Liberty limit. The scan enable tree, built of inverter pairs, had the same
problem once the new flops took their scan enable from the chain's next flop.
The insert stage now moves any new pin that takes a 1.0 net past eight loads
to the net of the same buffer tree, of the same polarity and with a free slot,
whose driver is nearest. The load flag's tree was full everywhere, so a new
buffer (``eco1_fanout_1``) takes over one functional load of that net and
serves the two new pins. After the fix the count was 240 again.

008b: equivalence fails on the busy level
-----------------------------------------

``make eco1-equivalence`` proves the ECO's routed netlist against the patched
RTL. The first proof failed::

    Found difference for PO: pslverr (index 0)
    diagnosis: suspect: eco1_idle (sg13g2_nor2_1) net eco1_idle, should be the golden's _56_
    diagnosis: suspect: u_regfile.u_busy_sync.q$_DFF_PP1_ (sg13g2_sdfrbpq_1) net _00097_
    Verdict: NOT-EQUIVALENT (exit 1)

The busy synchronizer resets to 1. Synthesis keeps such a register in a flop
that resets to 0 and holds the complement, so its Q is the busy level
inverted, which the 1.0 netlist shows in ``_27329_`` (a ``nand2b`` with
``A_N`` on ``commit_req``). The idle term is now a ``nor2b`` of
``commit_req`` and that Q, and the insert stage refuses a busy register
whose name does not end in ``$_DFF_PP1_``. The proof then passed::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

008c: the frozen check
----------------------

The sign-off ``frozen`` check first stopped in its netlist reader, because a
new cell and a new net had the same name (``eco1_bypass_mode``), which Verilog
does not allow. New nets are now named ``eco1_net_*``. The check then passed
ports, pins, pin order, outline and placement, and failed the clock tree on
its eight additions, the six new flops and the two new leaf buffers::

    fail clock_tree: 8 changes: eco1_clk_leaf (added), eco1_pclk_leaf (added), ...
    figures: cells_added=35 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=89

These eight are the ``except`` list of ``signoff/espalier_shp_eco1.toml``.
The check counts no fill cells. An entry for a removed fill cell fails as
matching no change (``1 frozen.except names that match no change:
FILLER_100_3381``), so the 68 fill cells removed at the new sites are listed
in the insert stage's report (``reports/1_insert.txt``) and not in the
configuration. The bound on nets rerouted, 120, is taken from these 89 with a
third more for hold repairs (design review, case 20).

008d: sign-off of the ECO level
-------------------------------

``signoff run signoff/espalier_shp_eco1.toml`` on the ECO built at commit
1a06e1b gave 31 checks passed and failed only ``record``, because
``runs/signoff.csv`` had no row for the new level yet::

    PASS  frozen       7 of 7 items passed, 297 s
            note: clock_tree: frozen.except allows 8 changes
    PASS  drc          3 of 3 items passed, 2971 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 22 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for espalier_shp_eco1: run once with --record, and commit it

The fault ``bypass_first_pair_old_mode`` (stage 1 ORs the registered active
copy in the marker's cycle, the hazard of design review case 16) fails the
bench, as it should. The run with ``--record`` and the release run follow in
runs/009.

The change
----------

The insert stage adds 35 cells, written out from the patched RTL: 26 gates
and 6 scan flops of the change, a leaf buffer in each clock, and the fanout
buffer of 008a. They take the sites of 68 fill cells, and the route stage
fills the rest of those runs with 50 new fill cells. No cell of release 1.0
moves. The new cells lie in three groups: the APB decode and read terms
beside the register file's output flops, MODE and the two synchronizers
between the register file and the configuration bridge, and the marker mux
and the two OR gates of stage 1 in the tracer.

No leaf of release 1.0 within 150 um of the new flops has a free slot, so
each clock gets a new leaf buffer of its leaves' own cell on the branch net
above the nearest leaf (``clknet_2_0__f_pclk_direct8761`` and
``clknet_7_74__f_clk_trunk8756``). The pclk flops join chain 7 after
``u_regfile.g_ratio[22].ratio_pair[7]`` and the clk flops chain 4 after
``u_recon.margin_q[9]``, each synchronizer's first stage directly before its
second. The chains are now 761, 761, 761, 761, 764, 761, 758 and 906 flops.

The repair stages found nothing to repair on the touched nets, in either
mode, at either corner, with a hold margin of 0.02 ns in sign-off's view. The
hold branch was exercised once with a margin of 0.30 ns: it put 22
delay cells in front of the endpoints below that margin, placed them in fill
sites, and routed them with no violation. That run was not kept.

Figures against run 005d
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005d (1.0)
     - Run 008d (1.1)
   * - Setup func slow / typ / fast (ns)
     - +1.015 / +2.198 / +2.837
     - +1.016 / +2.198 / +2.837
   * - Setup shift slow / typ / fast (ns)
     - +4.648 / +6.172 / +7.018
     - +4.159 / +5.893 / +6.890
   * - Hold func fast / typ / slow (ns)
     - +0.113 / +0.215 / +0.368
     - +0.123 / +0.227 / +0.396
   * - Hold shift fast / typ / slow (ns)
     - +0.113 / +0.215 / +0.368
     - +0.123 / +0.225 / +0.390
   * - Cells added / moved / resized
     - 
     - 35 / 0 / 0
   * - Nets rerouted
     - 
     - 89
   * - Placed cells, registers
     - 37,477, 6,227
     - 37,512, 6,233
   * - Wire length (um), vias
     - 2,042,925, 295,673
     - 2,051,302, 296,116
   * - Power (mW)
     - 61.14
     - 61.18
   * - IR drop VDD (% of supply)
     - 0.121
     - 0.121
   * - clk insertion, skew (own clock report, ns)
     - 1.627, 0.319
     - 1.627, 0.318
   * - DRC markers, router markers, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Mutants, all / control (%)
     - 93.3 / 95.0
     - 96.7 / 95.0
   * - Coverage, lines / branches (%)
     - 100 / 99.0
     - 100 / 99.0

The worst hold of 1.0 ran from ``pwrite`` to ``u_regfile.write_accepted``
(+0.113 ns). The ECO puts an OR gate in front of that flop, so that path
gains delay and the worst hold is now a remap-to-reconstruction path
(+0.123 ns). The shift mode's worst setup is the ``set_max_delay`` of 8.47 ns
on the crossing from ``u_regfile.staged_edge_threshold`` to
``u_tracer.bypass_q[0]``, which the new OR gate of stage 1 lengthens by
0.49 ns. The clock report counts 5,335 clk sinks, three more than 1.0's.

Rebuild and repeat
------------------

A fresh clone at commit 1a06e1b built release 1.0 with ``make layout`` in
2 minutes 46 seconds, and its ``final.def`` has the sha256 f1dfa29b…7923 of
runs 005d and 007, byte for byte. ``make eco1-layout`` in that clone took
1 minute 46 seconds and gave the same ECO DEF as the working build (sha256
c29e29ea…5566).

Own checks on the ECO's final layout
------------------------------------

Each passed: ``SCAN SHIFT PASS: 8 chains shifted 970 cycles``, ``XCHECK PASS``
on the patched RTL and on the ECO's netlist, ``PASS clk: insertion 1.627 ns,
skew 0.318 ns over 5335 sinks``, ``slices 80, widest band 33.60 um, largest
displacement 0.00 um, missing registers 0``, ``floorplan check passed:
utilization 54.2%, 4 SRAMs, 6233 of 6233 flops on 8 chains``, and the
equivalence of the ECO's netlist with the patched RTL. ``make
scan-shift-eco1-fault`` (the MODE flop cut from its chain, or dropped) and
``make xcheck-eco1-fault`` (MODE without its reset) fail as they should.

Not checked
-----------

The hold repair branch has never had a real violation to repair. The
``rtl`` check's 202 arithmetic compare points rest on random cycles, as in
1.0. A ``presetn`` that meets a request which the pixel domain has already
synchronized, as a frame starts, is not simulated, because its outcome
depends on the timing of the two clocks.
