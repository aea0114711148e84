Run 022: first synthesis of the RADIUS 3 derivative
===================================================

The derivative ``espalier_shp_radius3`` was synthesized at the slow corner
from commit cf85e41 (``make DESIGN=espalier_shp_radius3 synthesis``), with
its functional SDC at 8.47 ns, registers kept and no scan. Its RTL is
release 2.2's core with ``RADIUS`` set to 3 by the wrapper. The RADIUS 2
netlist of the same commit equals release 2.2's byte for byte (sha256
7877fd3e...), so the new synthesis script arguments (top and SDC) changed
nothing there.

Cell counts
-----------

``flow/cell_counts.py`` counts the netlist by class. The estimate is the one
of the physical plan (Size).

==================  =====================  ==================  ==========
Class               RADIUS 2, release 2.2  RADIUS 3, estimate  RADIUS 3
==================  =====================  ==================  ==========
Logic cells         22,733                                     29,480
of which buffers    992                                        1,800
Flip-flops          6,903                  about 8,400         8,467
Clock gates         230                                        274
Tie cells           2                                          2
SRAMs               4                      6                   6
Total               29,872                 about 38,000        38,229
==================  =====================  ==================  ==========

The total is 0.6% over the estimate and the flip-flops 0.8% over, both well
inside the specification's factor of 1.5 on ``cells`` (38,000). The
registers that grow with the radius account for the difference. By bank, the
read words, next words and held pairs of the line buffer grow from 640 to
960 bits, and the tracer's sample rows, samples and kept differences from
600 to 1,000 bits. The sign-off command's ``size`` check gives the level's
own figure.

Area and timing estimate
------------------------

The cell area is 1,603,729 um2 with the six SRAMs (900,612 um2), so
703,117 um2 of standard cells against 561,077 um2 at RADIUS 2 (x1.25). The
synthesis estimate of the layout meets 8.47 ns with 0.10 ns to spare. Its
worst path runs from the tracer's reciprocal into the profile centre
(``u_tracer.reciprocal_q`` to ``u_tracer.centroid_q``, 36 gates), the same
arithmetic that leads at RADIUS 2, one bit wider.

The raw path report before buffering shows the read enables of the six
SRAMs at -6.17 ns, because a single gate drives 98 pins there with a slew of
7.5 ns, which stretches the SRAM's setup. This is left to the layout's
buffering and repair, and the placed timing of run 023 decides whether it
needs an RTL change.
