Run 011: the release 2.0 flow on release 1.1's netlist
======================================================

The layout flow was made ready for release 2.0 on the netlist that release
1.1's RTL gives when synthesized at 6.734 ns (32,619 cells, 6,233
registers), while the RTL changed beside it. The run judged the flow, not the
RTL. The SDC already carries the multicycle path of two on the SRAM read,
which release 1.1's RTL does not meet (it captures one edge after the read),
so the slack figures below say nothing about that RTL's timing. They show
what the flow gives and how closely it agrees with sign-off.

Changes judged in this run (commits 65fe978 and 040bf94):

* The flow times with the platform's Liberty, as sign-off does.
* The core is derived from the netlist again, for 52% of the scan netlist's
  cells and the SRAMs at 1.6:1, in place of release 1.x's frozen core.
* Spare cells, video-out registers fixed at the east edge, and clock-gate
  enable registers beside their gates.
* Each routed stage's parasitics are extracted as sign-off extracts them, and
  the ECO rounds and a final timing report read them.

Outline
-------

::

    scan_flops 6233
    cell_area_um2 647737
    macro_area_um2 600410
    core_um 1959.84 1224.72
    die_um 1980.00 1247.40
    die_area_um2 2469852
    utilization_pct 52.0

Placement and routing
---------------------

Placed at the slow corner with ideal clocks and 0.40 ns of setup
uncertainty, WNS was -0.052 ns, one endpoint, on
``u_stream_in.sobel_up_q`` to ``u_window.sector_even_q[3]``, within the 5%
of the period (-0.34 ns) that the plan allows before routing. Setup at the
slow corner was +0.240 ns after repair, +0.277 ns after the clock tree and
+0.326 ns at global route. Global routing used 20.95% of the resources
(Metal2 28.6%) with no overflow, and detailed routing left no marker. The
``clk`` tree had 1.660 ns of insertion and 0.420 ns of skew.

The timing map of run 010 read -0.72 ns on the same Sobel path in release
1.1's layout, which was sized for 8.47 ns. Synthesized, placed and repaired
at 6.734 ns, the same logic reaches +0.25 ns. The RTL changes of release 2.0
still treat every group of that map, since +0.25 ns leaves little for the
scan flops' variation and the tree.

Flow against sign-off
---------------------

The flow's final report (``reports/final_timing.txt``) times the routed
layout on its own extraction at 6.734 ns, at 8.47 ns from a second read of
``constraints/func.sdc``, and in the shift mode. Sign-off ran
``--only slack,clocks,electrical`` on the same layout, once for each level.

.. list-table::
   :header-rows: 1

   * - Mode and period
     - Corner
     - Flow setup (ns)
     - Sign-off setup (ns)
     - Flow hold (ns)
     - Sign-off hold (ns)
   * - func, 6.734 ns
     - slow
     - +0.246
     - +0.246
     - +0.278
     - +0.269
   * - func, 6.734 ns
     - fast
     - +1.536
     - +1.557
     - +0.090
     - +0.081
   * - func, 8.47 ns
     - slow
     - +1.982
     - +1.982
     - +0.261
     - +0.269
   * - func, 8.47 ns
     - fast
     - +3.292
     - +3.293
     - +0.081
     - +0.081
   * - shift, 40 ns
     - slow
     - +2.377
     - +2.377
     - +0.278
     - +0.269
   * - shift, 40 ns
     - fast
     - +5.151
     - +5.151
     - +0.090
     - +0.081

The largest difference is 0.021 ns (func fast setup), within the 0.05 ns
that the plan asks. Release 1.x timed with the kit's Liberty and its own
extraction, 0.25 ns of setup and 15 ps of hold kinder than sign-off.

A first try of the extraction took release 1.1's ECO method, a second
extraction in one session with the capacitance adjusted per corner. It gave
the fast corner 0.79 of the nominal capacitance in place of 0.88, and the
shift mode's fast setup read 57 ps away from sign-off's. The flow now
extracts once and writes each corner's SPEF with its capacitance unit
scaled, as sign-off's files are.

Checks
------

``make ci-flow``, ``floorplan-check-faults`` (seven broken copies, the two of
the spares among them, all failing), ``scan-shift`` (eight chains),
``equivalence`` (the equivalence check proved it, spares in the netlist), ``early`` on
both levels, ``layout`` to GDS, ``clock-report``, ``slice-report-final``,
``floorplan-check-final`` and ``xcheck-netlist`` passed. Not run in this
run: the whole sign-off, the typical corner in the flow's own report (sign-off
times it: func typical +1.154 ns setup, +0.151 ns hold), and the fault
demonstrations other than the floorplan check's.
