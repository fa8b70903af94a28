Top run R48: MAC budgets as written, lane mend, and trials T2 to T8
===================================================================

R48 lays out the top again after two changes: the MAC port budgets are
written as specified (610 ps at the outputs, 745 ps at macN_ready, minimum
0) on a virtual clock per MAC, and admission and tracker take several starts
of one queue in a part when LANES is above 1. At LANES = 1 the admission and
tracker synthesize to the same netlists as before, so the netlist moved only
with the SDC that synthesis reads (108,867 cells, where R45 to R47 had
109,769). R48 is the scripts of commit 7813900 on partition P17, built with
8 threads in a clean clone by ``make top``; the partition rebuilt there gives
P17 again. Figures are in ps at the slow corner in func mode unless named
otherwise.

MAC budgets
-----------

Where a session sees the partition only by its timing view, the budgets
count from clk_macN_registers, a virtual clock whose source latency is
clk_macN's arrival at mac_clk_in (midway of early and late) plus the
partition's mean clk_mac tree from the clock latency file written beside the
view (249.2 ps at SS in P17). Flat sessions count from the partition's
register nearest the mean, as before. The layout flow, which holds two
corners in one session, counts from mac_clk_in with each corner's tree taken
off the delay, since one virtual latency cannot serve two corners: OpenSTA
takes -min and -max of a source latency as its early and late values, so a
setup check at SS captured with the fast corner's latency (tried in a
session of its own on the floorplan of T2). The early sign-off run on the
placement passes sdc 21 of 21, constrained 19 of 19 and exceptions 3 of 3::

    PASS  sdc          21 of 21 items passed, 986 s
            note: nothing fails under the pending row early/tfa_top:sdc:input_delay/func in signoff 1.6d: remove the row if its fault is mended

Tree trials
-----------

The previous record tied R47's setup loss to the top's tree, which clocked
the top's registers about 55 ps after the partitions'. The trials below were
judged on the placement's wires after the clock tree stage, in a session of
one corner (midway of early and late, SS), on the netlist of R48.

=====  ======================================================  ==============  ===============  ======  ========
Trial  Change                                                  Partition regs  Top regs (mean)  Worst   TNS (ns)
=====  ======================================================  ==============  ===============  ======  ========
T2     virtual MAC clock at the bare edge before the tree      977.9           1,133.7          -63.4   -7.3
T3     MAC budgets on mac_clk_in before the tree (R48's flow)  977.9           1,133.7          -63.4   -7.3
T4     T3 with the tree builder blind to data paths            928.2           1,054.2          -67.9   -9.1
T5     T4 with delay buffers at the partitions' clk_core pins  1,125.5         1,058.5          -208.6  -19.6
T6     T3 with the same delay buffers (repair's own figure)    --              --               -228.9  --
T7     T3 with the partitions' clk_cfg pins fed from the gate  stopped         --               --      --
=====  ======================================================  ==============  ===============  ======  ========

T2 and T3 built the same tree, so the MAC budgets before the tree do not
move it. The top's registers come out level with the partitions' clk_cfg
registers, behind the divider gate, whose branch reaches the partitions'
clk_cfg pins about 250 ps after their clk_core pins (T4: 842 against 594
ps). The partitions' clk_core registers then come about 125 ps ahead of the
top's. Aligning them (T5, T6) cost the paths from
the partitions into the admission (row_return, fifo_return, dl_end) more
than it gave the paths into the partitions, so the partitions' early clock
is what those paths live on. T7 fed each partition's clk_cfg pin from the
gate's output by a chain of its own to bring it 81 ps after the clk_core
pin, as the partition's own trees want. The gate's output itself comes late
(the pins came at 990 to 1,018 ps against clk_core pins at 645 ps), since
the builder delays the gate's input, and T7 was stopped. None of T4 to T7 is
in the flow.

Result
------

R48 routed with no router violation, and the routed ECO put in no bank hold
buffer (every bank input kept 10 ps of hold at FF). The final stage's SLVT
recovery took the share from 32.21% of the cells to 26.71% (25.22% of the
cell area) at an unchanged worst setup of -31.9 ps on the router's
extraction.

========================================  ==========  ==========
Figure                                    R47         R48
========================================  ==========  ==========
worst setup, router                       -100.5      -31.9
setup, top on the partitions' views       --          -32.0
setup into the partitions, flat           -78.6       -22.5
setup inside the partitions, flat         --          -64.6
hold at FF inside the partitions, flat    --          -52.0
hold at FF, fabric inputs, flat           -19.9       -77.8
hold at FF into the bank macros, flat     8.4         9.9
MAC outputs / macN_ready, flat            115.7/98.5  92.8/58.8
top registers, latest (late, flat)        1,021.5     1,150.3
partitions' clk_core registers, mean      --          926.2-934.9
top's clk_core registers, mean            --          1,055.3
SLVT share of cells, final                24.90%      26.71%
========================================  ==========  ==========

Flat timing reads the tree's split plainly. Inside each partition the
clk_cfg registers now come 118 ps after the clk_core registers at SS and 109
ps at FF (R47: about 55 ps), so the partitions' own paths between the two
clocks miss setup by up to 64.6 ps (u_port2/u_cfg.deadline[10] to
u_port2/u_scheduler.deadline_close[7]) and hold at FF by up to 52.0 ps.
Sign-off reads the partitions by their views and cannot see these paths. The
fabric ports' budgets in flat timing count from a clk_core mean that takes
in the partitions' registers, 104 ps ahead of the top's own at SS, which
gives the fabric inputs' hold miss at FF (-77.8 ps) and fab_ready's setup
miss (-109.6 ps). The clock arrival check (``make arrival-top``) fails with
these figures.

T8, tried after R48 on the same placement, moves the four divider registers
beside the divider gate when the flow puts them on the gate's leaf net after
the tree. Their clock pins then see 105 ps of slew (R48: 739 ps at SS), but
after the tree stage's repair their own inputs missed setup by 162 ps
(u_clocking.sync_divider) and the parser's route lookup by 156 ps
(u_parser.open_route_queue[18]), against -63.4 ps worst in T3. T8 is not in
the flow, and no layout was routed from it.
