Partition runs P13 to P15, top runs R28 to R33
==============================================

These runs took on the misses that sign-off had left on P12 and R26: the
partition's slew at the clock gates' test enables, the top's slew on 242
pins, its placement repair stopping short of the clock, and the drop at the
bank macros. All are at the slow corner unless named, in ps.

Cut resistance
--------------

The kit's LEF gives its cuts no resistance. The flow's extraction of routed
wires (the repair on routed wires and both final reports) therefore took every
via for a short, while the kit's RC script gives each cut a resistance
(17.2 ohm for V1 to V3 down to 6.3 ohm for V8) and sign-off's extraction sets
the same values. ``flow/cut_resistance.tcl`` now puts those values into the
database ahead of every extraction of a routed layout.

Partition
---------

P13 added the router's repair on routed wires after detailed routing (as the
top has had since R26), with 8 ps of hold in hand. P14 also repaired the
nets of case-analysis ports after placement. Sign-off then found 59 pins
over the 320 ps limit (34 on P12), all at test-enable (SE) pins of clock
gates:

::

    fail slew/func/SS: 59 pins over; worst u_tail.g_row[4].g_dw[12].u_gate.u_icg/SE 0.3794 ns (at most 0.32)

The test enables are driven by scan_mode, which the functional SDC holds at
0. The flow's repairs take a constant net for one without slew and leave it
with all its loads, while sign-off checks its pins. The layout SDC now leaves
scan_mode free with a false path, as it already did scan_en (sign-off's
modes are unchanged), and the repair of case-analysis ports was dropped
again. On P15 every slew limit is met:

=====  ====================================  =============  =============  ===================  =======================
Run    Change                                Final setup    Final hold     Sign-off slack       Sign-off electrical
=====  ====================================  =============  =============  ===================  =======================
P12    (last session)                        +3.3           +1.6           30 of 30             34 pins over, 356.4 ps
P13    repair on routed wires, cut ohms      +5.1           +8.1           not run              not run
P14    case ports repaired after placement   +7.1           +7.9           30 of 30 (+18.9)     59 pins over, 379.4 ps
P15    scan_mode free in the layout SDC      +6.7           +0.4           28 of 30             every limit met
=====  ====================================  =============  =============  ===================  =======================

On P15 the repair on routed wires undid both its rounds, each of which had
lost a check that was met, so hold kept only 0.4 ps in the flow, and sign-off misses hold at FF by 0.085 ps at one of 67,029 endpoints
(u_bank_ctrl.write_data_q[64] to the scan input of
u_tail.g_row[3].g_dw[1].word[23], both modes). Setup is +21.3 ps. CI's clean
build of the same commit on 8 threads repeats this exactly. It is listed in
signoff/pending and wants an ECO on the routed partition.

Top: slew over the bank rows
----------------------------

Every one of R26's 242 pins over the slew limit lay at x 80 to 160 um, on
single-sink nets 190 to 390 um long that pass two stacked bank rows: the beat
from the ingress to the distribution stages of ports 0 and 3 and on to those
partitions, and the scan and register wires of the outer partitions. One of
them in sign-off's extraction::

    net78748  BUFx10 at (93.6, 486.0) -> BUFx2, 190 um on M3 to M6
    6.09 kohm, 6.0 fF to ground, 34.7 fF coupling, slew 500 ps

Two bank rows stand 6.48 um apart wherever two slices meet, and the macro
halo left that gap without rows, so no repeater could go between the two
rows. More rounds of the repair on routed wires did not help (a trial on R26
with the router's extra rounds kept two rounds of six, 268 to 265 pins). The floorplan
now puts rows and taps back into the middle of each such gap across the bank
column (``flow/tfa_top/gap_rows.tcl``: 3 gaps, 15 rows each, taps every
20 um). On R31 to R33 the repair on routed wires ends with no pin over a limit
on the router's extraction, and on R34 with one (268 on R26).

On R32 the new rows abutted the rows west of the bank column, their rails
became one, and the grid left out the M1 to M2 vias of the western part: the
flow's drop analysis read 0.42 V there (0.579 V worst with its default
supply points). The rows now end 2.16 um short of the rows beside them (R33).
R32's twelve router violations (M2 end-of-line keep-out on VDD) lay at the
ends of the eastern gap rows at the core's edge, which the same clearance
moves away.

Top: placement repair
---------------------

R26's placement repair took the divider gate's enable for its worst end
(-393 ps), since before the tree the gate is timed at the root against
registers at the leaves; the divider registers move to the gate's own branch
only after the tree. The gates' clock pins are held at the ideal edge until
the tree is built. On R28 (P14's views) the placed top then reached -149.5 ps
with 1,071 ends missing, all inside admission, tracker and parser.

On R29, with P15's views, the partitions' deadline reports into admission came
out 58 ps later at the pins (adm_dl_queue 537 ps against 479 ps after the
clock), started at -391 ps, and the repair again stopped early
once it judged the target out of reach, leaving -310.6 ps. The repair's
settings for the top (tools/router_repair_top.tcl) now let it go on with the
ends within reach and price area at 10% of the period, since the placed top
has over four times its cell area free. A first try set them in the
floorplan hook, where the database does not keep them (R30 repeated R29);
they are now given ahead of each stage that repairs.

=====  ==================================  ===========  ============  ============  ===========  ==========  ============
Run    Change                              Placed WNS   Placed TNS    Routed WNS    Routed TNS   Hold        Pins over
=====  ==================================  ===========  ============  ============  ===========  ==========  ============
R26    (last session)                      -285 (R24)   --            -168.2        -96,976      +1.2        268
R28    gap rows, gate pins ideal, P14      -149.5       -64,360       stopped       --           --          --
R29    P15 views, scan_mode free           -310.6       -250,063      stopped       --           --          --
R31    R29's placement, routed repair      as R29       as R29        -101.4        -34,105      +0.8        0
R32    repair settings at every stage      -118.0       -533          -94.3         -48,087      +1.2        0
R33    gap rows kept clear of other rows   -121.7       -837          -98.0         -12,862      +0.8        0
R34    pipelined admission and tracker     -9.4         -27.5         -166.1        -93,244      +1.4        1
=====  ==================================  ===========  ============  ============  ===========  ==========  ============

Routed figures are the router's own extraction after the repair on routed
wires (R26's from that repair run again on its database). R32's placement
leaves 5 ends, all from the partitions' deadline reports (u_portN/adm_dl_*)
into u_admission.d_deadline (-118.0 ps). After the tree those reports start
at -214.8 ps, and the routed misses spread again over admission and tracker.

R34 is the first top on the pipelined RTL of the admission unit, tracker and
parser (deadline reports end at a register ahead of the queue figures, each
start's fit is registered before the part is formed, the retire scan has a
fourth stage). Its placement meets the trial netlist's bound: -9.4 ps on 4
ends, all from u_port0's outputs into u_admission.row_return. After the tree
the worst path is a bank read (u_bank0 macro 1 to u_port0/bank_rdata[142],
-104.0 ps), -157.6 ps after global route, and the routed top misses by
-166.1 ps on 2,683 ends.

Top: drop at the bank macros
----------------------------

R26's worst static drop in sign-off (31.7 mV, 4.53%) lay at the centre of each
bank macro, where the drop analysis takes the macro's current, 1.3 um along
the thin M4 supply pins from the nearest M5 strap; the cells around read 3 to
4 mV. The macro grid now has a pair of M5 straps (pitch 3.6 um) and a pair of
M6 straps (offset 2 um, pitch 40 um) crossing each macro's centre. On R34 the
macros' worst VDD drop in sign-off is 2.89%, and the top's worst 4.08%
(28.5 mV), on the cells of the new rows in the western gap between bank
rows 0 and 1, which no M6 strap reaches; VSS reads 2.84% at a bank macro.

Not run here
------------

The whole sign-off run of either level, and drc and gatesim of the top.
