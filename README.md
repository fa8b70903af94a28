# Azha-TFA

Azha-TFA is the TLP-to-frame aggregator of a PCIe-over-Ethernet switch adapter. It takes the
fabric's 1024-bit TLP stream at 1.475 GHz, routes every TLP to one of 32 destination queues,
keeps each requester's posted writes in order across queues, and sends the queues as Ethernet
frames to four 400GbE MACs. It is built on ASAP7 at the slow corner (SS, 0.63 V, 100 C) as one
hardened port partition (`tfa_port`, placed four times) inside a top (`tfa_top`) with 36 SRAM
macros. The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![Routed port partition, run P16](doc/tfa_port_layout.png) ![Routed top, run R44](doc/tfa_top_layout.png)

**Not signed off.** Both levels are routed to GDS from one make target, with no router violation,
and their last netlists are proved equal to the RTL. The partition passes every check of its whole
sign-off run (all but the timing audit, which does not end within a session). The top places
within the trial netlist's bound, meets hold, every electrical limit, its gate-level runs and its
static drop, but still misses setup (-59.1 ps inside, -67.7 ps at the MAC outputs) and its clock
insertion cap. The RTL is frozen. The open items are listed below and in
[signoff/pending](signoff/pending).

## Targets and results

Figures name their run (records in [runs/](runs/table.rst)) and the commit they come from. The
partition figures are from run P16 (the scripts of commit 17ac2ea; a build on 8 threads, as CI
builds, gives the same DEF; RTL of commit 30e2cea, with its RTL checks run again on commit 9eba1ca),
the top's from run R44 (the scripts of commit 4aecbce on P16's views, RTL of commit 9eba1ca), with
sign-off 1.6d.

| Target (specification) | Limit | Partition `tfa_port` | Top `tfa_top` |
|---|---|---|---|
| Clock period, SS | 677.966 ps | final +19.9 ps (P16); sign-off setup +30.0 ps | sign-off -59.1 ps on 534 of 65,997 ends (R44; R42 -80.5 ps on 594); MAC outputs -67.7 ps (R42 -94.0 ps): **open** |
| Hold | met | final +8.1 ps (P16); sign-off +12.4 ps at SS, +6.2 ps at FF | sign-off +17.1 ps at SS, +7.9 ps at FF, both modes (R44, as R42; R38 -12.3 ps at FF) |
| Bank reads and writes (top) | met | | met on every macro in sign-off (R38, R42, R44: hold +9.4 ps at FF; R34 missed by 166.1 ps in the router's extraction) |
| Placed setup (trial netlist) | within 5% (-34 ps) | -14.2 ps on global route (P16; -206.9 ps on P15) | -27.0 ps by the placement's estimate (R36 to R42; -298.8 ps on global-route wires) |
| Cells | 70,000 a partition, 38,000 the top (estimate) | 108,108 synthesized: **over** | 109,932 synthesized: **over** |
| Utilization, placed | 64% / 62% | 63.0% (P16) | 61.5% placed, 62.4% final (R44) |
| Outline | about 1.6 times as tall as wide | 198.4 x 185.8 um | die 468.9 x 773.3 um (1.65) |
| Routing layers | M1 to M6 / M1 to M7 | M6 | M7 |
| Router DRC | 0 | 0 (P16); sign-off drc 3 of 3, routing 5 of 5 | 0 (R44); sign-off drc 3 of 3 and lvs 7 of 7 (R44); routing not reported |
| Static IR drop | 0.6% / 2.4% | 0.24% on VDD, 0.25% on VSS (P16 sign-off) | 1.77% on VDD, 1.76% on VSS at bank macros (R44 sign-off ir passes; R34 4.08%); the two levels sum to about 2.0% |
| Slew, capacitance, fanout, port buffers (sign-off electrical) | limits met | every limit met (P16) | every limit and every port buffer met (R44; R38 missed cfg_req's buffer) |
| SLVT share | under 28% | 9.5% placed, 10.65% final (P16) | 16.5% placed, 26.35% final (R44; R38 30.6% final) |
| Clock insertion, core / divided flops | 645 / 765 ps | 404.3 / 392.0 ps at SS from the clk_core port (P16, partition alone) | top registers up to 966.3 ps, partitions' up to 966.9 ps, clk_cfg 1,048.1 ps (R44, flat): **open** |
| Clock skew within a domain and between clocks | 60 ps / 120 ps | clk_core spread 50.6 ps, 40.3 ps between clocks at SS (P16) | partitions' registers within 4.1 ps of the top's on the mean (R44, flat) |
| Expired deadline to the first MAC beat | 16 core cycles | 14 from the TLP's arrival (port_tb) | 13 (tfa_tb deadline) |
| Ingress beats a cycle, workload | at least 1.0 | | 0.9475 (tfa_tb workload): **open** |
| Equivalence of the last netlist | proved | routed netlist proved in 42 s (P16); sign-off equiv 5 of 5 | routed netlist proved in 41 s (R44); sign-off equiv 6 of 6 (R44) |
| Testbench | passes | 11 of 11 runs; sign-off bench 16 of 16, gatesim 22 of 22 (P16, RTL of 9eba1ca) | 12 of 12 runs (16 of 16 sign-off items); gate-level runs 24 of 24 (R44) |
| Coverage (sign-off) | 90% of lines and branches | passes (4 of 4 items) | passes (3 of 3 items) |
| Mutants (sign-off) | 26 of 30, 14 of 20 control | passes (2 of 2 items) | passes (2 of 2 items, R44) |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review table; the ordering
models; the reference model; the RTL of both levels at full size with LANES = 1 (see
[runs/synthesis-size.rst](runs/synthesis-size.rst)), frozen at commit 30e2cea (later changes need a
reason from a report, a review or a failing test, and the specification lists them); both benches
with their coverage and mutant checks in CI; both levels routed to GDS from `make top` (the
partition with its abstract and slow, typical and fast views, each written in a session of its
own), with the final netlists proved equal to the RTL; both levels placed within the trial
netlist's -34 ps; the bank macros clocked 80 ps ahead of their partitions' flops by the flow's own
bank clock stage, so that every bank read and write meets timing; the floorplan check (on the
placed and, with the SLVT share, the final layouts), the router DRC check, the equivalence rules
and CI, which takes both levels to their final layout; the project's own checks that `make
signoff` runs before the sign-off command, each seen to fail on a bad input: scan shift through
every chain of the routed partition (16 chains, P16) and top (72 chains, R44), the requirement 9
clock arrival report of the partition (passes), the four-state no-unknown simulation of both levels
(passes), the divider-edge simulation of both levels' RTL and netlists (passes), and flat timing
across the hierarchy (open, below).

The whole sign-off run of the partition (P16, recorded in `runs/signoff.csv`) passed lock, size,
placement, design, structure, grid, crossings, equiv, lvs, bench, coverage, rtl, power,
electrical, parasitics, slack, corners, routing, ir, gatesim, drc and mutants. The top's run on
R44 passed lock, size, structure, design, equiv, placement, grid, rtl, bench, coverage, gatesim
(24 of 24), power, macros, crossings, electrical (every limit and port buffer), parasitics,
corners, mutants, lvs and ir, and drc (3 of 3) in a run of its own, with slack open on setup only
([runs/signoff-runs.rst](runs/signoff-runs.rst)). R44 is R42 with an ECO after the router's repair
on routed wires, which takes needless hold buffers off failing paths and gives the output ports
strong buffers ([runs/layout-r43-r44.rst](runs/layout-r43-r44.rst)). The top's fabric and scan port
budgets count from the mean clock arrival itself in sign-off's one-corner sessions (the SDC's
`port_budget`).

Open, each in [signoff/pending](signoff/pending) or below:

- Top setup: -59.1 ps on 534 ends in sign-off (R44; R42 -80.5 ps on 594), led by the parser's
  route lookup, the tracker's views and the admission lookup, none of which carries hold buffers;
  about 40 ps of the worst of them is skew inside the top's tree (capture registers clocked 116 to
  127 ps before launch, flat timing). MAC outputs -67.7 ps on 288 ends (R42 -94.0 ps), where the
  partition's last stage before its mac_data pins is weak (an INVx1 at a 272 ps slew), since the
  partition meets its own mac_data budget with 113 ps to spare.
- Top clock insertion against the 645 ps cap: up to 966.3 ps to the top's registers and 966.9 ps to
  the partitions' (R44, flat). Every partition's clock pin lies about 790 um of wire from the root
  multiplexer, which bounds any tree at about 800 ps to the partitions' registers; a hand-built
  trunk on R42's placement reached 866 ps at most. Meeting the cap needs a partition pin plan and a
  root placement that bring the clock in near the root.
- The top's sign-off routing check has not reported. It checks the die in strips, one at a time,
  each in a process of 12 to 16 GB, which did not fit beside the other sign-off runs: its runs on
  R42 were stopped after 12 of the strips (the die's west 395 um) and after 11, and its run on R44
  after one. The top's and the partition's timing audit (sdc, constrained, exceptions, clocks)
  runs on one thread and does not end within a session (tried again on P16 with sign-off 1.6d: 582
  of 4,748 ports in 50 minutes); it is a `tool:` row
  in the pending list, with the early run on each placement (passing in CI) and the project's own
  flat-timing and clock-arrival scripts standing in.
- The top's levels check needs a whole partition run that says PASS, which the timing audit rows
  keep open.
- The workload reaches 0.9475 ingress beats a cycle against 1.0; the 4 KB queues are too small for
  its skew at line rate ([runs/workload-throughput.rst](runs/workload-throughput.rst)). 256
  requesters reach 0.232 (the 32 requester slots that the architecture fixes).
- The partition's bank pins run opposite to the plan's order, so the top mirrors partitions 0 and
  2 instead of 1 and 3.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

`make test` runs the fast part alone (reference model, the project's own checks, and the
sign-off command's lock, design, bench, coverage and mutant checks of both levels). `make port` takes
the partition from synthesis to its final layout, GDS and abstract; `make place-top` places the
top and judges it on a global route, and `make top` goes on with the clock tree, routing, the
repair on routed wires and the final stage with the merged GDS. `make model` runs the ordering models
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
