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

Whole run on partition P12
--------------------------

``signoff run signoff/tfa_port.toml -j 4 --record`` on the layout of run P12
(commit 1a0d4a4 with the clock stage of the commit after it), started alone
on the machine:

::

    PASS  size         2 of 2 items passed, 30 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  grid         7 of 7 items passed, 135 s
    PASS  crossings    3 of 3 items passed, 212 s
    PASS  equiv        5 of 5 items passed, 466 s
    PASS  lvs          7 of 7 items passed, 541 s
    PASS  bench        16 of 16 items passed, 750 s
    PASS  coverage     4 of 4 items passed, 876 s
    PASS  rtl          6 of 6 items passed, 1086 s
    PASS  parasitics   3 of 3 items passed, 1681 s
    OPEN  electrical   11 of 13 items passed, 1681 s
            fail slew/func/SS: 34 pins over; worst u_tail.g_row[4].g_dw[12].u_gate.u_icg/SE 0.3564 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 1685 s
    PASS  corners      11 of 11 items passed, 1685 s
    PASS  routing      5 of 5 items passed, 1893 s
    PASS  power        5 of 5 items passed, 2040 s
    PASS  gatesim      22 of 22 items passed, 2241 s
    PASS  ir           2 of 2 items passed, 2376 s
    PASS  drc          3 of 3 items passed, 3120 s
    PASS  mutants      2 of 2 items passed, 3308 s

Electrical is open as listed: on P12 the slew misses are at the SE pins of
the tail unit's clock gates (34 pins in both modes, worst 356.4 ps), where
P11's were on repair buffers. SE is the gates' test enable; that net's
buffering was not examined further in this pass.

The run did not finish. Its own process was killed by the kernel for
memory about two hours in (other jobs were running beside it), after every
check above had reported. The timing audit behind sdc, exceptions, clocks
and constrained, one thread for each mode, went on without it for three
hours more (its table at 873 of about 4,740 ports in its second pass) and
was then stopped. So these four checks, the record and the verdict line are
missing from this run; the early run on the placed partition passes sdc,
constrained and exceptions.

Checks on the routed top R26
----------------------------

No whole run of the top was made. A first run of a subset beside the
partition's audits was killed by the kernel for memory (the top's sign-off
process alone held 23 GB). Run alone, ``signoff run signoff/tfa_top.toml
--only macros,grid,routing,lvs,crossings,rtl,slack,electrical,ir,corners,parasitics,power,goals -j 3``
on run R26 (commit 95cb478 with the views of P12) gave:

::

    PASS  grid         7 of 7 items passed, 378 s
    PASS  macros       11 of 11 items passed, 1088 s
    PASS  crossings    4 of 4 items passed, 1104 s
    PASS  rtl          7 of 7 items passed, 1406 s
    PASS  power        4 of 4 items passed, 1857 s
    FAIL  ir           0 of 2 items passed, 2250 s
            fail drop/VDD: 4.5301 % (at most 2.4), 31.7 mV at u_bank1.g_macro[8].u_sram.u_macro (362.114, 431.664)
            error drop/VSS: power.sources: ['M9', 22.36, 768.16] lies on no wire of VSS
    FAIL  electrical   7 of 13 items passed, 2763 s
            fail slew/func/SS: 242 pins over; worst rebuffer28687/A 0.5001 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2766 s
    FAIL  slack        30 of 36 items passed, 2772 s
            fail setup/func/SS: -0.1647 ns (at least 0), rst_mac3_n to u_port3/rst_mac_n; 2822 of 65577 endpoints miss
            fail output_setup/func/SS: -0.034707 ns (at least 0), u_port1/mac_data[51] to mac1_data[51]; 12 of 4179 endpoints miss
            fail hold/func/FF: -0.004368 ns (at least 0), fab_data[850] to u_ingress.beat_data[850]$_DFF_P_/D; 43 of 65571 endpoints miss
    PASS  corners      11 of 11 items passed, 2773 s
    PASS  lvs          7 of 7 items passed, 3767 s

Routing and goals had not reported 105 minutes into the run, and it was
stopped there, so this subset has no verdict line either.

Behind the reset bound (fixed in the SDC after this run), the worst setup
paths at SS are u_port2's bank write into macro 3 of bank 2 (-164.4 ps) and
the admission unit's h_go, h_all and h_block (-137 to -145 ps). The VSS feed
point that missed its wire came from a table made on an older layout; the
table is regenerated from R26. The early run on R26's placement passes
exceptions (3 of 3), constrained (19 of 19) and sdc (21 of 21). The
equivalence, structure, design, size and placement checks of the first,
killed run had passed before it stopped (equiv 6 of 6, placement 4 of 4).

Partition subsets on P14 and P15
--------------------------------

``signoff run signoff/tfa_port.toml --only slack,electrical`` on P14 and P15
(records of both runs in runs/layout-p13-r33.rst). P14, with the nets of
case-analysis ports repaired after placement:

::

    PASS  slack        30 of 30 items passed, 1454 s
    OPEN  electrical   11 of 13 items passed, 1451 s
            fail slew/func/SS: 59 pins over; worst u_tail.g_row[4].g_dw[12].u_gate.u_icg/SE 0.3794 ns (at most 0.32)
    figures: period_ns=0.67797 setup_slack_ns=0.018883 hold_slack_ns=0.005731

P15, with scan_mode free in the layout SDC:

::

    FAIL  electrical   13 of 14 items passed, 1478 s
            fail pending/*: nothing fails under the pending row tfa_port:electrical: remove the row
    FAIL  slack        28 of 30 items passed, 1481 s
            fail hold/func/FF: -8.5e-05 ns (at least 0), u_bank_ctrl.write_data_q[64]$_DFF_P_/QN to u_tail.g_row[3].g_dw[1].word[23]$_DFF_P_/SI; 1 of 67029 endpoints miss, by 8.5e-05 ns in all
    figures: period_ns=0.67797 setup_slack_ns=0.021257 hold_slack_ns=-8.5e-05

Every slew limit is met on P15; the electrical row was taken off the pending
list and a row for the hold miss put on it. CI's clean build of commit
05d9063 (the same partition, 8 threads) repeats the hold miss exactly and then
reads slack as open, with placement 4 of 4, grid 7 of 7 and routing 5 of 5,
and proves the routed netlist equal to the RTL in 33 s.

An early run on P15's placement with the pending list's new tool rows passes
placement, exceptions (3 of 3), constrained (19 of 19) and sdc (22 of 22).

Top subset on R34
-----------------

``signoff run signoff/tfa_top.toml --only ... -j 3`` on R34 (RTL of commit 05d9063, layout of commit e50d13c).
A first start held size, structure and equiv; it was stopped when CI's
partition timing ran beside it with 5 GB of memory left, and a second start
took the rest:

::

    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    6 of 6 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  placement    4 of 4 items passed, 300 s
    PASS  grid         7 of 7 items passed, 472 s
    PASS  rtl          6 of 6 items passed, 1249 s
    PASS  macros       11 of 11 items passed, 1524 s
    PASS  crossings    4 of 4 items passed, 1526 s

The second start was stopped at 34 minutes by a watchdog that ends it when
the machine has under 1.5 GB of memory left, since CI's clean clone was
running its mutant proofs beside it. Slack, electrical, power, parasitics,
corners, lvs and routing of R34 did not report; the flow's own figures for
R34 are in runs/layout-p13-r33.rst. ir ran alone afterwards:

::

    OPEN  ir           0 of 2 items passed, 3615 s
            fail drop/VDD: 4.0777 % (at most 2.4), 28.5 mV at load_slew497867 (67.527, 580.77)
            fail drop/VSS: 2.8436 % (at most 2.4), 19.9 mV at u_bank3.g_macro[3].u_sram.u_macro (125.108, 149.04)
            note: static, with ideal supplies: VDD at the 912 points of power.sources; VSS at the 888 points of power.sources

VDD's worst now lies on the 140 cells of the new rows in the western gap
between bank rows 0 and 1 (x 50 to 130 um, y 580.8 um); no M6 strap of the
grid reaches into the 4.3 um of rows. The bank macros' worst VDD drop fell
from 4.53% (R26) to 2.89% with the straps over their centres. VSS is judged
for the first time, with the table of feed points made from R26's straps,
which R34 keeps.

Whole run on partition P16
--------------------------

``signoff run signoff/tfa_port.toml -j 4`` (sign-off 1.6d) on P16's layout
(the scripts of commit 17ac2ea on the RTL of commit 30e2cea). It was stopped
after 67 minutes, when every check but the timing audit had reported:

::

    PASS  lock, size, placement, design, structure, grid
    PASS  crossings    3 of 3 items passed, 276 s
    PASS  equiv        5 of 5 items passed, 608 s
    PASS  lvs          7 of 7 items passed, 654 s
    PASS  bench        16 of 16 items passed, 900 s
    PASS  coverage     4 of 4 items passed, 1192 s
    PASS  rtl          6 of 6 items passed, 1270 s
    PASS  power        5 of 5 items passed, 1470 s
    PASS  electrical   13 of 13 items passed, 1545 s
    PASS  parasitics   3 of 3 items passed, 1545 s
    FAIL  slack        30 of 31 items passed, 1551 s
            fail pending/*: nothing fails under the pending row tfa_port:slack: remove the row
    PASS  corners      11 of 11 items passed, 1551 s
    PASS  routing      5 of 5 items passed, 2181 s
    PASS  ir           2 of 2 items passed, 2290 s
    PASS  gatesim      22 of 22 items passed, 2532 s
    PASS  drc          3 of 3 items passed, 3298 s
    PASS  mutants      2 of 2 items passed, 3624 s

Slack's one failed item is the pending row of P15's hold miss, which P16 no
longer has; the row is gone. The reports read setup +30.0 ps (func, SS) and
+193.7 ps (shift, SS), hold +12.4 ps at SS and +6.2 ps at FF, and the static
drop 1.71 mV on VDD and 1.75 mV on VSS (read from the run's voltage files).
The timing audit (sdc, constrained, exceptions, clocks) had written its port
pass for 616 of the 4,748 ports in func mode and 724 in shift mode after 40
minutes; it is tried again here as the pending list asked, and stays a
``tool:`` row.

Whole run on the top R38
------------------------

``signoff run signoff/tfa_top.toml -j 4`` on R38 (the scripts of commit
415186e, on P16's views). A first start on R37 failed netlist reading in
crossings: the bank clock stage had given each new net its buffer's name
(fixed, R38). A second start was ended at 15 minutes when a make run in the
same build folder rebuilt the stages under it; the layout was rebuilt and is
the same DEF and netlist as before, byte for byte. The third start reported:

::

    PASS  lock, size, structure, design
    PASS  grid         7 of 7 items passed, 584 s
    PASS  equiv        6 of 6 items passed, 1060 s
    PASS  bench        16 of 16 items passed, 1144 s
    PASS  crossings    4 of 4 items passed, 1166 s
    PASS  placement    4 of 4 items passed, 1168 s
    PASS  coverage     3 of 3 items passed, 1261 s
    PASS  rtl          6 of 6 items passed, 1301 s
    FAIL  gatesim      0 of 24 items passed, 2536 s
            fail synth/test=workload: fails from seed3, ones: %Error: port_gearbox.sv:396: Assertion failed in tfa_tb.dut.u_u_port3.u_gearbox
            fail synth/test=reset_min,...: fails from seed1, seed2, seed3, ones: BENCH FAIL clk_cfg edges at 22 and 34
    PASS  power        4 of 4 items passed, 2955 s
    PASS  parasitics   3 of 3 items passed, 3072 s
    OPEN  electrical   12 of 13 items passed, 3072 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_req
    OPEN  slack        32 of 36 items passed, 3077 s
            fail setup/func/SS: -0.10831 ns (at least 0), fab_data[55] to u_parser.la_key[23]$_DFF_P_/D; 1520 of 65997 endpoints miss, by 32.49 ns in all
            fail output_setup/func/SS: -0.059251 ns (at least 0), u_port1/mac_data[910] to mac1_data[910]; 188 of 4179 endpoints miss, by 2.582 ns in all
            fail hold/func/FF: -0.012343 ns (at least 0), fab_data[588] to u_ingress.beat_data[588]$_DFF_P_/D; 397 of 65991 endpoints miss, by 1.161 ns in all
            fail hold/shift/FF: -0.008861 ns (at least 0), fab_data[588] to u_ingress.beat_data[588]$_DFF_P_/D; 119 of 66063 endpoints miss, by 0.3712 ns in all
    PASS  macros       11 of 11 items passed, 3077 s
    PASS  corners      11 of 11 items passed, 3078 s

(The gatesim and slack lines are cut here; the full text is in signoff/pending.)
Every slew, load and fanout limit is met (worst slew 316.0 ps at SS against
320 ps; R26 had 242 pins over). Every path into or out of a bank macro meets
setup (+23.1 ps) and hold (+4.4 ps at FF), read from the run's timing tables.
The gate-level runs on the routed netlist fail 24 of 48 (every run from all
ones and from the second random start) with the same gearbox assertion, and
pass the rest.

The run was stopped after about 100 minutes. drc had checked 142 of its 734 windows in
80 minutes, which puts the whole deck at about seven hours, and the timing
audit had reached 1,088 of the top's ports in func mode; ir had solved VDD and
not started VSS, and routing, lvs and mutants had not reported. VDD's worst
drop in its voltage file is 12.36 mV (1.77%) at u_bank0 macro 6 and 9.71 mV
(1.39%) at the cells (R34: 28.5 mV at the gap rows, 20.2 mV at the macros).

ir, lvs and mutants, which had not reported, ran afterwards on the same layout
(``--only ir,routing,lvs,mutants``)::

    PASS  mutants      2 of 2 items passed, 1708 s
    PASS  lvs          7 of 7 items passed, 2098 s
    FAIL  ir           2 of 3 items passed, 3724 s
            fail pending/*: nothing fails under the pending row tfa_top:ir: remove the row

Both rails meet the 2.4% (12.36 mV, 1.77%, at bank macros on VDD and VSS), and
the pending row of R34's drop is gone. routing had not reported after 82
minutes and was stopped, so the top's routing check has not run to the end.

Runs on the top R42
-------------------

``signoff run signoff/tfa_top.toml -j 3 --only ...`` on R42 (the scripts of
commit 665824b on P16's views, RTL of commit 9eba1ca), with every check but
drc and the timing audit (sdc, constrained, exceptions, clocks). A first start
at -j 8 on R41 and a second at -j 6 were killed for memory (the run's own
process holds over 20 GB); -j 3 reported::

    PASS  lock, size, structure, design
    PASS  equiv        6 of 6 items passed, 902 s
    PASS  placement    4 of 4 items passed, 1100 s
    PASS  grid         7 of 7 items passed, 1667 s
    PASS  rtl          6 of 6 items passed, 2008 s
    PASS  bench        16 of 16 items passed, 2020 s
    PASS  coverage     3 of 3 items passed, 2045 s
    FAIL  gatesim      24 of 25 items passed, 2984 s
            fail pending/*: nothing fails under the pending row tfa_top:gatesim: remove the row
    PASS  power        4 of 4 items passed, 3195 s
    PASS  macros       11 of 11 items passed, 4008 s
    PASS  crossings    4 of 4 items passed, 4513 s
    FAIL  electrical   13 of 14 items passed, 4620 s
            fail pending/*: nothing fails under the pending row tfa_top:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 4624 s
    OPEN  slack        34 of 36 items passed, 4632 s
            fail setup/func/SS: -0.080503 ns (at least 0), u_port1/adm_fifo_free[13] to u_admission.fifo_return[29]$_SDFF_PP0_/D; 594 of 65997 endpoints miss, by 12.29 ns in all
            fail output_setup/func/SS: -0.094002 ns (at least 0), u_port3/mac_data[910] to mac3_data[910]; 288 of 4179 endpoints miss, by 4.435 ns in all
    PASS  corners      11 of 11 items passed, 4632 s
    PASS  mutants      2 of 2 items passed, 4722 s
    PASS  ir           2 of 2 items passed, 4889 s

Every gate-level run passes on both netlists (R38: 26 and 24 of 48 failed),
and every port now meets a buffer; the rows of both are gone. Hold is met in
both modes at every corner (worst +7.9 ps at FF on a scan input, +9.4 ps into a
bank macro), shift-mode setup by +366.8 ps. The static drop is 12.4 mV (1.77%)
on VDD and 12.3 mV (1.76%) on VSS. The run's process was then killed for
memory while routing, lvs, levels, goals, faults and record had not reported,
when flat timing started beside it.

The partition on the RTL of commit 9eba1ca
------------------------------------------

The gearbox's assertions changed after P16's whole run (commit d3b44c3,
simulation code only; synthesis gives P16's netlist byte for byte), so the
checks that read the RTL ran again on P16 (``--only
lock,design,bench,coverage,mutants,gatesim,rtl,equiv,crossings,structure -j 3``)::

    PASS  lock, design, structure (7 of 7)
    PASS  bench        16 of 16 items passed, 152 s
    PASS  coverage     4 of 4 items passed, 169 s
    PASS  equiv        5 of 5 items passed, 254 s
    PASS  crossings    3 of 3 items passed, 269 s
    PASS  gatesim      22 of 22 items passed, 701 s
    PASS  mutants      2 of 2 items passed, 920 s
    PASS  rtl          6 of 6 items passed, 1000 s

lvs and routing then ran in a run of their own on R42 (``--only lvs,routing -j
2``), beside drc::

    PASS  lvs          7 of 7 items passed, 2007 s

with the notes that the kit has no LVS deck (the GDS's metal and vias are
traced to the cells' pins and no device is extracted), that the bank macros
are black boxes taken as their LEF pins, and that the partition is traced to
its pins.

drc ran on R42 in a run of its own (``--only drc -j 12``, 73 minutes), after a
first start on R41 and a second on R42 had stopped when the disk filled::

    PASS  drc          3 of 3 items passed, 4362 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 734 of the die's 3666 windows; --seed draws others
            note: 1272382 markers lie in 15 rules that stock blocks break too, and are not judged

routing, in the lvs run, had not reported after 86 minutes and was stopped, so
the top's routing check has still not run to the end.

The partition P16, recorded
---------------------------

P16 ran again with every check but the timing audit and with ``--record``
(``--only ... --record -j 4``, 58 minutes), which wrote its main figures to
``runs/signoff.csv``::

    PASS  lock, size, design, placement, structure (7 of 7), grid (7 of 7)
    PASS  crossings    3 of 3 items passed, 286 s
    PASS  coverage     4 of 4 items passed, 424 s
    PASS  equiv        5 of 5 items passed, 669 s
    PASS  bench        16 of 16 items passed, 686 s
    PASS  lvs          7 of 7 items passed, 729 s
    PASS  parasitics, electrical (13 of 13)
    PASS  slack        30 of 30 items passed, 1610 s
    PASS  corners      11 of 11 items passed, 1610 s
    PASS  rtl          6 of 6 items passed, 1989 s
    PASS  power        5 of 5 items passed, 2235 s
    PASS  ir           2 of 2 items passed, 2752 s
    PASS  routing      5 of 5 items passed, 2811 s
    PASS  gatesim      22 of 22 items passed, 2816 s
    PASS  drc          3 of 3 items passed, 3420 s
    PASS  mutants      2 of 2 items passed, 3504 s
    N/A   levels, goals, faults (none listed); record (9 figures written)
    figures: synth_cells=1.0811e+05 die_area_um2=36854 core_area_um2=36029 cell_area_um2=25031
             wire_length_um=1.539e+06 power_mw=55.94 period_ns=0.67797 setup_slack_ns=0.030036
             hold_slack_ns=0.006165

The timing audit (sdc, constrained, exceptions, clocks) was tried again on P16
in a run of its own (``--only sdc,constrained,exceptions,clocks -j 2``, sign-off
still 1.6d): its port pass in func mode at SS had reached 582 of the 4,748
ports after 50 minutes, about seven hours for that pass alone, and it was
stopped.

Runs on the top R44
-------------------

``signoff run signoff/tfa_top.toml -j 3 --record --only ...`` on R44 (the
scripts of commit 4aecbce on P16's views, RTL of commit 9eba1ca), with every
check but drc, routing and the timing audit, 117 minutes::

    PASS  lock, size, structure (6 of 6), design (14 of 14)
    PASS  equiv        6 of 6 items passed, 460 s
    PASS  placement    4 of 4 items passed, 1743 s
    PASS  grid         7 of 7 items passed, 1999 s
    PASS  rtl          6 of 6 items passed, 2312 s
    PASS  coverage     3 of 3 items passed, 2636 s
    PASS  bench        16 of 16 items passed, 2731 s
    PASS  gatesim      24 of 24 items passed, 3328 s
    PASS  macros       11 of 11 items passed, 3964 s
    PASS  crossings    4 of 4 items passed, 4106 s
    PASS  electrical   13 of 13 items passed, 4726 s
    PASS  parasitics   3 of 3 items passed, 4731 s
    OPEN  slack        34 of 36 items passed, 4740 s
            fail setup/func/SS: -0.059065 ns (at least 0), u_parser.la_key[3]$_DFF_P_/QN to u_parser.open_route_queue[7]$_DFFE_PP_/D; 534 of 65997 endpoints miss, by 9.867 ns in all
            fail output_setup/func/SS: -0.067706 ns (at least 0), u_port3/mac_data[910] to mac3_data[910]; 288 of 4179 endpoints miss, by 4.002 ns in all
    PASS  corners      11 of 11 items passed, 4740 s
    PASS  mutants      2 of 2 items passed, 4958 s
    PASS  power        4 of 4 items passed, 5043 s
    PASS  lvs          7 of 7 items passed, 6134 s
    PASS  ir           2 of 2 items passed, 6962 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail tfa_port: .../port_p16_rec/report.json says PARTIAL
    OPEN  goals        0 of 1 items passed, 0 s
            fail bench_ingress_beats_per_cycle: 0.9475 (at least 1)
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Against R42 the ECO took the worst setup from -80.5 to -59.1 ps, the failing
ends from 594 to 534 and their sum from 12.29 to 9.87 ns; the MAC outputs from
-94.0 to -67.7 ps (288 ends, 4.44 to 4.00 ns). Hold is unchanged: +17.1 ps at
SS and +7.9 ps at FF (shift mode), +9.4 ps into a bank macro at FF. The static
drop is 12.4 mV (1.77%) on VDD and 12.3 mV (1.76%) on VSS. levels reads the
partition's recorded run, which is PARTIAL since the audit does not run in it;
that row is a ``tool:`` row in the pending list. drc started beside this run
was stopped for memory as its geometry export reached the main run's peak
(1.9 GB left), and ran again on its own afterwards (``--only drc -j 12``, 78
minutes)::

    PASS  drc          3 of 3 items passed, 4675 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 734 of the die's 3666 windows; --seed draws others
            note: 1273082 markers lie in 15 rules that stock blocks break too, and are not judged

The routing check, started beside the main run too, was stopped for memory after its first strip (its strip
process held 16 GB next to the main run's 25 GB). On R42 a run on two jobs
had covered 11 strips (the die's west 361 um) in 41 minutes before it was
stopped for R44; OpenROAD's DRC check marked 15 to 138 places in each of the
first four strips, as it had marked 509 in the partition's tiles in a run that
passes routing.

Run on partition P17
--------------------

``signoff run signoff/tfa_port.toml -j 4 --record --only ...`` on P17 (P16's
layout, rebuilt from the scripts of commit 17ac2ea on 8 threads), with every
check but the timing audit, 92 minutes beside the top's trial layout::

    PASS  lock, design, size, placement (4 of 4), structure (7 of 7), grid (7 of 7)
    PASS  crossings    3 of 3 items passed, 459 s
    PASS  equiv        5 of 5 items passed, 1315 s
    PASS  lvs          7 of 7 items passed, 1374 s
    PASS  bench        16 of 16 items passed, 1826 s
    PASS  electrical   13 of 13 items passed, 2611 s
    PASS  parasitics   3 of 3 items passed, 2616 s
    PASS  slack        30 of 30 items passed, 2627 s
    PASS  corners      11 of 11 items passed, 2628 s
    PASS  coverage     4 of 4 items passed, 2793 s
    PASS  power        5 of 5 items passed, 2967 s
    PASS  ir           2 of 2 items passed, 3642 s
    PASS  rtl          6 of 6 items passed, 4042 s
    PASS  routing      5 of 5 items passed, 4458 s
    PASS  gatesim      22 of 22 items passed, 4695 s
    PASS  drc          3 of 3 items passed, 5423 s
    PASS  mutants      2 of 2 items passed, 5512 s
    SIGNOFF PARTIAL tfa_port (not signed off): 22 passed; not applicable: record

Its figures equal P16's (setup +30.0 ps at SS, hold +6.2 ps at FF, 0.25% of
static drop), so record wrote nothing new. The audit alone
(``--only sdc,constrained,exceptions,clocks``) was started again after it:
its port pass reached 411 of 4,748 ports in func mode and 450 in shift mode in
about an hour, and it was stopped for the top's sign-off.

Runs on the top R46
-------------------

``signoff run signoff/tfa_top.toml -j 4 --record --only ...`` on R46 (the
scripts of commit 39aed52 on P17's views, RTL of commit 50482ed), with every
check but drc, routing and the timing audit. At 6,155 s, after power, the
machine's memory ran out when a CI test run was started beside it, and the
kernel stopped the run's main process (21.7 GB), so slack, electrical,
parasitics, corners, lvs, ir, levels, goals and record did not report in it::

    PASS  lock, size (2 of 2), design (14 of 14), structure (6 of 6)
    PASS  equiv        6 of 6 items passed, 752 s
    PASS  crossings    4 of 4 items passed, 1300 s
    PASS  grid         7 of 7 items passed, 1952 s
    PASS  bench        16 of 16 items passed, 2235 s
    PASS  placement    4 of 4 items passed, 2354 s
    PASS  rtl          6 of 6 items passed, 2599 s
    PASS  coverage     3 of 3 items passed, 2644 s
    PASS  gatesim      24 of 24 items passed, 3678 s
    PASS  mutants      2 of 2 items passed, 4518 s
    PASS  macros       11 of 11 items passed, 5511 s
    PASS  power        4 of 4 items passed, 6155 s

Those checks then ran again on their own
(``--only slack,electrical,parasitics,corners,lvs,ir,levels,goals -j 4``),
without record. The session ended before it reported any verdict. Its func
mode sessions at SS and FF had written their timing tables, from which:
setup -91.8 ps at SS on 212 of 70,176 ends (TNS -7.39 ns, u_admission.d_length[9]
to u_admission.lookup[52]), the MAC outputs +105.6 ps and macN_ready +207.9 ps
with the budgets counted from the partition's MAC registers, hold +13.3 ps at
SS and -0.6 ps at FF on four write data inputs of bank 0 (TNS -1.2 ps). The
shift mode at FF, electrical, lvs and ir did not report.

drc and the routing check were not run on R46. drc takes about 16 GB beside
the main run's 22 to 25 GB, and 78 minutes alone (R44: 3 of 3), which did not
fit the session.

Run on the top R47
------------------

``signoff run signoff/tfa_top.toml -j 4 --record --only ...`` on R47 (the
scripts of commit 2991660 on P17's views, RTL of commit 50482ed), with every
check but drc, routing, the timing audit and the RTL checks (design, bench,
coverage, mutants, rtl), which passed in the run on R46 with the same RTL. It
ran alone on the machine but for the flat timing and scan scripts::

    N/A   rebuilt, frozen, antenna, faults
    PASS  lock, size (2 of 2), structure (6 of 6), placement (4 of 4)
    PASS  equiv        6 of 6 items passed, 549 s
    PASS  grid         7 of 7 items passed, 2182 s
    PASS  gatesim      24 of 24 items passed, 2820 s
    PASS  power        4 of 4 items passed, 5989 s
    PASS  crossings    4 of 4 items passed, 6249 s
    PASS  macros       11 of 11 items passed, 6250 s
    FAIL  electrical   11 of 13 items passed, 7052 s
            fail slew/func/SS: 2 pins over; worst rebuffer197956/A 0.331 ns (at most 0.32), rebuffer289242/A 0.3223 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst rebuffer197956/A 0.331 ns (at most 0.32), rebuffer289242/A 0.3223 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 7061 s
    OPEN  slack        35 of 36 items passed, 7070 s
            fail setup/func/SS: -0.091815 ns (at least 0), u_admission.d_length[9]$_DFFE_PP_/QN to u_admission.lookup[52]$_DFF_P_/D; 212 of 65997 endpoints miss, by 7.396 ns in all
    PASS  corners      11 of 11 items passed, 7072 s
    PASS  ir           2 of 2 items passed, 7544 s
    PASS  lvs          7 of 7 items passed, 9402 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail tfa_port: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   record       8 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tfa_top (not signed off): 14 passed; failed: electrical; open: slack, levels, goals

From its timing tables: setup -91.8 ps at SS in func mode on 212 of 70,176
ends (TNS -7.40 ns, u_admission.d_length[9] to u_admission.lookup[52]), as on
R46; the MAC outputs +105.6 ps and macN_ready +207.9 ps; hold +13.3 ps at SS
and +3.5 ps at FF in both modes (u_port0/bank_wdata[175] to
u_bank0.g_macro[1].u_sram.u_macro/wd_in[47]), where R46 missed by 0.6 ps.

The static drop is 1.75% on VDD and on VSS. The slew misses sit at the inputs
of two buffers from the repair on routed wires; R46's timing tables had the
first at 324.7 ps, so the routed ECO's reroute made it worse rather than
causing it. levels found no partition run on this GDS: the partition's
recorded run (P17) judged the GDS of an earlier build of the same DEF, and
would say PARTIAL in any case (its timing audit, a ``tool:`` row). drc and the
routing check were not run on R47: drc takes about 16 GB beside the main run
and 78 minutes alone, which did not fit the session.

Runs on the top R48
-------------------

``signoff run signoff/tfa_top.toml --only slack,electrical,corners,parasitics -j 3`` on R48 (the
scripts and RTL of commit 65e9d9b on P17's views), beside drc (``--only drc -j 6``), the flat
timing and scan scripts and the partition's timing audit::

    PASS  parasitics   3 of 3 items passed, 5464 s
    OPEN  electrical   7 of 13 items passed, 5465 s
            fail slew/func/SS: 6 pins over; worst u_clocking.sync_divider$_DFF_P_/CLK 0.7392 ns (at most 0.32), u_clocking.divide_count[1]$_DFFE_PP_/CLK 0.7392 ns (at most 0.32)
    OPEN  slack        30 of 36 items passed, 5472 s
            fail setup/func/SS: -0.028566 ns (at least 0), g_distribution[3].u_distribution.in_seg_tag[9]$_DFF_P_/QN to u_port3/in_seg_tag[9]; 436 of 65997 endpoints miss, by 3.794 ns in all
            fail pulse_width/func/SS: -0.41949 ns (at least 0), u_clocking.sync_divider$_DFF_P_/CLK; 4 of 25644 endpoints miss, by 1.677 ns in all
            fail output_hold/shift/TT: -0.02019 ns (at least 0), u_port2/mac_data[1014] to mac2_data[1014]; 114 of 4251 endpoints miss, by 0.5419 ns in all
            fail output_hold/shift/FF: -0.054333 ns (at least 0), u_port2/mac_data[1014] to mac2_data[1014]; 2156 of 4251 endpoints miss, by 42.08 ns in all
    PASS  corners      11 of 11 items passed, 5475 s
    SIGNOFF PARTIAL tfa_top (not signed off): 2 passed; open: slack, electrical

The electrical and pulse-width items fail at every corner in both modes
(the lines above are the SS ones). From the timing tables: func-mode hold
+23.0 ps at SS and +9.0 ps at FF; the MAC outputs +47.8 ps (mac1_data[106])
and macN_ready +125.4 ps at SS, counted from the virtual clock at the
partition's clk_mac registers (latency 958.0 ps for clk_mac0_registers at
SS). The early run on R48's placement passed sdc 21 of 21, constrained 19 of
19 and exceptions 3 of 3.

``--only size,structure,placement,macros,crossings,equiv -j 2`` on R48, beside
drc and the routing check::

    PASS  size         2 of 2 items passed, 122 s
    PASS  structure    6 of 6 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 425 s
    PASS  placement    4 of 4 items passed, 868 s
    PASS  crossings    4 of 4 items passed, 942 s
    PASS  macros       11 of 11 items passed, 1296 s

drc (734 windows) and the routing check (``--only routing -j 2``, started
after the partition's audit was stopped for memory) were still running when
the session ended and did not report: drc had written 267 of its 734 window
reports after 2 hours 30 minutes (started at 6 jobs beside the slack run), and
the routing check 7 tile reports in 1 hour. lvs, ir, grid, power, gatesim and the
top's RTL checks were not run on R48.
The partition's timing audit, tried again on P17, had covered 650 of 4,748
ports in its func-mode pass at SS after 85 minutes and was stopped.

Runs on the top R49
-------------------

``signoff run signoff/tfa_top.toml --only slack,electrical,corners,parasitics -j 3`` on R49 (the
scripts of commit d0b763f, RTL of 65e9d9b, on P17's views), beside the routing check, the flat
timing, equivalence and scan scripts::

    FAIL  electrical   13 of 14 items passed, 5325 s
            fail pending/*: nothing fails under the pending row tfa_top:electrical: remove the row
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 5333 s
    OPEN  slack        35 of 36 items passed, 5340 s
            fail setup/func/SS: -0.086067 ns (at least 0), u_admission.h_ok[2]$_DFF_P_/QN to u_tracker.t_view[138]$_DFF_P_/D; 311 of 65997 endpoints miss, by 12.89 ns in all
    PASS  corners      11 of 11 items passed, 5342 s
    figures: period_ns=0.67797 setup_slack_ns=-0.086067 hold_slack_ns=0.006828

Every electrical limit is met; the one failing item is the pending row written for R48's divider
slew, which nothing fails under any more, and the row is removed. From the timing tables: setup
at TT +77.8 ps and at FF +103.3 ps, shift mode +310.4 ps at SS; hold +24.3 ps at SS, +16.9 ps at
TT and +6.8 ps at FF in both modes (the worst at FF into bank 0's write inputs in shift mode); the
MAC outputs +42.8 ps (mac3_data[111]) and macN_ready +128.6 ps at SS.

``--only size,structure,placement,macros,crossings,equiv,lvs -j 2`` on R49, beside the timing run
and the routing check (the session ended after equiv, so macros, crossings and lvs ran again on
their own, below)::

    PASS  size         2 of 2 items passed, 116 s
    PASS  structure    6 of 6 items passed, 163 s
    PASS  placement    4 of 4 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 353 s

``--only routing -j 3`` on R49, beside the two runs above (it judged strips of the die at tile 17
and again at tile 21; the OpenROAD check on the tile 17 strips left 557 markers, which the item
passes with)::

    PASS  routing      5 of 5 items passed, 7146 s
    figures: wire_length_um=4.4033e+06

``--only drc -j 10`` on R49, after the timing run, beside the routing check::

    PASS  drc          3 of 3 items passed, 8996 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 734 of the die's 3666 windows; --seed draws others
            note: 1318006 markers lie in 15 rules that stock blocks break too, and are not judged

``--only macros,crossings,lvs -j 2`` on R49, in a later session::

    PASS  crossings    4 of 4 items passed, 928 s
    PASS  macros       11 of 11 items passed, 2284 s
    PASS  lvs          7 of 7 items passed, 4440 s

Runs on the top R50
-------------------

``signoff run signoff/tfa_top.toml --only slack,electrical,corners,parasitics -j 3`` on R50 (the
scripts of commit 18483d4, RTL of 65e9d9b, on P17's views), from a work tree whose pending list
still held the row for R48's divider slew, beside the routing check and the run below::

    FAIL  electrical   13 of 14 items passed, 5393 s
            fail pending/*: nothing fails under the pending row tfa_top:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 5403 s
    OPEN  slack        35 of 36 items passed, 5407 s
            fail setup/func/SS: -0.054349 ns (at least 0), u_admission.lookup[79]$_DFF_P_/QN to u_admission.h_ok[2]$_DFF_P_/D; 224 of 65997 endpoints miss, by 5.414 ns in all
    PASS  corners      11 of 11 items passed, 5409 s
    figures: period_ns=0.67797 setup_slack_ns=-0.054349 hold_slack_ns=0.006828

Every electrical limit is met (worst slew 314.6 ps at SS against 320 ps, on a hold buffer's
output). The other figures equal R49's: setup at TT +77.8 ps and at FF +103.3 ps, shift mode
+310.4 ps at SS, hold +24.3 ps at SS, +16.9 ps at TT and +6.8 ps at FF in both modes, and the MAC
outputs +42.8 ps (mac3_data[111]) at SS.

``--only size,structure,placement,macros,crossings,equiv,lvs -j 2`` on R50, beside the timing run::

    PASS  size         2 of 2 items passed, 156 s
    PASS  structure    6 of 6 items passed, 232 s
    PASS  equiv        6 of 6 items passed, 465 s
    PASS  placement    4 of 4 items passed, 486 s
    PASS  crossings    4 of 4 items passed, 926 s
    PASS  macros       11 of 11 items passed, 2310 s

lvs had not ended in that run when the session stopped, and ran alone in a later session
(``--only lvs -j 2`` on R50)::

    PASS  lvs          7 of 7 items passed, 3318 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: tfa_port

``--only routing -j 3`` on R50 was killed for memory after 35 minutes, beside the two runs
above and the RTL checks of ``make test`` (one of its OpenROAD strip checks, tile17-4, ended with
signal 9), and ran again with ``-j 2``::

    PASS  routing      5 of 5 items passed, 7595 s
    figures: wire_length_um=4.4039e+06

``--only drc -j 10`` on R50, after the timing run, beside the routing check and lvs::

    PASS  drc          3 of 3 items passed, 8304 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 734 of the die's 3666 windows; --seed draws others
            note: 1318584 markers lie in 15 rules that stock blocks break too, and are not judged

Timing audit of the partition, tried again
------------------------------------------

``signoff run signoff/tfa_port.toml --only sdc,constrained,exceptions,clocks -j 2`` on P17, at low
priority beside trials T14 and T15 and a clean-clone CI run: the slack sessions of both modes
ended within an hour, and the audit's func-mode pass at SS had covered 685 of the 4,748 ports
after 93 minutes (the count of port entries in its audit table). It was stopped with the
session, so the four rows stay 'tool:' rows.

Partition P17 built again, whole run started
--------------------------------------------

``signoff run signoff/tfa_port.toml -j 3`` (sign-off 1.6d, niced) on the partition that R51's
clean build made again (P17's layout, figure for figure). It was stopped after 62 minutes to
give the machine to the top's whole run, with every check that had reported passing::

    PASS  lock, size (2 of 2), placement (4 of 4), design (14 of 14), structure (7 of 7)
    PASS  crossings    3 of 3 items passed, 214 s
    PASS  lvs          7 of 7 items passed, 408 s
    PASS  grid         7 of 7 items passed, 425 s
    PASS  equiv        5 of 5 items passed, 611 s
    PASS  coverage     4 of 4 items passed, 1516 s
    PASS  bench        16 of 16 items passed, 1730 s
    PASS  power        5 of 5 items passed, 1897 s
    PASS  rtl          6 of 6 items passed, 1917 s
    PASS  parasitics, electrical (13 of 13), slack (30 of 30), corners (11 of 11), 2089 s
    PASS  ir           2 of 2 items passed, 2290 s
    PASS  routing      5 of 5 items passed, 3096 s
    PASS  gatesim      22 of 22 items passed, 3720 s

drc and mutants had not reported. The timing audit's func-mode pass at SS had covered 411 of the
4,748 ports 27 minutes after it started (the count of port entries in its audit table), so the
four audit rows stay 'tool:' rows, and the top's levels check has no whole partition run that
says PASS.

Whole run on the top R52
------------------------

``signoff run signoff/tfa_top.toml -j 4 --record`` (sign-off 1.6d) on R52 (the scripts of commit
2f56e0c, RTL of 3d83f32, on P17's views), alone on the machine but for the project's flat timing,
equivalence and scan runs in its first half hour. After 2 hours 17 minutes every check had
reported but the timing audit, drc, lvs, routing, ir, mutants, levels and goals::

    PASS  lock (2 of 2), size (2 of 2), design (14 of 14), structure (6 of 6)
    N/A   frozen, rebuilt (nothing listed), antenna (the kit has no antenna rules)
    PASS  equiv        6 of 6 items passed, 447 s
    PASS  grid         7 of 7 items passed, 1308 s
    PASS  placement    4 of 4 items passed, 1506 s
    PASS  coverage     3 of 3 items passed, 1596 s
    PASS  bench        16 of 16 items passed, 2050 s
    PASS  rtl          6 of 6 items passed, 2234 s
    PASS  crossings    4 of 4 items passed, 3412 s
    PASS  gatesim      24 of 24 items passed, 3670 s
    PASS  macros       11 of 11 items passed, 4719 s
    PASS  power        4 of 4 items passed, 4920 s
    PASS  electrical   13 of 13 items passed, 5020 s
    PASS  parasitics   3 of 3 items passed, 5024 s
    OPEN  slack        35 of 36 items passed, 5031 s
            fail setup/func/SS: -0.05498 ns (at least 0), u_admission.lookup[79]$_DFF_P_/QN to u_admission.h_ok[2]$_DFF_P_/D; 244 of 65997 endpoints miss, by 5.785 ns in all
    PASS  corners      11 of 11 items passed, 5032 s

Every electrical limit is met at every corner in both modes (worst slew u_port1/in_data[918] at
295.9 ps against its 306.9 ps, worst capacitance 17.0 fF on hold203909/Y against 23.0 fF), where
R51 failed on hold208555/Y at 521.5 ps. The slack reports give setup -55.0 ps at SS, +79.4 ps at
TT and +105.0 ps at FF in func mode and +310.0 ps at SS in shift mode; hold +24.3 ps at SS,
+15.4 ps at TT and +0.8 ps at FF in both modes, the last on u_port0's bank writes into
u_bank0.g_macro[3] (an estimate, on the macros' typical-only views; R50 +6.8 ps); the MAC outputs
+58.9 ps at SS (mac1_data[910]).

The drc check was then running two windows at a time beside the two single-threaded audit
sessions (162 of its windows in about 50 minutes), which would have taken the run past the
session, so the run was stopped at 2 hours 18 minutes. The audit's port pass had covered 925 of
the top's 5,477 pins in func mode at SS and 1,107 in shift mode after about 54 minutes (the count
of port entries in its audit tables). The checks that had not reported ran in a run of their own
(below).

``signoff run signoff/tfa_top.toml --only drc,lvs,routing,ir,mutants,levels,goals -j 10`` on R52,
alone on the machine, 2 hours 6 minutes::

    PASS  mutants      2 of 2 items passed, 1417 s
    PASS  lvs          7 of 7 items passed, 3374 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  ir           2 of 2 items passed, 4912 s
    PASS  drc          3 of 3 items passed, 5402 s
            note: the deck ran on 734 of the die's 3666 windows; --seed draws others
    PASS  routing      5 of 5 items passed, 6956 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail tfa_port: no run of its own has judged this GDS; see 'signoff help levels' [open: tool: ...]
    OPEN  goals        0 of 1 items passed, 0 s
            error bench_ingress_beats_per_cycle: this run measured no figure bench_ingress_beats_per_cycle; ...
    figures: wire_length_um=4.414e+06

The static IR drop is 1.77% on VDD and 1.74% on VSS (an estimate: the power of the macros and
partitions is what their views state). The mutant check caught 26 of 30 and 15 of 20 control
mutants (verification plan, section Mutants). goals measured no workload figure in this run,
since bench ran in the whole run, and stays open under its pending row (0.9475 against 1.0);
levels stays open under its 'tool:' row. Together the two runs judged every check of the
configuration on R52 but the timing audit (sdc, constrained, exceptions, clocks), which the first
run stopped within its port pass, and faults and record, which report at the end of a whole run
and so did not report.
