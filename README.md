# Azha-TFA

Azha-TFA is the TLP-to-frame aggregator of a PCIe-over-Ethernet switch adapter. It takes the
fabric's 1024-bit TLP stream at 1.475 GHz, routes every TLP to one of 32 destination queues,
keeps each requester's posted writes in order across queues, and sends the queues as Ethernet
frames to four 400GbE MACs. It is built on ASAP7 at the slow corner (SS, 0.63 V, 100 C) as one
hardened port partition (`tfa_port`, placed four times) inside a top (`tfa_top`) with 36 SRAM
macros. The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![Routed port partition, run P16](doc/tfa_port_layout.png) ![Routed top, run R42](doc/tfa_top_layout.png)

**Not signed off.** Both levels are routed to GDS from one make target, with no router violation,
and their last netlists are proved equal to the RTL. The partition passes every check of its whole
sign-off run that ended (all but the timing audit, which does not end within a session). The top
places within the trial netlist's bound, meets hold, every electrical limit, its gate-level runs
and its static drop, but still misses setup (-80.5 ps inside, -94.0 ps at the MAC outputs) and its
clock insertion cap. The RTL is frozen. The open items are listed below and in
[signoff/pending](signoff/pending).

## Targets and results

Figures name their run (records in [runs/](runs/table.rst)) and the commit they come from. The
partition figures are from run P16 (the scripts of commit 17ac2ea; a build on 8 threads, as CI
builds, gives the same DEF; RTL of commit 30e2cea, with its RTL checks run again on commit 9eba1ca),
the top's from run R42 (the scripts of commit 665824b on P16's views, RTL of commit 9eba1ca), with
sign-off 1.6d.

| Target (specification) | Limit | Partition `tfa_port` | Top `tfa_top` |
|---|---|---|---|
| Clock period, SS | 677.966 ps | final +19.9 ps (P16); sign-off setup +30.0 ps | sign-off -80.5 ps on 594 of 65,997 ends (R42; R38 -108.3 ps on 1,520); MAC outputs -94.0 ps (R38 -59.3 ps): **open** |
| Hold | met | final +8.1 ps (P16); sign-off +12.4 ps at SS, +6.2 ps at FF | sign-off +17.1 ps at SS, +7.9 ps at FF, both modes (R42; R38 -12.3 ps at FF) |
| Bank reads and writes (top) | met | | met on every macro in sign-off (R38, R42: hold +9.4 ps at FF; R34 missed by 166.1 ps in the router's extraction) |
| Placed setup (trial netlist) | within 5% (-34 ps) | -14.2 ps on global route (P16; -206.9 ps on P15) | -27.0 ps by the placement's estimate (R36 to R42; -298.8 ps on global-route wires) |
| Cells | 70,000 a partition, 38,000 the top (estimate) | 108,108 synthesized: **over** | 109,932 synthesized: **over** |
| Utilization, placed | 64% / 62% | 63.0% (P16) | 61.5% placed, 62.4% final (R42) |
| Outline | about 1.6 times as tall as wide | 198.4 x 185.8 um | die 468.9 x 773.3 um (1.65) |
| Routing layers | M1 to M6 / M1 to M7 | M6 | M7 |
| Router DRC | 0 | 0 (P16); sign-off drc 3 of 3, routing 5 of 5 | 0 (R42); sign-off drc 3 of 3 and lvs 7 of 7 (R42); routing not reported |
| Static IR drop | 0.6% / 2.4% | 0.24% on VDD, 0.25% on VSS (P16 sign-off) | 1.77% on VDD, 1.76% on VSS at bank macros (R42 sign-off ir passes; R34 4.08%); the two levels sum to about 2.0% |
| Slew, capacitance, fanout, port buffers (sign-off electrical) | limits met | every limit met (P16) | every limit and every port buffer met (R42; R38 missed cfg_req's buffer) |
| SLVT share | under 28% | 9.5% placed, 10.65% final (P16) | 16.5% placed, 26.34% final (R42; R38 30.6% final) |
| Clock insertion, core / divided flops | 645 / 765 ps | 404.3 / 392.0 ps at SS from the clk_core port (P16, partition alone) | top registers up to 966.4 ps, partitions' up to 967.0 ps, clk_cfg 1,048.1 ps (R42, flat): **open** |
| Clock skew within a domain and between clocks | 60 ps / 120 ps | clk_core spread 50.6 ps, 40.3 ps between clocks at SS (P16) | partitions' registers within 4.1 ps of the top's on the mean (R42, flat) |
| Expired deadline to the first MAC beat | 16 core cycles | 14 from the TLP's arrival (port_tb) | 13 (tfa_tb deadline) |
| Ingress beats a cycle, workload | at least 1.0 | | 0.9475 (tfa_tb workload): **open** |
| Equivalence of the last netlist | proved | routed netlist proved in 42 s (P16); sign-off equiv 5 of 5 | routed netlist proved in 58 s (R42); sign-off equiv 6 of 6 |
| Testbench | passes | 11 of 11 runs; sign-off bench 16 of 16, gatesim 22 of 22 (P16, RTL of 9eba1ca) | 12 of 12 runs (16 of 16 sign-off items); gate-level runs 24 of 24 (R42) |
| Coverage (sign-off) | 90% of lines and branches | passes (4 of 4 items) | passes (3 of 3 items) |
| Mutants (sign-off) | 26 of 30, 14 of 20 control | passes (2 of 2 items) | passes (2 of 2 items, R42) |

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
every chain of the routed partition (16 chains, P16) and top (72 chains, R42), the requirement 9
clock arrival report of the partition (passes), the four-state no-unknown simulation of both levels
(passes), the divider-edge simulation of both levels' RTL and netlists (passes), and flat timing
across the hierarchy (open, below).

The whole sign-off run of the partition (P16) passed lock, size, placement, design, structure,
grid, crossings, equiv, lvs, bench, coverage, rtl, power, electrical, parasitics, slack, corners,
routing, ir, gatesim, drc and mutants, and its RTL checks pass again on the RTL of commit 9eba1ca.
The top's run on R42 passed lock, size, structure, design, equiv, placement, grid, rtl, bench,
coverage, gatesim (24 of 24), power, macros, crossings, electrical (every limit and port buffer),
parasitics, corners, mutants, ir (1.77% against 2.4%), and in runs of their own drc and lvs, with
slack open on setup only
([runs/signoff-runs.rst](runs/signoff-runs.rst), [runs/layout-r40-r42.rst](runs/layout-r40-r42.rst)).
The top's fabric and scan port budgets now count from the mean clock arrival itself in sign-off's
one-corner sessions (the SDC's `port_budget`), which took R38's hold miss at FF (-12.3 ps) to
+4.5 ps on the same layout.

Open, each in [signoff/pending](signoff/pending) or below:

- Top setup: -80.5 ps on 594 ends in sign-off (R42), led by the partitions' admission reports into
  u_admission, the admission lookup, the tracker views and the parser's route lookup. MAC outputs
  -94.0 ps on 288 ends (R38 -59.3 ps). The 16 MAC outputs that got back a BUFx2 from the
  port-buffer step, which later repairs may not size, all fail, by up to 92.0 ps on the router's
  SPEF (mac3_data[910] spends 59 ps in it); the others by up to 60.2 ps, as on R38.
- Top clock insertion against the 645 ps cap: up to 966.4 ps to the top's registers and 967.0 ps to
  the partitions' (R42, flat), since the tree reaches the partitions' clock pins at about 590 ps (R38).
- The top's sign-off routing check has not reported (stopped after 86 minutes on R42);
  drc (3 of 3, on the deck's sample of 734 of 3,666 windows) and lvs (7 of 7) pass on R42. The top's and the partition's timing audit (sdc, constrained, exceptions,
  clocks) runs on one thread and does not end within a session; it is a `tool:` row in the pending
  list, with the early run on each placement (passing in CI) and the project's own flat-timing and
  clock-arrival scripts standing in. Sign-off is still version 1.6d, on which those rows were last
  tried (P16, R38).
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
