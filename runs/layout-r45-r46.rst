Top runs T1, R45 and R46: the parser and lane mends, MAC budgets, views, bank hold
===================================================================================

These runs lay out the top again after two RTL mends (the parser's wait for a
successor beat, and admission at every LANES from 1 to 4), with the MAC port
budgets counted from the partition's MAC registers, the SLVT share counted by
cell, and the top's hand-off views written by make. The partition is P17: the
scripts of P16 on 8 threads, which give P16's DEF again (final +19.9 ps setup,
+8.1 ps hold), now with the clock latency files beside its views. Figures are
in ps at the slow corner in func mode unless named otherwise.

Trial T1
--------

T1 is R44's RTL (commit 9eba1ca) laid out with the new constraints and
scripts, in a clone of its own, to try the views, the latency table and the
clock arrival check before the RTL mends came in. It is not delivered.

* The top's views were first written with the flow's SDC loaded, which names
  the slow library in its driving cells, so the fast session stopped
  (STA-0115). The views now load the database with a copy that leaves them out.
* In flat timing the MAC budgets first took the partition registers' whole
  mean off their delays. clk_macN is a generated clock whose source latency
  already counts at the port, so that counted it twice (-456.4 ps setup at
  mac2_ready, -384.7 ps hold at mac0_data). They now count from the register
  nearest the mean, as for clk_cfg.
* SLVT recovery by cell count: 34.93% of the cells before, 24.32% after (26.26%
  of the cell area), with the worst slack unchanged at -75.3 ps (router).

R45: the mended RTL
-------------------

R45 is the RTL of commit 50482ed (parser d357ee6, admission 50482ed) on the
scripts of commit 1443330. Synthesis gave 109,769 cells; its estimate missed
the clock by 188 ps, led by u_admission.d_trunc to u_admission.lookup[52].
The admission alone at LANES = 1 synthesizes to the same netlist as before the
mend, so R45's netlist differs from R44's by the parser's change, and its
layout also by the MAC budgets after the tree.

=====================  ==========  ==========  =============================
Stage                  R44         R45         worst path (R45)
=====================  ==========  ==========  =============================
placement              -27.0       -12.0       u_port0/clk_core to u_admission.row_return[3]
tree                   --          -60.2       u_port0/clk_core to u_admission.row_return[1]
global route repair    --          -90.6       u_admission.d_select[18] to u_admission.lookup[50]
routed (router)        -65.8       -100.3      (hold -14.9 at FF)
=====================  ==========  ==========  =============================

The repair on routed wires kept only its third round (-100.4 ps, 1 pin at a
limit) and the routed ECO resized 25 output port buffers. At FF the write data
inputs of bank 1's western macros missed hold by up to 14.9 ps
(u_port1/bank_wdata[474] to u_bank1.g_macro[3].u_sram.u_macro/wd_in[90]). The
bank clock stage had aimed those macros at 878.6 ps and its own estimate put
them at 886.5 to 889.1 ps; routed, their clock came late enough that the
partition's write data arrived 14.9 ps inside the macro's 50 ps hold window.

R46: hold buffers at the bank macros
------------------------------------

R46 is R45 with one more edit in the routed ECO (commit 39aed52): each bank
macro input under 5 ps of hold, with 100 ps of setup to spare, gets a BUFx2
before it, and a second where one is not enough, and the new nets are routed
with the others that the ECO touches. The route stage repeats R45 exactly up to
the ECO. Tried first on R45's saved route database in a session of its own
(fillers taken out): 201 buffers, the detailed route ended with no violation,
hold at FF went from -14.9 to +5.1 ps and setup stayed at -100.3 ps. In R46's
own route stage the ECO put in 221 buffers and the detailed route ended with
no violation.

The final stage's SLVT recovery took the share from 36.37% of the cells to
24.91% (24.23% of the cell area) at an unchanged -100.5 ps. Utilization is
62.42% (222,947.2 um2 placed), the router's DRC count 0, and the floorplan
check passes on the placed and final layouts, the orientation targets
included.

Sign-off and flat timing of R46 are in the sign-off record and the README.
What did not run: the routing check of the top (its strips do not fit beside
the other runs), and the timing audit at either level.
