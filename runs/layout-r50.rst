Top run R50: useful skew and sizing on the routed top
=====================================================

R50 is R49 with one more step in the routed ECO (commit 18483d4): useful skew
given register by register and a sizing pass, both on the extracted wires.
Placement and the tree are R49's (the same netlist and stage inputs, so make
kept them), and global and detailed routing ran again. It was built by
``make top`` with 8 threads in a copy of R49's clone (29 minutes). The
head's RTL (commit d8292fd, with the admission's lane mend) synthesizes to
R50's netlist byte for byte. Figures are in ps at the slow corner in func
mode unless named otherwise.

Cause
-----

R49's worst setup paths are the top's own. On u_admission.h_ok to
u_tracker.t_view (-93.0 ps flat) the data path alone takes 680 ps, and the
capture register's clock comes about 58 ps before the launching one's. The
capture registers sit on leaf nets that also clock registers with no room,
so a whole leaf cannot be delayed (trial T10). Per register there is room:
on R49's final database, 309 top registers capture a path under -10 ps, and
most of them launch paths with over 100 ps of setup slack and keep over
80 ps of hold at their data pins. A few also launch failing paths
(u_parser.early_seg_queue, h_ok[1], close_ready), so they cannot move.

Trials
------

All three ran on R49's final database with the router's extraction, new nets
unrouted, in sessions of their own:

======  ============================================================  ==========  ===========
Trial   Change                                                        Worst       TNS (ns)
======  ============================================================  ==========  ===========
--      R49 as built                                                  -93.0       -15.8
T11     sizing pass on the extracted wires, no cell moves             -74.2       -15.6
T12     per-register useful skew                                      -82.2       -8.3
T13     T12, then T11's sizing pass                                   -57.1       -7.7
======  ============================================================  ==========  ===========

The sizing pass alone did little after R49's routed repair had already run
(40 cells), and skew alone stopped at the parser's la_key to
early_seg_queue paths, whose capture registers also launch failing paths.
Together the two reach further, because the paths that skew relieves give
the sizing pass room on the paths that meet them.

Change
------

``flow/tfa_top/useful_skew.tcl``, sourced by ``routed_eco.tcl`` before its
legalization and routing:

* A register that launches a failing path, with setup to spare at its own
  inputs and hold to spare at the registers it feeds, takes its clock from
  the net before its leaf buffer, but no earlier than the top's earliest
  clk_core register.
* A register that captures a failing path, whose own launched paths keep
  10 ps and whose data pins keep 15 ps of hold at the fast corner after one
  more buffer, moves behind a new BUFx4 on its leaf, one buffer a round, as
  long as a fixed 22 ps for the buffer keeps it no later than the latest of
  the top's other clk_core registers.
* Scan inputs of moved registers that fall under 15 ps of hold get a BUFx2
  (their setup in shift mode has hundreds of ps to spare).
* The repair then sizes the late paths on the same wires. Resized and new
  cells are legalized and their nets routed again.

The stage log of R50:

::

    [INFO FLW-0984] useful skew: 19 launching registers clocked earlier; worst setup -92.8 ps
    [INFO FLW-0981] useful skew round 0: 44 buffers, 211 registers; worst setup -82.1 ps
    [INFO FLW-0981] useful skew round 1: 12 buffers, 25 registers; worst setup -82.1 ps
    [INFO FLW-0981] useful skew round 2: 3 buffers, 4 registers; worst setup -82.1 ps
    [INFO FLW-0983] useful skew: 119 buffers on scan inputs
    [INFO FLW-0982] useful skew: 217 registers clocked later, worst setup -82.1 ps, worst hold 10.0 ps
    [INFO RSZ-0051] Resized 73 instances: 29 up, 0 up match, 15 down, 29 VT
    [INFO FLW-0985] useful skew: 73 cells sized or added after, worst setup -57.7 ps

Result
------

R50 routed with no router violation. The SLVT recovery took the share from
32.40% to 25.83% of the cells (26.45% of the cell area) at a worst setup of
-60.8 ps on the routed wires. The floorplan check passes on the final DEF
(62.49% utilization, 25.82% SLVT) and the route check passes.

Flat timing (``make flat-timing``):

=============================================  ==========  ==========  ==========
Figure                                         R44         R49         R50
=============================================  ==========  ==========  ==========
worst setup, flat, func SS                     -65.8       -93.0       -60.8
TNS, flat, func SS (ns)                        --          -15.8       -7.6
setup into the partitions, flat                -9.3        -16.0       -16.0
hold, flat, func SS / FF                       met         +12.4/+5.2  +12.4/+5.2
hold at FF into the bank macros, flat          met         10.2        10.2
=============================================  ==========  ==========  ==========

The fixed 22 ps per buffer fell short for the admission's lookup registers,
whose buffers drive several registers over a longer wire: they now come
last, at 1,033.1 ps (late, SS) against R49's latest of 1,021.8 ps, and at
645.1 ps at FF against the 645 ps cap (R49 met it at FF). The top's
flip-flops without the divider registers and the bank macros spread 115.7 ps
at SS (mid of early and late; R49 104.0 ps by the same count). No path
between clocks is over its skew limit (``make arrival-top``), as on R49.

The worst flat path is now the parser's route lookup, u_parser.b[30] into
early_seg_queue[11]. The paths from partition 0's distribution stage into
u_port0 (g_distribution[0].in_data[26]) still miss by 16.0 ps (16.6 ps in the
flow's session on the partition's view). Their launch registers would have to
be clocked earlier, and a leaf buffer's worth of that would take their hold
into the partition (24.4 ps at FF) under the margin, so the step leaves them.

Trial T14: the top's branches clocked earlier (timing only)
-----------------------------------------------------------

R50's clock insertion to the top's registers (1,033.1 ps, R44 966.3 ps) has
two parts: the late registers of the useful-skew step, and a tree that
clocks the top's registers later than the partitions'. Traced on R50's final
database at SS, the core gate's clock pin is reached at 559.9 ps, through the
tree stage's chain from the root (clkbuf_6_0_0 to clkbuf_11_0, about 112 ps)
and the two delay buffers of the gate-clock step (about 53 ps); the top's
clk_core registers then come at a late mean of 969.7 ps, against 944.0 ps
for the partitions' clk_core registers. The divider gate's branch to the
top's clk_cfg registers (1,673 registers) runs through two BUFx4 in series
(clkbuf_7_1_0 and clkbuf_8_1_0 of the divider gate's tree, about 85 ps).

Trial T14 took buffers out of these chains on R50's final database and timed
it at SS and at FF, a session for each corner, with the partitions' views
(``flow/tfa_top/trials/tree_shift.tcl``, not in the flow). The nets that
change keep the SPEF of their old wires, so the figures are estimates of a
change that would be routed again. The script reads the views' SDC, which
leaves out the clock port's driving cell, so its arrivals read 15.4 ps below
the flat check's (1,017.7 ps against 1,033.1 ps before any change); every
path sees the same 15.4 ps, so slacks and shifts are unaffected. Only paths
between registers were read; the ports were not.

Variants: V1 takes out the gate-clock step's two delay buffers before the
core gate; V2 also clkbuf_11_0; V3 also the two BUFx4 of the top's clk_cfg
branch. Setup at SS (endpoints under 0 in brackets), hold at FF:

===========================================  ==============  ==============  ==============  ==============
Figure                                       R50             V1              V2              V3
===========================================  ==============  ==============  ==============  ==============
top clk_core registers, late max (mean)      1,017.7 (957.5) 961.5 (901.3)   944.8 (884.7)   944.8 (884.7)
top clk_cfg registers, late mean (max)       906.9 (989.2)   906.9 (989.2)   906.9 (989.2)   835.6 (989.2)
setup, partitions to top                     +5.8            -43.5 (9)       -58.1 (13)      -58.1 (13)
setup, top to partitions                     -16.6 (1)       +39.6           +56.3           +56.3
setup, clk_cfg to clk_core in the top        -55.5 (42)      -104.8 (442)    -119.4 (592)    -38.9 (60)
setup, all registers                         -60.8 (254)     -104.8 (652)    -119.4 (806)    -60.8 (297)
hold at FF, top to partitions                +43.1           +14.6           +5.7            +5.7
hold at FF, all registers                    +10.0           +10.0           +5.7            -8.5 (5)
===========================================  ==============  ==============  ==============  ==============

Read with the flat check's 15.4 ps added, V2 and V3 bring the latest top
clk_core register to about 960 ps, under R44's 966.3 ps, and the paths into
the partitions gain 73 ps, which clears the distribution stage's -16.6 ps.
Moving the clk_core branch alone breaks the route table's clk_cfg paths into
the parser (u_route_table.entry_key to u_parser.early_seg_queue, -119.4 ps),
so the clk_cfg branch has to move with it (V3). What V3 leaves:

* the partitions' outputs into u_admission.row_return[0] to [7] miss setup by
  41 to 58 ps, and one into u_admission.dl_end[9] by 19 ps; the row_return
  registers launch paths with 7 to 59 ps of setup to spare, so a later clock
  of their own does not serve;
* five endpoints miss hold at FF by up to 8.5 ps (not read one by one);
* 18 of the top's clk_cfg registers, on another branch of the divider gate's
  tree, stay at up to 989.2 ps.

No layout was built from T14. A routed change needs the first two mended in
the same ECO (hold buffers on the five, and a faster path or stage for the
row returns), the useful-skew step bounded by the new latest register, and
then the whole sign-off of the new layout, which did not fit in this pass.

Trial T15: T14 routed (not delivered)
-------------------------------------

T15 put T14's V3 into the routed ECO of R49's tree, as a step ahead of the
useful-skew step (``flow/tfa_top/trials/tree_align.tcl``, sourced through
``flow/tfa_top/trials/tree_align.patch``, neither in the flow). It takes the
gate-clock step's delay buffers and then clkbuf_11_0 out before the core
gate while the latest top clk_core register is later than 955 ps, takes
clkbuf_7_1_0 and clkbuf_8_1_0 out of the top's clk_cfg branch, repairs hold
with the flow's 10 ps margin, and bounds the useful-skew step by the same
955 ps. It was built by ``make top`` with 4 threads (R50: 8) in a copy of
R50's build, from R49's tree; the route stage and all after it ran again
(35 minutes). The stage log:

::

    [INFO FLW-0996] tree align: latest top clk_core register 1021.7 ps (mean 972.3); chain u_core_gate_delay106104 u_core_gate_delay106102 clkbuf_11_0__f__035330_
    [INFO FLW-0997] tree align: u_core_gate_delay106104 out, latest 996.2 ps (mean 946.8)
    [INFO FLW-0997] tree align: u_core_gate_delay106102 out, latest 965.6 ps (mean 916.2)
    [INFO FLW-0997] tree align: clkbuf_11_0__f__035330_ out, latest 949.1 ps (mean 899.7)
    [INFO FLW-0998] tree align: clk_cfg branch clkbuf_7_1_0__035329_ clkbuf_8_1_0__035329_ out; worst setup -92.8 ps, worst hold -7.3 ps
    [INFO FLW-0999] tree align: 1573 hold buffers; worst setup -92.8 ps, worst hold 10.0 ps
    [INFO FLW-0982] useful skew: 268 registers clocked later, worst setup -117.8 ps, worst hold -49.6 ps
    [INFO FLW-0985] useful skew: 402 cells sized or added after, worst setup -51.2 ps

The hold figure of -49.6 ps (u_cfg.request_wdata[5]) is the flow's session
with both corners loaded, where the divided clock takes the slow corner's
latency at the fast one too; flat timing, one corner a session, reads hold
met (below). T15 routed with no router violation and no antenna violation,
and its SLVT recovery left 26.69% of the cells SLVT (27.33% of the area).

Flat timing and clock arrival of T15 (``make flat-timing arrival-top``):

=============================================  ==========  ==========  ==========
Figure                                         R44         R50         T15
=============================================  ==========  ==========  ==========
worst setup, flat, func SS                     -65.8       -60.8       -54.4
TNS, flat, func SS (ns)                        --          -7.6        -7.5
setup into the partitions, flat                -9.3        -16.0       +35.6
partitions' outputs into the top, flat         --          --          -48.7
hold, flat, func SS / FF                       met         +12.4/+5.2  +12.4/+5.4
hold at FF into the bank macros, flat          met         10.2        5.4
top clk_core registers, late max               966.3       1,033.1     969.5
top clk_cfg registers, late max                1,048.1     1,004.6     1,005.6
paths between clocks over their skew limit     --          0           5
=============================================  ==========  ==========  ==========

The worst setup path is the parser's u_parser.la_key[3] into
early_seg_queue[17]; the partitions' outputs into u_admission.row_return
miss by up to 48.7 ps (u_port0/adm_row_queue[0]), as T14 foresaw. Against
R44, T15 is better in flat setup and into the partitions, but the latest top
clk_core register still comes 3.2 ps after R44's (969.5 ps: the useful-skew
step's buffers overshoot its 955 ps bound, as on R50), and the arrival check
fails on five paths between clk_cfg and clk_core at up to 124.1 ps of skew
against 120 ps (u_clocking.port_cfg_reset and port_core_reset, and
g_distribution[0] against u_cfg.port_addr[1]), where R50 has none: the
top's clk_cfg registers now spread from 788.8 ps (u_route_table) to 945.1 ps
(u_cfg.port_addr, midway), 156.2 ps against 120 ps, since the 18 registers
outside the moved branch stayed. Hold at FF into bank 0's macros fell from
10.2 ps to 5.4 ps (u_bank0.g_macro[3] wd_in[86]), still met, and is the
worst hold of the design at FF.

Sign-off's slack check ran on T15 alone (``--only slack -j 3``, from the
trial's copy; electrical, routing, drc, lvs and the other checks were not
run on it)::

    OPEN  slack        35 of 36 items passed, 4930 s
            fail setup/func/SS: -0.047177 ns (at least 0), u_admission.lookup[118]$_DFF_P_/QN to u_admission.h_ok[3]$_DFF_P_/D; 205 of 65997 endpoints miss, by 4.508 ns in all
    figures: period_ns=0.67797 setup_slack_ns=-0.047177 hold_slack_ns=0.001015

Setup is 7.1 ps better than R50's sign-off (-54.3 ps) and 11.9 ps better
than R44's (-59.1 ps); hold is met at every corner in both modes, but its
worst is now +1.0 ps at FF in shift mode (u_port0 into bank 0's macros on
scan_clk; R50 +6.8 ps), +15.1 ps at FF in func mode.

T15 is not in the flow: the clk_cfg branch has to move as a whole, the
useful-skew bound has to rest on measured arrival, and the row returns need
a faster path, and then the whole sign-off of the new layout has to run.
