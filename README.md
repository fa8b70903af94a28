# Azha-TFA

Azha-TFA is the TLP-to-frame aggregator of a PCIe-over-Ethernet switch adapter. It takes the
fabric's 1024-bit TLP stream at 1.475 GHz, routes every TLP to one of 32 destination queues,
keeps each requester's posted writes in order across queues, and sends the queues as Ethernet
frames to four 400GbE MACs. It is built on ASAP7 at the slow corner (SS, 0.63 V, 100 C) as one
hardened port partition (`tfa_port`, placed four times) inside a top (`tfa_top`) with 36 SRAM
macros. The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![Routed port partition, run P15](doc/tfa_port_layout.png) ![Routed top, run R34](doc/tfa_top_layout.png)

**Not signed off.** Both levels are routed to GDS from one make target, with no router violation,
and their last netlists are proved equal to the RTL. The top now places within the trial
netlist's bound (-9.4 ps, run R34), but after the clock tree and routing it still misses setup,
and neither level has passed a whole sign-off run. The open items are listed below and in
[signoff/pending](signoff/pending).

## Targets and results

Figures name their run (records in [runs/](runs/table.rst)) and the commit they come from. The
partition figures are from run P15 (commit e975990; CI's clean build of the same partition on 8
threads gives the same sign-off slack), the top's from run R34 (RTL of commit 05d9063, layout scripts of commit e50d13c, on P15's views; CI's clean clone of commit 6f7146b builds the same layout),
and the bench, coverage and mutant figures from CI's clean clone of commit 05d9063.

| Target (specification) | Limit | Partition `tfa_port` | Top `tfa_top` |
|---|---|---|---|
| Clock period, SS | 677.966 ps | final +6.7 ps (P15); sign-off setup +21.3 ps | -166.1 ps routed (R34, router's extraction); sign-off not run on R34 (R26: -164.4 ps): **open** |
| Hold | met | final +0.4 ps (P15); sign-off -0.085 ps at FF on 1 of 67,029 ends: **open** | +1.4 ps routed (R34); sign-off not run on R34 (R26: -4.4 ps at FF on 43 fabric inputs) |
| Placed setup (trial netlist) | within 5% (-34 ps) | -206.9 ps on global route before any setup repair (P15; the partition's first repair follows the tree): **open** | -9.4 ps, TNS -27.5 ps on 4 ends, by placement repair (R34) |
| Cells | 70,000 a partition, 38,000 the top (estimate) | 108,108 synthesized: **over** | 109,932 synthesized: **over** |
| Utilization, placed | 64% / 62% | 63.4% (P15) | 61.4% (R34) |
| Outline | about 1.6 times as tall as wide | 198.4 x 185.8 um | die 468.3 x 773.3 um (1.65) |
| Routing layers | M1 to M6 / M1 to M7 | M6 | M7 |
| Router DRC | 0 | 0 (P15); sign-off routing 5 of 5 (CI, P15's commit) | 0 (R34); sign-off routing not run on R34 |
| Static IR drop | 0.6% / 2.4% | sign-off ir passes (P12 whole run; not run since) | sign-off 4.08% on VDD, 2.84% on VSS (R34): the new rows in the western bank gap on VDD, a bank macro on VSS; the macros' VDD drop fell from 4.53% to 2.89%: **open** |
| Slew, capacitance, fanout (sign-off electrical) | limits met | every limit met (P15; 34 pins over on P12) | not run on R34; the router's extraction reads 1 pin over a limit after its repair, against 268 on R26, where sign-off found 242: **open** |
| SLVT share | under 28% | 10.0% placed, 8.5% final (P15) | 15.4% placed, 25.8% final (R34) |
| Clock insertion, core / divided flops | 645 / 765 ps | 403.9 / 406.5 ps at SS from the clk_core port (P12, partition alone; not rerun) | top registers 972 ps mean, partitions' registers 900 to 904 ps (R26, flat; not rerun): **open** |
| Clock skew within a domain and between clocks | 60 ps / 120 ps | clk_core 51.1 ps, 50.1 ps between clocks at SS (P12; not rerun) | partitions' registers 68 to 72 ps before the top's (R26, flat; not rerun) |
| Expired deadline to the first MAC beat | 16 core cycles | 14 from the TLP's arrival (port_tb) | 13 (tfa_tb deadline) |
| Ingress beats a cycle, workload | at least 1.0 | | 0.9475 (tfa_tb workload): **open** |
| Equivalence of the last netlist | proved | routed netlist proved in 33 s (CI clean build, commit 05d9063) | routed netlist proved in 38 s (R34); sign-off equiv 6 of 6 |
| Testbench | passes | 11 of 11 runs | 12 of 12 runs (16 of 16 sign-off items) |
| Coverage (sign-off) | 90% of lines and branches | passes (4 of 4 items) | passes (3 of 3 items) |
| Mutants (sign-off) | 26 of 30, 14 of 20 control | passes; 30 of 30, 19 of 20 on the partition's RTL, unchanged since commit 34398ae | 26 of 30, 16 of 20 |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review table; the ordering
models; the reference model; the RTL of both levels at full size with LANES = 1 (see
[runs/synthesis-size.rst](runs/synthesis-size.rst)); both benches with their coverage and mutant
checks in CI; both levels routed to GDS from `make top` (the partition with its abstract and
slow, typical and fast views, each written in a session of its own), with the final netlists
proved equal to the RTL; the top's placement within the trial netlist's -34 ps; the floorplan
check (now with the SLVT share), the router DRC check, the equivalence rules and CI, which takes the top to its final
layout; the project's own checks that `make signoff` runs before the sign-off command, each seen
to fail on a bad input: scan shift through every chain of the routed partition and of the routed
top, the requirement 9 clock arrival report, the four-state no-unknown simulation of both levels,
the divider-edge simulation of both levels' RTL and netlists, and flat timing across the
hierarchy. Those own checks last ran on P12 and R26 ([runs/signoff-runs.rst](runs/signoff-runs.rst));
they were not run again on P15 and R34.

Open, each in [signoff/pending](signoff/pending) or below:

- Top setup after the tree and routing: -166.1 ps on R34, led by the bank reads from the macros into
  the partitions; R33, on the RTL before the pipelined admission, ended at -98.0 ps with another
  placement ([runs/layout-p13-r33.rst](runs/layout-p13-r33.rst)).
- The partition at placement: the fill-offset loop of the packing lanes and the scheduler's
  order checks miss by up to 206.9 ps before any setup repair; the flow repairs setup only after
  the tree (final +6.7 ps). A setup repair at placement, as the top has, would judge it like the top.
- The partition's one hold miss at FF (-0.085 ps on a scan input, P15), which wants an ECO on the
  routed partition.
- Top static drop: 4.08% on VDD and 2.84% on VSS against 2.4% (R34), at the new rows in the
  western gap between bank rows 0 and 1 and at a bank macro; the gap rows want an M6 strap.
- Top clock insertion against the 645 ps cap (about 970 ps to the top's registers on R26): the wire
  from the south pin to the northern partitions alone takes about 300 ps at the slow corner.
- Whole sign-off runs: none ended on either level. The timing audit behind sdc, constrained,
  exceptions and clocks runs on one thread and did not end within a session on the routed
  partition (P12); it is a `tool:` row in the pending list, with the early run on each placement
  (passing in CI) and the project's own flat-timing and clock-arrival scripts standing in. The
  top's drc and gatesim have not been run.
- The workload reaches 0.9475 ingress beats a cycle against 1.0; the 4 KB queues are too small for
  its skew at line rate ([runs/workload-throughput.rst](runs/workload-throughput.rst)). 256
  requesters reach 0.232 (the 32 requester slots that the architecture fixes).
- The partition's bank pins run opposite to the plan's order, so the top mirrors partitions 0 and
  2 instead of 1 and 3.
- RTL is not frozen: the routed top's setup may still call for RTL changes.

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
