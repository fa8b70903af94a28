==========================
Azha-TFA integration notes
==========================

Azha-TFA is delivered as one hard block, ``tfa_top``, which holds four placed copies of the hard
partition ``tfa_port`` and 36 SRAM macros. The adapter places two blocks for its eight 400GbE
ports. The fabric connects on the west edge, the four MACs on the east edge (port 0 at the north),
and the register port, clocks, resets and scan on the south edge. Ports and registers are given in
the interface specification, and the design in the specification.

Clocks
======

clk_core comes from the chip PLL at 1.475 GHz and enters at the south edge. The block makes its
other two functional clocks itself:

* clk_macN, 737.5 MHz, one for each port, by a divide-by-2 clock gate in partition N,
* clk_cfg, 368.75 MHz, by a divide-by-4 clock gate in the top.

Both are synchronous to clk_core and timed with it both ways. sync_pulse, a one-cycle pulse on
clk_core with a 340 ps budget, sets the phase of both dividers. Counted from the core edge that
samples it, clk_macN rises on core edges 4, 6, 8 and so on, and clk_cfg on core edges 8, 12, 16 and
so on. The chip must send it so that the MACs' own half-rate clocks are in phase with clk_macN.
macN_phase and cfg_phase toggle on every rising edge of their clock and let the chip check that
phase.

The divider counters have no reset. Until the first sync pulse the divided clocks are not
defined, and a core reset leaves them running in the phase of the last pulse. At power-up the chip
must assert all three resets and send a sync pulse, and hold the configuration and MAC resets for
their minimum length after the pulse.

scan_clk (200 MHz) is used in shift mode only. In that mode the root multiplexer in the top drives
scan_clk onto the core network and every clock gate, the dividers and the storage gates alike, is
forced on by its test enable.

The mac_clk_out and mac_clk_in loop
-----------------------------------

A partition's timing view can only carry arcs against clocks on its own ports, so the clk_mac gate
output leaves the partition on ``mac_clk_out`` and the partition's clk_mac tree starts at
``mac_clk_in``. The top joins the two pins with a short clock net beside each partition, without a
tree of its own, and defines ``clk_mac0`` to ``clk_mac3`` as divide-by-2 clocks of clk_core on the
``mac_clk_out`` pins. The loop is inside the block, so the chip sees only the clk_core pin. Any
change to the net between the two pins changes the clk_mac insertion and must be timed again at
the top.

Clock latency for the fabric and MAC owners
-------------------------------------------

The fabric and the MACs are built to the same clock latency as this block, and the port budgets
count from the mean clock arrival at the block's registers. The table gives, for each group of
ports, the lowest and highest arrival at the registers next to those ports and the mean that the
group's budgets count from, in ps from the clk_core pin, midway of early and late arrival, with
the SDC's drivers on the ports. The MAC registers lie inside the partitions, behind mac_clk_in and
the partition's own tree. The insertion limits are 645 ps to core flops and 765 ps to
divided-clock flops, and the skew within a group must stay within 120 ps across the hierarchy.
``make top`` writes the table from the routed database (``build/tfa_top/abstract/clock_latency.rst``,
by ``flow/tfa_top/latency_table.py``), and the one below is that file of run R53.

.. list-table:: Clock arrival at the port registers, run R53
   :header-rows: 1
   :widths: 30 12 15 15 14 14

   * - Ports
     - Clock
     - Slow, lowest to highest (ps)
     - Fast, lowest to highest (ps)
     - Mean, slow (ps)
     - Mean, fast (ps)
   * - fab_valid, fab_data, fab_sop, fab_eop, fab_ready
     - clk_core
     - 789.1 to 843.4
     - 499.9 to 529.6
     - 811.3
     - 513.5
   * - sync_pulse
     - clk_core
     - 809.2 to 809.2
     - 518.8 to 518.8
     - 811.3
     - 513.5
   * - mac0_*
     - clk_mac0
     - 843.7 to 855.2
     - 533.2 to 547.8
     - 846.5
     - 536.1
   * - mac1_*
     - clk_mac1
     - 839.3 to 850.8
     - 530.1 to 544.7
     - 842.1
     - 533.0
   * - mac2_*
     - clk_mac2
     - 839.8 to 851.3
     - 530.7 to 545.3
     - 842.6
     - 533.6
   * - mac3_*
     - clk_mac3
     - 843.3 to 854.8
     - 532.8 to 547.4
     - 846.1
     - 535.7
   * - cfg_*
     - clk_cfg
     - 772.3 to 859.2
     - 489.2 to 544.4
     - 778.6
     - 494.3

The clk_core and clk_cfg means are those of the top's own registers, as sign-off reads the
partitions by their timing views. The partitions' clk_core registers are clocked 36 to 41 ps
after the top's (means of 847.7 to 852.2 ps against 811.3 ps at SS, R53, flat timing), and their
clk_cfg registers at 882.2 to 883.6 ps.

Resets
======

rst_core_n, rst_cfg_n and rst_mac0_n to rst_mac3_n are asynchronous, active low, and synchronized
inside the block. Their minimum low times are 8 clk_core cycles, 4 clk_cfg cycles and 4 clk_mac
cycles, while the clocks run. After power-up they may be asserted and released in any order and
each alone.

* The MACs should be reset with the core. A core reset cuts a frame in flight without an eof beat,
  which a MAC out of reset would join to the next frame.
* A MAC reset alone drops the frame in flight of that port. If the MAC has seen its sof, the port
  ends it with a closing beat that carries macN_err. Frames behind it go out after the reset.
* The MAC port has a ready latency of one clk_mac cycle. Every cycle with macN_valid high is a
  transfer, including the one in which rst_macN_n falls, so the MAC must take that beat before it
  enters its own reset.
* A configuration reset alone returns the route table and every port register to its reset value.
  Traffic then goes by the reset values (no route valid, so every TLP is counted as unrouted) until
  software programs them again.

Scan
====

Each partition has 16 scan chains and the top 8 of its own, 72 in all, balanced in length. Chains
are stitched by location after a first placement. No chain ends on a synchronizer's first stage. A
chain that passes from one clock tree to another has a lockup latch there. In shift mode
(scan_mode 1, scan_en 1) every flop shifts on scan_clk and the divider counters hold. The flops
behind the storage clock gates (427 gates in each partition) shift through their gates, which
scan_mode holds open.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - scan_in, scan_out bits
     - Chains
     - Length
   * - 7:0
     - the top's chains 0 to 7
     - to be filled from the stitched netlist
   * - 23:8
     - partition 0 (``u_port0``), chains 0 to 15
     - to be filled from the stitched netlist
   * - 39:24
     - partition 1 (``u_port1``), chains 0 to 15
     - to be filled from the stitched netlist
   * - 55:40
     - partition 2 (``u_port2``), chains 0 to 15
     - to be filled from the stitched netlist
   * - 71:56
     - partition 3 (``u_port3``), chains 0 to 15
     - to be filled from the stitched netlist

Bit ``8 + 16N + k`` of scan_in and scan_out is chain ``k`` of partition N, passed straight through
the top. The scan shift simulation shifts a pattern through every chain in the netlist.

Partition abstract
==================

The top is built on a timing and physical view of ``tfa_port``.

* The LEF gives the outline (198.4 x 185.8 um, run P17), the pins on the west and east edges on M4
  and M6, and obstructions on M1 to M6. Partitions 0 and 2 are placed mirrored north to south (MX),
  because the partition's bank pins run opposite to the plan's order.
* The Liberty views, one at the slow and one at the fast corner, carry arcs against clk_core,
  clk_cfg and mac_clk_in, and mac_clk_out as a clock output timed from clk_core. Each clock starts
  at its own port with no source latency, because the top's timing holds the path to each port.
* The bank outputs carry the minimum output delay that repairs the SRAM hold inside the partition,
  so the view holds the hold margin that the top relies on.
* One view serves both modes, because every clock enters through a port.

Hand-off
========

One clean build from the repository makes every view.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - Level
     - Contents
   * - GDS
     - tfa_top
     - the merged layout, partitions and macros included
   * - LEF
     - tfa_top, tfa_port
     - abstracts with pins and obstructions
   * - Liberty
     - tfa_top, tfa_port
     - timing views at the slow and fast corners
   * - netlist
     - tfa_top, tfa_port
     - the routed Verilog netlists, scan stitched
   * - SPEF
     - tfa_top, tfa_port
     - extracted parasitics of the routed databases
   * - SDC
     - tfa_top, tfa_port
     - constraints for the func and shift modes
   * - databases
     - tfa_top, tfa_port
     - the routed databases
   * - clock latency
     - tfa_top
     - the table under Clock latency, filled from the routed database

The SRAM views are the kit's and are not part of the hand-off. The macro's Liberty has one typical
view, so every figure that rests on it is an estimate with a 10% derate.

Power
=====

The top's grid runs on M7 to M9, with wider M8 and M9 straps over the bank groups, and joins each
partition's M6 straps. It is fed at bump points on M9 at a 40 um pitch. The static IR-drop limit of
3% per rail is split as 2.4% in the top and 0.6% in each partition, and the chip's grid must hold
its own drop outside the block's share.
