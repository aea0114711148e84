Run 003: first routed layout and sign-off
=========================================

The back-end stages run after global placement (``make place``) on the
RADIUS 2 netlist: repair and legalization (``10_repair``), the clock trees
(``11_cts``), hold repair of the scan shift paths (``12_scan_hold``), routing
(``13_route``), the ECO check on extracted wires (``14_eco``), then the final
database, DEF, routed netlist, SPEF, GDS and timing views. ``make final views``
builds them all from the RTL in under three minutes on 8 threads. The whole
sign-off ran once on the first complete layout, and then, after the clock
changes below, every group but ``drc`` on the rebuilt layout.

Misses and fixes
----------------

The first ``--only slack,electrical,clocks`` run failed on two items:

::

    fail port_buffers: 66 ports meet logic with no buffer or pad between: m_axis_tdata[0], ...
    fail capacitance/shift/slow_1p08V_125C: worst scan_out_gate_0/X 300.8 fF (at most 300)
    fail hold/func/fast_1p32V_m40C: -0.000743 ns, u_stream_in.ahead_q[7]$_DFFE_PP0P_/Q to
         u_linebuf.g_line[3].u_sram.u_macro/A_ADDR[7]

No output had a buffer, and the scan outputs, being constant under the
functional case analysis, are skipped by ``buffer_ports``. Every signal port
now gets its own sg13g2_buf_4, inserted by the repair stage where
``buffer_ports`` leaves one out, and kept from later repairs. The SRAM address
hold had kept the 0.1 ns margin of the tree stage but lost it to routing.
Hold is now repaired on the global routes with a 0.05 ns margin, and the ECO
stage repairs any extracted hold slack under 10 ps.

The first whole run also failed ``equiv`` and ``gatesim`` because the
synthesized netlist in ``build/synth`` predated the RTL of the layout. Both
passed once ``make`` had rebuilt it.

The sign-off figure ``clock_skew_ns`` counts every clock. It read 0.74 ns,
which was the spread of ``pclk``: the ratio table's registers sit behind clock
gates and their own trees, about 0.6 ns after the ungated ones. The ``clk``
gate in the remap unit had the same effect on a smaller scale. Its feed now
leaves the trunk two stages ahead of the tap, and the 76 ungated ``pclk``
registers hang behind one buffer.

======================================  ===========  ==========
Figure (slow corner unless noted)       Before       After
======================================  ===========  ==========
``clk`` insertion delay (own report)    1.761 ns     1.684 ns
``clk`` skew, SRAM pins included        0.433 ns     0.335 ns
``pclk`` register spread                0.62 ns      0.13 ns
Sign-off ``clock_skew_ns``              0.740 ns     0.191 ns
Sign-off ``port_skew_ns``               0.583 ns     0.135 ns
Setup slack, func                       +0.852 ns    +0.878 ns
Hold slack, worst mode and corner       +0.050 ns    +0.038 ns
======================================  ===========  ==========

The clock report counts the rising edge at every ``clk`` register and SRAM
clock pin on the extracted layout, without the variation derates. On the
placed database before the tree it reports 68 ns and fails, as it must.

Results
-------

The full sign-off of the first layout passed ``drc`` (no marker, 54 minutes
with the extra rules), ``lvs``, ``routing`` (no router marker), ``antenna``,
``grid``, ``ir`` (0.12%), ``power`` (61.2 mW), every timing group and the
function groups. It failed ``structure`` and ``crossings``, whose entries the
configuration lacked at the time, ``rtl``, where 784 registers of the table
and the sideband pipelines could not be paired by name, and ``record``, for
which ``runs/signoff.csv`` has no row yet.

The rebuilt layout, with the configuration that lists the crossings, the
unread APB bits and the registers named apart, passed every group that was
run except ``rtl``, where 28 registers of ``u_recon`` (``left_q``,
``out_data``) still differ from the RTL. ``drc`` was not run again on it, and
``record`` was not run.

=====================================  =============  =============
Figure                                 First layout   Rebuilt
=====================================  =============  =============
Die (um)                               1969 x 1240    1969 x 1240
Utilization after routing              54.2%          54.2%
Global route overflow                  none           none
Router violations, antenna             0, 0           0, 0
Setup slack func slow                  +0.852 ns      +0.878 ns
Setup slack func typ                   +2.338 ns      +2.342 ns
Setup slack func fast                  +2.926 ns      +2.929 ns
Setup slack shift slow                 +4.314 ns      +4.325 ns
Hold slack func fast                   +0.074 ns      +0.055 ns
Hold slack func slow                   +0.276 ns      +0.287 ns
Hold slack shift fast                  +0.050 ns      +0.038 ns
Hold slack shift slow                  +0.227 ns      +0.190 ns
Hold buffers                           134            61
DRC markers                            0              not run
=====================================  =============  =============

Every setup and hold slack is positive, so the total negative slack is zero in
each mode and corner. The slices stay in their 80 bands (widest 33.6 um) with
no register moved, by ``make slice-report`` on the rebuilt final database.
