Admission at four lanes: starts of one queue decided side by side
====================================================================

The admission unit decides each part of a beat in one core cycle, ending at
the fit register h_ok. Since the lane mend (commit 0dc0c52) a part can take
several starts of one queue when LANES is above 1. We synthesized
tfa_admission alone to see what that costs at LANES = 4 and mended the
decision so that it no longer grows with the starts of one queue.

Every run here is ``make synth-admission``: the admission with a copy of the
package at ADMISSION_LANES (4 unless named) and nothing else changed, the slow
LVT and RVT libraries, the partition's don't-use list, medium effort, and
``constraints/tfa_admission.sdc`` (clk at 677.966 ps with 20.34 ps of setup
uncertainty, every other port at 0 ps). An earlier commit's module is given
as ADMISSION_RTL. The miss is synthesis's own estimate of the layout, which
the requirement of 119 ps refers to. Figures are in ps.

Cause
-----

In the decision loop of 9166a0f a start whose queue has an earlier start in
the part took that start's results as its own inputs: open DWs, top, fill,
FIFO count, pending flag, the row check and the space taken. The close flag
of the queue chained the same way. With four starts of one queue the limit
compare, space, fill, FIFO, staging and row checks of all four ran in series:

::

    Path from t_remain[0] to h_ok[4]: starts at 0.000, arrives at 1013.057, is needed at 630.966, slack -382.091

The space update after the part had the same form. It added the lengths of
the starts that go after the go was known (h_ok[1] to lookup[169], -343.1).

Change
------

What a start needs of the earlier starts of its queue depends only on their
lengths, their DWs and which of them closed, and all of that is known when
the target is loaded.

* The lengths and DWs of the earlier starts of each start's queue, the limit
  room less those lengths, and the run of lengths from each earlier start
  that may have closed last are summed a cycle ahead and registered
  (taken_before, taken_through, room_before, width_before, width_through,
  run_length). The sums are made for the parser's register, its next beat
  and a held beat that goes on, and the choice of the target selects. For
  the held beat the go only selects the first start of a queue that is left.
* A start's close is decided on those sums. Once one start of a queue has
  closed, the closes after it follow from the runs alone (first_nonempty,
  first_plain), so in the decision cycle only the first close of each queue
  and the fences select.
* The limit compare, row and space checks are made on the lookup and on
  each of the held part's figures, and the overlay match selects after them.
* The staging check takes the rows off the port's room first and counts the
  closes last.
* The space after the part takes the space taken up to the last start of the
  queue that goes (h_space), so the go selects and adds nothing.

With one lane every new signal is tied off and the decision computes what
9166a0f computed. New assertions check the registered sums against the
target's starts, and that the continuation and a start of one queue look up
the same figures, which the mend relies on.

Results
-------

=====================  =====  ======  =================================  ===========  ======  ======
RTL                    LANES  Miss    Latest path (estimate)             Netlist WNS  Cells   Area
=====================  =====  ======  =================================  ===========  ======  ======
af34907, before mend   4      119     overlay_hit[4] -> h_ok[4]          -203.2       27,053  3445.3
9166a0f, lane mend     4      382     t_remain[0] -> h_ok[4]             -459.7       26,554  3428.2
033771f, this mend     4      63      apply_end[20] -> lookup[114]       -270.3       31,480  3991.4
all three              1      14      d_end[0] -> lookup[168]            -77.5        27,575  3484.9
=====================  =====  ======  =================================  ===========  ======  ======

The netlist WNS is the synthesized netlist's own timing report, with ideal
clocks and no estimate of the layout. The first commit of the mend (4d16210)
missed by 105 ps, with next_load ahead of the length adders.

The four latest register paths of the mend all go into the queue lookup,
through the deadline report and the state update that af34907 has too:

::

    Path from apply_end[20] to lookup[114]: starts at 0.000, arrives at 695.084, is needed at 631.761, slack -63.323
    Path from pass to lookup[89]: starts at 0.000, arrives at 694.683, is needed at 631.361, slack -63.323
    Path from apply_end[20] to lookup[33]: starts at 0.000, arrives at 691.519, is needed at 630.956, slack -60.563
    Path from h_stage[2] to lookup[119]: starts at 0.000, arrives at 692.009, is needed at 631.881, slack -60.128

The decision into h_ok is no longer among them. The sums made a cycle ahead
come next, from the parser's ports (q_seg_queue[20] to taken_through[43],
-48.4).

At LANES = 1 the netlists of 9166a0f, af34907 and the mend are equal byte
for byte (SHA-256 59e1ff57...f690). ``make equiv-admission`` proves the
netlist of 9166a0f equal to the mended RTL at LANES = 1 (15 s), and finds it
not equivalent with two pins of one AO21 swapped. At LANES = 4 the mend's
netlist is proved equal to its RTL (22 s).

Tests
-----

* ``make bench-lanes4``: all 17 runs at LANES = 4 and the three lane runs at
  LANES = 1 pass. lanes_queue_pairs takes 1.0000 beats a cycle.
* The top bench's twelve runs of the design's list at LANES = 1 pass in the
  simulator's four-state mode and in its two-state build, reset_min there
  with its random start state (seed 7).
* The model and project tests (56) pass.

Not checked
-----------

* At LANES = 1 the whole top synthesized with the mend (commit d8292fd, 8
  threads) gives the netlist of runs R49 and R50 byte for byte, so the
  delivered layout stands. At LANES = 4 the top was not synthesized or laid
  out. Standalone, every input arrives at 0 ps. In the top target_fence comes late from the tracker
  and selects the closes of the later starts of its queue, and the parser's
  next beat (next_seg_*) feeds the new sums.
* The mend costs 16% of the admission's area at LANES = 4 against 9166a0f
  (3991.4 against 3428.2). LANES = 1 is unchanged.
* The netlist's own timing report is worse at LANES = 4 than at af34907
  (-270.3 against -203.2). Its worst path runs from the parser's ports into
  the new sums.
* LANES = 2 and 3 were not synthesized or simulated.
* Sign-off was not run.

A slot without a routed start in a queue run
--------------------------------------------

With LANES above 1 an unrouted TLP between two starts of one queue in a part
let the second start pass FRAME_LIMIT, or pass its fence and overtake its
requester's earlier write. Block g_runs took start j as a member of target
slot k's run when j was valid and on k's queue, without asking whether slot k
held a routed start. The unrouted TLP's slot is not valid but carries the
queue field of the starts around it, so it became a member of that queue's
run, the first-close follow moved the last close to it, and the real start
after it was judged against the empty run from there.

The mend (commit 3d83f32) registers run_member and the continuation's
membership only for a target slot that holds a routed start
(run_valid[b][k+1]). The sums made for an invalid target are then never
selected, and the follow and the decision only walk over starts that exist.
The rest of the part's decision was read for other places where a slot
without a routed start counts as one: the decision's close, open and FIFO
terms and the port counts select on run_member or t_range, and the overlay
hits on t_range, so none is left.

Tests. ``lanes_unrouted`` in ``make bench-lanes4`` runs the two inputs of
the fault: beats of a 9 DW completion, a 10 DW unrouted one and another 9 DW
completion for one queue at FRAME_LIMIT 16 (input A), then a requester's
write held at port 1 by a stalled mac1 and its next write behind two
completions and an unrouted TLP to port 0 (input B). On the RTL of commit
8141146 at LANES = 4 it fails on input A (``port 0: frame of 2 TLPs with
payload 18 DW over FRAME_LIMIT 16``) and, run with ``+unrouted_input_b``,
on input B (``ordering: posted write 0 of requester 0f00 sent at cycle 2712
after its write 1``). With the mend it passes: 32 completions in 32 frames,
DROP_UNROUTED 16, and the write's own frame starting 26 cycles after the
earlier write was sent. ``make bench-lanes4`` on the mended RTL: all 18 runs
at LANES = 4 and the four lane runs at LANES = 1 pass (workload 0.9305,
lanes_queue_pairs 1.0000 beats a cycle).

Synthesis (``make synth-admission``, 2 threads, figures in ps):

=============================================  =====  ====  ============================
RTL                                            LANES  Miss  Latest path (estimate)
=============================================  =====  ====  ============================
8141146, before the mend                       4      63    apply_end[20] -> lookup[114]
target's valid in member (first form)          4      98    apply_end[21] -> lookup[151]
target's valid in run_member only              4      93    apply_end[30] -> lookup[35]
valid in member and continuation               4      65    apply_end[10] -> lookup[72]
3d83f32: valid in run_member and continuation  4      63    h_stage[4] -> lookup[119]
65e9d9b (R50) and 3d83f32                      1      14    d_end[0] -> lookup[168]
=============================================  =====  ====  ============================

The mend does not touch the latest paths, which run through the deadline
report and the state update into the queue lookup; the forms differ by how
synthesis maps those adders (the first form's netlist is 1,201 cells smaller
and 35 ps slower on that path). The kept form misses by 63 ps, as before the
mend.

At LANES = 1 the admission synthesized alone from R50's RTL (commit
65e9d9b) and from the mended RTL gives the same netlist byte for byte
(SHA-256 59e1ff57...f690), and ``make equiv-admission`` proves R50's
netlist equal to the mended RTL (7 s). The whole top synthesized at LANES = 1
from R50's RTL and from the mended RTL gives one netlist byte for byte
(SHA-256 a105aada...d3ca), which holds the admission and the tracker, so the
delivered netlist is unchanged. At LANES = 4 the mended netlist is proved
equal to its RTL (10 s).
