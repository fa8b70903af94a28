Top runs R43 and R44: hold buffers from global route, MAC output buffers, clock insertion
=========================================================================================

R42 left three things open at the top: setup inside (-80.5 ps in sign-off,
led by the partitions' admission reports into u_admission), the MAC outputs
(-94.0 ps), and the clock insertion cap. These runs start from R42 (the
scripts of commit 665824b, partition P16). Figures are in ps at the slow
corner in func mode, timed one corner a session on the router's own SPEF
unless named otherwise.

Hold buffers from global route
------------------------------

The failing admission paths carried hold buffers. On R42,
u_port1/adm_fifo_free[13] to u_admission.fifo_return[29] passes eight of them
(about 300 ps at SS), misses setup by 80.6 ps and keeps 220 ps of hold at FF.
Of the 899 failing ends in the flow's two-corner session, 81 have hold buffers
on their worst path (569 buffers), and every one of those buffers has over
40 ps of hold slack at its output. The design holds 30,232 hold buffers;
the two hold repairs at global route put in 29,637 (the first found 5,965
ends missing hold), the tree stage 720 and the repair on routed wires 137.

The global-route estimate put the top's registers late, by about 95 ps at
FF at u_admission.fifo_return[29]. Timed on R42's tree database with
global-route wires, the stage from the tree's centre into the
core gate's branch (clkbuf_leaf_0 to clkbuf_6_0_0) takes 159 ps at FF, and
65.5 ps once routed. That leaf net also clocks the four divider registers,
100 um south-west of the gate, and its guides run partly on M2. The hold
repair saw the partitions' paths into the top's registers short by that much
and padded them; after routing they have the slack back, and setup pays.

Moving the divider registers beside the gate (R43b) shortened the net and
took the mean clock arrival from 898.1 to 836.6 ps, but global route still
found 5,943 ends missing hold (23,865 buffers), so that net is not the only
estimate at fault. The move also gave the path from u_clocking.sync_stage
into sync_divider a longer wire against a capture clock 570 ps early
(-73.9 ps). It was not kept.

What is kept is an ECO after the repair on routed wires
(``flow/tfa_top/routed_eco.tcl``, sourced by the route stage's hook). On the
extracted wires it takes the hold buffers off each path that misses setup, the
buffer with the most hold slack first, as many as the path's miss plus 20 ps
needs, and only while the hold slack at the buffer stays 40 ps above 30 ps for
each buffer taken on that path. The joined nets are routed again.

MAC output buffers
------------------

The port-buffer step of R40 puts a BUFx2 back at 16 MAC outputs and holds it
from sizing; on R42 those outputs spent up to 59 ps in it. R43a made it a
BUFx4f at placement. That changed the whole placement from the first repair
on: the parser's route lookup went to -123.6 ps and the SLVT share before
recovery to 37.06%, so it was not kept. R43b and R43c made the change after
the tree instead, and the routed ECO now does it with the hold buffers, on the
routed database, where the 16 buffers are legalized alone (every other cell
locked) and their nets routed again.

Runs
----

=====  ==========================================  =========  ========  =========  ==============  =========  ======
Run    Change                                      Setup      Ends      TNS        MAC outputs     Hold, FF   SLVT
                                                   clk_core   failing   (ns)                                  final
=====  ==========================================  =========  ========  =========  ==============  =========  ======
R42    (last record)                               -76.6      722       -21.3      -80.1 to -92.0  +10.1      26.34%
R43a   output buffers BUFx4f at placement          -123.6     --        --         --              --         27.85%
R43b   divider registers beside the gate, output   -87.3      601       -24.4      -56.2 to -67.8  +1.4       26.67%
       buffers after the tree, hold trim before
       the routed repair
R43c   R43b without the divider move               -105.1     207       -7.8       -60.8 to -72.9  +1.2       28.77%
R44    R42, then the routed ECO                    -65.8      655       -18.5      -56.6 to -65.5  +10.1      26.35%
=====  ==========================================  =========  ========  =========  ==============  =========  ======

R43a's figure is the flow's own final report. In R43b and R43c the trim ran
before the repair on routed wires and found 7 and 2 buffers; the paths that
end up failing are only known after that repair, so the ECO now runs after
it. Each change made at or before the tree moved the parser's route lookup
(u_parser.la_key and u_route_table to open_route_queue and early_seg_queue)
by tens of ps either way, and with it the worst slack; those paths carry no
hold buffers.

The ECO was first tried on R42's routed database in a session of its own: it
took 115 hold buffers out and resized the 16 output buffers in 31 s, the
router left no violation, and the flow's two-corner session on the extracted
wires read -65.6 ps worst (the parser's route lookup; R42 -92.0 ps), hold
+10.1 ps, TNS -18.3 ns (R42 -21.2 ns), fifo_return[29] +7.5 ps with 184 ps of
hold at FF, and the MAC outputs -56.6 to -65.5 ps.

R44 is R42 rebuilt from the tree database with the ECO in the route stage
(commits e4c2afa and 4aecbce). Up to the ECO it repeats R42 exactly (routed
-91.970 ps and TNS -21,188.6 ps before the router's repair, as R42); the ECO
took out the same 115 hold buffers, resized the 16 output buffers, and the
router left no violation. The SLVT recovery then swapped 3,250 cells (29.39%
to 26.35%). The worst ends are now the parser's route lookup and the
tracker's views (u_parser.open_route_queue[7], -65.8 ps;
u_tracker.t_view[99], -64.9 ps), which carry no hold buffers, and the MAC
outputs, whose worst (mac3_data[910], -65.5 ps) no longer passes a BUFx2.

Clock insertion
---------------

The tree reaches the top's and the partitions' registers about 965 ps after
the clk_core pin, against 645 ps. The studies below ran the tree builder
alone on R42's placement, timed on placement wires.

==================================  ==============  ===============  =======
Tree                                Partition pins  Registers, mean  Max
==================================  ==============  ===============  =======
Flow's settings (R42)               560             861.8            931.7
BUFx24 at root and in the tree      669             1,042.1          1,074.0
Buffers 200 um apart, skew 100 ps   560             861.8            931.7
Hand-built trunk to the partitions  511             797.9            865.5
==================================  ==============  ===============  =======

The trunk ran from the root multiplexer up the west edge of the partitions'
column (BUFx16f every 100 to 190 um, legalized among the bank macros) to a
BUFx24 at each gap between two partitions, whose wire runs 116 um into the gap
to the two clock pins (81 ps). The builder then delayed the trunk's first
buffer by 70 ps to balance the top's registers.

The floorplan bounds what any tree can reach. The clk_core pin is at the
south edge, the root multiplexer stands west of the partitions, and each
partition's clock pin sits in the middle of the edge it shares with its
neighbour, so every partition pin lies about 790 um of wire from the root.
The tree's stages cover 100 to 120 um in about 55 ps, so the pins come at 400
to 450 ps at best, and the partition's own tree adds about 377 ps: about 800 ps
to the partitions' registers, against 645 ps. Meeting the cap needs the
partitions' clock pins within about 270 ps of the port, that is a partition
pin plan and root placement that bring the clock in near the root, which is
a change to the partition and the floorplan. The trunk was not built into the
flow.

What is left on R44
-------------------

Flat timing of R44 (``make flat-timing``, the full paths read in a session of
the same script at SS) shows what the remaining misses are made of.

- MAC outputs (mac3_data[910], -65.0 ps flat): inside the partition the
  gearbox register (SDFHx1) drives an INVx1 whose output carries 16.3 fF at a
  272 ps slew (143 ps), then a BUFx3 (125 ps) to the pin; the register's
  clock comes at 934 ps. The partition times mac_data against its own budget
  with 113 ps to spare, so its repair leaves that stage weak; a tighter
  budget for those outputs in the partition's SDC, and new views, are the
  next step there.
- The parser's route lookup (la_key[3] to open_route_queue[7], -65.8 ps) and
  the tracker's views (h_ok[1] to t_view[99], -64.9 ps) are about 20 cells
  deep, and their capture registers are clocked 116 and 127 ps before their
  launch registers (812 against 929 ps, 806 against 932 ps), of which the
  common path gives back 79 and 85 ps; about 40 ps of each miss is skew
  inside the top's own tree.
