# Azha-TFA

Azha-TFA is the TLP-to-frame aggregator of a PCIe-over-Ethernet switch adapter. It takes the
fabric's 1024-bit TLP stream at 1.475 GHz, routes every TLP to one of 32 destination queues,
keeps each requester's posted writes in order across queues, and sends the queues as Ethernet
frames to four 400GbE MACs. It is built on ASAP7 at the slow corner (SS, 0.63 V, 100 C) as one
hardened port partition (`tfa_port`, placed four times) inside a top (`tfa_top`) with 36 SRAM
macros. The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![Routed port partition, run P12](doc/tfa_port_layout.png)

**Not signed off.** The whole sign-off has not passed at either level. The partition is routed,
meets setup and hold in the flow's own timing, and its first whole sign-off run (on run P11)
failed electrical on 13 slew pins and could not finish its timing audit in time; the top misses setup by 0.35 to 0.5 ns at placement and its global
route after the clock tree overflows, so it is not routed. The open items are listed below and in
[signoff/pending](signoff/pending).

## Targets and results

Figures name their run (records in [runs/](runs/table.rst)) and the commit they come from. The
partition figures are from run P12 (commit 1a0d4a4 with the clock stage of the commit after it),
the top's from runs R20 and R21 on P12 (commit a5740cd), and the bench, coverage and mutant
figures from commit 1a0d4a4.

| Target (specification) | Limit | Partition `tfa_port` | Top `tfa_top` |
|---|---|---|---|
| Clock period, SS | 677.966 ps | final +3.3 ps setup (P12); sign-off slack 30 of 30 on P11 | -509 ps at placement on global-route wires (R20), -349 ps by placement repair's estimate (R21): **open** |
| Hold, FF | met | +1.6 ps (P12) | after the clock tree |
| Cells | 70,000 a partition, 38,000 the top (estimate) | 108,166 synthesized, about 150,500 placed: **over** | 105,323 synthesized: **over** |
| Utilization, placed | 64% / 62% | 63.4% (P12) | 62.3% (R21) |
| Outline | about 1.6 times as tall as wide | 198.4 x 185.8 um (P12) | die 468.3 x 773.3 um (1.65) |
| Routing layers | M1 to M6 / M1 to M7 | M6 | M7 |
| Router DRC | 0 | 0 (P12); sign-off routing 5 of 5 (P12), drc 3 of 3 (P11) | not routed: **open** |
| Global-route overflow | none | 0 | none at placement (R20); 12,283 tracks after the tree (R21): **open** |
| Static IR drop | 0.6% / 2.4% | 0.24% on the bench's frames run at TT (P9, sign-off ir) | 15.3% worst, estimate with assumed powers (R8): **open** |
| SLVT share | under 28% | 18.2% (P9) | not measured |
| Clock insertion, core / divided flops | 645 / 765 ps | 403.9 / 406.5 ps at SS from the clk_core port (P12, partition alone) | tree of R21 537 to 987 ps: **open** |
| Clock skew within a domain and between clocks, partition | 60 ps | clk_core 51.1 ps, 50.1 ps between clocks at SS (P12) | |
| Expired deadline to the first MAC beat | 16 core cycles | 14 from the TLP's arrival (port_tb) | 13 (tfa_tb deadline) |
| Ingress beats a cycle, workload | at least 1.0 | | 0.948 (tfa_tb workload): **open** |
| Equivalence of the last netlist | proved | routed netlist proved in 38 s (P12) | netlist after the tree proved in 43 s (R21) |
| Testbench | passes | 11 of 11 runs | 12 of 12 runs, reset_min from a random start |
| Coverage (sign-off) | 90% of lines and branches | 100% lines, 99.7% branches | 100% lines, 99.9% branches |
| Mutants (sign-off) | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | 26 of 30, 16 of 20 |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review table; the ordering
models (the cycle model also with the longer segment path of the two distribution stages); the
reference model; the RTL of both levels at full size with LANES = 1 (see
[runs/synthesis-size.rst](runs/synthesis-size.rst)); both benches with their coverage and mutant
checks in CI; the partition routed to GDS with its abstract (slow, typical and fast views), its
clock spread stage and its track grid for mirrored placement; the floorplan check, the
equivalence rules and CI; the project's own checks that `make signoff` runs before the sign-off
command, each seen to fail on a bad input: scan shift through every chain of the routed partition
and of the top's latest netlist (72 chains with the partition's netlist in each instance), the
requirement 9 clock arrival report (passes on P12), the four-state no-unknown simulation of both
levels, the divider-edge simulation of both levels' RTL and netlists, and flat timing across the
hierarchy.

Open, each in [signoff/pending](signoff/pending) or below:

- The top misses setup at placement by 0.35 to 0.5 ns ([runs/top-timing.rst](runs/top-timing.rst)).
  The partition now copies its bank control to its east edge, which removed the worst paths
  (R18 to R20). What is left: the beat into port 3's second distribution stage, the tracker and
  admission spread along the west channel, and the route table placed away from the parser that
  looks it up.
- The top's clock tree, routing and GDS, and a whole sign-off run of the top. The first trees
  reach the top's registers 540 to 1,200 ps after the clk_core pin (cap 645), the clk_cfg divider
  gate is reached about 600 ps ahead of the registers that drive its enable, and global routing
  after the tree overflows (R19 51,899 tracks, R21 12,283), where the beat climbs past the western
  macro rows to ports 0 and 2.
- The partition's whole sign-off run on P11 (-j 2) passed lock, size, design, structure,
  placement, grid, lvs, crossings, equiv, parasitics, corners, slack (30 of 30), rtl, power,
  bench, coverage, routing, ir and gatesim, and failed electrical on 13 repair buffers over the
  320 ps slew limit (worst 339.7 ps); drc and mutants passed too. Its timing audit ran out of
  time, so sdc, exceptions, clocks and constrained gave no answer (patience is now 3), and record
  failed for want of --record ([runs/signoff-runs.rst](runs/signoff-runs.rst)). No whole run has been made on P12, which
  replaced the layout; its layout checks (placement, grid, routing 5 of 5, slack 30 of 30) pass.
- The workload reaches 0.948 ingress beats a cycle against 1.0; the 4 KB queues are too small for
  its skew at line rate ([runs/workload-throughput.rst](runs/workload-throughput.rst)). 256
  requesters reach 0.226 (the 32 requester slots that the architecture fixes).
- The partition's bank pins run opposite to the plan's order, so the top mirrors partitions 0 and
  2 instead of 1 and 3.
- RTL is not frozen: the top's timing and clock tree will change it.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci THREADS=8

`make test` runs the fast part alone (reference model, the project's own checks, and the
sign-off command's lock, design, bench, coverage and mutant checks of both levels). `make port` takes
the partition from synthesis to its final layout, GDS and abstract; `make place-top` places the
top and judges it on a global route, and `make top` goes on with the clock tree, routing and the
final stage (at this commit global routing after the tree overflows and stops it). `make model` runs the ordering models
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
