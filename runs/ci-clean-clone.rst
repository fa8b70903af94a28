CI on a clean clone
===================

`bash .ci/run` ran on a fresh clone of commit 7e364d5 with an empty build
folder and an empty HOME, as CI does, and finished in 56.6 minutes. It rebuilt
the partition from synthesis to its final layout on 8 threads and reproduced
run P9 figure for figure, then placed the top.

=========================================  ==========================================
Step                                       Result
=========================================  ==========================================
reference model and own checks             26 tests passed
partition lock, design, bench, mutants     PASS (bench 16 of 16, mutants 2 of 2)
top lock, design, bench                    OPEN (reset_min from a random start, listed)
partition floorplan check                  passed
partition early sign-off                   PARTIAL: lock, placement, sdc, constrained,
                                           exceptions pass
partition placement, grid                  PASS (4 of 4, 7 of 7)
partition slack                            PASS (30 of 30), setup +12.9 ps at SS,
                                           hold +0.4 ps at FF
partition routing                          PASS (5 of 5), 0 router violations
partition equivalence                      proved in 34 s
top floorplan check                        passed, orientation listed
top early sign-off                         PARTIAL: lock, placement, sdc (21 of 21),
                                           constrained (19 of 19), exceptions pass
top equivalence (placed netlist)           proved in 30 s
=========================================  ==========================================

The slack check took 871 s and the routing check 1,154 s, which is most of
the run. Sign-off's utilization figure for the routed partition is 70.3%,
counting taps and the repair and hold buffers added after placement; the
floorplan check counts the placed design as the placer reports it (63.2%).

The later commits add the top's mutant check to CI (about 18 minutes) and
make the top's bench pass from a random start, so the listed reset_min row was
removed.

Clean clones of this pass's commits
-----------------------------------

``.ci/run`` on clean clones with an empty HOME, beside other work on the
machine:

- Commit 542aa1b stopped at once: the model's case loader reads every JSON
  file in tests/cases and found one without a kind (fixed in 25ee4eb).
- Commit 25ee4eb passed the tests, both benches with coverage and mutants,
  and the partition's flow and floorplan check, then lost its partition
  slack check to the kernel's memory killer (``openroad exited with -9``),
  with other sign-off runs and a top flow beside it.
- Commit 262080b stopped at the partition's slack check, on the hold miss of
  P15 that the pending list did not yet name.
- Commit 05d9063 (the pipelined RTL) passed the tests and both benches,
  coverage and mutants; it was stopped in the top's flow to start the next.
- Commit a8ee28e ran to the end in 98 minutes: tests, benches, coverage and
  mutants of both levels, the partition's flow, floorplan check, router DRC
  check (0), early run, placement, grid, routing (5 of 5), slack (open, the
  listed hold miss) and equivalence (38 s), and the top's flow to GDS,
  floorplan check (8 chains, SLVT and utilization within bounds) and router
  DRC check (0). The top's early run then failed sdc on the MAC resets'
  ``-source_latency_included``, which sign-off's SDC reader refuses; the
  next commit moves those delays to clk_core.
- Commit 6f7146b: the top's part of CI (its flow to GDS, floorplan and route
  checks, early run and equivalence) was run again on the same clone, whose
  partition and earlier steps it leaves as they were: passed in 37 minutes (the same placement, routing and router figures as R34, no router violation, floorplan check passed with 8 chains, early run sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, final netlist proved equal to the RTL in 35 s).
- Commit 8236620 ran to the end in 71 minutes with 8 threads and an empty
  HOME (``ci: benches exit 0, partition checks exit 0, top exit 0``): tests
  (56), design, bench, coverage and mutants of both levels, the partition's
  flow with its floorplan and route checks, early run (sdc 22 of 22,
  constrained 19 of 19, exceptions 3 of 3), placement, grid, slack (30 of
  30), routing (5 of 5) and equivalence (49 s), and the top's flow to the
  routed stage with its floorplan and route checks and early run (sdc 21 of
  21, constrained 19 of 19, exceptions 3 of 3). The CI run before it, on
  commit 4dde7c6, stopped after 21 minutes when the machine's disk was full
  (``No space left on device`` while the top's synthesis wrote its netlist);
  the work folders of earlier layout runs had filled it, and were removed.
