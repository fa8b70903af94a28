Partition run P16, top runs R35 to R38
======================================

These runs took on what the last record left open: the partition judged at
placement before any setup repair, the routed top's bank paths, the top's
static drop at the bank-gap rows and macros, and no whole sign-off run. All
figures are at the slow corner unless named, in ps; "router" figures are the
router's own extraction after its repair on routed wires.

Partition: setup repair at placement (P16)
------------------------------------------

P15's flow repaired setup only once the tree was built, so its placement was
judged with none: -206.9 ps on global route, on the fill-offset loop of the
packing lanes and the scheduler's order checks. ``flow/tfa_port/post_detail_place.tcl``
now repairs setup on the placement with 20 ps in hand, with the router's
repair settings of the top (``tools/router_repair.tcl``) given ahead of the
stage. Commit 5ffed5d with 17ac2ea.

=====  =====================================  ===============  ============  ============  =========  ==========
Run    Change                                 Placed, GR       Final setup   Final hold    Area       Router DRC
=====  =====================================  ===============  ============  ============  =========  ==========
P15    (last record)                          -206.9 (TNS      +6.7          +0.4          25,084     0
                                              -16,253)
P16    setup repair at placement, 4 threads   -14.2 (TNS       +19.9         +8.1          25,140     0
                                              -36.6)
P17    P16's commit on 8 threads, as CI       same DEF as P16  +19.9         +8.1          25,140     0
=====  =====================================  ===============  ============  ============  =========  ==========

Placed area 22,810 um2 (63.0% of the core), SLVT 9.5% of the placed area, 16
chains of 2,082 and 2,083 flops; global route leaves every gcell edge within
its free tracks. P17 was built in a second folder to see what CI builds: its
final DEF is byte for byte P16's.

The whole sign-off run on P16 (``signoff run signoff/tfa_port.toml -j 4``,
sign-off 1.6d) passed every check it reached, and was stopped after 67 minutes
in the timing audit behind sdc, constrained, exceptions and clocks::

    PASS  lock, size, placement, design, structure, grid, crossings (3 of 3),
          equiv (5 of 5), lvs (7 of 7), bench (16 of 16), coverage (4 of 4),
          rtl (6 of 6), power (5 of 5), electrical (13 of 13), parasitics (3 of 3),
          corners (11 of 11), routing (5 of 5), ir (2 of 2), gatesim (22 of 22),
          drc (3 of 3), mutants (2 of 2)
    FAIL  slack  30 of 31 items passed
          fail pending/*: nothing fails under the pending row tfa_port:slack: remove the row

The one slack item that failed is the pending row of P15's hold miss, which
P16 no longer has; the row is removed. Its reports read setup +30.0 ps (func,
SS) and +193.7 ps (shift, SS), hold +12.4 ps at SS and +6.2 ps at FF; the
static drop read 1.71 mV on VDD and 1.75 mV on VSS. The audit had written its
port pass for 616 of the partition's 4,748 ports in func mode and 724 in
shift mode after 40 minutes, about five hours for that pass on one thread, so
its rows stay ``tool:`` rows in signoff/pending.

The project's own checks on P16 (``make scan-port arrival-port xcheck-port
phase-port``) pass: 16 chains and 416 bits at scan_out, clock arrival within
the caps in both modes at both corners (clk_core's latest register 404.3 ps at
SS in func mode against 645 ps, 50.6 ps of spread against 60 ps), no unknown control output
after reset, and every divided edge on its core edge in the RTL and the
routed netlist.

Top: where the bank paths lost their time (R34)
-----------------------------------------------

R34's routed top missed setup by 166.1 ps on bank reads, and the clock told
why. The tree builder had balanced the bank macros against the top's own
registers, the latest sinks of clk_core, so it clocked the four western
macros of every bank at 1,070 to 1,158 ps through a chain of sixteen single
buffers, the five eastern ones at 900 to 950 ps, and the partitions' flops
at about 910 ps (clk_core pin 570 ps and 300 to 375 ps inside the view). A
western macro then launched its read about 250 ps after the partition's flops
(u_bank0 macro 1 to u_port0/bank_rdata[142], -166.1 ps), and its writes took
up to ten hold buffers each, since the late macro clock made hold at the fast
corner long, which left the writes short of setup too (-13.8 ps on the same
macro). The plan and the partition's SDC assume the bank about 80 ps ahead of
the partition's flops.

Top: bank clocks (R35 to R37)
-----------------------------

``flow/tfa_top/pre_cts.tcl`` takes the 36 macro clock pins off the clock net
before the tree is built, and ``flow/tfa_top/bank_clocks.tcl`` clocks each
bank after it, from its own partition's clk_core path. Three versions:

- R35: a head buffer at the partition's clk_core pin and one buffer for the
  macros on each side. The pin stands on the partition's east edge, and the
  routed nets ran 300 um round the partition to the western macros: the
  placement estimate had the macros on target, but the nets gave 811 ps of
  slew at the macro clock pins. Stopped in routing.
- R36: a leaf buffer at each macro's clock pin, the trunks still at the
  partition's pin. Routed: the western leaves saw 645 ps of slew on their
  trunks and came up to 240 ps later than the estimate, eight pins were over
  their limits (the worst the input of a western leaf), and the bank writes
  of bank 0 missed by up to 57 ps.
- R37: each side's trunk stands among its macros and is fed from the net of
  the partition's clock path on the macros' side of the partition that lies
  nearest them and comes early enough; the feed gets a repeater every 100 um,
  and delay buffers after the trunk bring the macros' mean arrival to 80 ps
  ahead of the partition's flops (the clk_core pin's arrival plus the view's
  clock tree path, the mean of its least and most). After the tree the
  macros stand within 12 ps of that target, with 4 to 22 delay buffers a
  side and 36.7 ps of slew at most.

R36 also missed setup by 198.9 ps on the paths from clk_core's event
counters to their clk_cfg read registers. The hold repair after the tree
had put ten buffers (about 400 ps at SS) on each, by the placement's
estimate of the clk_core and clk_cfg trees; on the routed trees those paths
kept +202 ps of hold. From R37 the tree stage repairs setup alone, and hold is
repaired at global route, where the trees have their wires.

R35 also showed a placement problem: the buffers that stand alone between a
port and its pin had been left by global placement up to 350 um from their
ports (mac2_data[876]: partition pin and port both east, its buffer in the
western gap rows), and that unbuffered wire gave -88.7 ps at placement.
``flow/tfa_top/post_global_place.tcl`` now takes each such buffer to its port
after global placement; 2,560 had stood over 20 um away. R36 places at
-27.0 ps (TNS -246.5 ps), within the trial netlist's bound.

=====  ======================================  ===========  =============  ============  ===========  =======  =========
Run    Change                                  Placed WNS   GR judge       Routed WNS    Routed TNS   Hold     Pins over
=====  ======================================  ===========  =============  ============  ===========  =======  =========
R34    (last record)                           -9.4         not run        -166.1        -93,244      +1.4     1
R35    P16 views, rail margin, M6 at 20 um,    -88.7        -256.5         stopped       --           --       --
       bank clocks first version
R36    port buffers at ports, leaf per macro   -27.0        -298.8         -198.9        -26,679      -3.6     8
R37    feeds on the macros' side, hold at GR   as R36       as R36         -106.9        -41,488      +0.9     0
R38    R37 with the bank nets named apart      as R36       as R36         -106.9        -41,488      +0.9     0
=====  ======================================  ===========  =============  ============  ===========  =======  =========

Placement figures are the placement stage's own estimate after its repair;
the global-route judge (``make place-top``) reads the same placement on
global-route wires, where long nets to the distribution stages of port 3
(g_distribution[3].in_data) read -298.8 ps. After the tree R37's setup repair
ends at -6.4 ps on 47 ends.

On R37 and R38 every bank read and write meets setup and hold on the router's
extraction: read +33.1 ps, write +30.9 ps and write hold +9.4 ps at the
worst macros, macro clock arrival 816 to 930 ps and slew at most 39.8 ps.
Sign-off on R38 agrees: every path into or out of a macro meets setup (+23.1 ps
at worst, at SS) and hold (+4.4 ps at worst, at FF).
The remaining misses are the top's own logic: the parser's lookahead keys
from the fabric inputs (u_parser.la_key, -106.9 ps), where the inputs take
five hold buffers at their ports because their registers are clocked late
against the inputs' budget from the mean clock arrival, the admission
lookup, the ingress and tracker views, and, in the layout SDC's functional
mode only, scan inputs of clk_cfg registers (-39.5 ps), which sign-off's
functional mode holds off with scan_en.

R37's netlist gave each new bank clock net its buffer's name, which
sign-off's netlist reader refused; R38 names the nets apart and repeats R37's
layout otherwise.

Top: grid
---------

The bank-gap rows keep their outer rails 0.1 um inside the macro halo (41
rows in 3 gaps, 43 before): on R34 the rails 0.024 and 0.054 um inside it got
no via from the grid's M5, which ends short of the halo there, and read
28.5 mV (VDD) and 16.1 mV (VSS) in sign-off, fed along M1 and M2 from 40 um
away, where the gap rows' other rails read 9 mV. The bank macros' M6 strap
pairs now stand 20 um apart (40 before), since R34's macros read up to
20.2 mV at their centres. Sign-off ir passes on R38: 12.36 mV (1.77%) on VDD
at u_bank0 macro 6 and 12.36 mV on VSS at u_bank1 macro 3; the cells read
9.71 mV (VDD) and 10.74 mV (VSS).

A trial that is not on main (R39)
---------------------------------

R39 tried, on a branch, two answers to R38's sign-off misses: the router's
setting that keeps port buffers at the top (R38's placement repair had taken
out the buffer of cfg_req, which sign-off's electrical check fails), and the
SDC read again on the extracted routed wires before the repair on routed
wires, so that the fabric inputs' budgets count from the routed tree's
reference register as sign-off's do (R38: hold -12.3 ps at FF on 397 fabric
inputs in sign-off, +0.9 ps in the flow). Placement improved (-2.8 ps, TNS
-9.0 ps, against -27.0 ps), but on the routed wires the repair undid every
round, since each lost more total slack than it won, and R39 ended at
-118.7 ps with TNS -64,392 ps and hold -10.3 ps in the router's extraction
with the SDC read again (R38: -106.9 ps and -41,488 ps in the router's
extraction; hold +0.9 ps there and -12.3 ps in sign-off). It was not taken; hold at the fabric inputs wants a repair that
may spend their setup slack, which the next pass has to weigh against the
parser's lookahead keys from the same inputs.

SLVT share
----------

R38 has 16.5% of its placed cell area in SLVT cells and 30.6% of its final
area (R34: 25.8%), over the 28% of the requirements. The floorplan check in
CI measures the placed design; the final share is listed in signoff/pending.
