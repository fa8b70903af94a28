Workload throughput
===================

The top bench's workload run measures 0.953 ingress beats a cycle over a
4,000-cycle window (commit 69a841d), against the goal of at least 1.0. The
MACs are not the limit: each drains at about 91% of its line rate, with frames
of about 1.7 KB, and each port's backlog stays flat at 2,200 to 3,200 DW. The
stalls come in bursts that grow through the run (per 250-cycle block: 0, 0,
0, 0, 4, 6, 6, 6, 6, 6, 12, 14, 16, 16, 48, 48).

A monitor bound into a private copy of the bench charged every cycle in
which a held part released no beat to the first check that failed for the
first segment left out of the part:

====================================================  ================  ================
Cause                                                 Stalled cycles    Ports 0/1/2/3
====================================================  ================  ================
queue space                                           134               38 / 5 / 0 / 24
staging credit, continuation segment                  38                3 / 4 / 5 / 7
staging credit, start segment                         8                 1 / 2 / 1 / 0
one row completion a port a part                      6                 1 / 0 / 1 / 1
deadline report crossing the part                     2                 --
lane, slot, run entry, FIFO credit, ring full         0                 --
====================================================  ================  ================

Each short decision costs two cycles, the short part and the re-decision. The
workload sends 35% of a port's posted writes to queue 0 and 25% to queue 1,
and the queue of a port that takes most of its traffic reaches its 1,024 DW
while the send arbiter serves the other queues round robin. The one-row rule
costs 6 cycles in 4,000, so a second staging copy port would not pay for
itself.

Not done: logging each queue's space and backlog at each stop, and the two
runs that would tell whether the queue size or the arbitration is the cause
(more queue space, and even queue weights). The re-decision cycle after a
queue-space stop accounts for at most 67 cycles (0.970 without it).

Where the MAC time goes
-----------------------

A second monitor in a private copy of the RTL and bench (commit 9cc2f7f,
seed 1, the same window) counted, for each port, the clk_mac cycles in which
the MAC model was ready and the partition drove no beat. The bench MAC keeps
at most two cycles of line credit, so idle cycles beyond that lose line time:

=======================================================  ==========================  ===================
Cause of an idle MAC cycle                               Idle cycles, ports 0/1/2/3  Line time lost
=======================================================  ==========================  ===================
nothing closed (the port's data sits in open frames)     108 / 97 / 143 / 124        442 of 8,000 (5.5%)
start of a frame that closed while the port was idle     48 / 33 / 73 / 72           211 (2.6%)
builder and read pipeline, between and inside frames     44 / 57 / 43 / 51           81 (1.0%)
bank read refused while staging pops                     15 / 20 / 11 / 23           10.5 (0.1%)
scheduler, descriptor load, frame FIFO, gearbox full     0                           0
=======================================================  ==========================  ===================

A port holds about 1,800 DW in open frames and 0.2 to 0.3 closed frames on
average, so the MAC mostly waits for a frame to close. A typical stop: the
hot queue's frame sits at 505 of 512 DW for about 47 cycles, since a size
close needs the next TLP of that queue, and the frames then close together
and leave one after another. Meanwhile the queue behind them has 87 DW free
against a 184 DW TLP. The queue-space stops come while the MAC runs at line
rate.

.. csv-table::
   :header: "Run (seed 1 unless named)", "Figure", "Queue-space stalls"

   "base", "0.9530", "134"
   "bank reads granted in staging pop cycles", "0.9560", "124"
   "eight gearbox entries (about 4,000 more flops)", "0.9615", "100"
   "line rate +2, +4, +10%", "0.9605, 0.9670, 0.9715", "104, 80, 62"
   "MAC always ready, seeds 1 to 3", "0.9855, 0.9765, 0.9765", "0"
   "DEADLINE 256 instead of 1,024", "0.9685", "48"
   "even posted-write weights over the queues, seeds 1 to 6", "0.9688 (mean, against 0.9583)", "fewer"

With the MAC always ready the figure stops at 0.977 to 0.986, held by
continuation staging credit (44 cycles), the one-row rule (6), start
staging credit (6) and deadline reports (2). So at about 97% MAC load the
4 KB a queue that the specification fixes is too small for this skew. The
smallest RTL change found (bank reads granted in staging pop cycles) gains
0.003 over 13 seeds (mean 0.9541 to 0.9564), which is within the spread
between seeds (0.936 to 0.967), and is not taken. Reaching 1.0 needs more
queue space, another close policy, or more staging credit, each a change of
the specification.

The workload itself keeps to the requirement: every port gets the same kind
and size of TLP in rotation, never more than one start a beat (LANES = 1),
and 31.73 TLP DWs a beat. The skew over the queues of a port is not bounded
by the requirement.

With the distribution's second register stage (commit 2fdb15f) the figure is
0.948 (signoff's bench run).
