# Azha-TFA

Azha-TFA is the TLP-to-frame aggregator of a PCIe-over-Ethernet switch adapter. It takes the
fabric's 1024-bit TLP stream at 1.475 GHz, routes every TLP to one of 32 destination queues,
keeps each requester's posted writes in order across queues, and sends the queues as Ethernet
frames to four 400GbE MACs. It is built on ASAP7 at the slow corner (SS, 0.63 V, 100 C) as one
hardened port partition (`tfa_port`, placed four times) inside a top (`tfa_top`) with 36 SRAM
macros. The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![Routed port partition, run P12](doc/tfa_port_layout.png) ![Routed top, run R26](doc/tfa_top_layout.png)

**Not signed off.** Both levels are routed to GDS and their last netlists are proved equal to the
RTL, but neither passes the whole sign-off. The partition's whole run on P12 passes every check
that has reported except electrical (34 pins over the slew limit, listed), and its timing audit
had not answered after three hours. The routed top (R26) misses setup by 164 ps in sign-off, the
slew limit on 242 pins, its IR share and the clock insertion cap by about 330 ps. The open items are listed below and in
[signoff/pending](signoff/pending).

## Targets and results

Figures name their run (records in [runs/](runs/table.rst)) and the commit they come from. The
partition figures are from run P12 (commit 1a0d4a4 with the clock stage of the commit after it),
the top's from run R26 (commit 95cb478, on P12's views; R27 on commit 25bbcfe, which changes only
the reset bounds in the SDC, repeats its layout), and the bench, coverage and mutant
figures of the top from commit b8fb708 (bench) and 34398ae (coverage and mutants).

| Target (specification) | Limit | Partition `tfa_port` | Top `tfa_top` |
|---|---|---|---|
| Clock period, SS | 677.966 ps | final +3.3 ps setup (P12); sign-off slack 30 of 30 (P12 whole run) | sign-off -164.4 ps (R26, reset bounds aside); -166.5 ps flat: **open** |
| Hold | met | +1.6 ps (P12); sign-off 30 of 30 | sign-off -4.4 ps at FF on 43 fabric inputs; -40.7 ps flat (R26): **open** |
| Placed setup (trial netlist) | within 5% (-34 ps) | +3.3 ps final (P12) | -285 ps by placement repair (R24): **open** |
| Cells | 70,000 a partition, 38,000 the top (estimate) | 108,166 synthesized: **over** | 110,105 synthesized: **over** |
| Utilization, placed | 64% / 62% | 63.4% (P12) | 61.8% (R25, R26) |
| Outline | about 1.6 times as tall as wide | 198.4 x 185.8 um (P12) | die 468.3 x 773.3 um (1.65) |
| Routing layers | M1 to M6 / M1 to M7 | M6 | M7 |
| Router DRC | 0 | 0 (P12); sign-off routing 5 of 5, drc 3 of 3 (P12 whole run) | 0 (R26); sign-off drc not run |
| Global-route overflow | none | 0 | every gcell edge within its free tracks (R26) |
| Static IR drop | 0.6% / 2.4% | sign-off ir passes (P12 whole run) | sign-off 4.53% on VDD (R26), VSS not judged: **open** |
| SLVT share | under 28% | 18.2% (P9) | not measured |
| Clock insertion, core / divided flops | 645 / 765 ps | 403.9 / 406.5 ps at SS from the clk_core port (P12, partition alone) | top registers 972 ps mean, partitions' registers 900 to 904 ps (R26, flat): **open** |
| Clock skew within a domain and between clocks | 60 ps / 120 ps | clk_core 51.1 ps, 50.1 ps between clocks at SS (P12) | partitions' registers 68 to 72 ps before the top's (R26, flat) |
| Expired deadline to the first MAC beat | 16 core cycles | 14 from the TLP's arrival (port_tb) | 13 (tfa_tb deadline) |
| Ingress beats a cycle, workload | at least 1.0 | | 0.948 (tfa_tb workload): **open** |
| Equivalence of the last netlist | proved | routed netlist proved in 38 s (P12) | routed netlist proved in 25 s (R26) |
| Testbench | passes | 11 of 11 runs | 12 of 12 runs |
| Coverage (sign-off) | 90% of lines and branches | 100% lines, 99.7% branches | 100% lines, 99.9% branches |
| Mutants (sign-off) | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | 26 of 30, 16 of 20 |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review table; the ordering
models; the reference model; the RTL of both levels at full size with LANES = 1 (see
[runs/synthesis-size.rst](runs/synthesis-size.rst)); both benches with their coverage and mutant
checks in CI; both levels routed to GDS from `make top` (the partition with its abstract and
slow, typical and fast views, each written in a session of its own), with the final netlists
proved equal to the RTL; the floorplan check, the equivalence rules and CI, which now takes the
top to its final layout; the project's own checks that `make signoff` runs before the sign-off
command, each seen to fail on a bad input: scan shift through every chain of the routed partition
and of the routed top (72 chains, 1,872 bits), the requirement 9 clock arrival report (passes on
P12), the four-state no-unknown simulation of both levels, the divider-edge simulation of both
levels' RTL and netlists (passes on the routed top), and flat timing across the hierarchy (runs
on the routed top, and fails on its setup and hold as listed).

Open, each in [signoff/pending](signoff/pending) or below:

- Top setup: -167.8 ps after the repair on routed wires (R26), at the partitions' bank write and
  read paths, the distribution registers into the partitions and the admission unit. At placement
  the top is at -285 ps (R24), against the -34 ps of the trial netlist's goal. Synthesis itself
  estimates the netlist 47 to 53 ps short, so the remaining fixes are pipeline stages in the
  admission decision and the parser's route lookup ([runs/top-clock.rst](runs/top-clock.rst)).
- Top clock insertion: the trees reach the top's registers at about 970 ps and the partitions'
  registers at about 900 ps from the clk_core pin, against 645 ps. The wire from the south pin to
  the northern partitions alone takes about 300 ps at the slow corner, and the partitions add 300
  to 400 ps, so the plan's budget does not hold at this corner ([runs/top-clock.rst](runs/top-clock.rst)).
- Flat timing of the routed top fails: setup as above, and hold at the fabric inputs (-40.7 ps)
  in the flat view only.
- The partition's whole sign-off run on P12: every check that reported passed except electrical
  (34 pins over the 320 ps slew limit, worst 356.4 ps at clock gates' SE pins). The run's own
  process was killed by the kernel for memory while other jobs ran beside it, and the timing
  audit behind sdc, exceptions, clocks and constrained had not answered after three more hours,
  so the run has no verdict or record ([runs/signoff-runs.rst](runs/signoff-runs.rst)).
- No whole sign-off run of the top. On R26, grid, macros, crossings, rtl, power, parasitics,
  corners and lvs pass, and slack, electrical (242 pins over the slew limit) and ir (4.53% on VDD) fail;
  routing and goals had not reported when the run was stopped, and drc and gatesim of the top were
  not run; its bench, coverage and mutants run in CI ([runs/signoff-runs.rst](runs/signoff-runs.rst)).
- The workload reaches 0.948 ingress beats a cycle against 1.0; the 4 KB queues are too small for
  its skew at line rate ([runs/workload-throughput.rst](runs/workload-throughput.rst)). 256
  requesters reach 0.226 (the 32 requester slots that the architecture fixes).
- The partition's bank pins run opposite to the plan's order, so the top mirrors partitions 0 and
  2 instead of 1 and 3.
- RTL is not frozen: the top's setup calls for pipeline stages in the admission unit and parser.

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
