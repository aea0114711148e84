Earlier ECOs
============

The two ECO releases were built from patches and stages that the current
layout no longer needs. Their files are kept here at the paths that they had
at their release commit, under a folder for each release. They run only at
that commit, and the head's build and CI read none of them.

============  ==========  =====================================================
Release       Commit      Change
============  ==========  =====================================================
1.1           e00533d     pass-through mode, 35 cells added to the 1.0 layout
                          (runs/008_eco_bypass.rst)
2.1           4f78aa3     two changes of function on 13 spare cells, metal and
                          via layers alone (runs/016_eco_trial.rst to
                          runs/018_release_2_1.rst)
============  ==========  =====================================================

Each folder holds the patches against the RTL, bench, model or cases
(``eco/``), the ECO stages and their make rules (``flow/``) and the sign-off
configurations of the ECO levels (``signoff/``). The make includes that name
the tools are ``tools/eco1.mk`` and ``tools/eco1_sim.mk`` for release 1.1
and ``tools/eco2.mk`` and ``tools/eco2_sim.mk`` for release 2.1. Release
2.2 moved release 2.1's changes of function into ``rtl/``, the bench and the
case generator, so the head builds that function from its own RTL.
