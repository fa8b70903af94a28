# Azha-TFA

Azha-TFA is the TLP-to-frame aggregator of a PCIe-over-Ethernet switch adapter. It takes the
fabric's 1024-bit TLP stream at 1.475 GHz, routes every TLP to one of 32 destination queues,
keeps each requester's posted writes in order across queues, and sends the queues as Ethernet
frames to four 400GbE MACs. It is built on ASAP7 at the slow corner (SS, 0.63 V, 100 C) as one
hardened port partition (`tfa_port`, placed four times) inside a top (`tfa_top`) with 36 SRAM
macros. The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![Routed port partition, run P17](doc/tfa_port_layout.png) ![Routed top, run R48](doc/tfa_top_layout.png)

**Not signed off.** Both levels are routed to GDS from one make target, with no router violation,
and their last netlists are proved equal to the RTL. The partition passes every check of its
sign-off run but the timing audit, which does not end within a session. The top (R48) was judged
in sign-off by slack, electrical, corners, parasitics, size, structure, placement, macros, crossings
and equiv only (the last six pass): setup misses by 28.6 ps at SS
(R47 -91.8 ps), func-mode hold is met at every corner while the MAC outputs miss hold in shift
mode, and four divider registers' clock pins (with their pulse width) and two clock pins ahead of
the divider gate exceed the slew limit. Flat timing shows the partitions' own paths
between clk_cfg and clk_core missing setup and hold, which sign-off cannot see through the views.
Its drc and routing checks were started on R48 and had not reported at the end of the session;
lvs, ir, grid, power, gatesim and the RTL checks of a whole run were not run on R48. The
open items are listed below and in [signoff/pending](signoff/pending).

## Targets and results

Figures name their run (records in [runs/](runs/table.rst)) and the commit they come from. The
partition figures are from run P17, the scripts of commit 17ac2ea built on 8 threads as CI builds
them, which give P16's DEF again (RTL of commit 30e2cea for the partition); this pass built P17
again in a clean clone. The top's are from run R48: the scripts and RTL of commit 65e9d9b on
P17's views, built by `make top` on 8 threads in a clean clone, sign-off 1.6d (`--only
slack,electrical,corners,parasitics` and `--only size,structure,placement,macros,crossings,equiv`). Flat timing, the clock arrival check, equivalence, scan
shift and the floorplan and router DRC checks are the project's own targets on R48. The RTL checks
(design, bench, coverage, mutants) are `make test` on commit 7813900, whose RTL is R48's; figures
marked R47 come from the last whole sign-off run, on the layout before.

| Target (specification) | Limit | Partition `tfa_port` | Top `tfa_top` |
|---|---|---|---|
| Clock period, SS | 677.966 ps | final +19.9 ps; sign-off setup +30.0 ps | sign-off -28.6 ps at SS on 436 of 65,997 ends, TNS -3.8 ns (g_distribution[3] into u_port3; R47 -91.8 ps, R44 -59.1 ps); router -31.9 ps; flat: -64.6 ps inside the partitions between clk_cfg and clk_core, -22.5 ps into the partitions, fab_ready -109.6 ps against a clk_core mean that takes in the partitions' registers: **open** |
| MAC ports (budgets from the partition's MAC registers) | outputs 610 ps, ready 745 ps | | sign-off +47.8 ps at the MAC outputs (mac1_data[106]), +125.4 ps at macN_ready (SS), as written with a virtual clock at the registers' mean; flat: outputs +92.8 ps, macN_ready +58.8 ps at the worst partition |
| Hold | met | final +8.1 ps; sign-off +12.4 ps at SS, +6.2 ps at FF | sign-off func mode +23.0 ps at SS, +9.0 ps at FF; shift mode: the MAC outputs miss by 20.2 ps at TT and 54.3 ps at FF (2,156 ends); flat at FF -52.0 ps inside the partitions (clk_core to clk_cfg) and -77.8 ps at the fabric inputs: **open** |
| Bank reads and writes (top) | met | | flat hold at FF +9.9 ps at worst (bank 1), with no hold buffer from the routed ECO; flat setup into the banks met |
| Placed setup (trial netlist) | within 5% (-34 ps) | -14.2 ps on global route | -63.4 ps after the tree on placement wires (R48's netlist, trial T3); -184.0 ps on the placement's global route with ideal clocks |
| Cells | 70,000 a partition, 38,000 the top (estimate) | 108,108 synthesized: **over** | 108,867 synthesized: **over** |
| Utilization, placed | 64% / 62% | 63.0% | 61.5% placed, 62.3% final |
| Outline | about 1.6 times as tall as wide | 198.4 x 185.8 um | die 468.8 x 773.3 um (1.65) |
| Routing layers | M1 to M6 / M1 to M7 | M6 | M7 |
| Router DRC | 0 | 0; sign-off drc 3 of 3, routing 5 of 5 | 0; sign-off drc and routing started on R48, not reported (R44: drc 3 of 3) |
| Static IR drop | 0.6% / 2.4% | 0.25% (sign-off) | 1.75% on VDD and on VSS (sign-off ir 2 of 2, R47); not run on R48 |
| Slew, capacitance, fanout, port buffers (sign-off electrical) | limits met | every limit met | slew at SS over 320 ps at the clock pins of the four divider registers (739.2 ps, u_clocking.sync_divider) and at clkbuf_9_0_0__035330_/A and the clk_cfg gate's CLK (334.2 ps); 7 of 13 items: **open** |
| SLVT share, by cell count | under 28% | 15.61% placed, 14.66% final (10.65% of the cell area) | 23.31% placed, 26.70% final (25.21% of the cell area) |
| Clock insertion, core / divided flops | 645 / 765 ps | 404.3 / 392.0 ps at SS from the clk_core port (partition alone) | top registers up to 1,150.3 ps, partitions' up to 1,033.6 ps, clk_cfg 1,161.3 ps, clk_macN up to 1,002.7 ps at SS (flat; R47 1,021.5 ps, R44 966.3 ps): **open** |
| Clock skew within a domain and between clocks | 60 ps in a partition / 120 ps across the hierarchy | clk_core spread 50.6 ps, 40.3 ps between clocks at SS (partition alone) | clock arrival check fails: inside the partitions the clk_cfg registers come 118 ps after the clk_core registers at SS, so clk_cfg to clk_core paths reach -138.8 ps (more than 700 paths over 60 ps at each corner), clk_core spreads 442.2 ps over the die with the divider registers, scan_clk 140.0 to 145.2 ps inside the partitions: **open** |
| Expired deadline to the first MAC beat | 16 core cycles | 14 from the TLP's arrival (port_tb) | 13 (tfa_tb deadline) |
| Ingress beats a cycle, workload | at least 1.0 | | 0.9475 (tfa_tb workload): **open** |
| Equivalence of the last netlist | proved | routed netlist proved in 69 s; sign-off equiv 5 of 5 | final netlist proved in 79 s (`make equiv-top`, R48); sign-off equiv 6 of 6 (R48) |
| Testbench | passes | 11 of 11 runs; sign-off bench 16 of 16, gatesim 22 of 22 | sign-off bench 16 of 16 (`make test`, commit 7813900), gatesim 24 of 24 (R47, not run on R48); 20 of 20 runs at LANES = 4 and 1 (`make bench-lanes4`) |
| Coverage (sign-off) | 90% of lines and branches | passes (4 of 4 items) | passes (3 of 3 items) |
| Mutants (sign-off) | 26 of 30, 14 of 20 control | passes (2 of 2 items) | passes (2 of 2 items) |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review table; the ordering
models; the reference model; the RTL of both levels at full size, frozen at commit 30e2cea with
the changes that the specification lists since; LANES from 1 to 4 in the top (the bench runs at
LANES = 4 in `make test`; LANES = 1, delivered, gives the same admission and tracker netlists
as before); both benches with their coverage and mutant checks in CI; both levels routed to GDS
from `make top`, with the partition's abstract and its slow, typical and fast views, and the top's
LEF, slow and fast Liberty and port clock latency table (in the integration notes, R48), each view
written in a session of its own; the final netlists proved equal to the RTL; the floorplan check
(utilization, pin sides, the delivered orientation of every partition and bank macro, channels,
layers, the SLVT share by cell count, scan chains), the router DRC check, the equivalence rules and
CI, which takes the partition to its final layout and the top through detailed routing and its
routed ECO, with the benches running beside the flow; the project's own checks that `make signoff`
runs before the sign-off command, each seen to fail on a bad input: scan shift through every chain
of the routed partition (16 chains) and top (72 chains, R48), the requirement 9 clock arrival check
of the partition (passes) and of the flat top (fails, below), the four-state no-unknown simulation
of both levels (passes), the divider-edge simulation of both levels' RTL and netlists (passes), and
flat timing across the hierarchy (open, below).

The partition's sign-off run on P17 (every check but the timing audit) passed lock, size,
placement, design, structure, grid, crossings, equiv, lvs, bench, coverage, rtl, power, electrical,
parasitics, slack, corners, routing, ir, gatesim, drc and mutants. The top's runs on R48 (ten checks; drc and routing unfinished) are
summarized in the table above and in [runs/signoff-runs.rst](runs/signoff-runs.rst); the layout
record is [runs/layout-r48.rst](runs/layout-r48.rst).
The MAC budgets are written as specified (610 ps at the outputs, 745 ps at macN_ready, minimum 0)
and count from the mean arrival at the partition's clk_mac registers: in a session on the
partition's views, from a virtual clock per MAC whose latency is clk_macN at mac_clk_in plus the
partition's mean tree that the clock latency file beside the view gives; in flat timing, from the
register nearest the mean. The layout flow, which holds both corners in one session, counts them
from mac_clk_in with each corner's tree from the same file taken off the delays. The early run on
the placement of this pass passes sdc (21 of 21).

Open, each in [signoff/pending](signoff/pending) or below:

- Top setup: -28.6 ps at SS on 436 ends in sign-off (R47 -91.8 ps, R44 -59.1 ps), led by the
  distribution stages into the partitions; the router reads -31.9 ps. The tree clocks the
  partitions' clk_core registers about 125 ps before the top's (R47 about 55 ps), which the paths
  from the partitions into the admission live on (trials T5 and T6 in
  [runs/layout-r48.rst](runs/layout-r48.rst)).
- The partitions' clk_cfg registers come 118 ps after their clk_core registers at SS (109 ps at
  FF), because the tree keeps the clk_cfg branch behind the divider gate level with the top's
  registers. In flat timing the partitions' own paths between the two clocks miss setup by up to
  64.6 ps and hold by up to 52.0 ps at FF. Sign-off reads the partitions by their views and does
  not see these paths. Feeding the partitions' clk_cfg pins straight from the gate (trial T7) does
  not help, since the tree delays the gate's input; the gate needs an early place on the tree.
- Shift mode: the MAC outputs miss hold against scan_clk by up to 54.3 ps at FF (2,156 ends), and
  flat timing's fabric budgets, which count from a clk_core mean that takes in the partitions'
  registers, give the fabric inputs a hold miss of 77.8 ps at FF and fab_ready a setup miss of
  109.6 ps. Both follow from the partitions' early clock.
- Slew: the four divider registers' clock pins see 739.2 ps at SS against 320 ps (and miss their
  minimum pulse width by 419 ps), and two clock pins ahead of the divider gate 334.2 ps. The
  flow moves those registers onto the gate's leaf net after the tree, and on R48 they stood about
  300 um from its driver. Moving them beside the gate as well (trial T8) brought their slew to
  105 ps, but their own inputs then missed setup by 162 ps after the tree and the parser's route
  lookup by 156 ps, so T8 is not in the flow; their input logic has to come with them.
- Top clock insertion against the 645 ps cap: up to 1,150.3 ps to the top's registers and
  1,033.6 ps to the partitions' (flat; R47 1,021.5 and 964.3 ps, R44 966.3 ps). Every partition's
  clock pin lies about 790 um of wire from the root multiplexer, which bounds any tree at about
  800 ps to the partitions' registers (record of runs R43 and R44), and the tree keeps the top's
  registers level with the late clk_cfg branch.
- Skew (requirement 6, `make arrival-top`): the clk_cfg to clk_core paths inside the partitions
  reach -138.8 ps at SS against 60 ps; the top's clk_core registers spread 442.2 ps at SS with the
  four divider registers; in shift mode the partitions' scan_clk registers spread up to 145.2 ps.
  The partition alone passes, since its SDC gives clk_cfg the source latency of its own gate.
- Sign-off of R48 ran slack, electrical, corners and parasitics (above), and size, structure,
  placement, macros, crossings and equiv, which pass. drc and the routing check were
  started on R48 and had not reported when the session ended (drc had judged 267 of its 734 windows at the end; R44 passed 3
  of 3); lvs, ir, grid, power, gatesim and the RTL checks of the top's sign-off were not run on R48 (R47's run passed those it ran, lvs 7 of 7). The flow's own equivalence
  (79 s), scan shift (72 chains), floorplan and router DRC checks pass on R48.
- The timing audit (sdc, constrained, exceptions, clocks) runs on one thread and does not end
  within a session at either level (tried again on P17 in this pass with sign-off 1.6d: 650 of
  4,748 ports in its func-mode pass at SS after 85 minutes at low priority, stopped to free memory
  for the routing check; the pass before reached 924 in 2 hours 50 minutes); it is a
  `tool:` row in the pending list, with the early run on each placement (in CI) and the project's
  own flat-timing and clock-arrival scripts standing in. The top's levels check needs a whole
  partition run that says PASS, which the audit keeps open.
- The workload reaches 0.9475 ingress beats a cycle against 1.0; the 4 KB queues are too small for
  its skew at line rate ([runs/workload-throughput.rst](runs/workload-throughput.rst)). 256
  requesters reach 0.232 (the 32 requester slots that the architecture fixes).
- With LANES above 1 the top is not timed (synthesized alone, the admission misses clk_core by
  378 ps at LANES = 4, where each start is checked after the one before it on its queue, and by
  28 ps at LANES = 1), a part takes at most three closes a port, and the workload reaches 0.9305
  at LANES = 4. `reset_min` fails at LANES 2 to 4, and at LANES = 1 with seeds 2, 3 and 5, where
  the MACs' random ready holds the closing beat after a MAC reset past the edge that the run
  expects; it is left out of the LANES = 4 runs. Breaking the chain that passes a pending close
  between starts of one queue in a part, or the flag that clears it, fails no run: the harm would
  be extra frame closes, which the scoreboard does not see.
- A beat with no start and no eop that holds only DWs past a TLP's length end, or outside any TLP,
  still waits for its successor in the parser (it carries no segment but holds a ring entry).
- The partition's bank pins run opposite to the plan's order, so the top mirrors partitions 0 and
  2 instead of 1 and 3 (the floorplan check's targets say so).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

It runs `make test` beside the layout flow, which takes the partition to its final layout and
views and the top through detailed routing and the routed ECO (`TOP_CI_STAGE=final` goes on to the
top's GDS), with the floorplan, router DRC, early sign-off and equivalence checks of each level.
The partition's checks run beside the top's flow.
`make test` runs the fast part alone (reference model, the project's own checks, the
sign-off command's lock, design, bench, coverage and mutant checks of both levels, and the top's
bench at LANES = 4, `make bench-lanes4`). `make port` takes
the partition from synthesis to its final layout, GDS and abstract; `make place-top` places the
top and judges it on a global route, and `make top` goes on with the clock tree, routing, the
repair on routed wires, the routed ECO, the final stage with the merged GDS, and the top's
hand-off views (LEF, slow and fast Liberty, port clock latency table; `make views-top`).
`make flat-timing` times both levels flat, and `make arrival-top` then judges the top's clock
arrival at both ends of every path between clocks. `make model` runs the ordering models
(outside CI). `make signoff` builds both levels and runs the whole sign-off of each. Build outputs go to `build/`, which a developer
links to a folder of their own (for example `ln -s /var/cache/azha-build build`).

The tools the project needs:

- the sign-off command `signoff`, which is the project's sign-off; only SIGNOFF PASS is signed off,
- the synthesis, layout, simulation and equivalence tools named in [tools/](tools/README.rst),
  with OpenROAD-flow-scripts and the ASAP7 kit as installed on the machine,
- OpenROAD and KLayout for pictures and the GDS merge, Verilator, Yosys, Python 3 with pytest,
  and Debian's `rumur` for the ordering models.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the top (`rtl/top`), the partition (`rtl/port`) and the wrappers and package (`rtl/common`) |
| tb/ | top-level and partition testbenches, SRAM model |
| model/ | reference model in Python and its tests |
| murphi/ | ordering models |
| constraints/ | SDC of both levels by mode |
| flow/ | flow settings, floorplan, pins, grid, scan and picture scripts, floorplan check |
| tools/ | tool include, synthesis script, tool versions |
| signoff/ | sign-off configuration, locked limits, pending list |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, integration notes, design review, verification plan |
| runs/ | run table and run records |
| tests/ | the project's own checks and test inputs (`tests/cases`) |
