# Azha-TFA

Azha-TFA is the TLP-to-frame aggregator of a PCIe-over-Ethernet switch adapter. It takes the
fabric's 1024-bit TLP stream at 1.475 GHz, routes every TLP to one of 32 destination queues,
keeps each requester's posted writes in order across queues, and sends the queues as Ethernet
frames to four 400GbE MACs. It is built on ASAP7 at the slow corner (SS, 0.63 V, 100 C) as one
hardened port partition (`tfa_port`, placed four times) inside a top (`tfa_top`) with 36 SRAM
macros. The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![Routed port partition, run P16](doc/tfa_port_layout.png) ![Routed top, run R38](doc/tfa_top_layout.png)

**Not signed off.** Both levels are routed to GDS from one make target, with no router violation,
and their last netlists are proved equal to the RTL. The partition passes every check of its whole
sign-off run that ended (all but the timing audit, which does not end within a session). The top
places within the trial netlist's bound, its bank paths meet timing and its static drop passes,
but it still misses setup, hold at FF, one port buffer and its gate-level runs. The RTL is frozen. The open items are
listed below and in [signoff/pending](signoff/pending).

## Targets and results

Figures name their run (records in [runs/](runs/table.rst)) and the commit they come from. The
partition figures are from run P16 (the scripts of commit 17ac2ea; a build on 8 threads, as CI
builds, gives the same DEF), the top's from run R38 (the scripts of commit 415186e on P16's views),
both on the RTL of commit 30e2cea, with sign-off 1.6d.

| Target (specification) | Limit | Partition `tfa_port` | Top `tfa_top` |
|---|---|---|---|
| Clock period, SS | 677.966 ps | final +19.9 ps (P16); sign-off setup +30.0 ps | sign-off -108.3 ps on 1,520 of 65,997 ends (R38; R26 -164.4 ps); MAC outputs -59.3 ps: **open** |
| Hold | met | final +8.1 ps (P16); sign-off +12.4 ps at SS, +6.2 ps at FF | sign-off -12.3 ps at FF on 397 fabric inputs (R38): **open** |
| Bank reads and writes (top) | met | | met on every macro in sign-off (R38; R34 missed by 166.1 ps in the router's extraction) |
| Placed setup (trial netlist) | within 5% (-34 ps) | -14.2 ps on global route (P16; -206.9 ps on P15) | -27.0 ps by the placement's estimate (R36 and R38; -298.8 ps on global-route wires) |
| Cells | 70,000 a partition, 38,000 the top (estimate) | 108,108 synthesized: **over** | 109,932 synthesized: **over** |
| Utilization, placed | 64% / 62% | 63.0% (P16) | 61.5% (R38) |
| Outline | about 1.6 times as tall as wide | 198.4 x 185.8 um | die 468.9 x 773.3 um (1.65) |
| Routing layers | M1 to M6 / M1 to M7 | M6 | M7 |
| Router DRC | 0 | 0 (P16); sign-off drc 3 of 3, routing 5 of 5 | 0 (R38); sign-off lvs 7 of 7; drc not run to the end (about seven hours) |
| Static IR drop | 0.6% / 2.4% | 0.24% on VDD, 0.25% on VSS (P16 sign-off) | 1.77% on VDD and on VSS at bank macros (R38 sign-off ir passes; R34 4.08%); the two levels sum to about 2.0% |
| Slew, capacitance, fanout (sign-off electrical) | limits met | every limit met (P16) | every limit met (R38; 242 slew misses on R26); port_buffers fails on cfg_req: **open** |
| SLVT share | under 28% | 9.5% placed (P16) | 16.5% placed, 30.6% final (R38): **open** |
| Clock insertion, core / divided flops | 645 / 765 ps | 404.3 / 392.0 ps at SS from the clk_core port (P16, partition alone) | top registers up to 1,001.9 ps, partitions' up to 967.4 ps, clk_cfg 1,011.8 ps (R38, flat): **open** |
| Clock skew within a domain and between clocks | 60 ps / 120 ps | clk_core spread 50.6 ps, 40.3 ps between clocks at SS (P16) | partitions' registers 20 to 29 ps before the top's on the mean (R38, flat) |
| Expired deadline to the first MAC beat | 16 core cycles | 14 from the TLP's arrival (port_tb) | 13 (tfa_tb deadline) |
| Ingress beats a cycle, workload | at least 1.0 | | 0.9475 (tfa_tb workload): **open** |
| Equivalence of the last netlist | proved | routed netlist proved in 42 s (P16); sign-off equiv 5 of 5 | routed netlist proved in 47 s (R38); sign-off equiv 6 of 6 |
| Testbench | passes | 11 of 11 runs; sign-off bench 16 of 16, gatesim 22 of 22 (P16) | 12 of 12 runs (16 of 16 sign-off items); gate-level runs fail: **open** |
| Coverage (sign-off) | 90% of lines and branches | passes (4 of 4 items) | passes (3 of 3 items) |
| Mutants (sign-off) | 26 of 30, 14 of 20 control | passes (2 of 2 items, P16's run) | 26 of 30, 16 of 20 |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review table; the ordering
models; the reference model; the RTL of both levels at full size with LANES = 1 (see
[runs/synthesis-size.rst](runs/synthesis-size.rst)), frozen at commit 30e2cea (later changes need a
reason from a report, a review or a failing test); both benches with their coverage and mutant
checks in CI; both levels routed to GDS from `make top` (the partition with its abstract and
slow, typical and fast views, each written in a session of its own), with the final netlists
proved equal to the RTL; both levels placed within the trial netlist's -34 ps; the bank macros
clocked 80 ps ahead of their partitions' flops by the flow's own bank clock stage, so that every
bank read and write meets timing; the floorplan check (with the SLVT share), the router DRC check,
the equivalence rules and CI, which takes both levels to their final layout; the project's own
checks that `make signoff` runs before the sign-off command, each seen to fail on a bad input and
run again on P16 and R38 in this pass: scan shift through every chain of the routed partition (16
chains) and top (72 chains), the requirement 9 clock arrival report of the partition (passes), the
four-state no-unknown simulation of both levels (passes), the divider-edge simulation of both
levels' RTL and netlists (passes), and flat timing across the hierarchy (open, below).

The whole sign-off run of the partition (P16) passed lock, size, placement, design, structure,
grid, crossings, equiv, lvs, bench, coverage, rtl, power, electrical, parasitics, slack, corners,
routing, ir, gatesim, drc and mutants. The top's run on R38 passed lock, size, structure, design,
grid, equiv, bench, crossings, placement, coverage, rtl, power, parasitics, macros, corners, lvs, ir
(1.77% against 2.4%) and mutants, with slack, electrical and gatesim open
([runs/signoff-runs.rst](runs/signoff-runs.rst)).

Open, each in [signoff/pending](signoff/pending) or below:

- Top setup: -108.3 ps on 1,520 ends in sign-off (R38), led by the parser's lookahead keys from
  the fabric inputs, which carry hold buffers at their ports, then the admission lookup, ingress
  and tracker views; MAC outputs -59.3 ps. Hold at FF: -12.3 ps on 397 fabric inputs, since the
  flow counts the inputs' budget from the reference register of the tree as it stood after the
  tree stage and sign-off from that of the routed tree; a trial on a branch that reads the SDC
  again after routing (R39) routed worse and left -10.3 ps, so it was not taken.
- Top gate-level runs fail from all ones and one random start on both netlists, with a gearbox
  assertion on the report ring early in the run, and reset_min on the synthesized netlist; the
  likely cause (by reasoning, not yet confirmed) is the clk_mac side of the ring, whose clock comes
  from the top's divider, not being cleared before the core side leaves reset.
- Top electrical: every slew, load and fanout limit is met on R38, but the input cfg_req meets an
  AND2 with no buffer (sign-off's port_buffers), since the placement repair took its buffer out.
- The top's sign-off drc (about seven hours on this machine), routing (stopped after 82 minutes)
  and timing audit (as slow as the partition's, `tool:` rows) have not run to the end.
- Top SLVT share 30.6% of the final cell area against 28%.
- Top clock insertion against the 645 ps cap (up to 1,001.9 ps to the top's registers on R38).
- The partition's timing audit (sdc, constrained, exceptions, clocks) runs on one thread and did
  not end within a session on P12 nor, with sign-off 1.6d, on P16 (616 of 4,748 ports in its port
  pass after 40 minutes); it is a `tool:` row in the pending list, with the early run on each
  placement (passing in CI) and the project's own flat-timing and clock-arrival scripts standing in.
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
