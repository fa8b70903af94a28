Top run R53: the partitions' clock branches
===========================================

R53 is the top built by ``make top`` with 8 threads on the scripts of
commit ded7b81 and the RTL of commit 3d83f32, on the partition P17. The
build folder was made again from empty in this pass: ``make port`` gave P17
figure for figure (+19.9 ps setup, +8.1 ps hold) and ``make top`` on the
scripts of the commit before gave R52 again (the same tree-align log and
-61.8 ps in the final stage). The change is in the tree stage, so the tree,
routing and every stage after them ran again. Figures are in ps at the slow
corner in func mode unless named otherwise.

Cause
-----

On R52 the partitions' clk_core registers came up to 987.6 ps after the
clk_core port and the clk_macN registers up to 956.7 ps (flat timing),
behind the 966.9 ps and 936.0 ps that were listed for R44. The clock path
from the root multiplexer to each partition's clk_core pin, read on R52's
tree database on placement wires, runs through nine buffers of the tree
builder. Eight are BUFx12f or larger and take 50 to 60 ps a stage; the ninth,
clkbuf_6_1_0 for partitions 2 and 3 and clkbuf_6_2_0 for partitions 0 and
1, is a BUFx4 that drives about 120 um of wire into the next BUFx12f and
took 78 to 93 ps. In a session on that database, the BUFx4 made a BUFx12f
brought the two partitions' pins 28 to 37 ps earlier; a BUFx16f or a BUFx24
there gained less (the larger input loads the stage above), so BUFx12f it
is.

Change
------

``flow/tfa_top/partition_branches.tcl``, sourced by ``post_cts.tcl`` once
the SDC is read again and before the bank and gate clock steps: every
buffer weaker than a BUFx12f on the path from the root to a partition's
clk_core pin becomes a BUFx12f of its flavour. The bank clock step then
feeds the bank macros against the partitions' new arrival, and the gate
clock step sets the top's two gates against it. The tree-align step of the
routed ECO has its caps 30 ps lower (925 ps for the top's latest clk_core
register, 910 ps for the latest clk_cfg register), so that the top's
registers keep their place against the partitions' as on R52. The stage
logs::

    [INFO FLW-0930] partition branch: clkbuf_6_2_0__035330_ from BUFx4_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
    [INFO FLW-0930] partition branch: clkbuf_6_1_0__035330_ from BUFx4_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
    [INFO FLW-0996] gate clocks after: partitions' clk_core registers 909.9 ps, top's clk_core 939.9, top's clk_cfg 891.0, partitions' clk_cfg 939.8
    [INFO FLW-0996] tree align: latest top clk_core register 1002.3 ps (...), mean 954.5
    [INFO FLW-0997] tree align: clkbuf_9_0_0__035330_ out, latest top clk_core register 913.0 ps
    [INFO FLW-0999] tree align: 2115 hold buffers; worst setup -64.6 ps, worst hold 10.1 ps
    [INFO FLW-0965] electrical ECO: 54 cells sized; worst setup -32.0 ps, worst hold 6.2 ps

On R52 the same lines read 940.2 ps for the partitions' registers after the
gate step (estimate on placement wires), 1,021.7 ps before and 949.1 ps
after tree align, 1,545 hold buffers, and -61.6 ps after the electrical
step. The tree-align step took four buffers out in front of the core gate
(three on R52) and five in the divider gate's tree.

Result
------

The final stage's session reads -32.2 ps worst setup (R52 -61.8 ps) and
one pin over a slew or capacitance limit before the SLVT recovery (R52 0).
The floorplan check on the final DEF passes (62.42% utilization, 25.77% of
the cells SLVT, 25.98% of the cell area, placed area 222,959.9 um2), and
the route check reads 0 router violations.

Flat timing and clock arrival (``make flat-timing arrival-top``):

=============================================  ==========  ==========  ==========
Figure                                         R44         R52         R53
=============================================  ==========  ==========  ==========
worst setup, flat, func SS                     -65.8       -61.8       -32.2
TNS, flat, func SS (ns)                        --          -8.9        -1.2
setup, distribution stages into partitions     -9.3        +54.1       +63.7
setup, any top path into the partitions        --          +37.7       +44.4
setup, partitions' outputs into the top        --          -49.9       -24.3
setup into the bank macros / out of them       met         +41.5/+37.7 +44.0/+44.4
hold, flat, func SS / FF                       met         +12.4/+4.7  +12.0/+6.2
hold at FF into the bank macros                met         4.7         9.8
MAC outputs / macN_ready, worst partition      --          +115.1/+67.7 +90.7/+56.2
top clk_core registers, late max               966.3       960.0       930.1
top clk_cfg registers, late max                1,048.1     958.8       917.6
partitions' clk_core registers, late max       966.9       987.6       946.6
partitions' clk_cfg registers, late max        --          964.8       944.6
clk_macN registers, late max                   928.8-936.0 935.1-956.7 910.8-915.7
clk_core spread, all registers, SS / FF        --          543.5/336.4 526.8/334.5
paths between clocks over their skew limit     --          0           0
=============================================  ==========  ==========  ==========

R44's partition figures are those listed before the repairs began (the
pending list of that time), not a flat run.

The partitions' clk_core registers now come at most 946.6 ps after the
port and the clk_macN registers at most 915.7 ps, inside the 966.9 ps and
936.0 ps that were listed, and the top's registers, clk_cfg in the top and
the partitions, setup in flat timing, the row returns, the distribution
stages, the bank paths and hold at FF are all ahead of R52.

Behind R52, and listed:

- The MAC ports' budgets in flat timing: the outputs +90.7 ps (mac3_data[178];
  R52 +115.1 ps) and macN_ready +56.2 ps (mac1_ready; R52 +67.7 ps), both met.
  The output path leaves the partition's pin through two INVx1 of the
  flow's timing repair (rebuffer72910 and rebuffer72911, 87.1 ps at 195.9 ps
  of slew on the second) and a BUFx2 at the port (88.7 ps): the top's part
  of the path takes 177.7 ps from the partition's pin, where the partition's
  clock and its own part of the path are R52's. The routed ECO upsizes only
  output buffers of failing paths. Not mended in this pass.
- Hold in flat timing at SS: +12.0 ps (u_port3's bank write into
  u_bank3.g_macro[3] wd_in[112]; R52 +12.4 ps), 0.4 ps behind. At FF it is
  +6.2 ps (R52 +4.7 ps).
- The top's flip-flops without the four divider registers and the bank
  macros spread 117.7 ps at SS, midway of early and late (753.5 to
  871.2 ps); R52's record gives 110.5 ps. Both are under the 120 ps.
- The clk_cfg to clk_core paths have 100.3 ps of skew (R52 99.4 ps), under
  their 120 ps.

The clock arrival check fails as on R52, on the insertion caps (645 ps and
765 ps) and on the spread of clk_core, which takes in the four divider
registers on the divider gate's own clock net (355.1 ps at SS); no path
between clocks is over its limit, and every partition domain spreads under
60 ps (clk_core 50.6 ps).

``make equiv-top`` proves the final netlist equal to the RTL (94 s), and
``make scan-top`` shifts through all 72 chains (1,872 bits checked). The
sign-off runs on R53 are in the sign-off record.

Sign-off
--------

The whole run (``signoff run signoff/tfa_top.toml -j 8 --record``) was
stopped after 54 minutes, before its timing audit had begun, since the
audit would have ended on its 180-minute time-out past the end of the
session; the run of the other checks with ``--record`` that followed was
stopped after 2 hours 5 minutes. Both are in the sign-off record. On R53,
lock, size, design, structure, placement, bench, equiv, coverage, rtl,
gatesim, grid, mutants, crossings, power, macros, parasitics and corners
pass. slack is open with setup -23.5 ps at SS in func mode on 34 of 65,997
ends (TNS -0.39 ns; u_port0/adm_row_queue[2] into
u_admission.row_return[5]; R52 -55.0 ps). Hold is met in both modes at every
corner, +21.9 ps at SS (R52 +24.3 ps) and +6.6 ps at FF (R52 +0.8 ps; an
estimate on the macros' typical-only views). The MAC outputs meet their
budget by 42.2 ps at SS (mac3_data[178]; R52 +58.9 ps). electrical fails on
one pin, hold245534/Y at 353.4 ps of slew against 320 ps at SS in both
modes, a hold buffer of the tree-align step (R52 met every limit). drc,
routing and ir were stopped unfinished, and lvs, levels, goals, faults and
record did not report, so runs/signoff.csv still holds R47's figures.

So R53 meets the two insertion figures that were listed before the repairs
(966.9 ps and 936.0 ps) and is ahead of R52 in sign-off and flat setup, the
row returns, the insertion and hold at FF, but behind it in the electrical
check, the MAC budgets, hold at SS and the top's flip-flop spread, all
listed above and in the pending list.
