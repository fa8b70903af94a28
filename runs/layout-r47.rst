Top run R47: bank hold margin, and CI on a clean clone
======================================================

R47 is R46 with one change in the routed ECO (commit 54d5662): bank macro
inputs under 10 ps of hold on the router's extraction get a buffer, where R46
took those under 5 ps. It was built by CI's own command, ``.ci/run``, on a clean
clone of commit 2991660 with an empty HOME, and then taken on to the final
stage and the hand-off views by ``make top`` in that clone. Figures are in ps
at the slow corner in func mode unless named otherwise.

Cause
-----

R46's sign-off timing read four write data inputs of bank 0 at -0.6 ps of hold
at FF (u_port0/bank_wdata[143] to u_bank0.g_macro[1].u_sram.u_macro/wd_in[15]),
where the ECO's own session, on the router's extraction, had left them at 3.7
ps. The two extractions part by about 4.3 ps on these short nets, so the ECO's
margin now covers that with room to spare.

Result
------

The partition rebuilt on the clean clone gives P17's DEF again (same SHA-1), and
the top's netlist and placed DEF equal R46's, so R47 differs from R46 only from
the ECO on.

=======================================  ==========  ==========
Figure                                   R46         R47
=======================================  ==========  ==========
bank input hold buffers (routed ECO)     221         377
router DRC after the ECO                 0           0
worst setup, router                      -100.5      -100.5
flat setup (make flat-timing)            -100.5      -100.5
flat hold at FF into the bank macros     3.2         8.4
flat hold at FF, fabric inputs           -19.9       -19.9
SLVT share of cells, final               24.91%      24.90%
utilization, final                       62.42%      62.42%
=======================================  ==========  ==========

The clock trees are those of R46, so the port clock latency table is unchanged
and the clock arrival check fails with R46's figures (``make arrival-top``).
The floorplan check passes on the placed and final layouts, the final
netlist is proved equal to the RTL in 91 s, and ``make scan-top`` shifts a
pattern through all 72 chains (1,872 bits checked at scan_out). Sign-off of
R47 is in the sign-off record: setup stays at -91.8 ps, and hold is met at
every corner (+3.5 ps at FF into bank 0).

CI on a clean clone
-------------------

The last landing's CI was stopped at its 180-minute limit inside the top's
detailed routing: it ran the benches, then the partition with its checks, then
the top to its GDS, one after another. ``make ci`` now runs the benches beside
the layout flow, and the partition's checks beside the top's flow once the
partition is built, and stops the top after detailed routing and the routed
ECO, as the requirements ask. On the clean clone (15 cores, 8 threads for the
flow, 4 jobs for the benches) the partition was built after 12 minutes, the
benches ended after about 50, the partition's checks after 56 and the top's
route stage after 70; the top's floorplan and router DRC checks passed, and
its early sign-off run failed on the MAC budgets at 82 minutes:

::

    fail input_delay/func: mac0_ready, mac1_ready, mac2_ready and 1 more: [0.2492, 0.9942] ns as written at SS (min at most 0, max at least 0.745)
    fail output_delay/func: mac0_data[0], mac0_data[1000], mac0_data[1001] and 4141 more: [-0.2492, 0.3608] ns as written at SS (min at most 0, max at least 0.61)
    CI_RC=2 elapsed=4915s

The early run takes port delays as written, and counts no register inside a
hardened block, while the MAC budgets count from the partition's clk_mac
registers (mac_clk_in plus the partition's tree, 249.2 ps at SS). The two
items are ``tool:`` rows in the pending list, and the early run on R47's
placement then reports them as open (SIGNOFF PARTIAL). The equivalence check
that follows in CI ran by hand on the same build (above).
