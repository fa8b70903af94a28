Top run R51: tree align in the routed ECO
=========================================

R51 is the top built by ``make top`` with 8 threads from an empty build
folder, the partition included (P17's layout again, figure for figure:
final +19.9 ps setup, +8.1 ps hold), on the scripts of commit 9ed4967 and
the RTL of commit 3d83f32 (whose LANES = 1 netlist is R50's byte for byte,
record of the admission at four lanes). Synthesis, floorplan, placement and
the tree give R49's stages again, since their scripts and inputs are
unchanged; the routed ECO has a new step, and routing and everything after
it ran again. The partition took 6 minutes and the top 22. Figures are in ps
at the slow corner in func mode unless named otherwise.

Cause
-----

R50's latest top clk_core registers came at 1,033.1 ps against R44's
966.3 ps, and partition 0's distribution stages missed by 16.0 ps in flat
timing against R44's -9.3 ps. Trials T14 and T15 (record of run R50) traced
both to the top's clock paths: the gate-clock step's two delay buffers and
one tree buffer in front of the core gate clock the top's registers about
73 ps later than needed, and the useful-skew step's buffers take about
33 ps once routed against the 22 ps it counted. T15 moved the clk_core
branch but left 18 of the top's clk_cfg registers on another branch of the
divider gate's tree, so five paths between clk_cfg and clk_core went over the
120 ps skew limit, and its useful-skew step still overshot its 955 ps bound.

Change
------

``flow/tfa_top/tree_align.tcl``, sourced by ``routed_eco.tcl`` on the
extracted wires ahead of the useful-skew step:

* Core: repeaters in front of the core gate (a buffer that is its driver's
  sole load or drives a sole load) come out, nearest the gate first, until
  the latest top clk_core register is at most 955 ps.
* clk_cfg: BUFx4 and weaker buffers of the divider gate's tree whose loads
  are all buffers come out, the one above most registers first, while the
  top's clk_cfg mean is still later than its old mean less the core move
  (10 ps tolerance); then buffers on the path of the latest clk_cfg
  register, nearest it first, until it is at most 940 ps.
* Hold is repaired with the flow's 10 ps margin.

``flow/tfa_top/useful_skew.tcl`` is bounded by the same 955 ps and counts
36 ps for each routed skew buffer in its bound (22 ps in its slack
estimate), with what the session misses of each buffer already in front of
a register.

The stage log:

::

    [INFO FLW-0996] tree align: latest top clk_core register 1021.7 ps (u_ingress.g_entry[5].g_dw[22].word[0]$_DFF_P_/CLK), mean 972.3
    [INFO FLW-0997] tree align: u_core_gate_delay106102 out, latest top clk_core register 997.1 ps
    [INFO FLW-0997] tree align: u_core_gate_delay106104 out, latest top clk_core register 965.6 ps
    [INFO FLW-0997] tree align: clkbuf_11_0__f__035330_ out, latest top clk_core register 949.1 ps
    [INFO FLW-0996] tree align: top clk_cfg registers 922.3 ps on the mean, target 859.7 (clk_core registers 72.6 ps earlier)
    [INFO FLW-0997] tree align: clkbuf_8_1_0__035329_ out (1567 registers below), top clk_cfg registers 892.0 ps on the mean
    [INFO FLW-0997] tree align: clkbuf_7_1_0__035329_ out (1567 registers below), top clk_cfg registers 852.6 ps on the mean
    [INFO FLW-0996] tree align: latest top clk_cfg register 1004.5 ps (u_cfg.port_addr[1]$_DFF_P_/CLK)
    [INFO FLW-0997] tree align: clkbuf_10_4_0__035329_ out, latest top clk_cfg register 959.6 ps (u_cfg.port_addr[1]$_DFF_P_/CLK)
    [INFO FLW-0997] tree align: clkbuf_9_3_0__035329_ out, latest top clk_cfg register 941.6 ps (u_cfg.request_addr[4]$_DFF_P_/CLK)
    [INFO FLW-0997] tree align: clkbuf_10_1_0__035329_ out, latest top clk_cfg register 934.7 ps (u_cfg.port_addr[1]$_DFF_P_/CLK)
    [INFO FLW-0999] tree align: 1545 hold buffers; worst setup -92.8 ps, worst hold 10.0 ps
    [INFO FLW-0984] useful skew: 36 launching registers clocked earlier; worst setup -150.1 ps
    [INFO FLW-0982] useful skew: 253 registers clocked later, worst setup -121.2 ps, worst hold -52.6 ps
    [INFO FLW-0985] useful skew: 218 cells sized or added after, worst setup -61.2 ps

The step's arrivals come from the flow's session, whose SDC leaves out the
clock port's driving cell, so they read about 15 ps below flat timing. Its
hold figures are from the session with both corners loaded, where the
divided clock takes the slow corner's latency at the fast one; flat timing,
one corner a session, reads hold met (below).

Result
------

R51 routed with no router violation; the route check and the floorplan check
on the final DEF pass (62.51% utilization, 26.71% of the cells SLVT, 27.34%
of the cell area; the SLVT recovery started from 32.14%). Worst setup in the
final stage's session: -61.8 ps. ``make equiv-top`` proves the final netlist
equal to the RTL (44 s), and ``make scan-top`` shifts through all 72 chains
(1,872 bits checked).

Flat timing and clock arrival (``make flat-timing arrival-top``):

=============================================  ==========  ==========  ==========
Figure                                         R44         R50         R51
=============================================  ==========  ==========  ==========
worst setup, flat, func SS                     -65.8       -60.8       -61.8
TNS, flat, func SS (ns)                        --          -7.6        -8.9
setup, top into the partitions, flat           -9.3        -16.0       +36.9
setup, partitions' outputs into the top        --          met         -49.9
hold, flat, func SS / FF                       met         +12.4/+5.2  +12.4/+4.5
hold at FF into the bank macros, flat          met         10.2        4.5
top clk_core registers, late max               966.3       1,033.1     960.1
top clk_cfg registers, late max                1,048.1     1,004.6     958.8
partitions' clk_core registers, late max       --          987.4       987.7
paths between clocks over their skew limit     --          0           0
=============================================  ==========  ==========  ==========

The worst flat path is the parser's route lookup (u_parser.b[28] into
early_seg_queue[13]). The partitions' outputs into u_admission.row_return
miss by up to 49.9 ps (u_port0/adm_row_queue[0] into row_return[0]), as
trials T14 and T15 foresaw: the top's registers now come about 73 ps
earlier while the partitions' do not, and the row_return registers launch
paths with little setup to spare, so the useful-skew step does not clock them
later. They are within the flat worst, but R50 met them, and they stay open
(a faster path or a stage for the row returns was not built).

The clock arrival check (``make arrival-top``) finds no path between clocks
over its limit (clk_cfg to clk_core at 99.4 ps, clk_core to clk_cfg at
-103.4 ps against 120 ps), every partition domain within 60 ps, and the
clk_cfg registers of the whole design within 115.4 ps. It fails, as on R50,
on the insertion caps and on the spread of clk_core (543.5 ps at SS,
336.4 ps at FF; R50 589.2 and 364.8), which takes in the four divider
registers on the divider gate's own clock net at about 403 ps. The top's
flip-flops without those four and the bank macros spread 110.5 ps at SS
(mid of early and late, counting the clk_cfg registers that also capture
clk_core).

The MAC port budgets are met in flat timing (outputs +115.1 ps, macN_ready
+67.7 ps at the worst partition).

Sign-off
--------

``signoff run signoff/tfa_top.toml -j 4 --record`` (sign-off 1.6d) was
started on R51 and ended with its session before every check had reported.
Those that reported:

::

    PASS  lock, size (2 of 2), structure (6 of 6), design (14 of 14)
    PASS  equiv (6 of 6), bench (16 of 16), rtl (6 of 6), coverage (3 of 3)
    PASS  placement (4 of 4), crossings (4 of 4), gatesim (24 of 24)
    PASS  parasitics (3 of 3), corners (11 of 11), macros (11 of 11)
    N/A   antenna (the kit has no antenna rules), frozen, rebuilt
    OPEN  slack (35 of 36): setup -54.98 ps at SS in func mode, u_admission.lookup[79]
          into h_ok[2], 244 of 65,997 ends, TNS -5.784 ns
    FAIL  electrical: slew over its limit on hold208555/Y (0.5215 ns in shift mode at SS,
          0.3269 ns at TT, limit 0.32 ns) and on 36 pins in shift mode at SS, among them
          u_port3/in_data[909] (0.4477 ns against 0.3096 ns)

grid, power, ir, lvs, routing, drc, mutants, the timing audit, levels and
goals had not reported. R50 met every electrical limit, so R51 fell behind
it there, and also on the bank write into u_bank0.g_macro[2] (-2.4 ps in
flat timing) and on the partitions' outputs into u_admission.row_return
(-49.9 ps). The slew misses and the bank write come from hold buffers
(HB1xp67) that the tree-align step's hold repair placed on nets without
extracted wires, which then drove long routed wires; run R52 sizes them on
the routed wires. R51 was not delivered.
