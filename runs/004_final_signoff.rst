Run 004: final layout, whole sign-off
=====================================

The layout was built with ``make all BUILD=build/final`` from a clean build
folder at commit 30998cb (3 minutes 44 seconds to the hand-off views), and
the whole sign-off ran on it with ``--record`` (61 minutes, most of it the
DRC deck with its extra rules). Commit c3d12ca, which moves the tree
builder's skew bound into a tool hook, rebuilds the same DEF byte for byte.

The verdict is ``SIGNOFF PASS``: 29 checks passed, and frozen, rebuilt,
levels, faults and record were not applicable. The DRC deck ran 862 rules,
the extra ones included. Lines from the run's log:

::

    PASS  slack        36 of 36 items passed, 285 s
    PASS  clocks       16 of 16 items passed, 457 s
    PASS  rtl          7 of 7 items passed, 1146 s
    PASS  lvs          10 of 10 items passed, 1422 s
    PASS  drc          3 of 3 items passed, 3641 s
    SIGNOFF PASS espalier_shp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths, from the slack check:

::

    setup/func/slow_1p08V_125C   0.87781 ns, u_window.window_q[161] to u_window.sector_odd_q[3]
    hold/func/fast_1p32V_m40C    0.054757 ns, u_stream_in.ahead_q[8] to SRAM 3 A_ADDR[8]
    hold/shift/fast_1p32V_m40C   0.037861 ns, scan_in[5] to u_linebuf.read_word_q[169] SCD

=========================================  ======================================
Figure                                     Value
=========================================  ======================================
Setup slack, func slow / typ / fast        +0.878 / +2.342 / +2.929 ns
Setup slack, shift slow                    +4.325 ns
Hold slack, func fast / typ / slow         +0.055 / +0.152 / +0.287 ns
Hold slack, shift fast / typ / slow        +0.038 / +0.096 / +0.190 ns
TNS                                        0 in every mode and corner
Clock latency (sign-off, registers)        1.699 ns
Clock skew (sign-off, both clocks)         0.191 ns
Port skew                                  0.135 ns
``clk`` insertion / skew, own report       1.684 / 0.335 ns, SRAM pins included
Clock slew at typical                      54.4 ps
Router violations, antenna, DRC markers    0, 0, 0
LVS                                        128,368 instances, 37,649 nets, 0 faults
Static IR drop, VDD / VSS                  0.122% / 0.088%
Power on the workload                      61.2 mW
Die, core                                  1969.44 x 1239.84 um, 1949.28 x 1217.16 um
Utilization after routing                  54.2%
Placed cells, cell area                    37,306, 685,010 um2
Wire length, vias                          2,067,733 um, 295,277
Slices (own report, routed database)       80, widest band 33.60 um, no register moved
Coverage                                   99.8% of lines, 98.7% of branches
Mutants                                    28 of 30, 19 of 20 in control logic
=========================================  ======================================

The IR drop is computed with the block's TopMetal2 pins as ideal supplies, so
the top level's own drop to those pins adds to it. The ``rtl`` check pairs
the single-bit pipeline arrays by behaviour (signoff/espalier_shp.toml,
``[[retimed]]``), and 203 of its 19,926 compare points rest on 20,000 random
cycles rather than a proof. Nothing of the run needed a pending row.
