Run 027: what power recovery gains
==================================

The flow sizes down cells on paths with setup slack twice, after the clock
tree (to 0.3 ns) and in the first routed ECO round (to 0.2 ns). On the
derivative this took the setup slack from +1.655 ns to +0.299 ns in run 024,
and release 2.2's record gave its 0.2 ns of setup without the recovery's own
power. Run 027 built each layout again with the recovery left out
(``POWER_RECOVERY=0``), in scratch builds seeded from the signed-off ones so
that only the stages from the tree onward changed, and gave each sign-off's
``power`` and ``slack`` checks in their own ``--out`` (``-D layout=...``).
The power is sign-off's, at the typical corner on the workload run.

=============================================  =======  =======  =======  =======  =======  ===============
Layout (final DEF)                             Total    Clock    Seq.     Comb.    SRAM     Setup, hold
                                               (mW)     (mW)     (mW)     (mW)     (mW)     (ns)
=============================================  =======  =======  =======  =======  =======  ===============
Derivative, 118 MHz, run 025 (01f48e18...)     68.840   10.684   38.872   11.214   8.070    +0.299, +0.054
Derivative, recovery off (8ae45ec5...)         68.998   10.697   38.852   11.379   8.070    +1.861, +0.048
Derivative, margins 1.1 and 1.0 (dd2c8aec...)  68.844   10.697   38.855   11.222   8.070    +1.159, +0.051
Release 2.2, 148.5 MHz, run 020c               66.065   10.306   37.056   11.117   7.586    +0.229, +0.072
Release 2.2, recovery off (b9d73fdc...)        66.149   10.299   37.061   11.203   7.586    +0.421, +0.063
=============================================  =======  =======  =======  =======  =======  ===============

The recovery gains 0.158 mW (0.23%) on the derivative for 1.562 ns of setup,
and 0.084 mW (0.13%) on release 2.2 at 148.5 MHz for 0.192 ns. At 118 MHz
release 2.2 without recovery draws 52.789 mW against run 020's 52.722 mW
(0.13%). Nearly all of the gain is in the combinational group. On the
derivative the step after the tree resized 792 cells and removed 240
buffers (+2.061 to +0.513 ns), and the ECO round took +0.656 to +0.300 ns.
A rerun of sign-off's power on run 025's committed layout gave 68.840 mW
again, so the check repeats.

With the margins at 1.1 ns after the tree and 1.0 ns in the ECO round, the
recovery keeps 0.154 mW of its 0.158 mW and leaves +1.159 ns. The resizer
stopped short of each margin on its own (+1.246 ns after the tree, +1.163 ns
after the round). The derivative has no power goal, and the last 0.86 ns of
recovery is worth 0.004 mW, less than the estimate leaves out, so its level
takes these margins (physical plan, Power recovery). Release 2.2 keeps 0.3
and 0.2 ns, and its layout was rebuilt byte for byte with the new settings
at their defaults (final DEF b82bc6f13c4f04c9..., final.v 7b8a73d7...).

Only ``power`` and ``slack`` were run on the scratch layouts, and the
flow's clock report passed on each. The layouts with the recovery off or
with the new margins each carry one antenna diode, which the cell count
script did not class until commit 2904de9.
