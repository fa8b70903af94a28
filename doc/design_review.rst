========================
Azha-TFA design review
========================

The plan was reviewed before design work by working concrete cases through it. Rows 1 to 12 are
the findings on the first plan, and rows 13 to 17 those of a second review after the ordering and
staging changes. A finding stays open until the run that covers it passes. The faults that the
ordering models found are listed in the specification, section Posted-write ordering.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - After a queue wraps, a close writes a whole row over the start of the oldest unsent frame,
       which goes out corrupt with fresh ECC.
     - High
     - Space returns to admission one row at a time as the builder reads it, so the write pointer
       never enters a row that holds unsent data.
     - ``tfa_tb +test=review_a`` (one queue kept full under MAC back-pressure, frames checked word
       by word)
   * - 2
     - With a port's traffic on one queue, a 2 KB frame in flight and the data behind it overflow
       4 KB, and the parser stalls to 84% of the target.
     - High
     - Row-by-row space return as in 1, which brings the peak to about 2.5 KB.
     - ``tfa_tb +test=review_a`` (each port's traffic on one queue, rate printed)
   * - 3
     - A beat completing four rows needs four staging places, and the hold signal reaches the
       parser four beats too late.
     - High
     - Eight-row staging with writes served first and a read buffer before the gearbox. The hold
       signal is removed.
     - ``tfa_tb +test=review_a`` (eight rows at 31 DW completed in two beats),
       ``port_tb +test=staging``, staging assertion in the RTL
   * - 4
     - Five fenced writes to one queue each close a frame, and the fifth needs a fifth FIFO entry
       that nothing holds back.
     - High
     - Admission counts frame FIFO credit and holds a TLP whose close has none. One entry is kept
       for a deadline close, and DEADLINE is at least 64 cycles.
     - Murphi message model, ``tfa_tb +test=ordering`` (six fenced requesters, a long deadline),
       ``port_tb +test=credit``
   * - 5
     - A requester writing 1 KB round robin to four ports fills its run FIFO and stalls the block
       until a deadline, 4 KB per deadline.
     - High
     - A new run asks the previous run's queue to close, and a full table closes every open frame.
       The specification states the rate of a requester that alternates queues.
     - Murphi cycle model (liveness), ``tfa_tb +test=ordering`` (round robin and alternating
       requester, figures printed)
   * - 6
     - clk_mac is made inside the partition, so its timing view has no clk_mac arcs and the MAC
       budgets go unchecked at the top.
     - High
     - The gate output leaves on mac_clk_out, the tree starts at mac_clk_in, and the top defines
       clk_macN on mac_clk_out.
     - Top sign-off constraint checks in func mode on the partition's views, flat timing. The
       early top run passes sdc and constrained on the partition's views (the placement of R40 to
       R42: sdc 21 of 21, constrained 19 of 19), and flat timing on the routed top (R42) reads every
       partition's SPEF and finds no unconstrained endpoint in the top. The MAC budgets are
       written as specified and count from the mean arrival at the partition's clk_mac registers
       (a virtual clock at mac_clk_in plus the partition's own tree, from the clock latency file
       beside its view). The early run on R48's placement passes sdc 21 of 21; flat timing on R48
       meets the MAC outputs by 92.8 ps and macN_ready by 58.8 ps at the worst partition, and
       sign-off on R48 by 47.8 ps at the outputs and 125.4 ps at macN_ready
   * - 7
     - A TLP whose fab_eop comes 109 DW before its header length cannot be dropped once its first
       rows have left, and keeping its length leaks queue space.
     - High
     - A TLP ends at its fab_eop or its header length, whichever comes first. It is dropped only
       while its first beat is in the parser, and no pointer moves back.
     - ``tfa_tb +test=errors`` (short, long and unrouted TLPs, counters, queue space returned)
   * - 8
     - Matching core flops to the divided clock puts core insertion over 645 ps, and a bypass
       multiplexer in shift mode leaves divided flops ahead of core flops.
     - High
     - Each divider is a clock gate, the core branch passes the same cell with its enable on, and
       scan forces the gates on. Both trees are planned at about 620 ps.
     - Clock arrival script on the routed databases in both modes, ``tfa_tb +test=phase`` on RTL
       and netlist. The partition passes (P16: 404.3 ps to core flops, 392.0 ps to divided flops,
       clk_core spread 50.6 ps) and the divider-edge simulations pass on both levels' RTL and
       routed netlists (P16, R42, R44, R46). The top's tree reaches its registers up to 1,150.3 ps
       and the partitions' up to 1,033.6 ps (R48, flat timing; R44 966.3 ps), and the top's clock
       arrival check (``make arrival-top``) fails on R48: clk_cfg reaches the partitions' registers
       about 118 ps after their clk_core registers (paths between the two up to 138.8 ps against
       60 ps) and the top's clk_core registers spread 442.2 ps with the divider registers, so the
       finding stays open. Every partition
       clock pin lies about 790 um of wire from the root, which bounds any tree at about 800 ps (see
       the record of top runs R43 and R44)
   * - 9
     - The MAC bus and the outer bank wires need 160 to 190% of the M6 tracks over the innermost
       east macro.
     - High
     - No bus crosses a macro row. A routing band of 69 um runs beside each macro row, and bank
       wires drop into the pair channels.
     - First floorplan global route without overflow at the partition edges, in the bands and in
       the channels
   * - 10
     - The parser, tracker and route table need 120 to 130% of the two middle west bands.
     - Medium
     - Utilization counts instances over the core, which gives a die of about 384 x 614 um, and
       slices 1 and 3 are mirrored to form one central band.
     - First placement (utilization, density map, timing of the parser region)
   * - 11
     - The macro's 55 ps hold fails at the fast corner on about 280 pins a bank.
     - Medium
     - The bank clock leads the partition's pin flops by about 80 ps at SS, and the partition's
       SDC sets a minimum output delay for the rest, so hold is repaired inside the partition.
     - Sign-off hold at the fast corner at the top, flat timing. The tree builder clocked the
       banks with the top's registers (up to 250 ps after the partitions' flops on R34), so the
       flow now clocks each bank from its partition's clock path, 80 ps ahead of the
       partition's flops (``flow/tfa_top/bank_clocks.tcl``). On the routed top R38 every path into
       and out of the bank macros meets setup and hold in sign-off (worst setup +23.1 ps at SS,
       worst hold +4.4 ps at FF, both into macro pins). On R42 and R44 sign-off reads +9.4 ps of hold into
       a bank macro at FF, and flat timing 10.1 to 28.0 ps (R42 and R44). On R45 bank 1's western
       macros came late once routed and missed hold by 14.9 ps at FF; the routed ECO now buffers
       every macro input under 5 ps of hold, and on R46 flat timing reads 3.2 to 16.5 ps
   * - 12
     - The banks draw twice the density of the kit's reference, and the top reads about 2.7%
       against a 2.0% share.
     - Medium
     - 2.4% in the top and 0.6% in each partition, bumps at a 40 um pitch and wider M8 and M9
       straps over the banks.
     - Sign-off IR drop at both levels and their sum in the README. The partition passes
       sign-off ir (0.24% on VDD and 0.25% on VSS on P16). The top passes on R38 with 1.77% on
       VDD and on VSS, at bank macros, after the rows between bank rows kept their outer rails
       where the grid reaches them and the macros' M6 straps came to every 20 um (R34: 4.08% and
       2.84%), and on R42 and R44 with 1.77% on VDD and 1.76% on VSS, so the two levels sum to about 2.0%
       against 3%
   * - 13
     - A held beat holds the tail of the TLP that its waiting start needs to end, so the block
       hangs.
     - High
     - Beats advance in parts, each a prefix of the remaining segments.
     - ``tfa_tb +test=review_a`` (held beat holding the tail it waits for)
   * - 14
     - Partial rows written at closes overflow the eight-row staging.
     - High
     - Admission charges staging credit for completed rows and closes, and two places are kept
       for deadline closes.
     - ``tfa_tb +test=review_b`` (fifteen fenced requesters closing partial rows at one port),
       ``port_tb +test=staging``, staging assertion in the RTL
   * - 15
     - Tracker closes bypass the frame FIFO credit and overflow a FIFO.
     - High
     - Tracker closes and close-all go through admission as charged closes.
     - Murphi message model, ``tfa_tb +test=review_b`` (tracker closes while MAC 0 is stalled)
   * - 16
     - With 256 requesters, 32 slots cannot sustain one beat a cycle.
     - Medium
     - Open. The architecture fixes 32 slots. The specification states the rate limit, and the testbench
       measures it.
     - ``tfa_tb +test=review_b`` (256 requesters, one destination each, rate printed)
   * - 17
     - A truncated TLP asserts macN_err, and the MAC drops the other requesters' writes in the
       same frame.
     - High
     - The truncated TLP closes its frame, the header flags its last TLP as truncated, and
       macN_err is not asserted.
     - ``tfa_tb +test=errors`` (TRUNC flag, TRUNC_FRAMES, no macN_err)

Status
------

The partition testbench passes all 11 of its runs and the top testbench all 11 of its runs, and the
Murphi models pass. The covering runs of rows 1 to 5, 7 and 13 to 17 are testbench and model runs,
and they pass. Row 16 remains a stated limit of the design, measured at 0.247 ingress beats a cycle
with 256 requesters.

Row 8: the phase run passes on the RTL, the partition's routed netlist passes the divider-edge
simulation, and the partition's clock arrival report (run P9) gives 412.4 ps of insertion to core
flops and 391.8 ps to divided flops, with the clk_core registers spread by 60.1 ps against 60 ps.
The top's divider-edge simulation passes on its routed netlist (R26). Row 9: the partition routes
with no overflow at its edges, and the top routes with no violation once the rows at the outer beat
corners are cut (R24 to R26), and again with rows in the gaps between stacked bank rows (R33,
R34). Row 10: the top places at 61.4% with its logic in the central band and meets the trial
netlist's bound at placement (-9.4 ps, R34), and misses setup by 166 ps after the tree and routing
(R34, the router's extraction). Rows 6 and 11 have their flat timing on the routed
top; row 12 has the top's sign-off ir on R34 in the sign-off record and fails.
