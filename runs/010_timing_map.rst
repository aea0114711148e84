Run 010: timing map of release 1.1 at 148.5 MHz
===============================================

Before any RTL change for release 2.0, the routed layout of release 1.1 (the
ECO level's final DEF of release run 009b, commit e00533d) was timed by the
sign-off command at 6.734 ns. The tree at e00533d was taken with its SDC
changed in two values only (the ``clk`` period and the crossing and reset
bounds, both 6.734 ns) and a configuration that includes the limits of
``espalier_shp_1080p120``, and ``signoff run --only slack`` was run on it.
Sign-off extracts the parasitics itself and times with the platform's
Liberty, so the figures below are in its terms. The layout was sized for
8.47 ns, so a flow constrained at 6.734 ns starts somewhat better.

Result
------

::

    setup/func/slow_1p08V_125C   -0.720 ns, u_window.window_q[230] to u_window.sector_odd_q[3]
    setup/func/typ_1p20V_25C     +0.462 ns
    setup/func/fast_1p32V_m40C   +1.101 ns
    setup/shift/slow_1p08V_125C  +2.423 ns
    hold/func/fast_1p32V_m40C    +0.123 ns
    hold/func/slow_1p08V_125C    +0.396 ns
    hold/shift/fast_1p32V_m40C   +0.123 ns

Only the slow corner of the functional mode fails, with 331 endpoints. The
worst path of the design review's estimate (about -1.5 ns) is not seen; the
worst is -0.72 ns. The failing endpoints, by start and end, with the number of
endpoints and the worst slack:

.. list-table::
   :header-rows: 1

   * - Unit and stage
     - From
     - To
     - Endpoints
     - Worst (ns)
   * - Line buffer, SRAM read
     - SRAM ``A_CLK`` (clock to ``A_DOUT`` 6.77 ns with derate)
     - ``u_linebuf.read_word_q``
     - 240
     - -0.719
   * - Window, Sobel sector
     - ``u_window.window_q``, ``u_stream_in.sobel_up_q``, ``sobel_down_q``
     - ``u_window.sector_even_q``, ``sector_odd_q``
     - 8
     - -0.720
   * - Window, 3x3 maximum and minimum
     - ``u_stream_in.sobel_up_q``
     - ``u_window.max_*_q``, ``min_*_q``
     - 36
     - -0.555
   * - Window, edge magnitude
     - ``u_stream_in.sobel_up_q``, ``u_window.window_q``
     - ``u_window.edge_even_q``, ``edge_odd_q``
     - 9
     - -0.475
   * - Stream output, FIFO control
     - ``m_axis_tready`` (4.2 ns input delay)
     - ``u_stream_out.count_q``, ``write_pointer_q``, ``read_pointer_q``
     - 9
     - -0.653
   * - Remap, ratio product
     - ``u_remap.run_q``, ``ratio_q``
     - ``u_remap.product_q``
     - 10
     - -0.447
   * - Tracer, centre from the reciprocal
     - ``u_tracer.reciprocal_q``
     - ``u_tracer.mean_q``, ``centroid_q``
     - 12
     - -0.413
   * - Tracer, width index
     - ``u_tracer.variance_q``
     - ``u_tracer.index_q``
     - 6
     - -0.202
   * - Stream input, row clamp flag
     - ``u_stream_in.frame_line_q``
     - ``u_stream_in.sobel_down_q``
     - 1
     - -0.239

Close behind, with less than 0.1 ns: the sector to the tracer's sample row
registers (+0.019 ns), the centroid to the variance (+0.082 ns) and the
product to the remap's delta (+0.098 ns). Under 0.5 ns of slack lie 86
endpoints of the tracer, 60 of the window and 32 of the remap, so every unit
of the pixel path after the line buffer needs work, not only the Sobel unit.
Port paths other than ``m_axis_tready`` pass: video out has +1.34 ns and the
APB +5.89 ns.

The SRAM path::

    1.4914 ^ u_linebuf.g_line[1].u_sram.u_macro/A_CLK
    8.2642 ^ u_linebuf.g_line[1].u_sram.u_macro/A_DOUT[34] (RM_IHPSG13_1P_512x64_c2_bm_bist)
    8.4907 ^ u_linebuf.read_word_q[92]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
    7.7717   data required time
   -0.7190   slack (VIOLATED)

Diagnosis and what follows
--------------------------

The SRAM read cannot fit a period at any placement, since its clock to
``A_DOUT`` alone is longer than 6.48 ns less the register's setup. Its read
registers therefore take ``A_DOUT`` two edges after the read, with the
cascade's write moved to the slot's middle edge. That schedule, the
pipeline stages added and the restructurings are recorded, each with the
path above that called for it, in run 011.

The first synthesis of release 1.1's RTL at 6.734 ns gave 32,619 cells (6,233
registers), and the synthesis estimate missed the clock by 0.77 ns on
``u_stream_in.sobel_up_q`` to ``u_window.sector_even_q[3]``, the same path as
the map.

The 118 MHz grade was not timed in this run, since run 009b signed this
layout off at that period.
