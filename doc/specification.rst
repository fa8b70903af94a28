=======================
Azha-TFA specification
=======================

Azha-TFA takes the fabric's 1024-bit TLP stream at 1.475 GHz and packs it into Ethernet frames for
four 400GbE MACs. The top parses each beat, routes every TLP to one of 32 destination queues (eight
in each of four ports), keeps the posted writes of each requester in order across queues and holds
the four queue banks. Each port partition packs its TLPs into rows of its bank, decides when a
frame closes, reads the frame back and sends it to its MAC on the half-rate clock. The adapter
carries two of these blocks for eight 400GbE ports.

The kit is ASAP7, timed at SS, 0.63 V, 100 C. The RTL is SystemVerilog. Ports and registers are
given in the interface specification, and chip integration in the integration notes.

The RTL is frozen at commit 30e2cea. A later change to it needs a reason from a sign-off or
timing report, a review finding or a failing test, named in its commit. Changes since the freeze:

- The gearbox's own assertions (simulation only; the netlist is unchanged) start once a clk_mac
  edge has sampled the core reset, not at the first reset edge. Sign-off's gate-level runs of the
  top on run R38 failed the report-ring assertion 1 ns into runs from a random start
  (``port_gearbox.sv:396: Assertion failed in tfa_tb.dut.u_u_port3.u_gearbox``), where the top's
  reset synchronizer gave the partition a one-cycle reset pulse that no clk_mac edge saw.
- The parser holds a beat for its successor only where the successor can decide the beat's last
  TLP: a beat whose last TLP ends by its header length inside it, or that holds the end of the TLP
  it continues, goes on at once (tfa_tb ``length_end_start`` and ``length_end_continuation``).
- Admission drives ``LANES + 1`` slots a port to the distribution stages, each port on its own
  slots, and lets a part take up to ``LANES`` starts of a port (tfa_tb ``lanes_deadline``, run at
  ``LANES = 4``). At ``LANES = 1`` the synthesized admission is unchanged.
- With ``LANES`` above 1 a part takes up to ``LANES`` starts of a port whatever their queues, and
  the tracker counts every start of a queue in a part (tfa_tb ``lanes_queue_pairs``, run at
  ``LANES = 4``). At ``LANES = 1`` the synthesized admission and tracker are unchanged.
- With ``LANES`` above 1 admission decides the starts of one queue in a part from sums made a
  cycle ahead, not one after another, so that the part's decision is no slower than before starts
  of one queue shared a part (the admission synthesized alone at ``LANES = 4``).
  At ``LANES = 1`` the synthesized admission is unchanged.

Levels and units
================

We harden one partition, ``tfa_port``, and place it four times in ``tfa_top`` as ``u_port0`` to
``u_port3``. Port 0 is the northern one. Both levels are signed off on their own.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Level
     - Unit
     - Function
   * - tfa_top
     - ingress
     - input register and a ring of six beats, each held until its last part has left, so that
       fab_ready leaves a flop
   * - tfa_top
     - parser
     - finds up to four TLP starts and one continuation in a beat, reads headers that straddle
       beats, ends each TLP and cuts the beat into parts
   * - tfa_top
     - route table
     - 32 entries on clk_cfg, four lookups a beat on clk_core
   * - tfa_top
     - order tracker
     - 32 requester slots with four runs each, queue TLP counts, head tags
   * - tfa_top
     - admission
     - queue space, frame FIFO credit, staging credit and open-frame size for every queue
   * - tfa_top
     - distribution
     - one register stage for each port, placed in that port's slice
   * - tfa_top
     - banks
     - four banks of nine ``fakeram_256x128`` behind ``tfa_sram_256x128``, no logic between
       partition and macro
   * - tfa_top
     - cfg
     - register port slave, global registers, narrow register bus to every partition
   * - tfa_top
     - clocking
     - root scan multiplexer, core branch gate, clk_cfg divider, sync pipeline, reset
       synchronizers
   * - tfa_port
     - segment select
     - takes the port's segments of a beat into the lanes
   * - tfa_port
     - packing lanes
     - ``LANES`` start lanes and one continuation lane, each rotating its segment to its queue's
       fill offset
   * - tfa_port
     - tail
     - one row being filled for each queue, write staging FIFO
   * - tfa_port
     - scheduler
     - frame state and close rules for each queue, four-entry frame FIFO for each queue, ordering
       wait, send arbiter
   * - tfa_port
     - bank control
     - one bank access a cycle, staging writes first, ECC encode, check and correction
   * - tfa_port
     - frame builder
     - read buffer, Ethernet and encapsulation headers, payload alignment
   * - tfa_port
     - gearbox
     - beat buffer of four entries on the core clock, output flops and the MAC handshake on
       clk_mac
   * - tfa_port
     - cfg
     - port registers and counters on the partition register bus
   * - tfa_port
     - clocking
     - core branch gate, clk_mac divider gate, rst_mac_n synchronizer

The wrappers hide the kit cells:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Wrapper
     - Contents
   * - tfa_sram_256x128
     - one ``fakeram_256x128`` (clk, ce, we, addr[7:0], wdata[127:0], rdata[127:0])
   * - tfa_clock_gate
     - ``ICGx1_ASAP7_75t_R`` (clk, enable, test_enable, gclk), kept through synthesis
   * - tfa_clock_mux
     - a kit 2:1 multiplexer (clk0, clk1, select, clk), kept through synthesis
   * - tfa_sync_cell
     - two flops in series (clk, d, q)
   * - tfa_reset_sync
     - reset asserted two clock edges after rst_n_async falls and released two edges after it
       rises, output active high

``LANES`` is the sizing parameter in ``tfa_pkg``, and 1 to 4 are accepted. A port can receive
``LANES`` starts and the tail of an earlier TLP in one beat, which is why the continuation lane is
separate.

We set ``LANES = 1`` after the first synthesis of the partition. The plan estimated 70,000 cells,
and the partition came out far larger at every value:

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - LANES
     - Cells
     - Registers
     - Area (um2)
   * - 3
     - 181,598
     - 33,741
     - 26,210
   * - 2
     - 175,315
     - 32,308
     - 25,095
   * - 1
     - 154,918
     - 32,174
     - 23,061

Half of the partition is the tail register file (the rows being filled, the staging rows and
the merge of every lane into every queue's row), and ``LANES`` scales only the lanes and the
merge. With ``LANES = 1`` the placed total of four partitions and the top is about 600,000 cells
against the plan's 318,000, which is the nearest ``LANES`` gives. The later rework of the write
side (one full row into staging a cycle, clock gates in place of load multiplexers) brought the
partition to the sizes under Floorplan. One lane still carries the throughput target whenever no
port gets more than one start a beat (see Throughput).

RTL modules carry the unit name with a level prefix (``tfa_parser``,
``port_lanes``). SRAMs, clock gates, clock multiplexers and synchronizers are reached only through
the wrappers in ``rtl/common``.

Data path and pipeline
======================

Parsing and routing
-------------------

A beat is taken when fab_valid and fab_ready are both high. DW ``i`` of the beat is
``fab_data[32*i +: 32]``, and fab_sop and fab_eop bit ``i`` refer to it. A TLP DW on the bus is
PCIe's DW read as a big-endian word, so byte 0 of the header (Fmt and Type) is in bits 31:24.

The parser applies these rules to each TLP:

* A TLP starts at a DW with fab_sop set. The header has ``h = 3 + fmt[0]`` DWs. A data TLP
  (``fmt[1] = 1``) carries ``p = length`` DWs of payload, with length 0 meaning 1024. The digest
  adds ``d = td`` DWs. The header length is ``L = h + p + d``.
* The TLP ends at the first of DW ``L-1``, a DW with fab_eop, and the DW before a new fab_sop.
* The TLP is malformed, dropped whole and counted in DROP_MALFORMED when ``p > 256``, when it ends
  before its last header DW, or when it ends early in the beat it starts in.
* A TLP that ends early in a later beat than its start is truncated. Its last segment carries
  ``in_seg_trunc``, its frame closes right after it and carries the TRUNC flag, and it still
  counts as one TLP for the sent counts and its run. macN_err is not asserted. TRUNCATED counts it.
* DWs after ``L-1`` up to a late fab_eop are discarded, and LONG counts the TLP.
* DWs outside any TLP are ignored.
* A header that straddles two beats waits for the next beat (a lookahead of three DWs).
* A posted write has ``fmt[1] = 1`` and ``type = 0``, or ``type[4:3] = 2'b10`` (messages).
* The Requester ID is DW1[31:16] and the route key is DW2[31:16].

The route table has 32 entries of ``{valid, key, mask, port, queue}``. Entry ``e`` matches when it
is valid and ``((route_key ^ key) & mask) == 0``. The lowest matching entry wins. A TLP that
matches nothing is dropped whole and counted in DROP_UNROUTED.

Beat parts
----------

A beat leaves the parser in one or more parts, one part a cycle. A part is a prefix, in DW order,
of the segments of the beat that have not yet gone. The continuation comes first, then the starts.
A part ends before the first segment that lacks one of these:

* a lane at its port (more than ``LANES`` starts for one port),
* queue space,
* a frame FIFO credit for a close it needs,
* a staging credit,
* a requester slot or run entry,
* a second full-row completion at the same port (staging copies one full row a cycle),
* a second posted write of the same requester,
* with ``LANES`` above 1, a fourth close at one port (the port's scheduler takes three close
  points a beat).

Every segment ahead of that one goes. Several starts of one queue can go in one part. Each is
checked against the queue's figures as the start before it leaves them, and the tracker counts
every one. Closes are not limited by the row rule. A later posted
write of a requester waits for the next part, which sees the first in the tracker's table, and it
raises no close-all. Because a part is always a prefix, a beat that holds the tail of the TLP a
later segment waits for still advances, and the tail frees what the rest needs.

A beat keeps its place in the ingress ring of six beats from the input register until its last
part has gone to the distribution registers. fab_ready is a flop (see the interface specification,
Fabric port, for when it is low).

Admission
---------

Admission keeps these figures for each of the 32 queues:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Figure
     - Meaning and update
   * - ``wr_pos``
     - linear DW position of the write pointer, 11 bits modulo 2048, advanced by the DWs actually
       sent to the port
   * - ``pending``
     - DWs still to come of an admitted TLP that has not ended, set to 0 on truncation
   * - ``rd_row``
     - oldest unreleased row, 6 bits linear, advanced by ``adm_row_*``
   * - ``open_start``
     - position where the open frame begins, as admission sees it (see below)
   * - ``fifo_used``
     - admission-charged frame FIFO entries in use, 0 to 3, lowered by ``adm_fifo_free``

A TLP of header length ``L`` is admitted when ``wr_pos + pending + L <= 32*rd_row + 1024`` in
linear compare. The open frame holds ``open_dw = wr_pos + pending - open_start`` DWs. A start
segment gets ``in_seg_close`` when ``open_dw > 0`` and either ``open_dw + L`` exceeds the port's
FRAME_LIMIT or the segment is a fenced posted write.

Every close that admission makes (size, fence, truncation, tracker and close-all) takes one
frame FIFO credit and one staging credit, and sets ``open_start`` to the position where the next
TLP begins. Admission makes a close only while ``fifo_used < 3``. The fourth entry of every frame FIFO
is kept for a deadline close. A tracker or close-all request waits as a pending bit of its queue
until a credit is free and the queue has no TLP still arriving, goes out as an ``in_close`` bit
behind the segments of that cycle's part, and is dropped when ``open_dw`` is 0.

A deadline close is made by the port, so admission learns of it late. The port reports the DW
position where the closed frame ends on ``adm_dl_dw``. Admission extends it to 11 bits as the
position at most 1023 DW behind ``wr_pos + pending`` and keeps the later of that position and
``open_start``. Positions never move back, so the later boundary is the true start of the open
frame whichever report arrives first (see Posted-write ordering for the case that fixed this).

Each port has eight staging credits. A part is charged one for the row it completes at the port
(a queue's write pointer crossing a row end, at most one a port) and one for every close it makes.
``adm_stage_free`` returns them. The port's staging has two more places for deadline closes.

An ``in_close`` for a queue whose TLP is still arriving takes effect when that TLP ends, because
frames hold whole TLPs. Admission sets ``open_start`` to that TLP's end for it.

Admission works on two beats at once. The target beat is checked in one cycle, and its part goes
in the next while the beat behind it is checked:

* The target's queue figures are read a cycle ahead. In the check they are overlaid with the
  results of the part in the go stage, taken as if that part goes whole.
* The sums on the target's own fields (each start's DW count, the continuation's fill step, and
  FRAME_LIMIT less each start's length) are also made a cycle ahead, so FRAME_LIMIT is sampled
  one cycle before the check.
* Each segment's fit is registered on its own. In the go stage the part is formed from these bits,
  up to the first segment that does not fit.
* A deadline report passes two registers in the top before it reaches the queue figures. The
  pass of the part in the go stage is registered from both registers a cycle ahead. A part that
  does not go whole, or whose queues a deadline report reaches in that cycle or the one before, is
  checked again in the next cycle and the beat behind it waits.

Beats to one queue in consecutive cycles therefore go at one a cycle. A part that is held costs
two cycles, one to decide it again and one to send it.

Top pipeline
------------

Cycles are core cycles, counted from the one in which the fabric drives a beat on the fab pins.
The input register holds the beat in cycle 1, and the partition's in_* pins carry it in cycle 6.

.. list-table::
   :header-rows: 1
   :widths: 24 48 14 14

   * - Stage
     - Work
     - Plan (cycles)
     - RTL (cycles)
   * - ingress
     - input register, ring entry for the beat
     - 1
     - 1
   * - parser, route, tracker and admission
     - TLP starts and ends, header fields, lookahead of three DWs into the next beat, four lookups
       a beat, slot and run update, space and credit checks, the part
     - 4
     - 3
   * - distribution
     - the ring's read register and a register for the part's fields near the central band, then
       one register stage in each port's slice, driving the partition's in_* pins
     - 1
     - 2
   * - fab pins to in_* pins
     -
     - 6
     - 6
   * - head path
     - tracker table write to the partition's ord_head pin flop (head register, distribution
       register, pin flop)
     - 3
     - 3

A part that is held, or a header that waits for its lookahead beat, adds its waiting cycles to
the middle row.

The distribution takes two stages where the plan has one, and the middle row takes one cycle less
than the plan, so the whole path keeps its six cycles. The pins of
the outer partitions lie about 300 um from the ring, and the 1024-bit read of the ring and that
wire did not fit one core cycle (run R9, -1.9 ns into the distribution registers of ports 0 and 3).

Every part must see the slot, run, count and open-frame updates of the part before it, whether
the tracker and admission read and write their tables in one cycle or forward the previous part's
results. A held part repeats its checks in the next cycle.

Partition pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Work
   * - distribution
     - the whole beat and one descriptor for each segment slot reach the partition's pin flops
   * - segment select
     - the port's slots go to the continuation lane and the start lanes
   * - packing lanes
     - each lane masks its segment and rotates it by DW to its queue's fill offset. Lanes to one
       queue in one beat are ordered by slot and placed by a prefix sum. The fill offset of every
       queue, advanced by all lanes, updates in one core cycle and never moves back
   * - tail
     - one 32-DW row for every queue. A row that fills goes to staging. A close writes the partial
       row too, and the row is written again, whole, when it fills
   * - staging
     - eight charged places and two for deadline closes. A cycle enters the partial rows of the
       closes of a beat and at most one filled row, which is copied from a store of eight filled
       rows. The RTL asserts that it never overflows
   * - scheduler
     - open frame state, close rules, frame FIFO of four entries for each queue, send arbiter
   * - bank control
     - one access a cycle, a staging write whenever staging holds a row, else a read for the
       frame being built. ECC is added on write and checked and corrected on read
   * - frame builder
     - 24-byte header, then the payload with DW ``j`` at frame byte ``24 + 4j``
   * - gearbox
     - beat buffer of four entries written on the core clock, output flops on clk_mac, at most one
       beat per clk_mac cycle with a ready latency of one cycle

Counted from the cycle in which a beat is in the partition's pin flops (cycle 0), segment select
and the lanes work in cycles 1 and 2, the tail merges in cycle 2 and decides its staging entries
in cycle 3, staging entries are written in cycle 4 and the scheduler updates its frames and
pushes closed frames in cycle 4. A frame closed by that beat can be offered to the builder in
cycle 6. ``stage_free_now`` and ``adm_fifo_free`` are registered, so a credit for a close that
found an empty frame is registered in cycle 5 and is on the partition's output pins in cycle 6.

A frame FIFO entry holds ``{start_pos[9:0], dw_count[9:0], tlps[8:0], trunc, fence, tag[8:0],
deadline}``. The builder reads a frame's rows only after they are in the bank. Bank control serves
staging first. It registers a popped row ahead of the ECC encoder and grants a read only in a
cycle in which staging is empty and no popped row is on its way to the bank pins. A frame is
offered to the builder no earlier than the cycle in which its last partial row shows in staging.

The write side (segment select, lanes, tail, scheduler) meets the read side (bank control,
builder, gearbox) at these signals, all on the partition's core clock:

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Signal
     - From, to
     - Meaning
   * - stage_valid, stage_addr[7:0], stage_data[1023:0]
     - tail, bank control
     - staging holds a row, its ``{queue, row}`` address and its data without ECC
   * - stage_charged
     - tail, bank control
     - the place was charged by admission and is returned when popped
   * - stage_pop
     - bank control, tail
     - the head row is written this cycle
   * - stage_free_now[3:0]
     - tail, tfa_port
     - charged places returned at once (a close with no row to write), added to the pops to form
       adm_stage_free
   * - frame_valid, frame_queue, frame_start, frame_dw, frame_tlps, frame_trunc, frame_charged
     - scheduler, builder
     - the arbiter's pick and its descriptor (frame_start is the DW position in the queue's
       1024-DW ring)
   * - frame_pop
     - builder, scheduler
     - the builder took the frame and its FIFO entry frees
   * - sent_valid, sent_queue, sent_tlps
     - builder and gearbox, tfa_port
     - eof driven or frame dropped by a MAC reset, driving ord_sent
   * - row_release_valid, row_release_queue
     - builder, tfa_port
     - a row was read for the last time, driving adm_row
   * - deadline[15:0]
     - cfg, scheduler
     - DEADLINE, on a timed path from clk_cfg to clk_core

The send arbiter goes round robin over the queues whose FIFO head may be sent. A head may be sent
when it is not fenced, or when ``ord_head`` of its slot equals its run tag. The compare is
registered, so a fenced head waits at least one cycle after it becomes the head. A frame counts as
sent when its eof beat is driven (mac_valid high). The port then reports its TLP count on
``ord_sent_*``. The FIFO entry's credit returns on ``adm_fifo_free`` when the builder takes the
frame, if admission charged it.

Frame closing
-------------

Frames hold whole TLPs. A queue's open frame closes for the first of these reasons:

* the next TLP would take it past FRAME_LIMIT (16 to 512 DW, so at most 2 KB of payload),
* the next TLP is a fenced posted write,
* the tracker asks for it when a requester opens a run on another queue,
* every open frame closes when a posted write finds no free slot or run entry (close-all),
* the TLP ends truncated, which closes the frame right after it,
* the frame's age reaches DEADLINE.

The deadline counter of a queue runs from the first DW of its open frame. When it reaches DEADLINE
and the queue's last segment ended its TLP, the frame closes into the reserved FIFO entry and the
reserved staging place, and the port reports it on ``adm_dl_*``. The port makes a deadline close
only while it holds no other deadline-closed frame of that queue. DEADLINE is at least 64 cycles,
which is longer than the loop that reports a deadline close to admission.

A close that reaches the port after the deadline has already taken the frame finds the open frame
empty. The port then makes no entry, and returns the charged FIFO credit on ``adm_fifo_free`` and
the charged staging place on ``adm_stage_free`` at once, without waiting for a frame.

Posted-write ordering
=====================

A posted write must never be sent before an earlier posted write of the same requester. Within one
queue the queue keeps the order, so only a change of queue matters. The top tracks it with these
rules:

* 32 slots are matched on the 16-bit Requester ID. Each slot holds a FIFO of up to four runs and a
  4-bit run counter. A run is ``{queue[4:0], end_count[11:0]}``, where the queue is global
  (``{port, queue}``) and ``end_count`` is the queue's admitted TLP count after the run's last
  write.
* Every queue keeps ``admitted_count`` (TLPs admitted, all kinds) and ``sent_count`` (the sum of
  ``ord_sent_tlps``), both modulo 4096.
* A posted write from a requester with no slot takes a free slot and opens its first run,
  unfenced. With none free, the write is held and close-all is raised.
* A write to the queue of the slot's newest run extends that run's ``end_count`` and is not fenced.
* A write to another queue opens a new run. It is fenced with tag ``{slot, run}``, and the tracker
  asks the previous newest run's queue to close its open frame. With the run FIFO full, the write
  is held and close-all is raised.
* The head run is removed when ``sent_count`` of its queue has reached its ``end_count`` (modular
  compare, window 2048). A slot is freed when its last run is removed. The run counter is not
  reset when a slot is freed.
* Four scanners visit eight slots each, one slot a cycle. In the first cycle of a visit the head
  run's end and queue are read, in the second the sent count of that queue, in the third the two
  are compared, and in the fourth the run retires. The reads are a cycle apart to keep the slot
  select and the count select out of one cycle.
* A retire is cancelled when a part extends the slot's only run in any of the first three cycles
  of the visit, and the run is compared again on the next visit against its new end. In the
  fourth cycle a slot that a waiting beat has matched is not freed, so an extension there keeps
  it. A slot whose head retires in the cycle that a part opens a run in it stays in use.
* ``ord_head`` of a slot is the tag of its oldest run, or the next tag when the slot is empty. It
  reaches every partition through the same number of stages.
* A fenced write always starts its frame (admission closes before it), and a frame whose first TLP
  is fenced may be sent only when ``ord_head`` of its slot equals its tag.

A part takes at most one posted write of each requester, so a later write of the same requester
goes in the next part and finds the first in the table. The writes of one part are handled in DW
order, and a write's ``end_count`` includes the earlier TLPs of the same part to that queue. A part
sees free slots and free run entries in the registered table, so a slot freed in a cycle can be
taken from the next cycle.

Model checking
--------------

We checked the protocol in Murphi before the tracker RTL, with two models in ``murphi/``.
``make model`` runs them with ``murphi/run.sh``, outside CI.

The message model has requesters, the tracker's slots and runs, admission with frame FIFO credit
(three usable entries and one kept for deadline closes), tracker closes and close-all sent
through admission, the ports with their open frames, FIFOs, deadline closes and sends, the head
broadcast, and one link each way between the top and every port. A message that a state does not
expect is an error. The cycle model has the tracker pipeline with its tables, several writes in a
beat, beat parts held for a slot or run, sent counts, the four stages of the retire scan, the
retire merge and the head-tag pipeline, cycle by cycle. It visits a slot again as soon as its last
visit has left the scan, which is more often than the RTL's eight cycles. Both check one slot per
requester, that every TLP is sent exactly once, that no posted write is sent before an earlier one
of its requester, no deadlock (no state without a transition) and liveness (from every state all
writes can still be sent). Cover properties show that FIFO credit runs out, that fenced frames
wait, that empty closes return credit and that close-all and full run tables occur.

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - Run
     - Size
     - States
     - Time (4 threads)
   * - message, one slot
     - 2 requesters with 3 writes, 1 slot, 2 runs, 2 queues on 2 ports
     - 2,567,173
     - 57 s
   * - message, two slots
     - 2 requesters with 2 writes, 2 slots, 2 runs, 2 queues on 2 ports
     - 166,716
     - 3 s
   * - cycle
     - 2 requesters with 3 writes, 1 slot, 2 runs, 2 queues, 2 starts a beat, head path 3 cycles
     - 137,897
     - 23 s

One slot for two requesters is the smallest table that fills, and two runs the smallest run FIFO
that fills while a fence is waiting. ``run.sh`` also runs six bad inputs and fails unless each of
them finds its error.

Findings and decisions
----------------------

The models found four faults in the rules as first written. Each is now a rule above, and each
counterexample is a testbench case in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Case
     - Counterexample
     - Decision
   * - close after a deadline close (``ordering_close_after_deadline``)
     - Admission sends a close for a queue while the port's deadline closes the same frame. The
       close arrives at an empty open frame and its FIFO credit is never returned.
     - The port returns the charged FIFO credit and staging place at once. Admission drops a
       pending tracker close when its open frame is empty.
   * - deadline report crossing an admission close (``ordering_deadline_report_race``)
     - Admission subtracted the length of a deadline-closed frame after its own close had cleared
       the count. With equal lengths the count read 0 while the port held a TLP, so a later fenced
       write joined that frame and lost its fence.
     - The deadline report carries the position where the frame ends, and admission keeps the
       later boundary.
   * - run extended as it retires (``ordering_retire_extend``)
     - A requester's only run retired in the cycle a beat extended it, the slot was freed with two
       writes unsent, and a later write to another queue went out unfenced.
     - A retire is cancelled when the part extends the retiring run in that cycle, and checked
       again later against the new end. A slot that takes a new run in the cycle its head retires
       stays in use.
   * - run tag too narrow (``ordering_tag_alias``)
     - With a 1-bit tag and two runs, a fenced frame of run 2 matched the old head 0 that the port
       still saw, and went out before run 1.
     - The tag width rule below.

The fifth bad input lowers the allowed head lag to 0 and fails, which shows that a partition does
see a head one run old (``ordering_head_lag`` measures it on the testbench). The sixth drops the
cancel in the second cycle of the retire scan. A write then extends the only run after its end
was read, the run retires against the old end, and the slot is freed with the write unsent.

Tag width
---------

A partition compares a waiting frame's tag with a head that is ``HEAD_DELAY`` cycles old. The cycle
model shows that at most one run of a slot retires while the partitions still see the old head,
because every later retire needs a fenced frame that can only go once the new head has arrived.
Waiting fenced frames carry tags from ``head + 1`` to ``head + RUNS - 1``, so the compare spans
``RUNS - 1 + lag`` values beyond the head seen. The tag must count more values than that:

.. math::

   2^{RUN\_W} > RUNS - 1 + lag = 4 - 1 + 1 = 4

Three bits would do, and ``RUN_W = 4`` leaves room for a lag of up to 12 runs. The bound holds while
the head path (tracker table write to the scheduler's compare) is no longer than the fastest loop
of a write through a port. With a 6-cycle head path and 1-cycle segment and sent paths, the model
reaches a lag of 2 through slot reuse. We therefore fix the head path at 3 core cycles (head
register, distribution register, partition pin flop). Slower retiring is safe, because it only
delays the head.

What the models leave out
-------------------------

* TLPs are whole messages of one size, so segments, rows, staging credit and queue space are not
  modelled. Staging credit is checked by the RTL assertion and the staging testbench runs.
* Size closes are a free choice of admission, and deadline closes can happen in any cycle with an
  open frame, which covers every FRAME_LIMIT and DEADLINE.
* The message model keeps one head view for all ports and run tags that do not wrap, because the
  ports see the head through equal delays. Wrapping is the cycle model's.
* The cycle model has the segment and sent paths at one cycle, shorter than the RTL's, so it finds
  the head lag on the pessimistic side. It leaves credit to the message model and lets the port
  close before a fenced write directly. A second run with the segment path at two cycles, so that
  segments reach the port later than the head, also passes (126,029 states), which covers the
  distribution's second register stage.
* Non-posted TLPs, MAC reset drops and truncated TLPs only add TLPs to a queue and end runs as
  sent, and are left out.
* Sizes are two requesters, one or two slots, two runs and two queues. Two slots with three writes
  for each requester ran past five minutes (37 million states, unfinished), so the two-slot run
  has two writes for each requester and the one-slot run carries the full-table cases.

Memories
========

Each port has one bank of nine ``fakeram_256x128`` macros (16.72 x 84.0 um, 1404.5 um2, pins on
one long edge on M4, obstructions on M1 to M4, no write mask). Words 0 to 7 of a row are in macros
0 to 7 and their ECC bits in macro 8, so a row is 1152 bits. A bank holds 256 rows, eight queues of
32 rows (4 KB) each, and the row address is ``{queue[2:0], row[4:0]}``. All nine macros get one
address, chip enable and write enable, driven from flops at the partition's pins, and read data
returns to flops at the partition's pins. The control is registered twice, at the west edge for
macros 0 to 3 and at the east edge for macros 4 to 8, because the eastern macros lie across the
partition from the western pins and the only way round is a gap of 6.5 um between partitions
(run R18: 200 um of wire with no room for buffers, -989 ps).

ECC is SEC-DED (72,64) on each of the sixteen 64-bit words. Word ``w``'s eight check bits are
``bank_wdata[1024 + 8w +: 8]``. The ECC macro has no write mask, so rows are written whole. A
single error is corrected and counted, a double error is counted and its frame is sent with
mac_err. ECC_INJECT flips data bit 0, or bits 0 and 1, of the next row written, after the check
bits are made.

A read counts and flags only the words that carry frame data up to the frame's last DW. In the
frame's last row the words after the one that holds its last DW are left out, because a partial row
may hold DWs that were never written. Words before a mid-row start still count, so the flip of
word 0 by ECC_INJECT is seen whenever the flipped row is read. The builder makes the header
itself, so it does not read the row before a frame that starts in DW 0 to 5 of its row.

The macro has one typical Liberty view, so sign-off derates it by 10% (read clock to output 218 ps,
240 ps derated, hold 50 ps, 55 ps derated, at every corner). Each macro draws 5 mW for IR drop. The
simulation model is our own, because the kit's model ORs writes. It writes plainly and its read
data is registered, holding its value in a write cycle.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 16 28

   * - Clock
     - Source
     - Period (ps)
     - Setup uncertainty (ps)
     - Domain
   * - clk_core
     - port clk_core, chip PLL, 1.475 GHz
     - 677.966
     - 20.34
     - parser, tracker, banks, packing, scheduler, builder
   * - clk_mac
     - divide-by-2 gate in each partition
     - 1355.932
     - 40.68
     - gearbox output side, MAC handshake
   * - clk_cfg
     - divide-by-4 gate in the top
     - 2711.864
     - 81.36
     - register port, every configuration register
   * - scan_clk
     - port scan_clk, 200 MHz
     - 5000
     - 150
     - every flop, shift mode only

Hold uncertainty is 8 ps for every clock. clk_core, clk_mac and clk_cfg are timed both ways as
synchronous clocks, and no synchronizer sits between them. scan_clk is asynchronous to them.

Each divider is a clock gate on the core network. The core branch passes through the same gate
cell with its enable tied on, in the top and in every partition, so both trees see the same cell
delay. The divider counters have no reset, and only the sync pulse sets their phase:

* The top registers sync_pulse at its input (core edge 0 samples the pulse), then in a second
  stage for the partitions' sync inputs, which register it again at their pins on edge 2. The
  top's own divider takes it through two stages of its own, also on edge 2.
* In each partition the registered sync clears the clk_mac phase flop on edge 3, and the clk_mac
  gate is held shut while the registered sync is high. clk_mac then rises on core edges 4, 6,
  8 and so on. An edge of the old phase can come on edge 1 or 2 but never on edge 3, so no clk_mac
  cycle is shorter than two core cycles.
* In the top the registered sync clears the two-bit clk_cfg counter on edge 3, and the gate opens
  when the counter reads 0, except in the two cycles after the pulse reaches the divider. clk_cfg
  then rises on core edges 8, 12, 16 and so on, a multiple of 4 from edge 0 and on a clk_mac edge.
  An edge of the old phase can come on edge 1 or 2, and skipping edge 4 keeps every clk_cfg cycle
  at least four core cycles long.
* A core reset clears neither counter, so clk_mac and clk_cfg keep running through it in the phase
  of the last sync pulse.

Until the first sync pulse the phase flops and counters hold unknown values, so clk_mac and clk_cfg
are not defined. At power-up all three resets must be asserted and a sync pulse must be applied
before either clock is relied on, and the configuration and MAC resets are counted in edges of
their own clock after that pulse. macN_phase and cfg_phase are given in the interface
specification, Clocks.

The clk_mac gate output leaves the partition on ``mac_clk_out``, and the partition's clk_mac tree
is driven from ``mac_clk_in``. The top joins the two pins beside the partition and defines
``clk_mac0`` to ``clk_mac3`` on the ``mac_clk_out`` pins. The partition's timing view thus carries
arcs against clocks on its own ports only.

Wide storage is clock gated. Each register group that loads together sits behind its own
``tfa_clock_gate`` in place of a load multiplexer, with scan_mode as test enable. The partition
has 427 gates:

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Storage
     - Gates
     - Gated group
   * - tail rows
     - 256
     - one DW of one queue's row
   * - filled-row store of the staging
     - 8
     - one row
   * - frame FIFO entries
     - 32
     - one entry
   * - gearbox beat buffer
     - 128
     - one DW of one entry
   * - mac_data output flops
     - 1
     - the whole beat, on clk_mac
   * - core branch and clk_mac divider
     - 2
     -

The clock tree and scan must take them. A gated flop is one cell deeper than the flops on the
plain tree, and with scan_mode high every gate is open, so gated flops shift like the others.

There are two modes. In ``func`` scan_mode is 0. In ``shift`` scan_mode and scan_en are 1, the
root multiplexer drives scan_clk onto the core network, every clock gate is forced on by its test
enable and the divider counters hold.

ASAP7 scan flops have no asynchronous reset, so every register that needs a reset has a
synchronous one. rst_core_n and rst_cfg_n are synchronized once in the top (two stages) and reach
the top's logic and the partitions through one matched stage as core_reset and cfg_reset. Each
partition registers both at its pins. Each rst_macN_n is synchronized to clk_mac in its partition.
What each reset does alone, its minimum length and the first cycle at which each port takes a
transfer are given in the interface specification, section Resets.

Floorplan
=========

Utilization is the placed instance area over the core area. In a partition that is standard cells
only. In the top it counts standard cells, the 36 macros and the four partitions as instances. The
outline follows from the cell areas.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Figure
     - Estimate
     - Measured
   * - partition cells
     - 70,000
     - 108,166, of them 33,313 registers (synthesis)
   * - partition cell area, scan flops counted (um2)
     - 14,000 (0.20 um2 a cell)
     - 25,267 placed (run P4)
   * - partition area inside the outline (um2)
     - 21,900 (64% utilization)
     - 34,243 (run P5)
   * - partition outline (um)
     - 153 wide, 143 high
     - 191.3 wide, 179.0 high (run P5)
   * - top cells
     - 38,000
     - 112,829 (synthesis)
   * - macros, 36 x 1404.5 (um2)
     - 50,560
     - 50,560
   * - die (um)
     - 384 wide, 614 high
     - 517 wide, 825 high in the floorplan trials, to be confirmed by the final run

Run P5 took the partition to its final layout with WNS -7.4 ps at the slow corner, hold +2.9 ps
and no router DRC violations. The partition and die figures may still move with the final run.
The larger partition widens the slices and the die, and the plan's figures below are kept where
no measured one replaces them.

The die is cut into four port slices, each as high as a partition (153 um in the plan), port 0 at
the north, matching the MAC pins. In each slice the bank is split around the partition, four macros
on the west and five on the east, upright, in pairs with their pins facing a common 10.8 um channel.
A row of macros takes 84 um of its slice, and the rest (69 um in the plan) is a routing band. Slices
1 and 3 are mirrored north to south (the partition placed MX), so that the bands of slices 1 and 2
meet in a central band for the parser, tracker and admission, beside the fabric pins at the middle
of the west edge. The ring's read register and each port's first distribution stage are in the
central band, and the placer puts each port's second stage on the way to its partition's pins.
Global placement is kept west of the partitions by soft blockages over the eastern bands and the
gaps between partitions, which are removed before repair. Channels between partitions and macros
are under 12 um.

Across the die the widths add up as one partition (191.3 um in run P5), 150.5 um of macros (nine
of 16.72 um) and the channels and edge strips (80 um in the plan).

Pins and tracks
---------------

The partition's pins are on its west and east edges, on the horizontal layers M4 and M6 (48 nm
and 64 nm pitch). Both levels move the kit's M6 grid onto the phase of M4 (12 nm from the origin),
because the top mirrors two of the partitions and a flipped pin stays on track only where the two
grids share a phase. With the kit's grid the mirrored partitions' M6 pins missed the top's tracks by
8 nm and could not be reached.

.. list-table::
   :header-rows: 1
   :widths: 14 60 12 14

   * - Edge
     - Signals
     - Pins
     - Of the tracks
   * - west
     - beat (1024), descriptors and in_close (63), ord_head (128), ord_sent (13), adm (38), cfg
       (75), clocks, resets and scan (39), port_id (2), four macros' bank data (1024) and
       control (10)
     - 2,416
     - 37%
   * - east
     - five macros' bank data (1280) and a copy of the control (10), MAC (1037), mac_clk_out,
       mac_clk_in, rst_mac_n (3)
     - 2,330
     - 36%

The 179.0 um edge of run P5 has 3,729 M4 and 2,797 M6 tracks, 6,526 in all. Pins are ordered to
match the macro pins and the bus bit order.

A band of 69 um carries about 2,300 wires across the slice (the beat to the partition and the
outer macros' bank wires). It has 1,916 M2, 1,437 M4 and 1,078 M6 tracks, 4,431 in all, so it is
52% full. Over a macro only M6 runs across (M5 and M7 are vertical and M1 to M4 are blocked), so no
bus crosses a macro row. Bank wires drop from the band into the pair channels. A 10.8 um channel
holds 300 M3, 225 M5 and 168 M7 vertical tracks and serves two macros of 267 pins each, which
puts it at 77%, the tightest figure of the floorplan.

The first floorplan must show a global route without overflow at the partition edges, in the
bands and in the channels before the flow goes further. If it overflows, ECC coding moves into the
top beside the macros first (256 fewer wires a bank), then pins go to M2.

Routing layers are M1 to M6 in the partitions and M1 to M7 in the top. The top's grid continues on
M7 to M9 with wider M8 and M9 straps over the bank groups and joins each partition's M6 straps.
The top is fed at bump points on M9 at a 40 um pitch.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, because the fabric and the MACs are
built to the same clock latency as this block. Minimum delays are 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 14 22

   * - Ports
     - Clock
     - Period (ps)
     - Outside (ps)
     - Left inside after uncertainty (ps)
   * - fab_* inputs (west)
     - clk_core
     - 678
     - 305
     - 353
   * - fab_ready output (west)
     - clk_core
     - 678
     - 340
     - 318
   * - sync_pulse input (south)
     - clk_core
     - 678
     - 340
     - 318
   * - macN_* outputs (east)
     - clk_mac
     - 1356
     - 610
     - 705
   * - macN_ready input (east)
     - clk_mac
     - 1356
     - 745
     - 570
   * - cfg_* both ways (south)
     - clk_cfg
     - 2712
     - 1356
     - 1274

Every budget leaves 300 ps or more for the flop, buffers and wire inside.

Clock tree
----------

Insertion from the clk_core port is at most 645 ps to core flops and 765 ps to divided-clock flops.
We build both to the same figure, because the gearbox launches on core edges and captures on
half-rate edges and holds only by that balance.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Segment
     - Plan (ps)
     - Routed
   * - clk_core pin to the root multiplexer
     - 35
     - to be measured
   * - top H-tree from the die centre to the partition clock pins
     - 250
     - to be measured
   * - partition gate (enable tied on, or the divider)
     - 40
     - 324 to 356 with the tree below, partition pin to registers (run P4), to be confirmed by
       the final run
   * - partition tree to the flops, through a storage clock gate where there is one
     - 295
     - included above
   * - insertion, core and divided flops
     - 620
     - to be measured
   * - margin to 645 ps (core) and 765 ps (divided)
     - 25 and 145
     - to be measured

Skew is at most 60 ps inside a partition and 120 ps across the hierarchy, within a domain and
between the two ends of every path between clocks. The 427 storage clock gates of each partition
sit inside the partition tree, so the tree is built to the same insertion for gated and plain
flops. The mac_data gate sits near the root of the clk_mac tree, which is why its enable comes
from clk_mac flops alone. In run P4 the mac and cfg trees needed balance buffers at their roots,
after which the mean register arrivals of the three trees agree within 3 ps at the slow corner
and 37 ps at the fast corner. The gates also raised the hold buffers from 3,497 (run P2) to 14,785
(run P4).

The top clocks each bank about 80 ps ahead of its partition's pin flops at the slow corner, which
shrinks to about 40 ps at the fast corner. The partition's SDC gives the bank outputs a minimum
output delay for the rest of the 55 ps macro hold, so hold is repaired inside the partition and its
timing view carries it. Write data leaves the partition's flops and reaches the macro within one
core cycle, and read data (240 ps derated) returns in one.

The tree builder does not clock the banks. It would balance them against the top's registers,
the latest sinks of clk_core, and on run R34 it clocked the western macros about 250 ps after
the partitions' flops. The macros' clock pins leave the clock net while the tree is built, and
each bank is then clocked from its own partition's clk_core path: for the macros on each side of
the partition, a trunk buffer among them fed from the nearest net of that path on their side,
a repeater every 100 um of feed, a leaf buffer at each macro's clock pin, and delay buffers after
the trunk until the macros' mean arrival stands 80 ps ahead of the partition's flops (the clock
pin's arrival plus the clock tree path of the partition's timing view). On run R38 the macros
are clocked 816 to 930 ps after the clk_core port at the slow corner, with at most 39.8 ps of
slew, and every bank read and write meets setup and hold in the router's extraction.

IR drop
-------

The limit is 3% of 0.63 V per rail (18.9 mV), and the drops of the two levels add. We give 2.4%
(15.1 mV) to the top and 0.6% (3.8 mV) to each partition. A bank draws 45 mW in 12,640 um2 of
macros, about 3.6 W/mm2, which sets the bump pitch and the strap widths above the banks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Limit
     - Sign-off
     - Sum
   * - tfa_top
     - 2.4%
     - to be measured
     - to be measured
   * - tfa_port
     - 0.6%
     - 0.70% static estimate with default activity (run P4), to be confirmed by the final run
     -

SLVT cells stay under 28% of the cells at each level.

Deadline to MAC
---------------

An expired deadline's first beat must reach the MAC within 16 core cycles when nothing else uses
the bank or the MAC. Cycle 0 is the core cycle in which the deadline compare is true, and a step
in cycle ``n`` is held by registers loaded at core edge ``n``. The count ends at the core edge on
which macN_valid rises, with macN_ready high in the cycle before.

.. list-table::
   :header-rows: 1
   :widths: 6 58 18 18

   * - Step
     - Work
     - Plan (cycle)
     - RTL (cycle)
   * - 1
     - deadline compare true (next age against DEADLINE)
     - 0
     - 0
   * - 2
     - close decided (``deadline_close`` register), adm_dl_* formed, partial row marked
     - 
     - 1
   * - 3
     - frame FIFO entry and staging entry written, arbiter picks the frame
     - 1 and 2
     - 2
   * - 4
     - frame offered to the builder, partial row at the staging head and popped
     - 
     - 3
   * - 5
     - builder loads the frame, popped row registered ahead of the ECC encoder
     - 
     - 4
   * - 6
     - staging write at the bank pin flops, first read granted
     - 3
     - 5
   * - 7
     - macro written, first read address at the bank pin flops
     - 4
     - 6
   * - 8
     - macro read data valid
     - 5
     - 7
   * - 9
     - read data in the partition's pin flops
     - 6
     - 8
   * - 10
     - ECC corrected row registered, rotated and written into the beat buffer
     - 7
     - 9
   * - 11
     - beat complete in the beat buffer
     - 10
     - 10
   * - 12
     - macN_valid rises at the next clk_mac edge (one or two core cycles)
     - 12 to 13
     - 11 or 12

The table holds for a frame whose first beat comes from one row read. That is a frame starting in
DW 0 to 6 of its row (for DW 0 to 5 the builder fills the header slot of the row before without a
read) or a frame that ends in its first row. A frame starting past DW 6 that crosses into the next
row needs the second row for its first beat, one read later, and macN_valid rises on core edge 12
or 13. Both are within the bound. The plan's separate gearbox holding register is the beat buffer
entry itself, which the clk_mac output flops read directly.

At the ports, the MAC takes the first beat of a frame closed by its deadline DEADLINE + 22 to
DEADLINE + 25 core cycles after the edge that takes the beat of the frame's first TLP, when no part
waits and nothing else uses the bank or the MAC.

The partition testbench measures at most 14 core cycles from the TLP's arrival at the partition to
macN_valid (``port_tb +test=deadline``), and the top testbench measures 12 cycles from the expiry
to the first beat (``tfa_tb +test=deadline``, run on the work tree before the ready latency was
added, to be confirmed by the final run). Both benches assert the bound of 16 cycles.

Throughput
==========

One ingress beat a core cycle is 1,510 Gb/s (1,024 bits at 1.475 GHz). With the ports evenly
loaded a port takes a quarter, 377.6 Gb/s of TLP bytes. A 400GbE MAC carries our 24-byte header,
4 bytes of FCS and 20 bytes of preamble and gap with every frame, so its payload rate is
``400 x F / (F + 48)`` Gb/s for a frame payload of ``F`` bytes. That is 390.8 Gb/s at a full
2,048 bytes and 389 Gb/s at an average frame of 1.7 KB, which leaves about 3% over the port's
share. A frame of one 1 KB TLP (1,036 bytes) still carries 382 Gb/s. The gearbox moves up to 755
Gb/s (1,024 bits at 737.5 MHz), so the MAC's line rate is the limit.

The rate holds when no port gets more TLP starts in a beat than it has lanes. With ``LANES = 1`` a
port takes one start a beat, and a beat with two starts for one port leaves in two parts and takes
three cycles. While a port gets at most two starts in a beat, this cuts the total by about a third
for small TLPs. A part also completes at most one full row a port, so a beat that completes two
rows of one port (two queues crossing row ends) takes three cycles.

A port writes a quarter of a beat a cycle, 8 DW, which is 0.25 rows a cycle. Each frame adds one
partial row write at its close and one extra row read where it straddles rows, so a bank averages
0.53 accesses a cycle with 2 KB frames and 0.56 with frames of one 1 KB TLP, against one access
available.

.. list-table::
   :header-rows: 1
   :widths: 44 22 14 20

   * - Figure
     - Plan
     - Testbench
     - Run
   * - ingress beats a cycle, ports evenly loaded, MACs at line rate
     - 1.0
     - 0.9475
     - ``tfa_tb +test=workload``
   * - beats a cycle, each port's traffic on one queue
     - 1.0
     - 0.947
     - ``tfa_tb +test=review_a``
   * - beats a cycle, requester alternating 8 DW writes between two queues
     - one TLP a frame, one frame per ordering loop
     - 0.042
     - ``tfa_tb +test=ordering``
   * - beats a cycle, one requester writing 1 KB round robin to the four ports
     - 4 KB per ordering loop
     - 0.148
     - ``tfa_tb +test=ordering``
   * - beats a cycle, 256 requesters, one destination each
     - below one beat a cycle (see below)
     - 0.232
     - ``tfa_tb +test=review_b``
   * - core cycles from deadline expiry to the first MAC beat
     - 13 or 14
     - 13
     - ``tfa_tb +test=deadline``

The figures come from the top testbench on the RTL with the two-stage admission check and the
four-stage retire scan. The workload rate misses the goal of one beat a cycle by about 5%, and the
share of the one-lane and one-row limits above in that loss has not been measured yet.

Ordering limits
---------------

Any framing that keeps TLPs whole in per-queue frames pays for ordering when a requester's posted
writes change queue. A requester whose small posted writes alternate between two queues opens a
run with every write. Each write is fenced, closes the frame before it and waits for the previous
run to be sent, so it travels as one TLP a frame and one frame per ordering loop. The loop runs
from the eof of one frame through ``ord_sent``, the sent count, the retire, the head path, the
arbiter, the bank read and the builder to the eof of the next. The testbench measures 28 core
cycles. The retire scan visits a slot every eight cycles, so the loop varies with its phase. A
requester alternating 8 DW writes (44 bytes) thus gets about 44 bytes per 28 cycles, near
19 Gb/s. Parts leave in beat order, so every TLP behind a waiting write waits too, and with such a
write in every beat the whole ingress runs at the loop rate (0.042 beats a cycle in the table
above).

The 32 slots limit how many requesters can have posted writes in flight at once. A slot is held
from a requester's first write until its last frame is sent, which at one beat a cycle with 2 KB
frames is about 100 to 130 core cycles. Beyond 32 such requesters the parser holds the write that
finds no slot and closes every open frame, so frames shrink and a slot is freed about 30 cycles
after its write is admitted (admission to the sent report of a one-TLP frame). With 256 requesters
each writing to its own destination the tracker then admits about 32 writes in 30 cycles, roughly
one posted write a cycle in frames of one TLP, well below the three or four starts a beat that
small writes bring. The architecture keeps 32 slots, so this is a stated limit
of the design, and the testbench run measures it.

Errors
======

Errors never move a pointer back.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Fault
     - Action
     - Seen at
   * - malformed TLP
     - dropped whole before its first beat leaves the parser
     - DROP_MALFORMED
   * - unrouted TLP
     - dropped whole
     - DROP_UNROUTED
   * - truncated TLP
     - ends at fab_eop, its frame closes after it with the TRUNC flag, other TLPs of the frame go
       out normally, macN_err is not asserted
     - TRUNCATED, TRUNC_FRAMES
   * - long TLP
     - DWs after its header length discarded
     - LONG
   * - single ECC error
     - corrected
     - ECC_CORRECTED (per 64-bit word)
   * - double ECC error
     - frame sent with mac_err on its eof beat
     - ECC_UNCORRECTABLE (per 64-bit word), ERR_FRAMES
   * - MAC reset during a frame
     - frame dropped and counted as sent, a single closing beat with mac_err if its sof had been
       driven
     - MAC_RESET_DROPS

A truncated TLP does not assert macN_err, because the MAC would drop the whole frame and with it
the other requesters' writes. The receiver finds the cut TLP from the TRUNC flag, which marks the
frame's last TLP.
