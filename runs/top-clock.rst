Top clock tree and route, runs R22 to R24
=========================================

R21 left the top with a clock tree that reached its registers 537 to 987 ps
after the clk_core pin and a global route that stopped after the tree. These
runs find the causes of both and take the top through detailed routing.

Global route after the tree
---------------------------

The overflow of R19 to R21 was not the tree's. Global routing itself ended
with every gcell edge within its free tracks, and the repair that follows it
then buffered nets into and over the partitions and macros against crosstalk,
which no limit asks for: on R21 it found 70,140 such nets, inserted 150,510
buffers in 122,379 of them, and global routing then stopped on congestion
(the router's log; its messages are kept in tools/).

With those cures off (the router's settings file in tools/), the same R21
database took 1,425 buffers in that repair and global routing finished. The
setting now holds for the top from its floorplan on.

Clock tree
----------

The tree builder had been given a multiplexer that placement had put east of
the partitions (350, 291 um) and divider gates 300 um apart. It ran the pin's
wire to the multiplexer through six weak buffers (475 ps), built an H-tree
over the whole die for clk_net with the gates as leaves (290 ps), and then
balanced the rest against that. Trees built on the R21 placement, with the
root cells moved and held in the hook ahead of the tree:

=====  ===============================================  ===================  ====================  ============
Try    Root cells                                       Partition pins (ps)  Top registers (ps)    Banks (ps)
=====  ===============================================  ===================  ====================  ============
C      all in the south band, held                      714 to 719           1,098 median          1,019-1,131
D      multiplexer south, gates beside the central band 683 to 695           1,052 median          991-1,070
E      as C, partitions' clock pins off the nets        --                   873 median, skew 64   822-884
F      as D, partitions' clock pins off the nets        --                   722 median, skew 55   718-772
=====  ===============================================  ===================  ====================  ============

The builder balances the partitions' internal insertion (their timing views
give 303 to 376 ps for clk_core and about 250 ps for clk_cfg) against the
top's registers, so with the pins on the tree the partitions' flops and the
top's registers come out together, which is what the timing needs, at about
the latency of the slowest branch. D's placement is kept: the multiplexer
beside the pin and the gates beside the central band, placed in the
floorplan stage so that the divider's enable logic comes to its gate, and
held there (flow/tfa_top/clock_root.tcl).

The divider registers that make the clk_cfg gate's enable sit on the core
branch, which reaches registers about 500 ps after the gate's own clock pin,
so the enable missed by 400 to 900 ps in every try. After the tree they take
their clock from the gate's clock net (flow/tfa_top/post_cts.tcl), and the
enable now meets.

Results
-------

Slack in ps at the slow corner, after the repair of each stage.

=====  ===========================================  ==========  ==========  ===========  ============  ==========
Run    Change                                       Placed      After tree  After GR     Hold buffers  Detailed route
=====  ===========================================  ==========  ==========  ===========  ============  ==========
R22    clock root held, crosstalk cures off          --          -399        -522         18,278+6,498  757 left
R23    reset delays on the bare clock, 40% corners  --          --          -539         19,747+6,751  1,100, stopped
R24    RTL of ca50ac7, rows cut at the corners      -285        -242        -177         21,585+1,921  0 in 7 rounds
R25    divider registers on clk_net in the RTL      --          --          --           --            0
R26    R25 with the repair on routed wires          --          --          --           --            0
=====  ===========================================  ==========  ==========  ===========  ============  ==========

R22's tree: registers 920 to 960 ps after the pin (median 924), partitions'
clk_core pins at 560 ps and clk_cfg pins at 706 ps, banks 913 to 958 ps, mean
arrival 865 ps. Its worst paths after the tree were the reset inputs (-393 ps:
their delays counted from a reference pin whose latency their bound leaves
out, now fixed in the SDC), then the admission unit (-205 ps). Detailed
routing stopped after 25 rounds with 757 violations, all at x 100 to 140 um,
y 660 to 680 um: the first rows above the western macro row of port 0, where
the beat turns into the partition's lowest in_data pins beside the bank pins.
R23 held global placement to 40% there and ended worse (about 1,100 at the
same place), because repair filled the rows again. R24 cuts the rows over
these corners.

The hold buffers come mostly from the scan paths (1,141 endpoints before
repair, worst -78 ps), the partitions' bank outputs into the macros (about
1,020, worst -40 ps) and the top's own registers (1,171). The banks are
clocked with the registers, not 80 ps ahead of the partitions' pin flops as
the plan has it. Moving each macro's clock pin one stage up its tree gained
only 10 to 30 ps and made some later (one by 107 ps), since the leaf buffer
was the repeater of that wire, so it was not kept.

Clock insertion misses its cap by far: registers at about 920 ps and the
partitions' flops at about 940 ps against 645 ps. From a pin on the south
edge a wire to the northern partitions' clock pins (578 um) takes about
300 ps at the slow corner with repeaters, the partitions add 300 to 400 ps
and the top's own tree from the middle of the die about 390 ps.

R24 routed without a violation in seven rounds of detailed routing (264 s on
8 threads; global routing with its repairs 228 s), and the final stage wrote
the DEF and the GDS with the partitions' layout merged. The cut rows took
the cells out of the corner, so repair put them elsewhere. Timing of the
routed top from its extracted parasitics (make flat-timing, the top with the
partition's timing view and flat with the partition's netlist and SPEF in
every instance), in ps:

=========================  ===========  ===========  =====================================================
View, mode and corner      Setup        Hold         Worst path
=========================  ===========  ===========  =====================================================
top, func, slow            -336.3       -58.4        distribution ord_head of port 3 into the partition (setup); fab_data[837] into the ingress register (hold)
flat, func, slow           -336.3       -73.9        the same paths
flat, func, fast           -92.4        -55.9        the same paths
flat, shift, slow          -701.9       -75.0        rst_mac3_n to the MAC reset synchronizer in port 3 (setup)
=========================  ===========  ===========  =====================================================

Clock arrival in the flat view (mean over the registers, ps from the
clk_core pin): the top's clk_core registers 907.6, the partitions' 888.1 to
896.3, the top's clk_cfg registers 896.0 and the partitions' 948.4 to 961.8.
The bank macros' hold is met in banks 2 and 3 and missed by 8.3 and 10.8 ps
in banks 1 and 0.

The scan shift of all 72 chains through the routed top (1,872 bits) and the
divider-edge simulation of its netlist pass.

Equivalence and the repair on routed wires (R25, R26)
-----------------------------------------------------

The equivalence checker found no relation for R24's netlist after 846 s
(inconclusive), while the placed netlist proved in 41 s and the netlist
after the tree did not. The tree stage had moved the divider registers from
clk_top, the core gate's branch, onto clk_net. They now run on clk_net in
the RTL (tfa_clocking.sv), which the always-enabled core gate makes the same
function, and the move stays within one clock net. R25's final netlist
proved equal in 32 s.

R24 had failed sign-off's electrical check on 898 pins over the 320 ps slew
limit (worst 1.248 ns) and missed hold at 228 endpoints at the slow corner,
all met on the global-route estimate of the last repair. R26 adds the
router's repair on extracted wires after detailed routing (three rounds,
each routed and kept only if it gains):

::

    Routed: setup slack -179.601, total -96105.394, hold slack -11.160, pins at or over limits 842.
    Round 1 kept: setup slack -167.660, total -90204.695, hold slack 1.159, pins at or over limits 272.
    Round 3 kept: setup slack -167.661, total -90145.001, hold slack 1.155, pins at or over limits 268.

R26 routes without a violation, its final netlist proves equal in 25 s, and
the final stage writes the merged GDS. Flat timing on its parasitics, in ps:

=========================  ===========  ===========  =====================================================
View, mode and corner      Setup        Hold         Worst path
=========================  ===========  ===========  =====================================================
top, func, slow            -167.8       +11.3        port 2's bank write into macro 3 of bank 2 (setup)
top, func, fast            -47.7        -0.2         macro 3 of bank 1 read into port 1; fab_data[850] into the ingress register
flat, func, slow           -166.5       -35.4        the bank write (setup); fab_data[405] into the ingress register (hold)
flat, func, fast           -48.8        -40.7        the bank read (setup); fab_data[850] (hold)
flat, shift, slow          -705.6       -38.5        rst_mac1_n to port 1's MAC reset synchronizer (setup)
=========================  ===========  ===========  =====================================================

The shift-mode miss is the reset bound against a reference pin's latency,
as in functional mode before; the shift SDC now gives the resets' delay on
the bare clock as well. The fabric inputs' hold is met in the top alone but
missed by up to 41 ps in the flat view, where the mean clock arrival that
their budget counts from takes in the partitions' registers too. The
partitions' clk_core registers sit 68 to 72 ps before the top's (means of
900 to 904 and 972 ps), their clk_cfg registers 34 to 38 ps before, and
hold into every bank macro is met (39 to 61 ps).

A further restructuring of the admission unit, building every update for
both outcomes of the held part and selecting late, took synthesis's static
worst slack from -359 to -230 ps, left its layout estimate within its noise
(-47 ps, against -45 to -115 ps over seeds for the same RTL), added 5,200
cells and let a mutant of the new logic survive. It was not taken.

R27 repeats R25 and R26 from synthesis on commit 25bbcfe (the MAC reset
inputs' delay now includes the generated clock's source latency, which
changes only those bounds): the flow's figures after every repair round are
those of R26 to the last digit, detailed routing ends with no violation, and
the final netlist proves equal to the RTL in 28 s. This is the layout that
make top and CI build from that commit on.
