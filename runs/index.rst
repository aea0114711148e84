Runs
====

One row per run that decided something. Slack is at the slow corner in the
functional mode, hold is the worst over modes and corners, and area is the
placed standard-cell area unless noted. Each record (``NNN_*.rst``) has the
reports, the diagnosis and the fix. ``signoff.csv`` is the sign-off command's
own record of the last whole run.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 001a
     - RADIUS 3, 39,752 cells
     - synthesis
     - -1.20 (estimate)
     - -102.9
     - not timed
     - not routed
     - not run
     - 1,566,892 um2 with 6 SRAMs
   * - 001b
     - RADIUS 2, 31,865 cells
     - synthesis
     - -1.01 (estimate)
     - -57.3
     - not timed
     - not routed
     - not run
     - 1,146,592 um2 with 4 SRAMs
   * - 002
     - RADIUS 2
     - bench, mutants, four-state check
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - place R3
     - RADIUS 3, 39,607 cells
     - global placement
     - -0.178
     - -0.432
     - not timed
     - 1 gcell edge (trial route)
     - not run
     - die 2287.20 x 1440.18 um
   * - place R2
     - RADIUS 2, 31,799 cells
     - global placement
     - +0.412
     - 0
     - -0.27 (ideal clocks, SRAM 0 address)
     - none (trial route)
     - not run
     - die 1969.44 x 1239.84 um
   * - 003
     - RADIUS 2, first layout
     - whole sign-off
     - +0.852
     - 0
     - +0.050
     - none
     - 0
     - 684,889 um2
   * - 004
     - RADIUS 2, final layout
     - whole sign-off
     - +0.878
     - 0
     - +0.038
     - none
     - 0
     - 685,010 um2
   * - 005a
     - closure RTL, decap cells
     - whole sign-off (pass); floorplan check failed
     - +0.882
     - 0
     - +0.016
     - none
     - 0
     - 685,232 um2
   * - 005b
     - ECO in both modes, four-stage trunk
     - release run (pass); die one site narrow
     - +0.976
     - 0
     - +0.118
     - none
     - 0
     - 686,120 um2
   * - 005c
     - frozen outline
     - own checks; clk skew 0.430 ns
     - not run
     - not run
     - not run
     - none
     - not run
     - not run
   * - 005d
     - gate feed by least skew
     - whole sign-off, recorded
     - +1.016
     - 0
     - +0.113
     - none
     - 0
     - 685,520 um2
   * - 006
     - views of the 004 layout, in a trial top
     - top routed and timed (func)
     - +1.248 (ports)
     - 0
     - +0.131 (ports, fast)
     - none
     - 41 router shorts on TopMetal2
     - top 2569.44 x 1840.44 um
   * - 006b
     - views of the 005d layout, in a trial top
     - top routed and timed, both modes
     - +1.113 (ports)
     - 0
     - +0.164 (ports, fast)
     - none
     - 0
     - top 2569.44 x 1840.44 um
   * - 007
     - release 1.0, commit 7d6ba9b
     - whole sign-off at release bars
     - +1.016
     - 0
     - +0.113
     - none
     - 0
     - 685,520 um2
   * - 008a
     - release 1.1 ECO, first trial
     - ECO routed, timed by its repair stage
     - +1.014
     - 0
     - +0.116
     - none
     - 3 fanout violations
     - 35 cells added
   * - 008b
     - ECO with the fanout pass
     - equivalence with the patched RTL
     - +1.014
     - 0
     - +0.116
     - none
     - not run
     - NOT-EQUIVALENT (busy polarity)
   * - 008c
     - ECO with the polarity fixed
     - sign-off ``frozen``
     - not run
     - not run
     - not run
     - none
     - not run
     - clock tree 8 additions
   * - 008d
     - ECO level espalier_shp_eco1
     - whole sign-off, 31 passed, ``record`` open
     - +1.016
     - 0
     - +0.123
     - none
     - 0
     - 686,224 um2
   * - 009a
     - releases 1.0 and 1.1 at 783d5d9
     - whole sign-off of both levels, recorded
     - +1.016
     - 0
     - +0.123 (1.1), +0.113 (1.0)
     - none
     - 0
     - 686,224 um2 (1.1)
   * - 009b
     - release 1.1, commit e00533d
     - whole sign-off of both levels at release bars
     - +1.016
     - 0
     - +0.123 (1.1), +0.113 (1.0)
     - none
     - 0
     - 686,224 um2 (1.1)
   * - 010
     - release 1.1's layout at 6.734 ns
     - sign-off slack only (timing map)
     - -0.720
     - not listed
     - +0.123
     - not routed again
     - not run
     - 686,224 um2 (1.1)
   * - 011
     - release 1.1's RTL at 6.734 ns, 32,619 cells
     - routed, sign-off slack, clocks, electrical
     - +0.246 (SRAM read under the 2.0 multicycle)
     - 0
     - +0.081
     - none
     - 0
     - die 1980.00 x 1247.40 um
   * - 012a
     - release 2.0 RTL, 32,221 cells, at a22535d
     - whole sign-off of both levels
     - +0.560 (148.5 MHz), +1.947 (118 MHz, reset recovery)
     - 0
     - +0.063
     - none
     - 0
     - 737,840 um2
   * - 012b
     - release 2.0 RTL, fresh clone at 165b94f
     - make signoff, both levels, recorded
     - +0.560 (148.5 MHz), +1.947 (118 MHz); SIGNOFF PASS on both levels
     - 0
     - +0.063
     - none
     - 0
     - 737,840 um2
   * - 013
     - release 2.0 RTL, the bench grown from b17c533
     - bench, coverage, mutants of both levels; mutants 30/30 and 20/20
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - 014
     - views of the 012b layout, both grades
     - hand-off views and their checks, sign-off slack of both levels
     - +0.560 (148.5 MHz), +1.947 (118 MHz)
     - 0
     - +0.063
     - not routed again
     - not run
     - 737,840 um2
   * - 014 trial
     - views of run 014, in a trial top
     - top routed and timed, both grades and both modes
     - +0.601 (148.5 MHz, ports), +2.337 (118 MHz, ports)
     - 0
     - +0.111 (ports, shift fast)
     - none
     - 0
     - top 2602.08 x 1863.12 um
   * - 015a
     - release 2.0, fresh clone at 8d44be6
     - make signoff, both levels, recorded; views of both grades checked
     - +0.560 (148.5 MHz), +1.947 (118 MHz); SIGNOFF PASS on both levels
     - 0
     - +0.063
     - none
     - 0
     - 737,837 um2
   * - 015b
     - release 2.0, fresh clone at a338c8b
     - make signoff with --release, both levels; views of both grades checked
     - +0.560 (148.5 MHz), +1.947 (118 MHz); SIGNOFF PASS at the release bars
     - 0
     - +0.063
     - none
     - 0
     - 737,837 um2
   * - 016
     - release 2.1 trial ECO on release 2.0's final layout
     - spare cells wired, 28 nets routed again, port slack in sign-off's view
     - +0.733 (148.5 MHz, ``m_axis_tuser``), +2.487 (118 MHz)
     - 0
     - +0.338 (ports)
     - none
     - 0 (router)
     - 737,837 um2, no cell added
   * - 017
     - release 2.1, first full pass of both ECO levels
     - whole sign-off, both levels, extra DRC rules included
     - +0.560 (148.5 MHz), +1.947 (118 MHz)
     - 0
     - +0.063
     - none
     - 0
     - 737,837 um2
   * - 018a
     - release 2.1, working build at 4dc4eb5
     - make signoff, four levels, recorded; views of both releases checked
     - +0.560 (148.5 MHz), +1.947 (118 MHz); SIGNOFF PASS on all four levels
     - 0
     - +0.063
     - none
     - 0
     - 737,837 um2
   * - 018b
     - release 2.1, fresh clone at 4f78aa3
     - make signoff with --release, four levels; views of both releases checked
     - +0.560 (148.5 MHz), +1.947 (118 MHz); SIGNOFF PASS at the release bars on all four levels
     - 0
     - +0.063
     - none
     - 0
     - 737,837 um2
   * - 019
     - release 2.1, build of release run 018b
     - power breakdown by group, unit and class; flow estimate against sign-off
     - 84.61 mW (148.5 MHz), 67.50 mW (118 MHz); estimate -0.5%
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - 020a
     - release 2.2 RTL, release 2.1's clock stage
     - routed; clock report, sign-off power at 148.5 MHz
     - clock report FAIL (insertion 3.198 ns, skew 1.758 ns); 75.44 mW
     - not timed
     - not timed
     - none
     - 0 (router)
     - not taken
   * - 020b
     - release 2.2 RTL, leaf gates, smaller tree, downsizing
     - routed; sign-off slack, electrical, clocks, power
     - +0.229 (148.5 MHz), +1.966 (118 MHz); 66.07 and 52.72 mW
     - 0
     - +0.072
     - none
     - 0 (router)
     - 719,831 um2
   * - 020c
     - release 2.2, working build at cb35d68
     - make signoff, both levels, recorded, extra DRC rules; views checked
     - +0.229 (148.5 MHz), +1.965 (118 MHz); SIGNOFF PASS on both levels
     - 0
     - +0.072
     - none
     - 0
     - 719,831 um2
   * - 021
     - release 2.2, fresh clone at 1ed3d34
     - make signoff with --release, both levels; views checked; trial at both grades
     - +0.229 (148.5 MHz), +1.965 (118 MHz); SIGNOFF PASS at the release bars on both levels
     - 0
     - +0.072
     - none
     - 0
     - 719,831 um2
   * - 022
     - RADIUS 3 derivative, 38,229 cells
     - synthesis
     - +0.10 (estimate)
     - 0
     - not timed
     - not routed
     - not run
     - 1,603,729 um2 with 6 SRAMs
   * - 023
     - RADIUS 3 derivative, 38,229 cells
     - placement (P9 of nine placements and a fallback)
     - +1.251 (ideal clocks)
     - 0
     - +0.15 (ideal clocks)
     - 1 track, Metal2
     - not run
     - 826,269 um2 sized with scan flops
   * - 024
     - RADIUS 3 derivative, at c2a457c
     - final and GDS; flow's own checks
     - +0.299 (flow's final timing)
     - 0
     - +0.072
     - 6 tracks at global route, left to the detailed router
     - 0
     - 897,530 um2
   * - 025a
     - release 2.2's levels, fresh clone at b04d60c
     - make signoff-level, both RADIUS 2 levels
     - +0.229 (148.5 MHz), +1.965 (118 MHz); SIGNOFF PASS on both
     - 0
     - +0.072
     - none
     - 0
     - 719,831 um2
   * - 025b
     - RADIUS 3 derivative, fresh clone at c2a457c
     - make signoff-level with --record; SIGNOFF PASS
     - +0.299
     - 0
     - +0.054
     - 6 tracks at global route, left to the detailed router
     - 0
     - 897,530 um2
   * - 025c
     - all three levels, fresh clone at 7251da7
     - make signoff with --record; SIGNOFF PASS on every level, own checks passing
     - +0.229 (148.5 MHz), +1.965 (118 MHz), +0.299 (derivative)
     - 0
     - +0.072 (RADIUS 2), +0.054 (derivative)
     - derivative: 6 tracks at global route, left to the detailed router
     - 0
     - 719,831 um2 and 897,527 um2
   * - 026
     - RADIUS 3 derivative, scratch builds from the working tree
     - global route after the tree, then final and GDS; sign-off ir, slack,
       clocks, power and electrical
     - +1.015 (sign-off), +1.014 (flow)
     - 0
     - +0.051
     - 6 before, 0 after (first route and after the repairs)
     - 0
     - 898,107 um2
   * - 027
     - RADIUS 3 and release 2.2, recovery off, scratch builds
     - final; sign-off power and slack
     - +1.861 (derivative), +0.421 (148.5 MHz)
     - 0
     - +0.048, +0.063
     - none
     - not run
     - not taken
   * - 028
     - all three levels, fresh clone at be410bc
     - make signoff with --record and the extra DRC rules; SIGNOFF PASS on
       every level, one own check failed (stale spare table, mended in 69bf077)
     - +0.229 (148.5 MHz), +1.965 (118 MHz), +1.015 (derivative)
     - 0
     - +0.072 (RADIUS 2), +0.051 (derivative)
     - none
     - 0
     - 719,831 um2 and 898,106 um2
   * - 029
     - all three levels, fresh clone at 1723353 (release 3.0)
     - make signoff with --release, then both trials; SIGNOFF PASS on every
       level, every own and view check passing, both trials passing
     - +0.229 (148.5 MHz), +1.965 (118 MHz), +1.015 (derivative)
     - 0
     - +0.072 (RADIUS 2), +0.051 (derivative)
     - none
     - 0 (extra rules not run at the release bars)
     - 719,831 um2 and 898,106 um2
   * - 030
     - all three levels, fresh clone at 2d10bc4
     - make signoff with --record and the extra DRC rules; SIGNOFF PASS on
       every level, every own and view check passing, netlists and DEFs as
       in release 3.0
     - +0.229 (148.5 MHz), +1.965 (118 MHz), +1.015 (derivative)
     - 0
     - +0.072 (RADIUS 2), +0.051 (derivative)
     - none
     - 0
     - 719,831 um2 and 898,106 um2
   * - 031
     - all three levels, fresh clone at a5e90fa (release 3.1)
     - make signoff with --release, then both trials; SIGNOFF PASS on every
       level, every own and view check passing, both trials passing
     - +0.229 (148.5 MHz), +1.965 (118 MHz), +1.015 (derivative)
     - 0
     - +0.072 (RADIUS 2), +0.051 (derivative)
     - none
     - 0 (extra rules not run at the release bars)
     - 719,831 um2 and 898,106 um2

The placement runs of RADIUS 3 and 2 are described in the physical plan
(doc/physical.rst). At RADIUS 3 the worst placed paths ran from the border
flags through the Sobel unit into the window's sector registers, 45 gates
deep. At RADIUS 2 the same path leads with +0.41 ns, and the SRAM read into
its read registers follows at +0.66 ns. Run 006 times only the chip's paths
to and from the block's ports, on the block's Liberty, and its shift mode was
not timed for want of a shift model; run 006b times both modes. Run 005 has
four parts: 005a to 005c were stopped or not accepted for the reasons in
their record, and 005d is the closure. Run 008 is the ECO of release 1.1 on
005d's layout; its figures are at the slow corner in sign-off's view, and
its area is the placed standard-cell area of the ECO level. Runs 010 to 012
belong to release 2.0: run 010 maps release 1.1's layout at 6.734 ns, run
011 judges the 2.0 flow on release 1.1's netlist, and run 012 is the first
full pass of the 2.0 RTL, with setup given at each grade's period. Runs 016
to 018 belong to release 2.1, the metal-only ECO on release 2.0's final
layout: run 016 is the trial ECO, run 017 the first whole sign-off of its two
levels, and run 018 the record and release runs.
Runs 019 to 021 belong to release 2.2, a new layout of release 2.1's function
for less power: run 019 divides release 2.1's power, run 020 builds the new
layout and records its sign-off, and run 021 is the release run.
Runs 022 to 025 belong to release 3.0, which adds the derivative
``espalier_shp_radius3`` at RADIUS 3: run 022 is its first synthesis, run
023 its floorplan and placement, run 024 its first routed layout and run 025
the first sign-off of all three levels. Run 026 routes the derivative
without global overflow, run 027 measures what power recovery gains at both
radii, run 028 is the recorded sign-off of the closed derivative beside
release 2.2's levels, and run 029 is the release run of release 3.0. Runs
030 and 031 belong to release 3.1, release 3.0 with the one-sided capture
check and the bench run of ``rst_n`` pulses in test mode. Run 030 is the
recorded sign-off of all three levels, and run 031 the release run.
