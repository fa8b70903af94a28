Top run R52: electrical step in the routed ECO
==============================================

R52 is the top built by ``make top`` with 8 threads on the scripts of
commit 2f56e0c and the RTL of commit 3d83f32, on the partition P17. The
build folder was made again from empty in this pass: ``make port`` gave P17
figure for figure (+19.9 ps setup, +8.1 ps hold), and ``make top`` gave R51
again through the final stage (the same tree-align and useful-skew log, 43
pins over a slew or capacitance limit in the final session, -61.8 ps, the
same flat figures). The new step changed the route stage alone, so routing
and everything after it ran again. Figures are in ps at the slow corner in
func mode unless named otherwise.

Cause
-----

R51 (record of run R51) met R44's four figures but fell behind R50 on three
others: the electrical check (hold208555/Y at 521.5 ps slew in shift mode at
SS against 320 ps, and 36 pins over their limits), the bank write from
u_port0's bank_wdata[278] into u_bank0.g_macro[2] wd_in[22] (-2.4 ps in flat
timing), and the partitions' outputs into u_admission.row_return (-49.9 ps).

The first two have one cause. The tree-align step repairs hold on the
extracted wires, but the nets that its buffers make have no extracted wire
in that session, so the repair takes the hold buffer HB1xp67, whose output
stage is the kit's weakest, and places it at the driver. 55 of them then
drove long routed wires, at 300 to 556 ps of slew in the flow's extraction
of R51. The slow edge also made them far slower than the repair counted:
hold207606, on the bank write above, took 259.5 ps with 396 ps of slew, and
the path missed by 4.3 ps in the flow's session. HB2xp67 to HB4xp67 add
stages but not drive (a trial that sized the HB buffers up the family left
every slew as it was). Made BUFx4f, the 55 buffers drove their wires at 56
to 104 ps and kept 33.5 ps of hold or more in the session (trial on R51's
routed database, unrouted edits).

Change
------

``flow/tfa_top/electrical_eco.tcl``, sourced by ``routed_eco.tcl`` after its
detailed routing: the routed wires are extracted again, every slew limit is
tightened to 300 ps (the flow's extraction read hold208555/Y 35 ps above
sign-off's, and R50's worst pin in sign-off was at 314.6 ps), and the driver
of each net with a pin over a slew or capacitance limit is changed in place:
a hold buffer becomes a BUFx4f of its flavour, a buffer, inverter or gate
takes the next drive of its family, and registers, partitions and macros
are named in the log and left. The changed cells alone are legalized, and
their nets are routed again. The stage log:

::

    [INFO FLW-0961] electrical ECO round 0: 78 pins over a limit (slew limit 300 ps)
    [WARNING FLW-0963] electrical ECO: no stronger cell for g_distribution[1].u_distribution.ord_head[84]$_DFF_P_ (SDFHx1_ASAP7_75t_R)
    [INFO FLW-0961] electrical ECO round 1: 3 pins over a limit (slew limit 300 ps)
    [INFO FLW-0965] electrical ECO: 58 cells sized; worst setup -61.6 ps, worst hold 4.4 ps

The three pins left are on the net of the scan flip-flop named in the
warning (its QN at 303.7 ps and its two loads at up to 305.4 ps), under the
320 ps limit. Legalization moved 11 cells over 12 rows (hold207197
by 20.5 um at most), and the router ended with no violation.

Result
------

The final stage's session counts 0 pins over a slew or capacitance limit
(43 on R51) with the worst setup at -61.8 ps. The floorplan check on the
final DEF passes (62.51% utilization, 26.7% of the cells SLVT, 27.33% of
the cell area, placed area 223,292.0 um2), and the route check reads 0
router violations. ``make equiv-top`` and ``make scan-top``: below.

Flat timing and clock arrival (``make flat-timing arrival-top``):

=============================================  ==========  ==========  ==========  ==========
Figure                                         R44         R50         R51         R52
=============================================  ==========  ==========  ==========  ==========
worst setup, flat, func SS                     -65.8       -60.8       -61.8       -61.8
TNS, flat, func SS (ns)                        --          -7.6        -8.9        -8.9
setup, distribution stages into partitions     -9.3        -16.0       +56.9       +54.1
setup, any top path into the partitions        --          --          +36.9       +37.7
setup, partitions' outputs into the top        --          met         -49.9       -49.9
setup into the bank macros                     met         met         -2.4        +41.5
hold, flat, func SS / FF                       met         +12.4/+5.2  +12.4/+4.5  +12.4/+4.7
hold at FF into the bank macros                met         10.2        4.5         4.7
MAC outputs / macN_ready, worst partition      --          +97.7/+67.7 +115.1/+67.7 +115.1/+67.7
top clk_core registers, late max               966.3       1,033.1     960.1       960.0
top clk_cfg registers, late max                1,048.1     1,004.6     958.8       958.8
partitions' clk_core registers, late max       --          987.4       987.7       987.6
paths between clocks over their skew limit     --          0           0           0
=============================================  ==========  ==========  ==========  ==========

The worst flat path is still the parser's route lookup (u_parser.b[28] into
early_seg_queue[13]). The partitions' outputs into u_admission.row_return
still miss by up to 49.9 ps (u_port0/adm_row_queue[0] into row_return[0],
-27.7 and -17.4 ps on the next two; partition 2 +3.9 ps): the top's
registers come about 73 ps earlier than on R50 while the partitions' do
not, and the row_return registers launch paths with little setup to spare,
so the useful-skew step does not clock them later. A faster path or a stage
for the row returns was not built, and they stay open.

The clock arrival check fails as on R51, on the insertion caps and on the
spread of clk_core (543.5 ps at SS, 336.4 ps at FF), which takes in the
four divider registers on the divider gate's own clock net; no path between
clocks is over its limit (clk_cfg to clk_core 99.4 ps, clk_core to clk_cfg
-103.4 ps against 120 ps), every partition domain is within 60 ps, and the
clk_cfg registers of the whole design spread 115.4 ps. The top's
flip-flops without the four divider registers and the bank macros spread
110.5 ps at SS (mid of early and late).

``make equiv-top`` proves the final netlist equal to the RTL (38 s), and
``make scan-top`` shifts through all 72 chains (1,872 bits checked).

Sign-off
--------

The whole run (``signoff run signoff/tfa_top.toml -j 4 --record``, sign-off
1.6d) and the run of the checks it had not reached when it was stopped are
in the sign-off record. On R52, lock, size, design, structure, equiv, grid,
placement, coverage, bench, rtl, crossings, gatesim, macros, power,
electrical, parasitics, corners, lvs, ir, drc, routing and mutants pass; antenna is N/A (the
kit has no antenna rules); slack is open with setup -55.0 ps at SS in func
mode on 244 of 65,997 ends (TNS -5.8 ns; u_admission.lookup[79] into
h_ok[2]). Every electrical limit is met (worst slew 295.9 ps on
u_port1/in_data[918] against its 306.9 ps). Hold is met in both modes at
every corner, +24.3 ps at SS and +0.8 ps at FF, the last on u_port0's bank
writes into u_bank0.g_macro[3] on the macros' typical-only views (an
estimate; R50 +6.8 ps, flat timing +4.7 ps). The MAC outputs meet their
budget by 58.9 ps at SS (mac1_data[910]).
The static IR drop is 1.77% on VDD and 1.74% on VSS (an estimate). levels
and goals stay open under their pending rows, and the timing audit does not
end within a session (925 of the top's 5,477 pins in func mode after about
54 minutes).