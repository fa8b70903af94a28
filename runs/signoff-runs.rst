Sign-off runs of this pass
==========================

Whole run on partition P11
--------------------------

``signoff run signoff/tfa_port.toml -j 2`` on the layout of run P11 (commit
37dd244), started on a clean worktree of that commit. It was the first whole
run of either level. An earlier start on P10 (-j 1) had failed crossings on
5,486 paths among clk_core, clk_mac and clk_cfg, which the partition receives
as three clocks on ports; the configuration now declares them related, since
they come from one network with fixed phases.

::

    PASS  crossings    3 of 3 items passed, 634 s
            note: declared related, and left to timing where the SDC times them together: clk_core, clk_mac, clk_cfg
    FAIL  electrical   11 of 13 items passed, 2316 s
            fail slew/func/SS: 13 pins over; worst rebuffer5579/A 0.3397 ns (at most 0.32), load_slew51516/A 0.3292 ns (at most 0.32)
            fail slew/shift/SS: 13 pins over; worst rebuffer5579/A 0.3397 ns (at most 0.32), load_slew51516/A 0.3292 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 2321 s
    PASS  rtl          6 of 6 items passed, 2592 s
            note: not a full proof: 1257 of 102226 compare points rest on 20000 random cycles (u_bank_ctrl.bank_wdata[1024] ...)
    PASS  routing      5 of 5 items passed, 3855 s
    PASS  ir           2 of 2 items passed, 3967 s
    PASS  gatesim      22 of 22 items passed, 5132 s

It also passed lock, size, design, structure, placement, grid, lvs, equiv,
parasitics, corners, power, bench and coverage. The static drop was 1.74 mV
(0.25%) worst on VDD with ideal supplies at the pins, inside the partition's
0.6%. drc (3 of 3, 6,604 s) and mutants (2 of 2) passed as well. The slew
misses sit on 13 repair buffers of the flow's timing repair, at most 20 ps
over; the flow's own slew margin (SLEW_MARGIN 10) was set against pin limits,
not this check's 320 ps. The run ended after 2 h 46 min:

::

    ERROR sdc          0 of 1 items passed, 9967 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    ERROR exceptions, clocks, constrained: the same time-out
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tfa_port: run once with --record, and commit it
    SIGNOFF FAIL tfa_port (not signed off): 21 passed; failed: clocks, electrical, sdc, constrained, exceptions, record

The timing audit behind sdc, exceptions, clocks and constrained ran out of
its hour with the top's flows and two other sign-off runs on the machine, so
those four checks gave no answer; the partition's configuration now sets
patience = 3, as the top's did. The next whole run must use --record and
commit runs/signoff.csv. P12 replaced the layout, so no whole run stands on
the final partition.

Layout checks on partition P12
------------------------------

``signoff run signoff/tfa_port.toml --only placement,macros,grid,routing,slack``,
the subset that CI runs, on the layout of run P12 (commit 1a0d4a4 with the
clock stage of the commit after it):

::

    PASS  placement    4 of 4 items passed, 150 s
    PASS  grid         7 of 7 items passed, 599 s
    PASS  slack        30 of 30 items passed, 3209 s
    PASS  routing      5 of 5 items passed, 4181 s
    SIGNOFF PARTIAL tfa_port (not signed off): 4 passed; not applicable: macros

Early run on the top
--------------------

``signoff run signoff/tfa_top.toml --early build/tfa_top/place.def`` on run
R21 with the views of partition P12 (commit a5740cd):

::

    PASS  exceptions   3 of 3 items passed, 657 s
    PASS  constrained  19 of 19 items passed, 658 s
    PASS  sdc          21 of 21 items passed, 662 s
    SIGNOFF PARTIAL tfa_top (not signed off): 5 passed

The scan pins are constant in functional mode now (gates that scan_en opens),
and the constraints match every object. No whole run of the top was made:
it is not routed.
