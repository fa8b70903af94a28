Partition runs P10 to P12
=========================

P10 and P11 start from the netlist of run P9 (RTL e7842dd), P12 from the RTL
of commit 1a0d4a4, all on 8 threads.

P10: clock spread stage
-----------------------

P9's clk_core registers spread over 60.1 ps at the slow corner, against 60 ps
inside a partition. More than one gated branch of the tail was late: 18
registers under five tail clock gates arrived over 376.8 ps, against 321.8 ps
for the earliest. The root buffers of those gated trees drive 47 to 55 fF of
wire to leaves 40 to 120 um away, with 120 to 150 ps of slew at the leaves.

flow/tfa_port/clock_spread.tcl now runs ahead of the final report. It
extracts the routed partition, times every register's clock pin at both
corners, and swaps each leaf buffer that clocks a register more than 52 ps
after the earliest one for its SLVT flavour. The kit draws the flavours on one
footprint with the same pins, so no wire changes. It stops with an error if
the aim is not reached, which an aim of 35 ps showed (566 swaps reached
39.4 ps), or if a met check becomes a miss.

.. csv-table::
   :header: "Figure", "P9", "P10"

   "clk_core spread, SS / FF (ps)", "60.1 / 45.9", "51.8 / 41.3"
   "clk_core insertion, SS (ps)", "412.4", "404.8"
   "worst setup, SS (ps)", "+0.1", "+0.1"
   "worst hold, FF (ps)", "+0.5", "+0.5"
   "leaf buffers swapped", "--", "10"

A whole sign-off run on P10 (-j 1, about 150,000 placed cells) was stopped
after 62 minutes, when P11 replaced the layout. Its finished checks: lock,
size, design, structure, equiv, placement, lvs, grid and power passed, and
crossings failed on 5,486 paths among clk_core, clk_mac and clk_cfg, which the
partition receives as three clocks on ports. They keep a fixed phase, so the
configuration now declares them related. The other checks did not run.

P11: M6 tracks on the phase of M4
---------------------------------

The top's first global route (run R18) found no access to 3,680 pins of the
two mirrored partitions. The kit's M4 grid starts 12 nm from the origin and
its M6 grid 16 nm, so flipping a partition keeps M4 pins on track but moves
its M6 pins 8 nm off the top's M6 tracks. flow/tracks.tcl keeps the kit's
grids and moves M6 to 12 nm at both levels, so a pin that is on track in the
partition is on track in either orientation at the top.

=====================================  ==========  ==========
Figure                                 P10         P11
=====================================  ==========  ==========
worst setup, SS (ps)                   +0.1        +20.7
worst hold, FF (ps)                    +0.5        -4.6
worst hold, SS (ps)                    +4.1        +6.3
clk_core spread, SS (ps)               51.8        51.7
clk_core insertion, SS (ps)            404.8       398.9
leaf buffers swapped                   10          12
equivalence with the RTL               proved      proved (40 s)
=====================================  ==========  ==========

The hold miss is one register-port input:

::

    cfg_addr[7] (input, -min 20 ps after clk_cfg) -> input2001 (BUFx3_R)
      -> u_cfg.addr_q[7]/D      280.6 arrival, 285.2 required, slack -4.6 (FF)

The launch takes the early source latency of clk_cfg (59 ps) and the capture
the late one (114 ps), which the SDC gives the top's clk_cfg gate at the fast
corner. Repair at global route had left it at its 10 ps margin, and detailed
routing took 14.6 ps of it. It stands in signoff/pending until a hold repair
after routing is added.

P12: eastern copy of the bank control
-------------------------------------

The top's bank control to the five eastern macros crossed an unbuffered gap
between partitions (run R18). The partition now registers the control twice,
at its west pins for macros 0 to 3 and at its east pins for macros 4 to 8
(RTL of commit 1a0d4a4). P12 is that RTL through the whole flow.

The new placement left the clk_mac tree later than before: its registers came
46 ps after the core registers' mean, and the arrival check failed on the
paths between the clocks (68.7 ps from reset_q to u_gearbox.mac_data[5], over
60). The clock spread stage now also swaps the divided trees' buffers for
their faster flavour, a level at a time from the root, until their registers
come at most PORT_CLOCK_LAG after the core mean. At 25 ps one level went and
the worst pair read 60.0 ps, still over; at 12 ps two levels went (the
balance buffers at mac_clk_in and the tree's first buffer) and the check
passes.

=====================================  ==========  ==========
Figure                                 P11         P12
=====================================  ==========  ==========
worst setup, SS (ps)                   +20.7       +3.3
worst hold, FF (ps)                    -4.6        +1.6
clk_core spread, SS (ps)               51.7        51.1
clk_core insertion, SS (ps)            398.9       403.9
clk_mac registers, SS (ps)             350 - 355   367 - 379
worst skew between clocks, SS (ps)     40.7        50.1
clock arrival check                    passes      passes
equivalence with the RTL               proved      proved (38 s)
=====================================  ==========  ==========

The whole sign-off run on P11 (-j 2) passed lock, size, design, structure,
placement, grid, lvs, crossings (with the clocks declared related), equiv,
corners, slack (30 of 30), rtl and power; its other checks were still
running when P12 replaced the layout. No whole run has been made on P12.
