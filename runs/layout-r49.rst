Top run R49: divider registers beside their gate, gate clocks aligned with the partitions
=========================================================================================

R49 lays out the top again after one change to the clock tree stage (commit
d0b763f): the four divider registers are placed and held beside the divider
gate before placement, and each of the two gates of tfa_clocking gets a clock
buffer of its own with delay buffers in front, so that the registers behind
it stand where the partitions' clk_core registers stand. The RTL and the
constraints are R48's, and synthesis gives R48's netlist (108,867 cells).
R49 was built by ``make top`` with 8 threads in a clean clone on P17, whose
build was copied from R48's clone (the same content keys, so make did not
rebuild it). Figures are in ps at the slow corner in func mode unless named
otherwise.

Cause
-----

R48's divider registers stood about 300 um from the divider gate, near the
sync_pulse port with the rest of the sync pipeline. After the tree the flow
moves them onto the net that clocks the gate, so that the gate's enable
launches from the gate's own clock; on R48 that wire slowed the gate's clock
pin by about 160 ps (472 ps at the driver, 632 ps at the pin, 334 ps of slew)
and gave the four registers 739 ps of slew. Everything behind the divider
gate came that much later: the partitions' clk_cfg pins at 982 ps against
their clk_core pins at 680 ps, and the tree builder, which balances the two
gates' branches against each other, also put six buffers (about 350 ps) in
front of the core gate, so the top's registers came about 155 ps after the
partitions' clk_core registers.

Change
------

* ``flow/tfa_top/clock_root.tcl`` places the four divider registers in the
  row above the divider gate, 2 um apart, and holds them there (FIRM, still
  open to sizing, scan stitching and the clock move). Timing-driven
  placement then brings their input register (sync_stage) to them.
* ``flow/tfa_top/gate_clocks.tcl``, after the bank clocks in the tree stage,
  measures on the placement's wires the mean arrival at the partitions'
  clk_core registers (each pin plus the view's mean clk_core tree from the
  latency file beside the view), at the top's clk_core and clk_cfg registers
  and at the partitions' clk_cfg registers (pin plus the view's clk_cfg
  tree). It feeds each gate's clock pin, and the divider registers with the
  divider gate, from a buffer of its own beside the gate, driven by the net
  of the gate's clock path that comes early enough, and adds delay buffers
  until the top's clk_core registers, and the mean of the top's and the
  partitions' clk_cfg registers, stand at the partitions' clk_core mean.

Trial T9 ran the same scripts on 4 threads in a clone of its own and gave the
same tree as R49 (stage log below, identical in both):

::

    [INFO FLW-0992] gate clocks before: partitions' clk_core registers 966.4 ps, top's clk_core 938.7, top's clk_cfg 934.5, partitions' clk_cfg 983.2
    [INFO FLW-0995] u_clocking.u_core_gate.u_icg: 2 delay buffers, clock pin at 566.7 ps, target 577.2 ps
    [INFO FLW-0995] u_clocking.u_cfg_gate.u_icg: 2 delay buffers, clock pin at 401.3 ps, target 413.7 ps
    [INFO FLW-0996] gate clocks after: partitions' clk_core registers 940.2 ps, top's clk_core 955.1, top's clk_cfg 916.5, partitions' clk_cfg 965.3

The "before" line shows that placing the divider registers beside their gate
already brought the branches within 45 ps of each other; the gate buffers
took the rest.

Stages
------

======================  ==========  ===========================================================
Stage                   R49         worst path
======================  ==========  ===========================================================
placement               -23.0       u_port0/clk_core to u_admission.row_return[1]
tree (after repair)     -115.0      u_port0/adm_row_queue to u_admission.row_return[5]
global route repair     -96.2       g_distribution[1].in_data[619] to u_clocking.divide_count[0]/SI
routed, after the ECO   -92.8       (router's extraction; hold +10.0 ps)
======================  ==========  ===========================================================

The tree stage's worst paths are those from partition 0, the northernmost,
into the admission's row_return registers, about 400 um south-west of it:
ports 1 to 3 meet those paths by 60 to 100 ps. On R48 the partitions' early
clock (about 125 ps) had covered them; on R49 the global-route and routed
repairs bring them to +5.7 ps (flat). At global route the flow's worst path
is a scan shift path into a divider register, timed at the core clock in the
flow's func session (scan_en is left free there); sign-off times shift at
scan_clk's 5 ns and its func mode holds scan_en low.

Result
------

R49 routed with no router violation, and the routed ECO put in no hold buffer
at the bank inputs (every bank input kept 10 ps of hold at FF). SLVT
recovery took the share from 32.44% to 25.98% of the cells (26.53% of the cell
area) at an unchanged worst setup of -92.9 ps. The floorplan check passes on
the placed (61.5% utilization, 18.56% SLVT) and final (62.49%, 25.97%) DEFs,
the route check passes (0 violations), the final netlist is proved equal to
the RTL in 77 s, and ``make scan-top`` shifts a pattern through all 72 chains
(1,872 bits checked).

Flat timing (``make flat-timing``, R48 beside it):

=============================================  ==========  ==========
Figure                                         R48         R49
=============================================  ==========  ==========
worst setup, flat, func SS                     -109.6      -93.0
setup into the partitions, flat                -22.5       -16.0
setup from the partitions, flat                --          +5.7
setup inside the partitions, flat              -64.6       met
hold, flat, func FF                            -77.8       +5.2
hold, flat, func SS / shift FF                 -41.6 / --  +12.4 / +4.4
hold at FF into the bank macros, flat          9.9         10.2
top's clk_core registers, mean (SS)            1,055.3     909.0
partitions' clk_core registers, mean (SS)      926-935     871-891
partitions' clk_cfg registers, mean (SS)       1,044-1,053 902
top registers, latest (late, SS)               1,150.3     1,021.8
=============================================  ==========  ==========

The worst flat setup paths are now the top's own: u_admission.h_ok into
u_tracker.t_view (-93.0 ps, 34 ends) and q_view (-75.3 ps), the parser's
route lookup into open_route_queue and early_seg_queue (-83.5 ps) and the
admission lookup (-64.5 ps). On h_ok to t_view the capture register's clock
comes about 58 ps before the launching one's (after the common path's
pessimism is given back), a skew inside the top's own tree, which the tree
builder bounds at 60 ps.

The clock arrival check (``make arrival-top``) finds no path between clocks
over its limit at either corner or mode (R48: more than 700). It still fails
on every insertion cap (clk_core up to 1,021.8 ps against 645 ps, clk_cfg
1,004.6 ps and clk_macN 934.9 to 956.5 ps against 765 ps) and on the spread
of the top's clk_core registers (577.6 ps at SS), which takes in the four
divider registers on the divider gate's own clock net (377.5 ps); the other
top registers spread 104.8 ps.

Trial T10
---------

T10 tried useful skew after the tree on T9's database: each leaf net that
clocks a failing top capture register (slack under -15 ps) would get delay
buffers, as far as the paths launched from every register on that leaf
allow. Of 23 such leaf nets none qualified, since each also clocks registers
whose launched paths have little slack, and the worst path stayed at
-115.0 ps. Skew has to be given register by register.
