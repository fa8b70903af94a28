=============================
Azha-TFA verification plan
=============================

We verify the block at four levels. A Python reference model states the external behaviour and
runs the directed cases. Two Murphi models check the posted-write ordering protocol. A partition
testbench exercises ``tfa_port`` alone against a bank model, a MAC model and a register host, and
a top testbench exercises ``tfa_top`` with its four partitions and banks from the fabric, MAC and
register pins. The sign-off bench step runs both testbenches in the simulator and mutates the
partition RTL to show that the partition testbench notices faults.

Every figure and rule that the benches check is given once in the specification or the interface
specification. A run that cannot start, crashes or times out counts as failed.

Reference model
===============

The model (``model/tfa_model.py``) takes beats, register writes and MAC back-pressure and returns
the frames of every port, the counters and the TLPs each requester had sent before each frame.
``make test`` runs its tests with pytest before the benches.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Tests
     - What they check
   * - stream cases (``tests/cases``, kind ``stream``)
     - whole streams through parsing, routing, framing and the header, with the expected frames
       and counters (fence, layout, parse faults, straddling headers, size closes, full slot
       tables, a truncated TLP)
   * - port cases (kind ``port``)
     - the design review cases at one port (held tail, fenced closes, tail rows, tracker close)
   * - rate case (kind ``rate``)
     - the rate of 256 requesters with one destination each against 32 slots
   * - directed tests
     - registers, FRAME_LIMIT from the next frame, payload bytes and beats, the sequence number
       kept by a MAC reset drop, run tags across slot reuse, malformed before unrouted, split
       faults, the header sampled when built, the later boundary kept on a deadline report
   * - a check that must fail
     - the ordering check is given a fenced frame sent early and must report it

Ordering models
===============

``make model`` runs the message model and the cycle model in ``murphi/`` with four threads, outside
CI. Their sizes, state counts and findings are in the specification, section Posted-write
ordering. Both models pass, the cycle model also with a two-cycle segment path. The run also
feeds five bad inputs to the models (a close to an empty frame without credit return, a deadline
report by length, a run tag of one bit, no retire bypass, no cancel in the second cycle of the
retire scan) and one with the head lag set to 0, and it fails unless each of them finds its error.

Each counterexample is a top testbench case (``ordering_close_after_deadline``,
``ordering_deadline_report_race``, ``ordering_retire_extend``, ``ordering_tag_alias``,
``ordering_head_lag``) run within ``tfa_tb +test=ordering``.

Partition testbench
===================

``tb/port_tb.sv`` drives the partition's pins as the distribution stage would and holds a model of
the nine bank macros. Its MAC model takes every beat driven, fails on a beat in a cycle after one
without mac_ready, and lowers mac_ready ahead of the cycles it wants to stall. Every frame is
checked byte by byte against the segments sent.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Run
     - Content
     - Status
   * - ``+test=frames``
     - directed frames: deadline and size closes, every queue, several starts for one queue or
       one port, the largest TLPs through the end of the ring, close requests beside segments, a
       truncated TLP, a held beat, header fields sampled when the frame is built, a close request
       behind two TLPs of its queue in one beat, a close point past the end of a completed row on
       every queue, close requests held by a TLP in progress (one ending truncated on every
       queue), three close points in one beat on every frame FIFO entry
     - pass
   * - ``+test=random +seed=1``, ``2``, ``3``
     - random segments, closes and MAC stalls, three seeds
     - pass
   * - ``+test=deadline``
     - expiry to the first beat with nothing else running, bound 16 core cycles (14 measured from
       the TLP's arrival)
     - pass
   * - ``+test=staging``
     - eight tail rows filled to 31 DW, then completed in two beats
     - pass
   * - ``+test=credit``
     - MAC stalled, close requests and size closes wait for frame FIFO credit
     - pass
   * - ``+test=ecc``
     - one flipped bit corrected, two flipped bits sending the frame with mac_err, an error in a
       partial row that its rewrite clears, traffic after the injections
     - pass
   * - ``+test=macreset``
     - cut after the sof with frames waiting behind, the eof beat held by mac_ready, a reset in a
       gap between beats, closing beat, drops counted
     - pass
   * - ``+test=resets``
     - core reset in mid traffic and while a frame goes out at full rate, beats taken until the
       reset reaches the clk_mac logic, bank pins low in reset
     - pass
   * - ``+test=regs``
     - registers, the divided clock phase after sync pulses an odd number of cycles apart, a
       frame with new header fields, shift mode with clk_mac on every core edge and the divider
       holding its phase
     - pass

In every run, idle cycles carry stray descriptors with in_valid low, and the bank must see no
access while the port is drained. The MAC model keeps a frame in flight until the first clk_mac
edge at which the core reset has reached the clk_mac logic, and from that edge on mac_valid must
be low. A gearbox without its one-cycle reset extension fails that check.

Sign-off's coverage check on this bench reaches 100% of the partition's lines (1,325 of 1,325) and
99.7% of its branches (331 of 332, two points excluded). The exclusion in signoff/tfa_port.toml
covers a close point ranked above 3, which admission never makes (at most two charged closes a
part and one held close). The branch not reached is the age counter held at 0xFFFF, which needs a
TLP in progress for 65,536 core cycles.

Top testbench
=============

``tb/tfa_tb.sv`` drives the fabric, four MAC models and a register host at the top pins, with the
bank macro model. Its scoreboard checks every frame against the TLPs sent, the order of every
requester's posted writes and the counters when traffic has drained. The reset runs check that no
transfer is taken during a reset and that a transfer offered in the first cycle after a reset is
taken at the edge given in the interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Run
     - Content
     - Status
   * - ``+test=workload``
     - sustained traffic on all ports, MACs at line rate, ingress rate against the goal of 1.0
     - pass (0.9475)
   * - ``+test=deadline``
     - expiry to the first MAC beat on each port, bound 16 core cycles, and the two cases of a
       beat that must go without a later beat (its last TLP ends by its header length without
       fab_eop, or it ends by its length the TLP that it continues), also run alone as
       ``length_end_start`` and ``length_end_continuation``
     - pass (13)
   * - ``+test=ordering``
     - six fenced requesters with a long deadline, round robin and alternating requesters, and the
       five ordering cases
     - pass
   * - ``+test=errors``
     - malformed, unrouted, truncated and long TLPs, counters, queue space returned, TRUNC flag
       without macN_err
     - pass
   * - ``+test=ecc``
     - injected single and double errors, each hitting a row that holds one 32-DW TLP
     - pass
   * - ``+test=phase``
     - sync pulses at ten offsets, divided edges against their reference
     - pass
   * - ``+test=resets``
     - each reset alone in traffic, first transfer after each
     - pass
   * - ``+test=reset_min``
     - resets of minimum length from a random start
     - pass with the listed seed; fails with seeds 2, 3 and 5 and at ``LANES`` 2 to 4, where the
       MACs' random ready holds the closing beat after a MAC reset past the edge that the run
       expects
   * - ``+test=reset_sweep``
     - resets in each cycle of a transfer between clocks
     - pass
   * - ``+test=review_a``
     - one queue kept full under MAC back-pressure, each port's traffic on one queue, eight rows at
       31 DW completed in two beats, a held beat holding the tail it waits for
     - pass (0.947 on one queue)
   * - ``+test=corners``
     - headers cut at the next beat behind up to three starts, long TLPs ending in the next beat,
       a truncated TLP past its deadline on each queue, every queue filled to 1,024 DW with the
       MACs stalled, a requester with five runs whose fifth comes 100 cycles after the fourth
       (STATUS shows close-all while it waits), 40 requesters to any queue, divided clocks in scan
       mode
     - pass
   * - ``+test=review_b``
     - fifteen fenced requesters closing partial rows at one port, tracker closes with MAC 0
       stalled, 256 requesters with one destination each
     - pass (0.232)

The rates in the table come from the sign-off bench run on the RTL with the two-stage admission
check and the four-stage retire scan.

``make bench-lanes4`` runs the bench on a copy of the package with ``LANES = 4``: every run above
but ``reset_min``, four lane runs, which also run there at ``LANES = 1``, since sign-off's list
holds twelve runs, and ``lanes_queue_pairs``. ``lanes_deadline`` sends one TLP to port 1 and wants
its frame on mac1 by the deadline, ``lanes_rate`` sends four 8 DW completions for port 0 in every
beat and wants one beat a cycle at ``LANES = 4`` (1/(2 ceil(4/LANES) - 1) in general), and
``lanes_closes`` closes a frame with every start of such beats. ``lanes_queue_pairs`` sends two
8 DW completions for one queue to each of two ports in every beat and wants one beat a cycle (0.2
at ``LANES = 1``), then fills queue 0 with such pairs while mac0 stalls. ``lanes_unrouted`` puts
an unrouted completion between two starts of one queue in a beat, with exact route keys so that
key 0x0000 matches nothing: with two 9 DW completions for queue 0 of port 0 around a 10 DW
unrouted one in every beat at FRAME_LIMIT 16, every frame must hold one completion and
DROP_UNROUTED must count every unrouted one; then, with mac1 stalled on a posted write of one
requester to port 1, that requester's next write follows two completions and an unrouted one to
port 0 in a beat and must start a frame of its own that leaves after the write at port 1. Admission also asserts at
most ``LANES`` starts of a port in a part, three closes a port in a beat, and each queue's space
and fill after a part as the segments that went leave them. The tracker asserts that the end
count of a start that goes is its queue's admitted count plus one.

Pipeline assertions
-------------------

Values that admission, the tracker and the parser make a cycle ahead of their use are checked
against the stage they stand for by RTL assertions, which run in every bench run. Each was seen to
fire on a broken copy of the RTL in the workload, deadline, ordering and corners runs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Assertion
     - Hazard
     - Broken copy
   * - the held part's registered pass equals its check against the deadline reports
     - a deadline report at the boundary between check and go
     - pass formed without the reports
   * - the overlay flag equals the held beat's evaluation
     - beats to one queue in consecutive cycles
     - flag loaded from the beat load only
   * - each start's DW count, the continuation's fill step and the limit room equal the target's
       fields
     - beats to one queue in consecutive cycles
     - count one too high, step of the wrong segment, room from the wrong length
   * - each queue's space after the part equals what went
     - a part that does not go whole
     - start term selected by the range instead of the go
   * - a retire never removes a head run whose queue has not sent its end
     - a write extending the only run while its end is in the retire scan
     - compare one TLP early
   * - the lookahead route keys equal the successor's head
     - a ring count that changes in the cycle the keys are chosen
     - keys chosen by the old count

Mutants
=======

The sign-off mutant check inserts faults into the partition's logic and runs the partition testbench
against each mutant. It passes: 30 of 30 mutants are caught and 19 of 20 control mutants, with three
further mutants proved equivalent. ``port_cfg.sv:196``, bit 10 of ``mac_reset_drops`` stuck at 0,
survives, because it needs more than 1,023 MAC reset drops (about 40,000 core cycles). The check
runs the RTL without its assertions, so each caught mutant was also seen to fail the bench with
assertions off.

The same check on the top, with the top testbench, passes in run ``build/h1/mut`` (report
verdict FAIL only for the pending row described below): 26 of 30 mutants over all modules are
caught (86.7%, at least 85% required) and 16 of 20 control mutants (80%, at least 70%). The proof
of equivalence does not finish on a design of this size, so no mutant was set aside and the
survivors are argued here. The earlier run on the same draw caught 18 of 30 and 15 of 20. The row
``tfa_top:mutants:all`` of the pending list now fails the check because nothing fails under it,
and has to be removed.

On the RTL with the four-stage retire scan the same draw first caught 25 of 30. Mutant 27 had been
caught only by the 40-requester traffic, whose timing the scan's extra stage changed. The full run
table case now sends the fifth run 100 cycles after the fourth and checks STATUS while it waits,
and the check then caught 26 of 30 and 16 of 20 again, with the survivors below.

We answered the earlier survivors with a twelfth run, ``+test=corners``, and a sharper check in
``+test=resets``. The corners run takes about 15,000 core cycles and holds these cases:

* a TLP start at DW 30 or 31 whose header is cut by a fab_eop or a fab_sop in DWs 0 to 2 of the
  next beat, behind zero to three other starts, and three forms that end just after the header
  and count as truncated
* long TLPs whose fab_eop comes in the next beat, after the last start and after a continuation
* one truncated TLP on each of the 32 queues, its beats 70 cycles apart, so that the frame passes
  its deadline while the TLP is still arriving and the truncation closes it
* every queue filled to exactly 1,024 DW through all four lanes while the MACs take nothing, with
  fab_ready required to take every beat
* mixed traffic with FRAME_LIMIT 96 while each MAC stops for long stretches
* eight requesters in slots 0 to 7 with four runs each behind a stalled MAC 0, and a fifth run of
  slot 4
* posted writes of 40 requesters to any queue for 1,500 cycles, with each MAC at its own pace
* scan mode for 20 scan_clk cycles, in which every divided clock must toggle once per scan_clk
  edge, followed by all resets and a sync pulse

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - #
     - Mutant
     - Caught by
   * - 2
     - ``tfa_parser.sv:465``, the malformed check on a lookahead end stuck at 0
     - corners, header cuts: the cut TLP reaches a frame
   * - 3
     - ``tfa_order_tracker.sv:592``, bit 7 of a run's end count stuck at 0
     - corners, 40 requesters: the run retires early and the drain hangs
   * - 4
     - ``tfa_admission.sv:872``, bit 4 of a taken length inverted
     - corners, full queues: admission loses 16 DW a TLP and fab_ready stays low
   * - 5
     - ``port_scheduler.sv:726``, bit 3 of ``frame_rest_dw`` stuck at 1
     - corners, paced truncations: a deadline close of an empty frame sends a frame with no TLP
   * - 9
     - ``tfa_route_table.sv:34``, the route table's write enable in reset
     - resets: all 64 route words are read after a configuration reset during which the request
       pins still carry a write of ROUTE_DEST_9
   * - 24
     - ``tfa_clock_mux.sv:13``, the root multiplexer's select stuck at 0 before its inverter
     - corners, scan mode: clk_mac0 toggles 86 times in 20 scan_clk cycles
   * - 27
     - ``tfa_order_tracker.sv:644``, bit 2 of a slot's run count stuck at 0
     - corners, full run table: STATUS shows no close-all while the fifth run should wait
   * - 28
     - ``tfa_order_tracker.sv:592``, the slot requester update condition stuck at 1
     - corners, 40 requesters: the drain hangs
   * - 91 (control)
     - ``tfa_order_tracker.sv:200``, ``retire[21]`` inverted in the pop condition
     - corners, 40 requesters: a posted write overtakes an earlier one of its requester

Each new check was seen to fail on the mutant named beside it. Mutant 2 first crashed the
scoreboard, which read the head of an empty queue when a frame came from a queue with no TLP
admitted. The scoreboard now tests that case first and reports the frame.

Four mutants of the first draw survive. We found no test at the pins that could see them:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - #
     - Mutant
     - Why no test at the pins sees it
   * - 10
     - ``tfa_ecc_dec.sv:43``, ``data_hit`` of word 15 of port 1 stuck at 0
     - ECC_INJECT flips data bits 0 and 1 of a row, both in word 0, so no input makes a
       single-bit error in word 15. Only a fault in the macro would.
   * - 20
     - ``port_segment_select.sv:97``, ``valid[0]`` stuck at 1 in the fence flag of port 0
     - Slot 0 carries continuations, which are never fenced. Admission drives the slot 0 fence bit
       low on every port, so the partition's pin flop holds 0 from the first clock on.
   * - 22
     - ``tfa_sram_256x128.sv:11``, bank address bit 7 inverted at macro 3 of bank 3
     - The inversion applies to writes and reads alike, so the macro keeps every row at another
       address and returns it unchanged. Every row is written before it is read.
   * - 26
     - ``tfa_parser.sv:125``, the term ``low[1] & high[1]`` of the start count stuck at 0
     - The term sets the count's fourth bit, which only a fifth fab_sop in one beat reads. A beat
       holds at most four starts (interface specification, section Fabric port).

Four control mutants survive. They need cases the bench does not build yet:

* 95, ``port_tail.sv:332``, the marker placement condition of port 1 inverted.
* 96, ``port_scheduler.sv:929``, ``!frame_valid`` stuck at 1 for ``frame_dw`` of port 0. It shows
  only when the builder holds two frames, a third waits on offer and the head of another queue
  has another length. With the mutant on all four ports the corners run fails, on port 0 alone
  it passes.
* 104, ``port_scheduler.sv:799``, one push select of FIFO entry 1 of queue 1 at port 3 stuck at
  0. Only one of the frame pushes of a cycle uses that select, and the traffic reaches it by
  chance. An intermediate version of the corners run caught it through a later frame of that
  queue.
* 106, ``port_scheduler.sv:562``, ``reset_q`` inverted for ``close_tag`` of port 3. The close tag
  is used only for a fenced frame that opens and closes within one cycle's close points, which no
  case produces yet.

The top's sign-off runs on layouts R52 and R53 (RTL of commit 3d83f32) pass the check with 26 of
30 mutants and 15 of 20 control mutants caught, with the same survivors. Its draw holds the survivors above under other
numbers (19, 103 and 105 for 20, 104 and 106; mutant 26 now at line 136 of the parser) and one
more control survivor:

* 109, ``port_tail.sv:494``, ``reset_q`` stuck at 0 for ``head_store`` of port 3, so a core reset
  does not clear the tail's mask of the store lines at the head. No test was added for it; it is
  listed here and not argued.

Coverage
========

Sign-off's coverage check on the top testbench passes in run ``build/h1/cov`` (report verdict
PARTIAL, coverage passed and the later checks not run). It counts the top's RTL together with the
partitions', each module once.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Measure
     - Before the corners run
     - Run ``build/h1/cov``
   * - lines (bar 90%)
     - 99.7% (2,821 of 2,829)
     - 100% (2,829 of 2,829)
   * - branches (bar 90%)
     - 99.1% (745 of 752)
     - 99.9% (751 of 752)

The corners run reached what the earlier runs left out: the second lookahead check of the
parser (a four-DW header at DW 31 cut in DWs 1 or 2 of the next beat), a long TLP whose fab_eop
comes in the next beat after the last start or after a continuation, and the divider counters
holding in scan mode at both levels. The one branch not reached is the age counter held at
0xFFFF, which needs an open frame whose deadline close is blocked for 65,536 core cycles. A user
can reach it, so it is not excluded, but the run would take longer than the bench's time budget.
No ``[[coverage.exclude]]`` entry was needed.

Not yet run
===========

* Gate-level simulation of the top's netlists. Sign-off's gatesim passed on the partition's
  synthesized and routed netlists of run P11 (22 of 22 runs).
* Functional coverage of either testbench.
* The scan shift and divider-edge simulations of the routed top. Both have run on the placed top
  with the routed partition in each instance (``make scan-top``: 72 chains, 1,872 bits checked;
  ``make phase-top``: 388 clk_cfg and 828 clk_mac edges after ten sync pulses), and each fails on
  its broken copy.
* Flat timing of the routed top. The script (``make flat-timing``) has run on the placed top only,
  without a clock tree or parasitics of the top, so its figures are not results.
* The clock arrival report across the hierarchy. The partition's own report passes on run P12
  (insertion 403.9 ps to core flops at SS, clk_core spread 51.1 ps, 50.1 ps between clocks).

Known weaknesses
================

* With every flop of the RTL starting at one (``+verilator+rand+reset+1``, as the mutant runs use),
  the assertion at ``port_gearbox.sv:396`` fires at 2 ns, before reset. No sign-off bench run uses
  that start and the mutant check runs without assertions, so no result depends on it, but the
  assertion should wait for reset as the others do.
* The top's netlist keeps 8 port buffers, each behind a tie cell and driving nothing, left where
  the stitch script took the top's own scan_out ports from the flow's port buffers. They are
  harmless and not yet removed.
* The partition testbench does not reach the age counter's saturation at 0xFFFF (65,536 core
  cycles with a TLP in progress) or more than 1,023 MAC reset drops.
* In the four-state simulation of the top (``tests/xcheck``), the top's own checks in the
  admission unit and the tracker compare fields of empty slots that are never reset, and fail after
  reset. The no-unknown check therefore runs with the design's checks off; they need to look at
  valid slots only.
* The four-state checks read mac_sof, mac_eof, mac_err and mac_empty only while mac_valid is high.
  They stay unknown while the port is idle from reset to its first beat, which the interface
  allows, since they carry meaning only with mac_valid.
* The reference model is still sized with ``LANES = 3``. Its cases check frames and counters,
  which do not depend on the lane count, but its rate figures do not describe the RTL.
* The surviving mutants of the top above.
