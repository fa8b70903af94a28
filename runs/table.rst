Runs
====

Timing is in ps at the slow corner (SS, 0.63 V, 100 C), 677.966 ps clock.
Hold at placement is with ideal clocks. Overflow is global-route overflow in
tracks over real capacity. Area is standard-cell area in um2. Each run that
decided something has a record beside this table. Runs P1 to P4 used RTL of the
work tree between commits, as named.

.. csv-table::
   :header: "Run", "Level", "RTL", "Stage reached", "WNS", "TNS", "Hold", "Overflow", "DRC", "Area", "Record"

   "P1", "tfa_port", "first drop, LANES 3 (work tree)", "place, GR", "-382.3", "-1,376,020", "-29.7", "0", "--", "32,190", "port-runs.rst"
   "P1", "tfa_port", "", "CTS", "-47.2", "-52,740", "+0.8", "--", "--", "--", "port-runs.rst"
   "P2", "tfa_port", "second drop, LANES 3 (work tree)", "place, GR", "-128.1", "-19,189", "-42.1", "0", "--", "29,988", "port-runs.rst"
   "P2", "tfa_port", "", "final", "-11.2", "-106.1", "+9.5", "0", "0", "31,030", "port-runs.rst"
   "P3", "tfa_port", "LANES 1, clock gates (work tree)", "final", "-93.2", "-1,363", "+0.8", "0", "0", "--", "port-runs.rst"
   "P4", "tfa_port", "adds port_id (work tree)", "place, GR", "-520", "-22,500", "+15", "0", "--", "--", "port-runs.rst"
   "P4", "tfa_port", "", "final", "-584.9", "-5,561", "-23.8", "0", "0", "25,267", "port-runs.rst"
   "P5", "tfa_port", "e7842dd, pin flops on mac_ready", "final", "-7.4", "-12.4", "+2.9", "0", "0", "25,327", "port-p5-p9.rst"
   "P6", "tfa_port", "e7842dd, placed-area outline", "final", "+22.8", "0", "-8.1", "0", "0", "25,360", "port-p5-p9.rst"
   "P7", "tfa_port", "e7842dd, M5 straps at 1.35 um", "final", "-39.5", "-1,267.9", "-1.1", "0", "0", "25,148", "port-p5-p9.rst"
   "P8", "tfa_port", "e7842dd, P6 settings on 8 threads", "final", "+0.1", "0", "+0.5", "0", "0", "25,397", "port-p5-p9.rst"
   "P9", "tfa_port", "e7842dd, lockup nets renamed", "final", "+0.1", "0", "+0.5", "0", "0", "25,397", "port-p5-p9.rst"
   "CI1", "tfa_port", "7e364d5 (same netlist as P9), clean clone", "final, sign-off slack and routing", "+12.9 (sign-off SS)", "0", "+0.4 (sign-off FF)", "0", "0", "25,287", "ci-clean-clone.rst"
   "P10", "tfa_port", "e7842dd, clock spread stage", "final", "+0.1", "0", "+0.5", "0", "0", "25,397", "port-p10-p12.rst"
   "P11", "tfa_port", "e7842dd, M6 tracks on the phase of M4", "final", "+20.7", "0", "-4.6", "0", "0", "--", "port-p10-p12.rst"
   "P12", "tfa_port", "1a0d4a4, eastern bank control, divided-tree lag stage", "final", "+3.3", "0", "+1.6", "0", "0", "--", "port-p10-p12.rst"
   "CI1", "tfa_top", "7e364d5, clean clone", "place, early sign-off, equivalence", "--", "--", "--", "--", "--", "--", "ci-clean-clone.rst"
   "T1-T16", "tfa_top", "skeleton netlist", "place, GR", "--", "--", "--", "28,289 to 269", "--", "--", "top-floorplan.rst"
   "R1", "tfa_top", "first top RTL, plan partition", "place, GR", "-2,950", "-24,805,000", "-8", "231% peak", "--", "19,418", "top-floorplan.rst"
   "R2", "tfa_top", "first top RTL, 262 x 182 partition", "place, GR", "-2,870", "-25,331,000", "-8", "7,400", "--", "19,418", "top-floorplan.rst"
   "R4", "tfa_top", "real abstract, split rows", "place, GR", "-4,797", "-19,149,360", "-2.5", "2,291,398", "--", "--", "top-placement.rst"
   "R5", "tfa_top", "soft blockages, narrower fences", "place, GR", "-1,875", "-7,542,961", "-3.3", "17,907", "--", "--", "top-placement.rst"
   "R7", "tfa_top", "no rows in gaps and edge strips", "place, GR", "-2,590", "-8,303,247", "-2.0", "279,129", "--", "--", "top-placement.rst"
   "R8", "tfa_top", "scan swap before fences", "place, GR", "-3,053", "-11,301,254", "-2.9", "37,396", "--", "--", "top-placement.rst"
   "R9", "tfa_top", "R8 scripts on the RTL of dab7e53", "place, GR", "-1,925", "-11,406,181", "-3.2", "27,183", "--", "--", "top-placement.rst"
   "R10", "tfa_top", "ring read register, stage, registered cfg request", "place, GR", "-1,752", "-2,067,320", "+1.3", "1 gcell edge", "--", "--", "top-timing.rst"
   "R11", "tfa_top", "counter copies on clk_cfg, inclusive fences", "place, GR", "-2,426", "--", "--", "--", "--", "--", "top-timing.rst"
   "R12", "tfa_top", "no fences, east strip 2 um, timing-driven placement", "place, GR", "-1,044", "--", "--", "none", "--", "--", "top-timing.rst"
   "R13", "tfa_top", "pre-tree latency in the SDC", "place, GR", "-1,073", "--", "--", "none", "--", "--", "top-timing.rst"
   "R14", "tfa_top", "ideal clock transition in the SDC", "place, GR", "-1,124", "-1,106,333", "-4.0", "5 gcell edges", "--", "--", "top-timing.rst"
   "R15", "tfa_top", "50 ps slew at the macro clock pins in repair", "place, GR", "-554", "-211,291", "+3.1", "none", "--", "--", "top-timing.rst"
   "R16", "tfa_top", "the same in global placement, don't-use cells in repair", "place, GR", "-569", "-515,157", "+1.1", "none", "--", "--", "top-timing.rst"
   "R17", "tfa_top", "rows in the partition gaps, 30% of nets weighted", "place, GR", "-421", "-468,166", "+1.6", "23,145", "--", "--", "top-timing.rst"
   "R18", "tfa_top", "R17 without rows in the gaps", "place, GR", "-989", "-533,012", "+1.6", "none", "--", "--", "top-timing.rst"
   "R19", "tfa_top", "R18 on partition P11 (M6 tracks), 105,323 cells", "place, GR", "-603", "-285,633", "+2.1", "none", "--", "--", "top-timing.rst"
   "R19", "tfa_top", "", "CTS, GR", "-630 (after CTS repair)", "-140,985", "+0.8", "51,899", "--", "--", "top-timing.rst"
   "R20", "tfa_top", "on partition P12 (eastern bank control)", "place, GR", "-509", "-261,767", "+1.4", "none", "--", "--", "top-timing.rst"
   "R20", "tfa_top", "tree nets on the default rule", "CTS, GR", "-693 (after CTS repair)", "-305,887", "+0.8", "21,063", "--", "--", "top-timing.rst"
   "R21", "tfa_top", "register port pins west of the partitions", "place (repair estimate)", "-349", "-213,473", "--", "--", "--", "--", "top-timing.rst"
   "R21", "tfa_top", "", "CTS, GR", "-523 (after CTS repair)", "-149,817", "+0.8", "12,283", "--", "--", "top-timing.rst"
   "R22", "tfa_top", "clock root held, crosstalk cures off (55992d4)", "route", "-522 (after GR repair)", "--", "--", "24,031 over adjusted capacity, all with free tracks", "757 left", "--", "top-clock.rst"
   "R23", "tfa_top", "reset delays, 40% corners", "route (stopped)", "-539 (after GR repair)", "--", "--", "19,952 over adjusted capacity", "about 1,100", "--", "top-clock.rst"
   "R24", "tfa_top", "ca50ac7, rows cut at the beat corners", "final", "-336.3 (extracted, top alone)", "-49,003", "-58.4", "none left", "0", "--", "top-clock.rst"
   "R26", "tfa_top", "95cb478, divider on clk_net, repair on routed wires", "final", "-167.8 (extracted, top alone)", "-87,926", "+11.3 SS, -0.2 FF", "none left", "0", "--", "top-clock.rst"
   "R27", "tfa_top", "25bbcfe, MAC reset delays in the SDC", "final", "as R26", "--", "as R26", "none left", "0", "--", "top-clock.rst"
   "P13", "tfa_port", "65da477, repair on routed wires, cut resistance", "final", "+5.1", "0", "+8.1", "0", "0", "--", "layout-p13-r33.rst"
   "P14", "tfa_port", "4fe16a0, case ports repaired after placement", "final", "+7.1 (sign-off +18.9)", "0", "+7.9 (sign-off +5.7)", "0", "0", "--", "layout-p13-r33.rst"
   "P15", "tfa_port", "e975990, scan_mode free in the layout SDC", "place, GR", "-206.9", "-16,253", "+7.8", "854 over adjusted capacity, all with free tracks", "--", "--", "layout-p13-r33.rst"
   "P15", "tfa_port", "", "final", "+6.7 (sign-off +21.3)", "0", "+0.4 (sign-off -0.085 FF)", "0", "0", "--", "layout-p13-r33.rst"
   "R28", "tfa_top", "97b685d, gap rows, gate pins ideal (P14 views)", "place", "-149.5", "-64,360", "--", "--", "--", "--", "layout-p13-r33.rst"
   "R29", "tfa_top", "262080b, P15 views, centre straps", "place", "-310.6", "-250,063", "--", "--", "--", "--", "layout-p13-r33.rst"
   "R31", "tfa_top", "R29's placement, routed with the repair settings", "final", "-101.4 (router)", "-34,105", "+0.8", "--", "0", "--", "layout-p13-r33.rst"
   "R32", "tfa_top", "7b31e3a, repair settings at every stage", "place", "-118.0", "-533", "--", "--", "--", "--", "layout-p13-r33.rst"
   "R32", "tfa_top", "", "final", "-94.3 (router)", "-48,087", "+1.2", "--", "12", "--", "layout-p13-r33.rst"
   "R33", "tfa_top", "R32 with gap rows kept clear", "place", "-121.7", "-837", "--", "--", "--", "--", "layout-p13-r33.rst"
   "R33", "tfa_top", "", "final", "-98.0 (router)", "-12,862", "+0.8", "--", "0", "--", "layout-p13-r33.rst"
   "R34", "tfa_top", "e50d13c (RTL of 05d9063), pipelined admission and tracker", "place", "-9.4", "-27.5", "--", "--", "--", "--", "layout-p13-r33.rst"
   "R34", "tfa_top", "", "final", "-166.1 (router)", "-93,244", "+1.4", "--", "0", "--", "layout-p13-r33.rst"
   "P16", "tfa_port", "5ffed5d, setup repair at placement (4 threads)", "place, GR", "-14.2", "-36.6", "+8.1", "every edge within free tracks", "--", "22,810", "layout-p16-r38.rst"
   "P16", "tfa_port", "", "final, whole sign-off to the audit", "+19.9 (sign-off +30.0)", "0", "+8.1 (sign-off +6.2 FF)", "0", "0", "25,140", "layout-p16-r38.rst"
   "P17", "tfa_port", "P16's commit on 8 threads", "final", "+19.9 (same DEF as P16)", "0", "+8.1", "0", "0", "25,140", "layout-p16-r38.rst"
   "R35", "tfa_top", "P16 views, bank clocks first version", "place, GR", "-88.7 (placement), -256.5 (GR)", "-14,764 (GR)", "-3.9", "--", "--", "--", "layout-p16-r38.rst"
   "R36", "tfa_top", "1a7bb8e, port buffers at their ports", "place, GR", "-27.0 (placement), -298.8 (GR)", "-246.5 (placement)", "-4.0", "--", "--", "219,438", "layout-p16-r38.rst"
   "R36", "tfa_top", "", "final", "-198.9 (router)", "-26,679", "-3.6", "--", "0", "--", "layout-p16-r38.rst"
   "R37", "tfa_top", "e40774d, bank feeds on the macros' side, hold at GR", "final", "-106.9 (router)", "-41,488", "+0.9", "--", "0", "--", "layout-p16-r38.rst"
   "R38", "tfa_top", "bank nets named apart (R37's layout)", "final", "-106.9 (router)", "-41,488", "+0.9", "--", "0", "223,238", "layout-p16-r38.rst"
   "R39", "tfa_top", "branch next-top-fixes: port buffers kept, SDC read again after routing", "final", "-118.7 (router, SDC read again)", "-64,392", "-10.3", "--", "0", "--", "layout-p16-r38.rst"
   "R40", "tfa_top", "3bd6c71 without the SLVT recovery: port budgets from the mean, port buffers put back", "final", "-92.0 (router)", "-21,133", "+10.1", "--", "0", "--", "layout-r40-r42.rst"
   "R41", "tfa_top", "3bd6c71, SLVT recovery timed without wires (not taken)", "final", "-124.9 (flat)", "-27,499", "+8.1 (flat FF)", "--", "0", "--", "layout-r40-r42.rst"
   "R42", "tfa_top", "665824b, SLVT recovery on extracted wires (RTL of 9eba1ca)", "final, sign-off", "-80.5 (sign-off; MAC outputs -94.0)", "-12,290", "+7.9 (sign-off FF)", "--", "0", "222,875", "layout-r40-r42.rst"
   "R43a", "tfa_top", "R42 with BUFx4f output port buffers at placement (not taken)", "final", "-123.6 (flow)", "--", "--", "--", "--", "--", "layout-r43-r44.rst"
   "R43b", "tfa_top", "divider registers beside their gate, output buffers after the tree, hold trim (not taken)", "final", "-87.3 (router)", "-24,352", "+1.4 (router FF)", "--", "--", "--", "layout-r43-r44.rst"
   "R43c", "tfa_top", "output buffers after the tree, hold trim (not taken)", "final", "-105.1 (router)", "-7,807", "+1.2 (router FF)", "--", "--", "--", "layout-r43-r44.rst"
   "R44", "tfa_top", "4aecbce: R42 with the routed ECO (RTL of 9eba1ca)", "final, sign-off", "-59.1 (sign-off; MAC outputs -67.7)", "-9,867", "+7.9 (sign-off FF)", "--", "0", "222,866", "layout-r43-r44.rst"
   "T1", "tfa_top", "R44's RTL on the new MAC budgets and views (trial, not delivered)", "final", "-75.3 (router)", "--", "--", "--", "0", "--", "layout-r45-r46.rst"
   "R45", "tfa_top", "1443330 (RTL of 50482ed: parser and lane mends)", "final", "-100.5 (router)", "-9,783", "-14.9 (FF, bank 1 macros)", "--", "0", "--", "layout-r45-r46.rst"
   "R46", "tfa_top", "39aed52: R45 with hold buffers at the bank macros", "final, sign-off", "-91.8 (sign-off; flat -100.5)", "-7,390", "-0.6 (sign-off FF, 4 bank inputs)", "--", "0", "222,947", "layout-r45-r46.rst"
   "R47", "tfa_top", "2991660: R46 with the bank hold margin at 10 ps, built by CI on a clean clone", "final, sign-off", "-91.8 (sign-off; flat -100.5)", "-7,396", "+3.5 (sign-off FF, bank 0)", "--", "0", "222,959", "layout-r47.rst"
   "T2-T7", "tfa_top", "R48's netlist, tree trials (not delivered)", "CTS", "-63.4 to -228.9", "-7,300 to -19,600", "--", "--", "--", "--", "layout-r48.rst"
   "R48", "tfa_top", "65e9d9b: MAC budgets as written, lane mend (LANES = 1 netlists unchanged)", "final, sign-off (part)", "-28.6 (sign-off; router -31.9)", "-3,794", "+9.0 (sign-off FF, func); shift -54.3 (MAC outputs)", "--", "0", "223,101", "layout-r48.rst"
   "T9", "tfa_top", "R48's netlist, divider registers beside their gate and gate clocks aligned (4 threads, not delivered)", "CTS", "-115.0", "-5,854", "--", "--", "--", "--", "layout-r49.rst"
   "R49", "tfa_top", "d0b763f: R48's RTL and netlist, T9's tree on 8 threads", "final, sign-off", "-86.1 (sign-off; flat -93.0, router -92.8)", "-15,762 (flat)", "+5.2 (flat FF)", "--", "0", "223,197", "layout-r49.rst"
   "T10", "tfa_top", "T9's tree, whole leaf nets delayed (not delivered)", "CTS", "-115.0", "-4,328", "--", "--", "--", "--", "layout-r49.rst"
   "T11", "tfa_top", "R49's final, sizing pass on the extracted wires (not delivered)", "final (unrouted edits)", "-74.2", "-15,649", "--", "--", "--", "--", "layout-r50.rst"
   "T12", "tfa_top", "R49's final, per-register useful skew (not delivered)", "final (unrouted edits)", "-82.2", "-8,287", "--", "--", "--", "--", "layout-r50.rst"
   "T13", "tfa_top", "R49's final, T12 then T11 (not delivered)", "final (unrouted edits)", "-57.1", "-7,715", "--", "--", "--", "--", "layout-r50.rst"
   "R50", "tfa_top", "18483d4: R49 with useful skew and sizing in the routed ECO", "final, sign-off", "-54.3 (sign-off; flat -60.8, router -60.8)", "-7,623 (flat)", "+5.2 (flat FF)", "--", "0", "223,212", "layout-r50.rst"
   "T14", "tfa_top", "R50's final, top branches' clock buffers taken out (timing only, not delivered)", "final (unrouted edits)", "-60.8 (V3, views)", "--", "-8.5 (V3, FF, 5 ends)", "--", "--", "--", "layout-r50.rst"
   "T15", "tfa_top", "R49's tree, T14's V3 in the routed ECO ahead of useful skew (4 threads, not delivered)", "final, sign-off slack", "-47.2 (sign-off; flat -54.4)", "-7,495 (flat)", "+1.0 (sign-off FF, shift)", "--", "0", "--", "layout-r50.rst"
   "R51", "tfa_top", "9ed4967: R49's tree with tree align before useful skew in the routed ECO (RTL of 3d83f32)", "final, sign-off (part)", "-55.0 (sign-off; flat -61.8, router -61.8)", "-8,948 (flat)", "+4.5 (flat FF)", "--", "0", "223,289", "layout-r51.rst"
   "R52", "tfa_top", "2f56e0c: R51 with the electrical step after routing (RTL of 3d83f32)", "final, sign-off", "-55.0 (sign-off; flat -61.8, router -61.8)", "-8,947 (flat)", "+4.7 (flat FF)", "--", "0", "223,292", "layout-r52.rst"
   "R53", "tfa_top", "ded7b81: R52 with the partitions' clock branches at BUFx12f and tree-align caps 30 ps lower (RTL of 3d83f32)", "final, sign-off (part)", "-23.5 (sign-off; flat -32.2, router -32.2)", "-1,215 (flat)", "+6.2 (flat FF)", "--", "0", "222,960", "layout-r53.rst"

Synthesis estimates of the top (flat, the flow's own synthesis script):

.. csv-table::
   :header: "RTL", "Cells", "Estimate (ps)"

   "first top RTL (commit bc84ce0)", "143,535", "-1,650"
   "beat storage cut, end-position reports", "122,380", "-948"
   "registered requester views, go registered", "112,829", "-215"
   "one-hot selects, third retire stage", "107,636", "-189"
   "registered admission lookup (dab7e53)", "105,584", "-84"
