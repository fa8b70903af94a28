Top runs R40 to R42: port budgets from the mean, port buffers, SLVT recovery
=============================================================================

These runs took on what the last record left open at the top: setup and hold
on the fabric inputs, the input cfg_req without its buffer, the SLVT share of
the routed top, and the gate-level runs. The partition is P16 throughout (its
netlist is unchanged, below). Figures are in ps at the slow corner unless
named; "router" figures are the router's own extraction after its repair on
routed wires, and "one corner a session" figures come from the router's timer
with one corner's libraries loaded, as sign-off times.

Port budgets
------------

The SDC gave the fabric and scan ports their budgets with ``at_mean_arrival``,
that is against the clock pin of the register nearest the mean arrival. That
register's own clock path then takes the 5% derates as well, so the launch
moves late for setup and early for hold, on top of the capture register's
derates. On R38, timed one corner a session on sign-off's parasitics
(the SPEF of sign-off's R38 run), the reference register's late arrival at SS
was 979.8 ps against a mean of 917.1 ps, and its early arrival at FF 555.3 ps
against 594.9 ps: 63 ps of setup and 40 ps of hold that no on-chip variation
of the fabric's own clock asks for, since the requirements build the fabric to
this block's latency.

``port_budget`` in both top SDC files (commit 43e6524) now gives, where one
corner is loaded, ``-clock CLOCK`` with the mean added to an input's delay and
taken off an output's. Where several are loaded (the layout flow, which times
slow and fast together and so has no one mean) it keeps the reference register
and gives an input's delay back the share measured at the binding corner: the
register's latest arrival against the latest mean for -max, its earliest
against the earliest mean for -min. clk_cfg keeps the register in every
session: a generated clock reaches a port with its source latency already
counted, and its mean would count that twice (a first version read -199 ps of
hold at cfg_phase for that reason).

=========================================  ==============  ==============
R38, sign-off's parasitics, func mode      Reference       Mean (43e6524)
=========================================  ==============  ==============
Setup at SS, worst                         -108.3          -84.7
Setup at SS, total                         -32.5 ns        -16.2 ns
Worst fabric input (la_key[23])            -108.3          -45.5
Hold at FF, worst                          -12.3           +4.5 (a bank
                                                           write)
Hold at FF, fab_data[588]                  -12.3           +27.2
Shift mode, setup / hold at SS and FF      --              met
=========================================  ==============  ==============

The flow's two-corner session on the same database and parasitics reads the
same figures as the one-corner sessions: -45.5 ps at u_parser.la_key[23],
+27.2 ps of hold at u_ingress.beat_data[588], -84.7 ps worst and -16,204.7 ps
in all. The early sign-off run on R41's placement passes sdc (21 of 21),
constrained (19 of 19) and exceptions (3 of 3) with the new SDC.

Port buffers (R40)
------------------

``flow/tfa_top/port_buffers.tcl``, sourced after the setup repair at
placement, gives every input port whose net reaches a cell other than a buffer,
and every output driven by one, a BUFx2 beside the port again, held from later
repairs. On R40 it put back 71: cfg_req, cfg_write, five cfg_addr bits, ten
fab_data bits, 16 MAC data outputs, rst_mac2_n, sync_pulse and 36 scan inputs.
R38 had lost cfg_req's for good (sign-off port_buffers failed on it); the
others had been buffered again by later repairs.

=====  ==========================================  =========  ==============  ==============  ===========
Run    Change                                      Placed     Router, routed  Hold, routed    Router DRC
=====  ==========================================  =========  ==============  ==============  ===========
R38    (last record)                               -27.0      -106.9 (TNS     +0.9            0
                                                              -41,488)
R40    mean budgets in the flow, port buffers      -27.0      -92.0 (TNS      +10.1           0
       (43e6524, 3bd6c71 without the recovery)                -21,133)
R41    R40 with the SLVT recovery in the final     as R40     as R40          as R40          0
       stage (3bd6c71), timed without wires
R42    the recovery timed on the extracted wires   as R40     as R40          as R40          0
       (665824b)
=====  ==========================================  =========  ==============  ==============  ===========

The placement is R38's (the SDC before the tree is the same), with the 71
buffers. One corner a session on the router's own parasitics, with the new
SDC: R38 reads -86.3 ps (TNS -20,186 ps), R40 -92.0 ps (TNS -21,299 ps) with
hold +19.0 ps at SS and +10.1 ps at FF, so the flow's new view of the fabric
ports gained nothing at the worst end, which lies in the top's own paths: the
partitions' admission reports into u_admission (u_port1/adm_dl_queue[0] to
u_admission.dl_queue[3], -76.6 ps), the parser's route lookup
(u_parser.la_key[3] and u_route_table.entry_key to open_route_queue and
early_seg_queue, -66 to -55 ps), the admission lookup and the tracker views.

SLVT recovery (R41, R42)
------------------------

``flow/tfa_top/vt_recovery.tcl``, sourced in the final stage before its
report, extracts the routed wires, and swaps SLVT cells off the clock network
whose worst setup slack exceeds a threshold (200, 150, 120, 100 ps) for their
LVT twins, which have the same footprint, until the share is under 27%; a
pass is taken back if it worsens the worst setup slack or adds a pin over a
slew or capacitance limit.

R41 ran the passes on a timer that had not been given the extracted wires (the
extraction reaches the timer only as a SPEF): its session read -61.9 ps worst
where the wires give -92.0 ps, the first pass swapped 17,037 cells (29.38% to
23.03%), and flat timing then read -124.9 ps on a long wire from the ingress
to port 3's distribution stage (u_ingress.read_data[322] to
g_distribution[3].u_distribution.in_data[322]), which R40 had met. R42 writes
and reads the extraction as SPEF first (commit 665824b): four passes swap
8,050 cells, the share goes from 29.38% to 26.34%, and one corner a session on
the router's SPEF reads -92.0 ps (TNS -21,323 ps; R40 -21,299 ps), hold +19.0
ps at SS and +10.1 ps at FF, as R40. Rebuilt from the committed scripts, R42's
final DEF is the same byte for byte. The final floorplan check reads 26.34%
SLVT, 222,875.3 um2 placed, 62.43% utilization and 10.82 um widest channel;
the router reports no violation. R41 was not taken.

Gate-level runs
---------------

Sign-off's gate-level runs of R38 had failed in two ways; both were traced on
sign-off's own gate-level build of the synthesized netlist, rebuilt with a
probe of the top's clocking registers.

- ``port_gearbox.sv:396`` (report ring) 1 ns into runs from ones and from one
  random start: from a random start the top's reset synchronizer handed the
  partition a one-cycle reset pulse before rst_core_n reached it; the
  gearbox's assertions armed on that pulse, while no clk_mac edge had sampled
  it and the clk_mac side still held its random state. The assertions now arm
  on a core edge in reset after a clk_mac edge that sampled the reset
  (commit d3b44c3, simulation code only: the partition synthesizes to the
  same netlist byte for byte). The runs that failed pass on the same netlist.
- ``BENCH FAIL clk_cfg edges at 22 and 34`` in reset_min from every start on
  the synthesized netlist: clk_cfg rose every four core edges throughout;
  cfg_phase toggled at edges 10 and 18 on the synchronizer's random first
  contents, and the minimum cfg reset, released at 18, reached cfg_reset only
  then and pulled cfg_phase low at edge 22, which the bench took as a clock
  edge after the release. The bench no longer judges cfg_phase changes as
  edges until three clk_cfg edges after the one that samples the release
  (commit 9eba1ca). The same netlist then passes reset_min from seed 1 and
  from ones, and phase and resets from random starts.

Sign-off and own checks on R42
------------------------------

Sign-off 1.6d on R42 (records in runs/signoff-runs.rst): setup -80.5 ps at SS
in func mode on 594 of 65,997 ends (R38 -108.3 ps on 1,520), MAC outputs
-94.0 ps on 288 of 4,179 (R38 -59.3 ps on 188), hold met in both modes at every
corner (+7.9 ps at FF), every slew, load and fanout limit and every port
buffer met, gate-level runs 24 of 24, static drop 1.77% (VDD) and 1.76% (VSS),
and in runs of their own drc (3 of 3, on the deck's sample of 734 of 3,666
windows) and lvs (7 of 7).
The MAC outputs lost ground where the port-buffer step put back a BUFx2 and
held it from sizing. Timed one corner a session on the router's SPEF, all 16
MAC outputs that got one fail, by up to 92.0 ps (mac3_data[910] spends 59 ps in
it driving the output's 10 fF), and the other 240 failing outputs by up to
60.2 ps, as on R38. A stronger buffer there, or one that the repair may size,
is the next step.

Flat timing (``make flat-timing``) on R42 with P16: setup -91.5 ps at SS in
func mode, on the same MAC output (TNS -21.2 ns); hold met in both modes at
both corners (+8.1 ps at FF; R38 -18.1 ps on the fabric inputs); hold into the
bank macros at FF 10.1 to 28.0 ps; the distribution stages into the partitions
within 9.3 ps of setup (R38 49.8 ps). Clock arrival (late, at SS): the top's
registers up to 966.4 ps, the partitions' up to 967.0 ps, clk_cfg in the top
up to 1,048.1 ps, clk_macN up to 936.1 ps.

On R42's final netlist the top's scan shift through all 72 chains (1,872 bits
at scan_out), the four-state check and the divider-edge simulation of the top's
RTL and netlist pass, and the netlist is proved equal to the RTL in 58 s
(``make equiv-top``); sign-off's equiv (6 of 6) and rtl (6 of 6) pass too.
