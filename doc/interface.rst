=====================
Azha-TFA interface
=====================

Azha-TFA has three interfaces that carry traffic and one for configuration. TLPs come in on the
fabric port (west edge, clk_core), frames go out on four MAC ports (east edge, clk_mac of each
port), and registers are read and written on the register port (south edge, clk_cfg). This note
gives everything seen at those ports and registers, and at the ports of the ``tfa_port``
partition. The design behind it is in the specification.

Byte order is little endian within every bus. Byte ``k`` is ``data[8k +: 8]`` and DW ``k`` is
``data[32k +: 32]``.

Top ports
=========

N is 0 to 3, north to south. Budgets count from the mean clock arrival at the registers, and
minimum delays are 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 14 45

   * - Port
     - Dir
     - Width
     - Clock, budget
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.475 GHz, south edge
   * - scan_clk
     - in
     - 1
     -
     - shift clock, 200 MHz, south edge
   * - sync_pulse
     - in
     - 1
     - clk_core, 340 ps
     - sets the phase of the dividers (see Clocks)
   * - rst_core_n, rst_cfg_n
     - in
     - 1
     - asynchronous
     - resets of the core and configuration logic, synchronized in the top
   * - rst_macN_n
     - in
     - 1
     - asynchronous
     - reset of port N's MAC logic, synchronized in the partition, east edge
   * - fab_valid
     - in
     - 1
     - clk_core, 305 ps
     - a beat is offered
   * - fab_data
     - in
     - 1024
     - clk_core, 305 ps
     - the beat, DW ``i`` is ``fab_data[32*i +: 32]``
   * - fab_sop, fab_eop
     - in
     - 32
     - clk_core, 305 ps
     - bit ``i`` marks DW ``i`` as the first or last DW of a TLP
   * - fab_ready
     - out
     - 1
     - clk_core, 340 ps
     - the beat is taken when fab_valid and fab_ready are both high
   * - macN_valid
     - out
     - 1
     - clk_macN, 610 ps
     - a frame beat is transferred in this cycle
   * - macN_data
     - out
     - 1024
     - clk_macN, 610 ps
     - frame bytes, byte ``k`` of the beat is ``macN_data[8k +: 8]``
   * - macN_sof, macN_eof
     - out
     - 1
     - clk_macN, 610 ps
     - first and last beat of a frame
   * - macN_empty
     - out
     - 7
     - clk_macN, 610 ps
     - unused bytes at the top of the eof beat, 0 to 127
   * - macN_err
     - out
     - 1
     - clk_macN, 610 ps
     - with macN_eof, the MAC must drop the frame
   * - macN_phase
     - out
     - 1
     - clk_macN, 610 ps
     - toggles on every rising clk_macN edge, 0 after reset
   * - macN_ready
     - in
     - 1
     - clk_macN, 745 ps
     - the MAC can take a beat in the next cycle (ready latency of one cycle)
   * - cfg_req, cfg_write
     - in
     - 1
     - clk_cfg, 1356 ps
     - transfer request, 1 for a write
   * - cfg_addr
     - in
     - 16
     - clk_cfg, 1356 ps
     - word address
   * - cfg_wdata
     - in
     - 32
     - clk_cfg, 1356 ps
     - write data
   * - cfg_ack
     - out
     - 1
     - clk_cfg, 1356 ps
     - one-cycle pulse ending the transfer
   * - cfg_rdata
     - out
     - 32
     - clk_cfg, 1356 ps
     - read data, valid with cfg_ack, 0 for writes
   * - cfg_phase
     - out
     - 1
     - clk_cfg, 1356 ps
     - toggles on every rising clk_cfg edge, 0 after reset
   * - scan_mode, scan_en
     - in
     - 1
     - scan_clk
     - shift mode select and shift enable
   * - scan_in, scan_out
     - in, out
     - 72
     - scan_clk
     - bits 7:0 the top's chains, bits ``8 + 16N +: 16`` partition N's chains

clk_mac and clk_cfg are not pins. They are the divided clocks of the block, and macN_phase and
cfg_phase carry their phase at the boundary (see Clocks).

Fabric port
===========

A beat holds up to four TLP starts, each at a DW with fab_sop set, and the tail of at most one TLP
that started in an earlier beat. fab_eop marks last DWs. The parser ends a TLP at the first of its
header length, its fab_eop and the DW before the next fab_sop. A beat is held in the ingress from
its input register until its last part has gone to the ports. fab_ready is low when a beat taken in
the next cycle would find six beats held, and while the core logic is in reset. Whole TLPs are
dropped only for the faults listed under Counters.

MAC ports
=========

A frame is a 24-byte header followed by the payload, sent in 128-byte beats. Frame byte ``128n +
k`` is byte ``k`` of beat ``n``. The frame holds ``24 + 4 x dw_count`` bytes, and macN_empty on the
eof beat gives the unused bytes above the last one. The MAC adds preamble and FCS. Payload DW ``j``
is frame bytes ``24 + 4j`` to ``27 + 4j``, copied unchanged from the fabric bus, so frame byte
``24 + 4j + b`` is bits ``[8b +: 8]`` of the DW as it was on fab_data.

The MAC port has a ready latency of one clk_macN cycle. macN_ready is registered at the partition's
pin, and macN_valid is the AND of three clk_mac flops (the beat held, the macN_ready pin flop and
the synchronized MAC reset inverted), so it settles right after the rising edge like the other
outputs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Meaning
   * - transfer
     - every cycle with macN_valid high carries one beat, and the MAC must take it
   * - ready latency
     - macN_valid can be high in cycle ``k`` only if macN_ready was high in cycle ``k-1``
   * - stall
     - to stop the beats from cycle ``k`` on, the MAC lowers macN_ready in cycle ``k-1``
   * - full rate
     - with macN_ready high in every cycle a beat can go in every cycle
   * - sent
     - a frame counts as sent (ord_sent, FRAMES_SENT) in the cycle its eof beat is driven
   * - MAC reset
     - macN_valid is low in every cycle in which the port's synchronized MAC reset is high

Beats of one frame may have gaps with macN_valid low.

Encapsulation header
--------------------

Multi-byte fields are big endian (network order).

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Bytes
     - Field
     - Value
   * - 0 to 5
     - destination MAC
     - byte 0 is MAC_DA_HI[15:8], byte 1 MAC_DA_HI[7:0], bytes 2 to 5 MAC_DA_LO[31:24] to [7:0]
   * - 6 to 11
     - source MAC
     - the same from MAC_SA_HI and MAC_SA_LO
   * - 12 to 13
     - EtherType
     - ETHERTYPE[15:8], ETHERTYPE[7:0]
   * - 14
     - version and flags
     - bits 7:4 version 1, bit 0 TRUNC (the frame's last TLP was truncated), bits 3:1 zero
   * - 15
     - queue
     - bits 4:3 port (the partition's port_id input), bits 2:0 queue, bits 7:5 zero
   * - 16 to 17
     - frame sequence number
     - per queue, 0 for the first frame after a core reset, one more for each frame, modulo 65536
   * - 18 to 19
     - TLP count
     - TLPs in the frame
   * - 20 to 21
     - payload DW count
     - payload DWs in the frame
   * - 22 to 23
     - reserved
     - zero

A frame dropped by a MAC reset still uses its sequence number, so the receiver sees a gap.

MAC reset
---------

rst_macN_n reaches port N's clk_mac logic through a two-stage synchronizer. While the synchronized
reset is high, macN_valid is low. The frame in flight, the one whose beat waits in the port's
output flops or whose sof the MAC has taken without its eof, is dropped, counted as sent and
counted in MAC_RESET_DROPS. A MAC reset drops at most that one frame. A frame whose eof beat was
driven before the synchronized reset rose is sent, even if rst_macN_n had already fallen. The beat
driven in the cycle in which rst_macN_n falls is a transfer, and the MAC must take it before it
enters its own reset.

If the sof beat of the dropped frame had been driven, the first beat after the reset ends is a
single closing beat with macN_eof 1, macN_err 1, macN_empty 127, data byte 0 equal to 0 and
macN_sof 0. It obeys the same ready latency. A frame whose first beat waited in the output flops
(macN_ready low) is dropped without a closing beat, because the MAC never saw its sof.
Frames behind it then go out normally.

A core reset cuts a frame in flight without an eof beat. It also cancels a closing beat that a MAC
reset owes. The partition keeps driving beats until the core reset reaches its clk_mac logic (see
Resets), then macN_valid stays low. The MAC should be reset with the core.

Register port
=============

The host raises cfg_req with cfg_write, cfg_addr and cfg_wdata stable and holds them until
cfg_ack. cfg_ack is high for one clk_cfg cycle, with cfg_rdata valid for a read. cfg_req must be
low for at least one cycle between transfers. An unmapped address is acknowledged, reads as 0 and
ignores writes. One in 0x1000 to 0x13FF is acknowledged after 4 edges, as a port register, and any
other after 1. A write to a read-only register is ignored. No transfer is taken while the
configuration logic is in reset.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - clk_cfg edges
   * - from the edge that samples cfg_req high to the edge that raises cfg_ack, global register
     - 1
   * - the same, port register
     - 4

The top's slave registers cfg_req and the other request pins at the pins and decodes them on the
next edge. A global access is answered on that edge. A port access is passed on the partition
register bus on that edge, registered at the partition's pins on the next, acknowledged by the
partition on the one after, and the top raises cfg_ack on the fourth edge after sampling.

Register map
============

cfg_addr is a word address. Every counter is 32 bits and wraps.

Global registers, 0x0000 to 0x00FF:

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - RO
     - 0x54464131
     -
   * - 0x0001
     - STATUS
     - RO
     - 0
     - bit 0 the tracker has no free slot, bit 1 close-all is active
   * - 0x0002 to 0x0005
     - FRAME_LIMIT_P0 to P3
     - RW
     - 512
     - frame payload limit in DW, writes clamp to 16 to 512, a longer TLP goes alone in its frame
   * - 0x0010
     - DROP_UNROUTED
     - RO
     - 0
     - counter
   * - 0x0011
     - DROP_MALFORMED
     - RO
     - 0
     - counter
   * - 0x0012
     - TRUNCATED
     - RO
     - 0
     - counter
   * - 0x0013
     - LONG
     - RO
     - 0
     - counter
   * - 0x0014
     - TLPS_IN
     - RO
     - 0
     - counter
   * - 0x0020 + e
     - ROUTE_KEY_e, e 0 to 31
     - RW
     - 0
     - bits 31:16 mask, bits 15:0 key
   * - 0x0040 + e
     - ROUTE_DEST_e
     - RW
     - 0
     - bit 8 valid, bits 4:3 port, bits 2:0 queue

Port N registers at 0x1000 + 0x100 x N + offset:

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - DEADLINE
     - RW
     - 1024
     - flush deadline in core cycles, bits 15:0, bits 31:16 of a write are ignored, and a value
       below 64 is written as 64
   * - 0x01
     - MAC_DA_LO
     - RW
     - 0
     - destination MAC bytes 2 to 5, byte 5 in bits 7:0
   * - 0x02
     - MAC_DA_HI
     - RW
     - 0
     - destination MAC bytes 0 and 1 in bits 15:0
   * - 0x03
     - MAC_SA_LO
     - RW
     - 0
     - source MAC bytes 2 to 5
   * - 0x04
     - MAC_SA_HI
     - RW
     - 0
     - source MAC bytes 0 and 1
   * - 0x05
     - ETHERTYPE
     - RW
     - 0x88B5
     - bits 15:0
   * - 0x06
     - ECC_INJECT
     - RW
     - 0
     - bit 0 flips data bit 0, bit 1 flips data bits 0 and 1, of the next row written to the
       bank, then clears. With both bits set, data bits 0 and 1 flip. Reads return the armed value
   * - 0x10
     - FRAMES_SENT
     - RO
     - 0
     - counter
   * - 0x11
     - TLPS_SENT
     - RO
     - 0
     - counter
   * - 0x12
     - ECC_CORRECTED
     - RO
     - 0
     - counter
   * - 0x13
     - ECC_UNCORRECTABLE
     - RO
     - 0
     - counter
   * - 0x14
     - ERR_FRAMES
     - RO
     - 0
     - counter
   * - 0x15
     - TRUNC_FRAMES
     - RO
     - 0
     - counter
   * - 0x16
     - MAC_RESET_DROPS
     - RO
     - 0
     - counter

Unused bits read as 0. FRAME_LIMIT takes effect from the next frame opened, the header fields from
the next frame built and DEADLINE from the next compare (see Races for the cycles in between).

Counters
--------

The counters are in the core domain. A core reset clears them and a configuration reset keeps
them. The top's global counters and STATUS are copied into the configuration domain on every
clk_cfg edge, so a read returns their value at the clk_cfg edge before the one that decodes it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Counter
     - Counts one for
   * - DROP_UNROUTED
     - every TLP that matches no valid route entry, dropped whole
   * - DROP_MALFORMED
     - every TLP dropped whole as malformed (payload over 256 DW, an end before its last header
       DW, or an early end in its start beat)
   * - TRUNCATED
     - every TLP that ends before its header length in a later beat than its start
   * - LONG
     - every TLP whose fab_eop comes after its header length
   * - TLPS_IN
     - every TLP admitted to a queue (posted or not, truncated ones included)
   * - FRAMES_SENT
     - every frame of the port whose eof beat is driven
   * - TLPS_SENT
     - every TLP in those frames
   * - ECC_CORRECTED
     - every 64-bit word read with a single-bit error, corrected
   * - ECC_UNCORRECTABLE
     - every 64-bit word read with a double-bit error
   * - ERR_FRAMES
     - every frame sent with macN_err on its eof beat (closing beats after a MAC reset excluded)
   * - TRUNC_FRAMES
     - every frame sent with the TRUNC flag
   * - MAC_RESET_DROPS
     - every frame dropped by a MAC reset

A TLP dropped as malformed or unrouted is counted in that counter alone, not in TRUNCATED or
LONG.

Only words that carry frame data up to the frame's last DW are counted and flag a frame. Words of
the frame's last row after the word that holds its last DW are left out. Words before a mid-row
start still count, so an ECC_INJECT flip of word 0 is seen whenever the flipped row is read.

When the traffic has drained, ``TLPS_IN`` equals the sum over the ports of ``TLPS_SENT`` plus the
TLPs of the frames counted in ``MAC_RESET_DROPS``.

Partition ports
===============

``tfa_port`` has ``LANES`` start lanes and ``S = LANES + 1`` segment slots, so with ``LANES = 1``
two slots. Every input is registered at its pin inside the partition, except the clocks, rst_mac_n
and the scan ports. Every output leaves a flop, except mac_clk_out, the scan outputs and
mac_valid, which is an AND of three clk_mac flops.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - core clock from the top's tree
   * - clk_cfg
     - in
     - 1
     -
     - divided clock from the top
   * - mac_clk_out
     - out
     - 1
     -
     - output of the clk_mac gate (divide-by-2 on clk_core)
   * - mac_clk_in
     - in
     - 1
     -
     - root of the clk_mac tree, joined to mac_clk_out in the top
   * - sync
     - in
     - 1
     - clk_core
     - registered sync pulse
   * - core_reset
     - in
     - 1
     - clk_core
     - synchronous, active high, synchronized in the top, acts from its pin flop
   * - cfg_reset
     - in
     - 1
     - clk_cfg
     - synchronous, active high, synchronized in the top, acts from its pin flop. The raw pin
       also blocks a register access at the first reset edge
   * - rst_mac_n
     - in
     - 1
     - asynchronous
     - synchronized to clk_mac inside, not registered at the pin
   * - port_id
     - in
     - 2
     - clk_core
     - the port's number, tied to N by the top, registered at the pin, for bits 4:3 of header
       byte 15
   * - scan_mode, scan_en
     - in
     - 1
     -
     -
   * - scan_in, scan_out
     - in, out
     - 16
     -
     - the partition's 16 chains
   * - in_valid
     - in
     - 1
     - clk_core
     - some segment or close this cycle
   * - in_data
     - in
     - 1024
     - clk_core
     - the whole beat
   * - in_seg_*
     - in
     - per slot
     - clk_core
     - segment descriptors (below)
   * - in_close
     - in
     - 8
     - clk_core
     - close queue ``q``'s open frame after this cycle's segments
   * - ord_head
     - in
     - 128
     - clk_core
     - run tag of the head of slot ``k`` in ``ord_head[4k +: 4]``
   * - ord_sent_valid
     - out
     - 1
     - clk_core
     - a frame was sent (eof driven) or dropped by a MAC reset
   * - ord_sent_queue, ord_sent_tlps
     - out
     - 3, 9
     - clk_core
     - its queue and TLP count
   * - adm_row_valid, adm_row_queue
     - out
     - 1, 3
     - clk_core
     - a row was read for the last time and its space returns
   * - adm_stage_free
     - out
     - 4
     - clk_core
     - charged staging places freed this cycle
   * - adm_fifo_free
     - out
     - 16
     - clk_core
     - charged frame FIFO entries of queue ``q`` freed this cycle, in bits ``[2q+1:2q]``, when
       the builder takes the frame or at once for a close that found an empty frame
   * - adm_dl_valid, adm_dl_queue
     - out
     - 1, 3
     - clk_core
     - a deadline close happened on that queue
   * - adm_dl_dw
     - out
     - 10
     - clk_core
     - DW position in the queue's 1024-DW ring where the deadline-closed frame ends
   * - bank_ce, bank_we
     - out
     - 1
     - clk_core
     - to macros 0 to 3 of the bank, on the west edge
   * - bank_addr
     - out
     - 8
     - clk_core
     - ``{queue[2:0], row[4:0]}``, to macros 0 to 3
   * - bank_east_ce, bank_east_we, bank_east_addr
     - out
     - 1, 1, 8
     - clk_core
     - the same values from flops of their own on the east edge, to macros 4 to 8
   * - bank_wdata
     - out
     - 1152
     - clk_core
     - macro ``m`` gets ``bank_wdata[128m +: 128]``, macro 8 holds the ECC bits
   * - bank_rdata
     - in
     - 1152
     - clk_core
     - from the macros
   * - cfg_req, cfg_write, cfg_addr, cfg_wdata
     - in
     - 1, 1, 8, 32
     - clk_cfg
     - partition register bus, ``cfg_addr`` is the offset in the port window
   * - cfg_ack, cfg_rdata
     - out
     - 1, 32
     - clk_cfg
     - one-cycle acknowledge and read data
   * - mac_valid, mac_sof, mac_eof, mac_err, mac_phase
     - out
     - 1
     - clk_mac
     - as macN_* at the top
   * - mac_data, mac_empty
     - out
     - 1024, 7
     - clk_mac
     -
   * - mac_ready
     - in
     - 1
     - clk_mac
     - registered at the pin, ready latency of one cycle

Segment descriptor
------------------

Slot 0 carries the continuation of a TLP that started in an earlier beat. Slots 1 to ``LANES``
carry starts in DW order. Each slot ``s`` has these fields:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Meaning
   * - ``in_seg_valid[s]``
     - slot ``s`` carries a segment
   * - ``in_seg_first[5s +: 5]``
     - first DW of the segment in in_data
   * - ``in_seg_last[5s +: 5]``
     - last DW of the segment, inclusive
   * - ``in_seg_queue[3s +: 3]``
     - destination queue of this port
   * - ``in_seg_end[s]``
     - the TLP ends with this segment
   * - ``in_seg_close[s]``
     - close the queue's open frame before this segment, start slots only (size limit or fence)
   * - ``in_seg_fence[s]``
     - fenced posted write, its frame may be sent only when ``ord_head`` of its slot equals its run
   * - ``in_seg_tag[9s +: 9]``
     - ``{slot[4:0], run[3:0]}`` of a fenced write
   * - ``in_seg_trunc[s]``
     - with ``in_seg_end``, the TLP ended early, its frame closes right after it with the TRUNC flag

Segments of one cycle do not overlap and keep the order of the beat. A segment carries DWs of
exactly one TLP. A fenced start always has ``in_seg_close`` when admission sees an open frame on its
queue. In one cycle the port applies, for each queue, the segments in slot order with their
``in_seg_close`` before them, then the ``in_close`` bits. An ``in_close`` for a queue whose TLP is
still arriving takes effect when that TLP ends, so it never cuts a TLP. At most one segment of a
cycle completes a full row at a port, and at most one start of a cycle is a posted write of a given
requester.

Clocks
======

clk_macN and clk_cfg are made from clk_core by clock gates whose phase only sync_pulse sets.
Counted from the core edge that samples sync_pulse high (edge 0), clk_macN rises on core edges 4,
6, 8 and so on, and clk_cfg on core edges 8, 12, 16 and so on. Before edge 4 clk_macN may still
rise on edge 1 or 2 in its old phase, never on edge 3, and clk_cfg may still rise on edge 1 or 2
in its old phase and never on edges 3 to 7, so no divided cycle is ever short. sync_pulse may come at any time. The divider
counters have no reset, so the divided clocks are not defined until the first sync pulse, and a
core reset leaves them running. In shift mode (scan_mode 1) the divided clocks follow scan_clk
and the counters hold.

macN_phase toggles on every rising clk_macN edge. It goes to 0 on the second clk_macN edge after
the one that samples rst_macN_n low and toggles again first on edge 3 of the release (edge 0
samples rst_macN_n high), or on edge 2 when a core reset still holds port N's clk_mac logic at
edge 1. cfg_phase toggles on every rising clk_cfg edge. It goes to 0 on the third
clk_cfg edge after the one that samples rst_cfg_n low and toggles again first on edge 3 of the
release. A core reset leaves both toggling.

Resets
======

At power-up all three resets must be asserted and a sync pulse applied. The configuration and MAC
resets act on edges of the divided clocks, so they must stay asserted for their minimum length
counted from the first divided edges after the sync pulse.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 32

   * - Reset
     - Minimum low
     - Clears
     - Keeps
   * - rst_core_n
     - 8 clk_core cycles
     - every clk_core register in the top and the partitions that holds state (queues, tails,
       staging, frame FIFOs, tracker, admission, parser, counters, sequence numbers), and the
       partitions' clk_mac logic
     - every clk_cfg register (route table, FRAME_LIMIT, DEADLINE, MAC addresses, ETHERTYPE), the
       divider counters, macN_phase and cfg_phase
   * - rst_cfg_n
     - 4 clk_cfg cycles (16 clk_core)
     - every clk_cfg register, all RW registers back to their reset values, register port idle,
       an armed ECC_INJECT
     - traffic, counters
   * - rst_macN_n
     - 4 clk_macN cycles (8 clk_core)
     - port N's clk_mac logic, the frame in flight dropped and counted as sent
     - everything else, frames wait in their queues

The minimum covers the two synchronizer edges and then holds the reset across every register that
it clears. For rst_core_n that takes two clk_mac edges for the partitions' MAC logic, which sees
the core reset as a timed synchronous path, plus the matched stages to the partitions. For
rst_cfg_n and rst_macN_n it takes two edges of their own clock after the synchronizer, which also
ends a register transfer or a MAC beat in flight.

A reset takes effect through the same stages as its release. fab_ready falls on the third core
edge after the one that samples rst_core_n low, and a beat taken on the edges before is cut by the
reset. The register slave goes idle on the third clk_cfg edge after rst_cfg_n is sampled low. A
partition refuses an access from the same edge, one edge before its cfg_reset pin flop acts,
because the raw pin blocks the access too. macN_valid falls right after the first clk_macN edge
that follows the one that samples rst_macN_n low. The partition's clk_mac logic sees a core reset
from the first clk_mac edge after the third core edge, and beats driven before then are
transfers. While a reset is in force, fab_ready is
low (core), cfg_ack is never given (configuration) and macN_valid is low (MAC of port N, or core).
A transfer offered during a reset is not taken, and the host or MAC must offer it again after the
reset.

First transfer after a reset
----------------------------

Edge 0 is the first rising edge of the reset's own clock (clk_core, clk_cfg or clk_macN) at which
the reset pin is sampled high. The counts follow from the pipelines in the RTL. The synchronizer's
two flops release on edges 0 and 1. In the top one matched stage follows (edge 2), which drives
both the top's logic and the partition pins, and each partition registers core_reset and
cfg_reset again at its pins (edge 3). The MAC reset is synchronized inside the partition and has
no further stage. The testbench offers a transfer in the first cycle after the reset ends and
checks that the first one is taken at the edge below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Reset
     - Port
     - Edges of
     - First transfer
   * - rst_core_n
     - fab_*
     - clk_core
     - fab_ready rises on edge 3, the first beat is taken on edge 4
   * - rst_core_n
     - macN_*
     - clk_core
     - the gearbox leaves reset on the first clk_mac edge after core edge 4 (its reset is held
       one core cycle longer so that a clk_mac edge sees it), then the first beat follows the
       first frame
   * - rst_core_n
     - cfg_*
     -
     - not affected
   * - rst_cfg_n
     - cfg_*
     - clk_cfg
     - cfg_req is first sampled on edge 3. cfg_ack rises on edge 4 for a global register and on
       edge 7 for a port register, whose partition has left reset on edge 3
   * - rst_cfg_n
     - fab_*, macN_*
     -
     - not affected
   * - rst_macN_n
     - macN_*
     - clk_macN
     - macN_valid can first be high in the cycle after edge 2 (macN_ready high in the cycle
       before), so the MAC takes the first beat, a closing beat or a waiting frame's sof, on
       edge 3
   * - rst_macN_n
     - fab_*, cfg_*, other MAC ports
     -
     - not affected

A core reset does not restart the dividers. A sync pulse after the reset moves their phase as
usual.

Races
=====

These are the cases where two requests meet on one address or resource, with their outcome.
"Either" means the order is free and the testbench must accept both results.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - two lanes on one queue in one beat
     - The segments are placed in slot order (continuation, then starts in DW order) by a prefix
       sum, and the fill offset advances by both in one cycle. An ``in_seg_close`` on the second
       closes the frame between them. Frames show the TLPs in beat order.
   * - two posted writes of one requester in one beat
     - The first goes in the current part and the second in the next part, which sees the slot
       and run of the first in the tracker's table. If it goes to another queue it is fenced
       behind the first.
   * - register write racing traffic that reads it (FRAME_LIMIT, DEADLINE)
     - A frame opened after the write has reached the core domain uses the new value throughout. A
       frame open at the time may close by either value. A deadline compare in the cycles of the
       write uses either. No frame of two or more TLPs is ever larger than the larger of the two
       limits.
   * - register write racing a frame's header (MAC addresses, ETHERTYPE)
     - A port register write lands on the third clk_cfg edge after the top samples the request,
       one edge before cfg_ack. The builder samples the header registers once for each frame. A
       frame whose header is built after the write lands carries the new value, one built before
       carries the old. Each register is taken whole, but a MAC address spans two registers, so a
       frame built between the two writes carries a mixed address. Change addresses while the
       port is idle.
   * - ECC_INJECT racing row writes
     - The flip goes into the first row written at or after the core cycle in which the register
       is seen set, and the register clears in that cycle.
   * - counter read racing an increment
     - The read returns the value before or after the increment (either), never a mixture.
   * - a flush racing a row write
     - A deadline close writes the queue's partial row, and the row is written again, whole, when
       it fills. Both writes go through staging in order, and the builder reads a row only when
       staging is empty, so a frame reads its DWs from either write unchanged. A TLP that reaches
       the port in the cycle of a deadline close may end the closed frame or start the next
       (either), and is whole in both cases.
   * - deadline close racing an admission close on one queue
     - A close that finds the frame already closed by the deadline makes no frame and returns its
       FIFO credit and staging place at once. The deadline report gives the frame's end position,
       so a later fenced write still starts its frame. Until the report reaches admission, a size
       close still counts the closed frame's DWs, so the next frame can close before a TLP that
       would fit. No frame exceeds FRAME_LIMIT and no TLP is lost.
   * - tracker close or close-all racing a TLP that is still arriving
     - The close takes effect when the queue's TLP has ended. Frames hold whole TLPs.
   * - two ports finishing runs of one requester
     - Runs retire in the order of the requester's writes. A run's fenced frame is not sent until
       every earlier run has retired and its tag is the head, so only one run of a requester can be
       finishing at a time. Reports of different requesters in one cycle are independent.
   * - sent report racing a write that extends the same run
     - The write wins and the run retires later against its new end. The write is never lost from
       the tracker.
   * - cfg write to a route entry while a TLP is looked up
     - Each lookup uses each of ROUTE_KEY_e and ROUTE_DEST_e whole, as it is in the core cycle of
       the lookup. The entry is written on the clk_cfg edge after the one that samples cfg_req (the
       edge that raises cfg_ack), and a TLP is
       looked up when its header leaves the parser's second stage, at the earliest two core
       cycles after its beat is taken and later while it waits for a lookahead beat or for earlier
       parts. A TLP whose first beat is taken after cfg_ack is routed by the new value, and an
       earlier one by either. An entry is changed safely by clearing its valid bit, writing the
       key and writing the destination with valid set.
   * - MAC reset racing an eof beat
     - A frame whose eof beat is driven before the synchronized MAC reset rises is sent and counted
       in FRAMES_SENT. Otherwise it is dropped and counted in MAC_RESET_DROPS. It is reported on
       ord_sent exactly once either way.
   * - core reset racing a register read of a counter
     - The read is taken (the configuration logic is not in reset) and returns the old value or 0
       (either) while the core reset takes effect.
