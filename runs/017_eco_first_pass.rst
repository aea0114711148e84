Run 017: first full pass of release 2.1
=======================================

The two ECO levels were signed off in whole on the layout of run 016b (final
DEF sha256 1f9fd0ab315bc2f1...), with the patched bench, cases and faults of
commits 3a0e2f1 and 0a568a5 in the copy ``build/eco2/src``. Neither level had
a row in ``runs/signoff.csv`` yet, so ``record`` failed on both, as expected.

017a: the 148.5 MHz level with a bench that did not compile
------------------------------------------------------------

The first whole run of ``espalier_shp_1080p120_eco2`` (``signoff run ... -j
10``, 56 minutes) started while the bench patch was being written, and its
copy held a version that Verilator cannot compile (``wait fork``)::

    ERROR bench        0 of 1 items passed, 14 s
            error run: make exited with 2: Vbench___024root__0.cpp:1445:13: error:
            '__Vtrigprevexpr_hd73941b3__0' was not declared in this scope

So bench, coverage, mutants, gatesim, power and ir failed, and with them the
bench figures of ``goals``. Every check of the layout passed, among them
those that judge the ECO itself::

    PASS  frozen       7 of 7 items passed, 317 s
    PASS  rtl          7 of 7 items passed, 927 s
    PASS  lvs          10 of 10 items passed, 1145 s
    PASS  routing      5 of 5 items passed, 1417 s
    PASS  drc          3 of 3 items passed, 3324 s

``frozen`` kept ports, pins, pin order, outline, placement, base layers and
the clock tree with no exception, and the ECO's figures were cells added,
removed, resized and moved 0 and nets rerouted 28. The DRC ran the kit's
extra rules as well (55 minutes), since this was not a release run.

017b: the function checks at 148.5 MHz
--------------------------------------

The checks that need the bench were run again on the same layout once the
bench compiled (``--only bench,coverage,mutants,gatesim,power,ir,goals,faults``)::

    PASS  bench        16 of 16 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 56 s
    PASS  gatesim      24 of 24 items passed, 203 s
    PASS  power        4 of 4 items passed, 228 s
    PASS  mutants      2 of 2 items passed, 271 s
    PASS  ir           2 of 2 items passed, 500 s
    PASS  faults       2 of 2 items passed, 37 s

``goals`` counted only the bench figures in this partial run; its layout
goals had passed in 017a.

017c: the 118 MHz level
-----------------------

``signoff run signoff/espalier_shp_eco2.toml -j 6`` (60 minutes, extra DRC
rules included)::

    SIGNOFF FAIL espalier_shp_eco2 (not signed off): 31 passed; failed: record;
    not applicable: rebuilt, levels

Figures
-------

==========================  ===================  ====================  ====================
Figure                      Release 2.0 (015b)   2.1, 148.5 MHz        2.1, 118 MHz
==========================  ===================  ====================  ====================
Setup, slow, func           +0.560 / +1.947 ns   +0.560 ns             +1.947 ns
Hold, worst                 +0.063 ns            +0.063 ns             +0.063 ns
Power                       84.7 / 67.5 mW       84.6 mW               67.5 mW
IR drop                     0.133% / 0.106%      0.133%                0.106%
Pixels per clock, latency   2.0, 20 cycles       2.0, 20 cycles        2.0, 20 cycles
Mutants                     30/30, 20/20         30/30, 20/20          30/30, 20/20
Cells added/removed/        not applicable       0 / 0 / 0 / 0         0 / 0 / 0 / 0
resized/moved
Nets rerouted               not applicable       28                    28
Logic cells (``size``)      30,818               30,916                30,916
DRC markers                 0                    0 (extra rules too)   0 (extra rules too)
==========================  ===================  ====================  ====================

The worst setup paths of the block do not pass the change, so the levels'
slack is release 2.0's. The flags' own slack is in runs/016. The sign-off
command counts 30,916 logic cells on the same cells where release 2.0 had
30,818. The 13 wired spare cells do not account for all of the difference of
98, and it was not traced.

The patched bench passed all twelve runs at both levels, with 100% of lines
and 99.4% of branches covered (the two missed branches are release 2.0's, in
``stream_in.sv``). Both faults of the ECO levels failed the bench in every
run: ``flags_not_gated`` (first error: TLAST 1 while TVALID 0) and
``revision_not_decoded`` (first error: the first REVISION read returns 0 with
PSLVERR). A second mutant draw (``--seed 2``, 118 MHz only) caught 28 of 30
and 18 of 20 (release 2.0: 29 and 18). Its new survivor,
``u_recon.eol_q`` without its reset, changes values that reach only
``beat_q`` while ``valid_q`` is low, which the new gating masks, so no test
can see it at the ports. The locked 2.0 bench does not catch it either. The
others are run 013's survivors 20, 92 and 93.

Not checked in this run: the ``record`` check, which needs the rows that run
018a writes.
