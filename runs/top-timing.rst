Top timing runs R10 to R21
==========================

R9 placed the top 1.9 ns short of the clock. These runs changed the RTL and
the placement scripts until the placed top met the criterion of the trial
netlist (setup within 5% of the period at the slow corner). Each ran
synthesis, floorplan, placement with setup repair on placement wires
(flow/tfa_top/post_detail_place.tcl) and global route on 8 threads, and was
judged on global-route wires with ideal clocks.

Causes and fixes
----------------

**R9, beat into the outer partitions.** The worst path ran from the held
beat's ring index through a 6:1 read of the 1024-bit ring and 300 um of wire
into the distribution registers of ports 0 and 3:

::

    u_admission.d_index[0] -> load_slew50385 ... load_slew50541 (14 slew buffers in a chain)
      -> OA332 (ring read) -> 300 um -> g_distribution[0].u_distribution.in_data[840]/D
    2292.2 data arrival, 607.3 required, slack -1684.9 (placement wires)

The ring index now has a copy for each 128-bit slice, the ring's read is
registered beside the ring, and a register for the part's fields in each
distribution unit keeps them with the data. The beat reaches the partition
pins in cycle 6 instead of 5 (the plan's figure), the register port answers
one clk_cfg edge later, and the cycle model passes with the longer segment
path.

**R9, cfg_rdata.** The register port decoded cfg_addr straight from the pins
(input delay 1,356 ps of 2,712) and read the global counters, which run on
clk_core, with one core cycle to reach the clk_cfg read register:

::

    u_cfg.count_malformed[4] (clk_core, edge at 2033.9) -> read mux -> 324 ps wire
      -> u_cfg.cfg_rdata[4]/D (clk_cfg, edge at 2711.9)      slack -115.6

The request is now registered at the pins, and the counters and status bits
are copied on every clk_cfg edge and read from the copies.

**R10, exclusive fences.** The fenced distribution registers of ports 0 and 3
kept out the inverters and buffers between them and the partition's pins.
Legalization moved those 200 um east of the partition:

::

    g_distribution[0].u_distribution.in_seg_queue[2] (121, 671) -> ... -> _131837_ (354, 681)
      -> load_slew43611 (87, 770) -> u_port0/in_seg_queue[2]      slack -1341.2

An inclusive fence (R11) behaved the same, so the fences are gone. The second
distribution stage goes where placement puts it, on the way to the pins, and
global placement is timing driven.

**R11, east strip.** The soft blockages that keep global placement west of
the partitions stopped 6 um from the east edge. Global placement put u_cfg's
bus registers and the clk_cfg gate into that strip, at x 464 um. The
blockage now stops 2 um from the edge, which still holds the MAC port buffers.

**R13 and R14, partition clock-to-output.** Before the tree, the unbuffered
clock net has a slew of 6.8 ns at the partitions' clock pins. The partition's
clock-to-output tables end at 320 ps, so bank_addr left the partition 380 ps
late and the bank macros' control inputs missed by 1.0 ns. A pre-tree clock
latency in the SDC (R13) was the wrong model, since the partitions' views
already carry their clock tree path, and set_clock_transition (R14) does not
reach a macro's clock pin. Placement repair and the judging session now give
the 48 macro clock pins a slew of 50 ps (set_assigned_transition), which
brings bank_addr[5] of port 2 from 619.9 to 227.6 ps.

**R15 to R18, what is left.** With the clock pins fixed, placement repair
also lost its cell list (the detailed placement stage does not set the
don't-use cells, so repair took xp cells), and global placement timed the
partitions' outputs with the huge slew too. Both are mended in R16. Then:

- The bank control (bank_addr, bank_we, bank_ce) leaves each partition on
  its west edge only, and reaches the five eastern macros through a 6.5 um
  gap between partitions that has no rows. The 200 um crossing is
  unbuffered: 365 ps on port 2's bank_addr[6] in R16, and the worst path of
  R18 (-989 ps).
- Rows in the middle of the gaps (R17) let repair buffer that crossing, but
  the gaps' mouths at the partitions' west edge and the strip under port 3
  then overflowed by 23,145 tracks, so R18 went back to no rows there.
- The route table sits at y 50 to 200 um beside u_cfg, which writes it,
  while the parser that looks it up four times a beat is at y 200 to 500 um.
  The lookup path (ring beat to early_seg_queue) then crosses 300 um
  (-385 ps in R16). The tracker's views and admission's open-frame update
  miss by about 400 ps with logic spread along the channel west of the macro
  rows.
- The beat into the second distribution stage meets (-7 ps in R16).

The fixes these call for are a copy of the bank control on the partition's
east edge, beside its eastern macros' pins, and placement of the route table
with the parser. Both are open.

Figures
-------

Slack in ps at the slow corner on global-route wires, ideal clocks. Overflow
counts tracks over the free capacity; "none" means that every gcell edge
still had free tracks.

===  ==============================================  ========  ===========  ==========================  ========
Run  Change                                          WNS       TNS (ns)     Worst endpoint              Overflow
===  ==============================================  ========  ===========  ==========================  ========
R9   RTL of dab7e53                                  -1,925    -11,406      beat into port 0 stage      27,183
R10  ring read register, stage, cfg request          -1,752    -2,067       u_port0/in_seg_queue[2]     1 edge
R11  counter copies, inclusive fences                -2,426    --           u_port0/in_data             --
R12  no fences, east strip 2 um, timing-driven       -1,044    --           bank macros' addr_in        none
R13  pre-tree latency in the SDC                     -1,073    --           bank macros' addr_in        none
R14  ideal clock transition in the SDC               -1,124    -1,106       bank macros' addr_in        5 edges
R15  slew 50 ps at the 48 macro clock pins           -554      -211         u_parser.early_seg_queue    none
R16  the same in global placement, don't-use set     -569      -515         bank macros' addr_in        none
R17  rows in the gaps, 30% of nets weighted          -421      -468         u_tracker.t_view            23,145
R18  R17 without rows in the gaps                    -989      -533         bank macros' addr_in        none
R19  R18 on partition P11 (M6 tracks)                -603      -286         bank macros' addr_in        none
R20  on partition P12 (eastern bank control)         -509      -262         u_port3/in_data             none
R21  register port pins west of the partitions       -349      -213         u_parser.early_seg_queue    --
===  ==============================================  ========  ===========  ==========================  ========

R18's clock tree reached 651 to 1,004 ps with 353 ps of skew, and its global
route stopped on the mirrored partitions' M6 pins (partition run P11 records
the track fix).

R19 took the tree with its skew bounded (-max_skew 60) and larger trunk
buffers. The register skew came to 82.5 ps, but latency still ran from 597
to 1,019 ps, and the clk_cfg divider gate sits 586 ps ahead of the registers
that drive its enable:

::

    [WARNING CTS-0927] clk_core reaches a clock gate or divider 586.3 ps before its last register.
    repair after the tree: -1718.6 -> -629.7 ps at u_clocking.u_cfg_gate.u_icg/ENA; hold +0.8 ps

Global routing after the tree then overflowed (51,899 tracks over on 44,733
gcell edges after 30 rounds, GRT-0232), mostly vertical, at x 100 to 150 um
where the beat climbs past the western macro rows to ports 0 and 3, and at
the south edge under port 3. The placement alone had shown no overflow. So
the top is not routed. The tree needs a trunk from the south-edge clock pin
to the partitions that arrives within about 240 ps (the partitions add 300 to
400 ps), and the divider gate's enable registers on the gate's own branch.

R20 is the placement on partition P12, whose eastern bank control took the
bank macros off the list of worst paths. Its tree came out later still (810
to 1,212 ps), and global routing after it stopped with 21,063 tracks over on
19,633 gcell edges with the tree's nets on the default rule (about 24,500
with the non-default rule of R19). The largest overflow was along the die's
south edge below port 3 (x 150 to 200 um), where the register port's pins
sat, then at port 3's west edge and in the west channel.

R21 moves the register port's pins west of the partitions, beside the logic
they serve, and leaves the rest as in R20. Placement repair ended at -349 ps
(u_parser.early_seg_queue), the tree reached 537 to 987 ps, and global
routing after the tree stopped again, now at 12,283 tracks over on 11,746
gcell edges (1,786 short of tracks). The south-edge overflow is gone. What is
left is vertical, at x 100 to 150 um where the beat climbs past the western
macro rows to the pins of ports 0 (y 650 to 700 um) and 2 (y 250 to 300 um):

===================  ==============  =================
Region (um)          Tracks over     Of them vertical
===================  ==============  =================
x 100-150, y 650     3,295           3,011
x 100-150, y 250     2,596           2,464
x 50-100, y 250      1,393           1,272
x 100-150, y 100     1,097           954
===================  ==============  =================

The beat's climb to the outer partitions was the plan's main physical risk.
The plan's fallbacks (ECC coding beside the macros, pins on M2) and a second
distribution stage spread along the climb are the next choices to judge at
global route after the tree.
