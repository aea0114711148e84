Run 016: trial ECO of release 2.1
=================================

Release 2.1 gates ``m_axis_tuser`` and ``m_axis_tlast`` with ``valid_q`` and
adds the read-only ``REVISION`` register at 0x028 (doc/specification.rst,
Release 2.1). The change is wired on the routed database of release 2.0 from
its spare cells, with no cell added, removed, moved or resized
(``flow/eco2_*.tcl``, ``make eco2``). The trial was run at commit 15b7a2c on
a build whose release 2.0 final DEF has sha256 dd99a24424ba5ae5... (``make
eco2-start-check``: ``PASS release 2.0 final DEF``), before the ECO levels
were signed off.

016a: the first wiring
----------------------

The decode terms of the register file are found in release 2.0's netlist by
their function (``flow/eco2_terms.py``): every net whose fan-in is only
``paddr[11:2]``, ``psel``, ``penable``, ``pwrite`` and the ready flop is
evaluated over all 16,384 input values. The terms it needs all exist::

    read          _00536_ net4272    psel, no pwrite, not in a held access phase
    middle_two    _00501_            paddr[5:4] == 2'b10
    low_two       _00489_            paddr[3:2] == 2'b10

The first version also read ``paddr[11:6] == 0`` from ``net9265``. That net
already drove eight inputs, and the REVISION decode made nine, over the
library's fanout limit. No other net computes the term, but its complement
``_00496_`` drives five, so the decode was rewritten around it and the stage
now refuses a term net that is at the limit (016b).

016b: the trial
---------------

Each change takes the spare group that has its cells free and adds the least
wire, counted from the group to the driver of every net it reads and to every
pin it moves (``1_connect_groups.txt``)::

    m_axis_tuser  takes group 13, 929.8 um
    m_axis_tlast  takes group 8, 1150.3 um
    revision      takes group 1, 619.3 um

A flag takes a NAND, an inverter and the group's buffer, which drives the
return to the port's output buffer. Each group has one buffer, so the flags
take two groups, as the plan expected. The REVISION decode takes two NANDs,
two NORs, two inverters and the multiplexer of group 1, about 50 um from the
register file's decode. The multiplexer forms ``prdata[0]``'s next state as
the old one or the REVISION read (select and data 1 both on the read).

The route stage destroys the wires of the touched nets, marks them for the
incremental global route and routes in detail. The router left no violation
and no antenna violation, and a comparison of the final DEF's NETS section
with release 2.0's finds exactly the 28 touched nets changed: 13 new nets on
spare outputs and 15 whose pins changed (the four decode terms, the flag and
valid registers' outputs, the old next states of ``prdata[0]`` and
``pslverr``, and six tie nets). No neighbouring net was moved, so the
``nets_rerouted`` goal of the ECO levels is set at 30. The equivalence check
proved the ECO's routed netlist equal to the resynthesized patched RTL
(``make eco2-equivalence``).

Slack of the three ports at the slow corner, on parasitics extracted as
sign-off extracts them (``make eco2-ports``, ``ports_compare.txt``):

=========  =============  =========  =========  ========  ========
Grade      Port           2.0 setup  2.1 setup  2.0 hold  2.1 hold
=========  =============  =========  =========  ========  ========
148.5 MHz  m_axis_tuser   +1.618     +0.733     +0.338    +0.851
148.5 MHz  m_axis_tlast   +1.593     +0.755     +0.358    +0.861
148.5 MHz  m_axis_tvalid  +1.557     +1.069     +0.393    +0.768
118 MHz    m_axis_tuser   +3.372     +2.487     +0.399    +0.912
118 MHz    m_axis_tlast   +3.347     +2.509     +0.419    +0.922
118 MHz    m_axis_tvalid  +3.311     +2.823     +0.454    +0.829
=========  =============  =========  =========  ========  ========

The flags lose 0.89 ns at 148.5 MHz, of which the three spare gates take
0.56 ns and the longer ``valid_q`` net the rest. ``valid_q`` now drives five
loads on about 0.094 pF, and its clock-to-output grew to 0.738 ns, so
``m_axis_tvalid`` lost 0.49 ns, somewhat more than the plan's 0.4 ns. The
worst flag path at 148.5 MHz::

    1.738 ^ u_stream_out.valid_q$_DFF_PP0_/CLK
    2.476 ^ u_stream_out.valid_q$_DFF_PP0_/Q   (fanout 5, 0.094 pF, slew 0.596)
    2.722 v spare_13_nand2_0/Y
    2.815 ^ spare_13_inv_0/Y
    3.033 ^ spare_13_buf_0/X
    3.261 ^ output7557/X
    0.733   slack (MET)

Not checked in this run: the sign-off command, the own checks of the ECO
layout and the bench on the patched RTL (run 017).
