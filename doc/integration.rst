Integration notes
=================

espalier_shp is delivered as a hard block for the chip's top level. This
document lists what the top must provide and what it receives. The function
is in the specification (specification.rst), the ports and registers in the
interface description (interface.rst), and the layout in the physical plan
(physical.rst).

Hand-off views
--------------

``make handoff`` builds every view from the repository into
``build/handoff/``, with a SHA256SUMS file. None of them is committed.

====================================  ==========================================
View                                  Use
====================================  ==========================================
GDS                                   the block's layout with the kit's cells
                                      and SRAMs merged
LEF abstract                          placement and routing at the top
Liberty at slow and fast              timing of the block at the top, one view
                                      per corner, written from the SDC without
                                      the driving cells
Scan netlist                          the routed netlist with the scan chains
SPEF                                  parasitics of the routed block
SDC (func, shift, common)             the block's constraints by mode
Slice placement script                flow/slices.tcl, the bit-slice step
====================================  ==========================================

Placement at the top
--------------------

The block is placed as delivered (R0). Its pins are on fixed edges: video in
on the west edge beside the SRAM channel, video out on the east edge, APB and
scan on the south edge under the east region, and ``clk`` with ``rst_n`` at
the southwest corner, next to the scaler's clock generator. Signals use
Metal2 to Metal5 inside the block, and the supply pins VDD and VSS are
TopMetal2 straps, which the top's grid must reach from above. The static drop
allowed inside the block is 3% of the supply on each rail, so the top's own
drop to the block's pins adds to it and must be budgeted separately.

Clocks and resets
-----------------

``clk`` (118 MHz) and ``pclk`` (50 MHz) are asynchronous to each other and
enter the block unbalanced. The block's own tree has an insertion delay of at
most 2.7 ns and a skew of at most 0.6 ns over every ``clk`` sink, so that the
top can balance it with the upscaler and the blender on the same root.
``rst_n`` and ``presetn`` may be asserted at any time and are released inside
the block through its own synchronizers. ``presetn`` must stay asserted for
at least two ``pclk`` cycles.

Port budgets
------------

The Liberty views carry the block's timing at its ports. The budgets that the
block was closed to count from the mean clock arrival at its registers:

==============================  ==============  ===============
Ports                           Input delay     Output delay
==============================  ==============  ===============
``s_axis_*``                    3.4 ns          3.4 ns
``m_axis_*``                    4.2 ns          4.2 ns
APB                             9.0 ns          9.0 ns
every port in scan shift        10.0 ns         10.0 ns
==============================  ==============  ===============

Inputs were timed as driven by sg13g2_buf_4 and outputs into 10 fF, and
``m_axis_*`` into 20 fF for the route to the blender.

Test
----

In scan shift ``scan_en`` and ``test_mode`` are high and both clocks run at
25 MHz. The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 6 hold the pixel domain's flip-flops and chain 7 the APB domain's, so each
chain is clocked by one clock. ``scan_out`` is held low while ``scan_en`` is
low. ``test_mode`` bypasses the reset synchronizers and must be low in the
functional mode.
