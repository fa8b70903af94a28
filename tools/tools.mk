# TOOLS
SYNTHESIS = gatesyn
ROUTER = laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck
OPENROAD = openroad
THREADS ?= 4

# LIBRARIES
ASAP7 = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7)/lib/NLDM
PORT_VTS = LVT RVT
PORT_SYNTH_LIBS = $(foreach vt,$(PORT_VTS),$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                  $(ASAP7_LIB)/fakeram_256x128.lib
PORT_SYNTH_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
                  $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Cells kept out of the netlist and the layout: DFFHQx4, DFFLQx4 and the
# asynchronous flop have no scan twin, latches and clock gates come only from
# the wrappers, scan flops only from the scan swap, and the smallest cells are
# left out for routability, as the platform does.
PORT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
PORT_SYNTH_DONT_USE = $(PORT_DONT_USE) SDF* DHL* DLL*

# SYNTHESIS
# Flat, registers kept by name and polarity (tools/synth.tcl).
PORT_SYNTH = $(PORT_BUILD)/synth
PORT_NETLIST = $(PORT_SYNTH)/tfa_port.v

PORT_SYNTH_ENV = SYNTH_TOP=tfa_port SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium \
  SYNTH_LIBS="$(PORT_SYNTH_LIBS)" SYNTH_LEFS="$(PORT_SYNTH_LEFS)" SYNTH_DONT_USE="$(PORT_SYNTH_DONT_USE)" \
  SYNTH_RTL="$(PORT_RTL)" SYNTH_SDC=$(PORT_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff

$(PORT_NETLIST): $(STAMPS)/synth.key
	mkdir -p $(PORT_SYNTH)
	$(PORT_SYNTH_ENV) SYNTH_OUT=$(PORT_SYNTH) $(SYNTHESIS) tools/synth.tcl > $(PORT_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(PORT_SYNTH)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]" $(PORT_SYNTH)/synth.log

# Cells and area of each unit, from a run that keeps the units' modules.
PORT_UNITS = port_segment_select port_lanes port_tail port_scheduler port_bank_ctrl port_builder \
  port_gearbox port_cfg port_clocking
$(PORT_BUILD)/synth_units/cells.rpt: $(STAMPS)/synth.key
	mkdir -p $(@D)
	$(PORT_SYNTH_ENV) SYNTH_OUT=$(@D) SYNTH_KEEP="$(PORT_UNITS)" $(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	awk '/^=== /{unit = $$2} /cells$$/{print unit, $$1, $$2}' $@

PORT_SYNTH_VERSION = $(shell $(SYNTHESIS) --version 2>&1 | head -1)

# LAYOUT FLOW
# The flow's Makefile runs every stage with the router as its OpenROAD. It
# reads the netlist of synthesis, and -o on 1_2_yosys.v and .sdc keeps it from
# ever running its own synthesis. The rules here decide by content when a stage
# runs (keys in the Makefile), so each call holds the stage before it with -o
# too, cleans its own stage, and the flow only follows dates inside it.
PORT_RESULTS = $(PORT_BUILD)/results/asap7/tfa_port/base
PORT_REPORTS = $(PORT_BUILD)/reports/asap7/tfa_port/base
PORT_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(PORT_CONFIG)) WORK_HOME=$(abspath $(PORT_BUILD)) \
  OPENROAD_EXE=$(shell command -v $(ROUTER)) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(PORT_DONT_USE)" SYNTH_NETLIST_FILES=$(abspath $(PORT_NETLIST)) \
  PRE_DETAIL_PLACE_TCL=$(abspath tools/router_repair.tcl) \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/router_route_port.tcl) \
  -o $(abspath $(PORT_RESULTS))/1_2_yosys.v -o $(abspath $(PORT_RESULTS))/1_2_yosys.sdc

PORT_ROUTER_VERSION = $(shell $(ROUTER) -version 2>&1 | tail -1)

# The settings of setup repair (tools/router_repair.tcl), sourced ahead of
# the partition's detailed placement and part of its key, and the repair on
# its routed wires (tools/router_route_port.tcl), part of the route's key.
PORT_REPAIR_SCRIPTS = tools/router_repair.tcl
PORT_ROUTE_SCRIPTS = tools/router_route_port.tcl flow/cut_resistance.tcl

# The top's own router settings (tools/router_top.tcl), sourced ahead of its
# floorplan stage, and the settings of its setup repair
# (tools/router_repair.tcl), sourced ahead of each stage that repairs
# (by flow/tfa_top/pre_cts.tcl at the tree, as TOP_STAGE_SETTINGS) and part
# of their keys, and its repair on the routed wires
# (tools/router_route_top.tcl), part of the route's key.
TOP_ROUTER_SCRIPTS = tools/router_top.tcl
TOP_REPAIR_SCRIPTS = tools/router_repair.tcl
TOP_ROUTE_SCRIPTS = tools/router_route_top.tcl tools/router_repair.tcl flow/cut_resistance.tcl
TOP_REPAIR_SETTINGS = $(abspath tools/router_repair.tcl)
TOP_ROUTER_HOOKS = PRE_FLOORPLAN_TCL=$(abspath tools/router_top.tcl) \
  PRE_DETAIL_PLACE_TCL=$(TOP_REPAIR_SETTINGS) PRE_CTS_TCL=$(abspath flow/tfa_top/pre_cts.tcl) TOP_STAGE_SETTINGS=$(TOP_REPAIR_SETTINGS) PRE_GLOBAL_ROUTE_TCL=$(TOP_REPAIR_SETTINGS) \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/router_route_top.tcl)

# $(call port_stage,HELD STAGE,TARGET,LOG): one stage of the flow
port_stage = $(PORT_FLOW_MAKE) $(foreach held,$(1),-o $(abspath $(PORT_RESULTS))/$(held).odb \
  -o $(abspath $(PORT_RESULTS))/$(held).sdc) $(2) > $(3) 2>&1 || { tail -40 $(3); exit 1; }

# $(call port_def,STAGE,OUT): the DEF of a saved stage
port_def = ODB_FILE=$(abspath $(PORT_RESULTS))/$(1).odb DEF_FILE=$(abspath $(2)) \
  $(ROUTER) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1

# $(call port_run,SCRIPT,STEM): a script of our own in the flow's setting
port_run = $(PORT_FLOW_MAKE) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

$(PORT_BUILD)/floorplan.def: $(STAMPS)/floorplan.key
	mkdir -p $(PORT_RESULTS)
	rm -f $(PORT_RESULTS)/1_* $(PORT_RESULTS)/2_*
	cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v
	cp $(PORT_FUNC_SDC) $(PORT_RESULTS)/1_2_yosys.sdc
	$(call port_stage,,floorplan,$(PORT_BUILD)/floorplan.log)
	$(call port_def,2_floorplan,$@)

$(PORT_BUILD)/place.def: $(STAMPS)/place.key
	rm -f $(PORT_RESULTS)/3_*
	$(call port_stage,2_floorplan,place,$(PORT_BUILD)/place.log)
	$(call port_def,3_place,$@)

# Global route of the placed design, to judge congestion and timing before
# the tree is built.
$(PORT_BUILD)/place_route.rpt: $(PORT_BUILD)/place.def flow/tfa_port/judge.tcl
	$(call port_run,flow/tfa_port/judge.tcl,3_judge) > $(PORT_BUILD)/judge.log 2>&1 || { tail -40 $(PORT_BUILD)/judge.log; exit 1; }
	$(call port_def,3_judge,$(PORT_BUILD)/place_route.def)
	cat $(PORT_REPORTS)/3_judge_timing.rpt $(PORT_REPORTS)/3_judge_congestion.rpt > $@
	grep -E "GRT-(0096|0101|9010)|overflow" $(PORT_BUILD)/judge.log || true

$(PORT_BUILD)/cts.def: $(STAMPS)/cts.key
	rm -f $(PORT_RESULTS)/4_*
	$(call port_stage,3_place,cts,$(PORT_BUILD)/cts.log)
	$(call port_def,4_cts,$@)

$(PORT_BUILD)/route.def: $(STAMPS)/route.key
	rm -f $(PORT_RESULTS)/5_*
	$(call port_stage,4_cts,route,$(PORT_BUILD)/route.log)
	$(call port_def,5_route,$@)

$(PORT_BUILD)/final.def: $(STAMPS)/final.key
	rm -f $(PORT_RESULTS)/6_*
	$(call port_stage,5_route,finish,$(PORT_BUILD)/final.log)
	cp $(PORT_RESULTS)/6_final.def $@
	cp $(PORT_RESULTS)/6_final.gds $(PORT_BUILD)/final.gds

# Timing of the finished layout at both corners, from the final extraction.
$(PORT_BUILD)/final_timing.rpt: $(PORT_BUILD)/final.def flow/tfa_port/final_timing.tcl
	rm -f $(PORT_REPORTS)/6_timing.rpt
	$(call port_run,flow/tfa_port/final_timing.tcl,6_timing) > $(PORT_BUILD)/final_timing.log 2>&1 \
	  || { tail -40 $(PORT_BUILD)/final_timing.log; exit 1; }
	cp $(PORT_REPORTS)/6_timing.rpt $@
	head -4 $@

# ABSTRACT
# One session for each corner, since a session with both gives the fast view
# the slow clock-to-output. The SDC lacks set_driving_cell, which the timing
# model would fold into every arc. The views are written aside and moved in
# together, because the top's flow reads them while it runs.
PORT_ABSTRACT_NEXT = $(PORT_BUILD)/abstract.next
$(PORT_BUILD)/abstract/tfa_port.lef: $(PORT_BUILD)/final.def flow/tfa_port/abstract.tcl
	rm -rf $(PORT_ABSTRACT_NEXT)
	mkdir -p $(@D) $(PORT_ABSTRACT_NEXT)
	grep -v '^set_driving_cell' $(PORT_RESULTS)/6_final.sdc > $(PORT_RESULTS)/6_abstract.sdc
	for corner in slow typical fast; do \
	  $(call port_run,flow/tfa_port/abstract.tcl,6_abstract_$$corner) CORNERS=$$corner \
	    PORT_ABSTRACT=$(abspath $(PORT_ABSTRACT_NEXT)) > $(PORT_ABSTRACT_NEXT)/$$corner.log 2>&1 || exit 1; \
	done
	mv $(PORT_ABSTRACT_NEXT)/* $(@D)/
	rmdir $(PORT_ABSTRACT_NEXT)

# EQUIVALENCE
# The newest netlist of a level, the final one or a saved stage written as
# Verilog, is proved equal to the RTL by tools/equiv.sh. Scan is held off and
# scan_out is taken off both sides, since the stitched chains exist only in
# the layout. Set PORT_EQUIV_NETLIST or TOP_EQUIV_NETLIST to check another
# netlist of the level.
EQUIV_VTS = LVT RVT SLVT  # repair and the clock tree also place SLVT cells
EQUIV_LIBS = $(foreach vt,$(EQUIV_VTS),$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
             $(ASAP7_LIB)/fakeram_256x128.lib
EQUIV_BUDGET ?= 1200
EQUIV_ENV = SYNTHESIS=$(SYNTHESIS) ROUTER=$(ROUTER) EQUIVALENCE=$(EQUIVALENCE) \
  EQUIV_THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_PHYSICAL_CELLS="TAPCELL* FILLER* DECAP*" \
  EQUIV_CONSTANTS="scan_en=0 scan_mode=0" EQUIV_DROP_PORTS=scan_out

PORT_EQUIV = $(PORT_BUILD)/equiv
PORT_EQUIV_NETLIST ?=
PORT_EQUIV_ENV = $(EQUIV_ENV) EQUIV_TOP=tfa_port EQUIV_RTL="$(PORT_RTL)" EQUIV_LIBS="$(EQUIV_LIBS)" \
  EQUIV_CLOCKS="clk_core clk_cfg mac_clk_in" EQUIV_STAGES=$(PORT_SYNTH)/stages \
  EQUIV_RESULTS=$(PORT_RESULTS) EQUIV_NETLIST=$(PORT_EQUIV_NETLIST)

# The partitions and the bank macros are compared at their pins.
TOP_EQUIV = $(TOP_BUILD)/equiv
TOP_EQUIV_NETLIST ?=
TOP_EQUIV_ENV = $(EQUIV_ENV) EQUIV_TOP=tfa_top EQUIV_RTL="$(TOP_RTL)" \
  EQUIV_LIBS="$(EQUIV_LIBS) $(PORT_VIEWS)/tfa_port_slow.lib" EQUIV_BOXES="tfa_port fakeram_256x128" \
  EQUIV_CLOCKS="clk_core scan_clk" EQUIV_STAGES=$(TOP_SYNTH)/stages \
  EQUIV_RESULTS=$(TOP_RESULTS) EQUIV_NETLIST=$(TOP_EQUIV_NETLIST)

.PHONY: equiv-port equiv-port-negative equiv-top

equiv-port:
	@$(PORT_EQUIV_ENV) EQUIV_DIR=$(PORT_EQUIV)/check tools/equiv.sh

equiv-top:
	@$(TOP_EQUIV_ENV) EQUIV_DIR=$(TOP_EQUIV)/check tools/equiv.sh

# The netlist that equiv-port has just proved, with the pins A1 and B of one
# AO21 swapped, must be found not equivalent. A miss on a netlist that already
# fails would say nothing about the check.
EQUIV_BREAK = AO21x1_* A1 B
equiv-port-negative: equiv-port
	@$(PORT_EQUIV_ENV) EQUIV_NETLIST=$(PORT_EQUIV)/check/in/source.v EQUIV_LABEL="broken copy" \
	  EQUIV_DIR=$(PORT_EQUIV)/negative EQUIV_SWAP="$(EQUIV_BREAK)" tools/equiv.sh > /dev/null; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "negative check of tfa_port: passed, $$(grep swapped $(PORT_EQUIV)/negative/edit.log) is found"; \
	else echo "negative check of tfa_port: FAILED, the broken copy gave: $$(cat $(PORT_EQUIV)/negative/verdict)"; exit 1; fi

# SCAN SHIFT
# The netlist of a level shifts a pattern through every chain in the
# simulator's Verilator mode, whose scheduling settles the clock trees before
# any flop samples. The kit's models exist for RVT only, so the LVT and SLVT
# names get renamed copies in the build folder, with their primitives renamed
# as well to keep the copies apart.
SCAN_MODELS = $(sort $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*.v))

# $(call scan_models,DIR): the kit's models and the renamed copies, listed in DIR/cells.f
scan_models = mkdir -p $(1)/cells && \
  for model in $(SCAN_MODELS); do \
    for vt in L SL; do \
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e "s/\baltos_/altos_$${vt}_/g" \
          -e "s/_udp_def_altos_/_udp_def_$${vt}_altos_/g" $$model > $(1)/cells/$$(basename $$model .v)_$$vt.v; \
    done; \
  done && \
  ls $(SCAN_MODELS) $(abspath $(1))/cells/*.v > $(1)/cells.f

# $(call scan_shift,DIR,NETLIST): build and run the bench on a netlist
scan_shift = $(SIMULATOR) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb \
    -Mdir $(1)/obj -j $(THREADS) +incdir+$(1) -f $(1)/cells.f $(abspath $(2)) $(abspath tests/scan/scan_tb.sv) \
    > $(1)/build.log 2>&1 || { grep -v '^ *>' $(1)/build.log | tail -20; exit 1; }; \
  $(1)/obj/Vscan_tb > $(1)/shift.log 2>&1; status=$$?; \
  grep -E "MISMATCH|PASS|FAIL" $(1)/shift.log | head -8; \
  grep -q "^PASS" $(1)/shift.log && [ $$status -eq 0 ]

SCAN_PORT = $(BUILD)/scan_port
SCAN_PORT_NETLIST ?= $(PORT_RESULTS)/6_final.v

.PHONY: scan-port scan-port-negative

scan-port:
	rm -rf $(SCAN_PORT)/check && mkdir -p $(SCAN_PORT)/check
	python3 tests/scan/chains.py $(SCAN_PORT_NETLIST) --chains 16 --table $(SCAN_PORT)/check/chains.svh
	$(call scan_models,$(SCAN_PORT)/check)
	@$(call scan_shift,$(SCAN_PORT)/check,$(SCAN_PORT_NETLIST))

# One flop of the checked netlist is given the scan input of another. The
# tracer must refuse the copy, and the bench, which expects the chains of the
# checked netlist, must see the shortened chain at its scan_out.
scan-port-negative: scan-port
	rm -rf $(SCAN_PORT)/negative && mkdir -p $(SCAN_PORT)/negative
	awk '/^ SDFH/ {flop++} flop == 2 && /\.SI\(/ && !first {match($$0, /\.SI\([^)]*\)/); first = substr($$0, RSTART, RLENGTH)} \
	     flop == 3 && /\.SI\(/ && !done {sub(/\.SI\([^)]*\)/, first); done = 1} {print}' \
	  $(SCAN_PORT_NETLIST) > $(SCAN_PORT)/negative/moved_si.v
	diff $(SCAN_PORT_NETLIST) $(SCAN_PORT)/negative/moved_si.v > $(SCAN_PORT)/negative/edit.diff; grep SI $(SCAN_PORT)/negative/edit.diff
	@if python3 tests/scan/chains.py $(SCAN_PORT)/negative/moved_si.v --chains 16 > $(SCAN_PORT)/negative/trace.log; \
	  then echo "negative scan check: FAILED, the tracer took the copy"; exit 1; \
	  else grep ERROR $(SCAN_PORT)/negative/trace.log; fi
	cp $(SCAN_PORT)/check/chains.svh $(SCAN_PORT)/negative/
	$(call scan_models,$(SCAN_PORT)/negative)
	@if ( $(call scan_shift,$(SCAN_PORT)/negative,$(SCAN_PORT)/negative/moved_si.v) ); \
	  then echo "negative scan check: FAILED, the bench passed the copy"; exit 1; \
	  else echo "negative scan check: passed, both the tracer and the bench refuse the copy"; fi

# SIMULATION CHECKS
# Four-state runs of our own benches with the kit's cell models and no
# specify blocks. The kit has Verilog for its RVT cells only, so the LVT and
# SLVT cells of a routed netlist get copies of those models under their own
# names, without the user primitives that the RVT files already define.
CELL_MODELS = $(sort $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
XCHECK = $(BUILD)/xcheck
XCHECK_DEFINES ?=
XCHECK_ARGS ?=
PHASE_ARGS ?=
PORT_PHASE_NETLIST ?= $(PORT_RESULTS)/6_final.v

$(XCHECK)/cells_%.v: $(CELL_MODELS)
	mkdir -p $(@D)
	awk -v vt=$* '/^primitive/ {skip = 1} !skip {if ($$1 == "module") sub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt); print} \
	  /^endprimitive/ {skip = 0}' $^ > $@

# $(call simulate,RUN FOLDER,TOP,FILES,OPTIONS,VERDICT WORD): one run, passed only on its last line
simulate = mkdir -p $(1) && printf '%s\n' $(3) > $(1)/files.f && \
  { $(SIMULATOR) sim -f $(1)/files.f --top $(2) --seed 1 -nospecify $(4) > $(1)/sim.log 2>&1; status=$$?; \
    grep -v -e '^\S*: warning' $(1)/sim.log | tail -3; \
    [ $$status -eq 0 ] && tail -1 $(1)/sim.log | grep -q '^$(5) PASS$$'; }

.PHONY: xcheck-port xcheck-top phase-port

xcheck-port:
	@$(call simulate,$(XCHECK)/port,tfa_port_xcheck,$(PORT_RTL) tb/fakeram_256x128_model.sv tb/port_tb_bank.sv \
	  tests/xcheck/tfa_port_xcheck.sv $(CELL_MODELS),$(addprefix -D ,$(XCHECK_DEFINES)) $(XCHECK_ARGS),XCHECK)

xcheck-top:
	@$(call simulate,$(XCHECK)/top,tfa_top_xcheck,$(TOP_RTL) $(sort $(wildcard rtl/port/*.sv)) tb/fakeram_256x128_model.sv \
	  tests/xcheck/tfa_top_xcheck.sv $(CELL_MODELS),$(addprefix -D ,$(XCHECK_DEFINES)) $(XCHECK_ARGS),XCHECK)

# The divider of the RTL and of the routed netlist, judged from the sync pin.
phase-port: $(XCHECK)/cells_L.v $(XCHECK)/cells_SL.v
	@echo "RTL"; $(call simulate,$(XCHECK)/phase_rtl,tfa_port_phase,$(PORT_RTL) tests/xcheck/tfa_port_phase.sv \
	  $(CELL_MODELS),$(PHASE_ARGS),PHASE)
	@echo "netlist $(PORT_PHASE_NETLIST)"; test -f $(PORT_PHASE_NETLIST) && \
	  $(call simulate,$(XCHECK)/phase_netlist,tfa_port_phase,$(PORT_PHASE_NETLIST) tests/xcheck/tfa_port_phase.sv \
	  $(CELL_MODELS) $^,$(PHASE_ARGS),PHASE)

# TOP BENCH AT FOUR LANES
# The top's bench on a copy of the package with LANES = 4 and nothing else
# changed. Registers start at 0, because the top's checks compare registers
# without reset from the first settled cycle and fail on X in four states.
# reset_min is left out. It times the closing beat after a MAC reset with the
# MACs at a random ready, so the beat can wait for ready wherever the traffic
# puts the reset, and it fails that way at LANES = 1 too with other seeds.
LANES4 = $(BUILD)/lanes4
LANES4_TESTS = lanes_deadline lanes_rate lanes_closes workload deadline length_end_start length_end_continuation \
  ordering errors ecc phase resets reset_sweep review_a review_b corners lanes_queue_pairs lanes_unrouted
# The lane tests also run at the delivered LANES = 1 here, since sign-off's
# bench holds twelve runs.
LANES1_TESTS = lanes_deadline lanes_rate lanes_closes lanes_unrouted
LANES4_FILES = $(LANES4)/tfa_pkg.sv $(filter-out rtl/common/tfa_pkg.sv,$(shell cat tb/tfa_tb.f)) $(CELL_MODELS)

.PHONY: bench-lanes4

bench-lanes4:
	mkdir -p $(LANES4)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = 4;/' rtl/common/tfa_pkg.sv > $(LANES4)/tfa_pkg.sv
	test "$$(diff rtl/common/tfa_pkg.sv $(LANES4)/tfa_pkg.sv | grep -c '^>')" -le 1 && \
	  grep -q 'localparam int LANES = 4;' $(LANES4)/tfa_pkg.sv
	@status=0; \
	for test in $(LANES4_TESTS); do \
	  echo "tfa_tb +test=$$test, LANES = 4"; \
	  ( $(call simulate,$(LANES4)/$$test,tfa_tb,$(LANES4_FILES),--timescale 1ns/1ps --x-initial 0 $(SIMULATOR_THREADS) +test=$$test,BENCH) ) \
	    || { echo "tfa_tb +test=$$test failed at LANES = 4 ($(LANES4)/$$test/sim.log)"; status=1; }; \
	done; \
	for test in $(LANES1_TESTS); do \
	  echo "tfa_tb +test=$$test, LANES = 1"; \
	  ( $(call simulate,$(LANES4)/lanes1_$$test,tfa_tb,$(shell cat tb/tfa_tb.f) $(CELL_MODELS),--timescale 1ns/1ps --x-initial 0 $(SIMULATOR_THREADS) +test=$$test,BENCH) ) \
	    || { echo "tfa_tb +test=$$test failed at LANES = 1 ($(LANES4)/lanes1_$$test/sim.log)"; status=1; }; \
	done; \
	exit $$status

# ADMISSION ALONE
# tfa_admission synthesized by itself, with a copy of the package at
# ADMISSION_LANES and nothing else changed, one clock on clk and every other
# port at 0 ps (constraints/tfa_admission.sdc). Set ADMISSION_RTL to
# synthesize another copy of the module, such as an earlier commit's, and
# ADMISSION_OUT to keep its results apart. The miss is read from synthesis's
# own estimate of the layout (FLOW-040) and the latest path from FLOW-046.
ADMISSION_LANES ?= 4
ADMISSION_RTL ?= rtl/top/tfa_admission.sv
ADMISSION_OUT ?= $(BUILD)/admission/lanes$(ADMISSION_LANES)
ADMISSION_LIBS = $(foreach vt,$(PORT_VTS),$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

.PHONY: synth-admission

synth-admission:
	mkdir -p $(ADMISSION_OUT)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $(ADMISSION_LANES);/' rtl/common/tfa_pkg.sv > $(ADMISSION_OUT)/tfa_pkg.sv
	test "$$(diff rtl/common/tfa_pkg.sv $(ADMISSION_OUT)/tfa_pkg.sv | grep -c '^>')" -le 1 && \
	  grep -q 'localparam int LANES = $(ADMISSION_LANES);' $(ADMISSION_OUT)/tfa_pkg.sv
	SYNTH_OUT=$(ADMISSION_OUT) SYNTH_TOP=tfa_admission SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium \
	SYNTH_LIBS="$(ADMISSION_LIBS)" SYNTH_LEFS="$(PORT_SYNTH_LEFS)" SYNTH_DONT_USE="$(PORT_SYNTH_DONT_USE)" \
	SYNTH_RTL="$(ADMISSION_OUT)/tfa_pkg.sv $(ADMISSION_RTL)" SYNTH_SDC=constraints/tfa_admission.sdc SYNTH_SDC_DIR=/opt/signoff \
	  $(SYNTHESIS) tools/synth.tcl > $(ADMISSION_OUT)/synth.log 2>&1 || { tail -20 $(ADMISSION_OUT)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]" $(ADMISSION_OUT)/synth.log

# The netlist of synth-admission, or ADMISSION_EQUIV_NETLIST, proved equal to
# ADMISSION_RTL with the package copy of synth-admission by tools/equiv.sh.
ADMISSION_EQUIV_NETLIST ?= $(ADMISSION_OUT)/tfa_admission.v

.PHONY: equiv-admission

equiv-admission:
	@$(EQUIV_ENV) EQUIV_CONSTANTS= EQUIV_DROP_PORTS= EQUIV_TOP=tfa_admission \
	  EQUIV_RTL="$(ADMISSION_OUT)/tfa_pkg.sv $(ADMISSION_RTL)" EQUIV_LIBS="$(ADMISSION_LIBS)" EQUIV_CLOCKS=clk \
	  EQUIV_STAGES=$(ADMISSION_OUT)/stages EQUIV_NETLIST=$(ADMISSION_EQUIV_NETLIST) EQUIV_DIR=$(ADMISSION_OUT)/equiv \
	  tools/equiv.sh

# CLOCK ARRIVAL
# Insertion and skew of the routed partition, one router session for each
# mode and corner, judged by flow/clock_arrival.py. The kit has one set of
# extraction rules, so both corners read the final SPEF.
ARRIVAL_PORT = $(BUILD)/arrival_port
ARRIVAL_MODES = func shift
arrival_libs = $(foreach vt,$(EQUIV_VTS),$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
  $(ASAP7_LIB)/fakeram_256x128.lib
ARRIVAL_LIBS_slow = $(call arrival_libs,SS)
ARRIVAL_LIBS_fast = $(call arrival_libs,FF)
ARRIVAL_SKEW ?= 60

.PHONY: arrival-port

arrival-port:
	rm -rf $(ARRIVAL_PORT) && mkdir -p $(ARRIVAL_PORT)
	@for mode in $(ARRIVAL_MODES); do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(ARRIVAL_LIBS_slow)"; else libs="$(ARRIVAL_LIBS_fast)"; fi; \
	    ARRIVAL_LIBS="$$libs" ARRIVAL_DB=$(abspath $(PORT_RESULTS))/6_final.odb \
	    ARRIVAL_SPEF=$(abspath $(PORT_RESULTS))/6_final.spef ARRIVAL_SDC=$(abspath constraints/tfa_port.$$mode.sdc) \
	    ARRIVAL_MODE=$$mode ARRIVAL_CORNER=$$corner ARRIVAL_OUT=$(abspath $(ARRIVAL_PORT))/$$mode.$$corner.txt \
	      $(ROUTER) -exit -no_init -threads $(THREADS) flow/clock_arrival.tcl > $(ARRIVAL_PORT)/$$mode.$$corner.log 2>&1 \
	      || { tail -20 $(ARRIVAL_PORT)/$$mode.$$corner.log; exit 1; }; \
	  done; \
	done
	python3 flow/clock_arrival.py --skew $(ARRIVAL_SKEW) --pending signoff/pending --key clock-arrival-tfa_port $(foreach mode,$(ARRIVAL_MODES),$(ARRIVAL_PORT)/$(mode).slow.txt $(ARRIVAL_PORT)/$(mode).fast.txt) \
	  | tee $(ARRIVAL_PORT)/arrival.rpt; exit $${PIPESTATUS[0]}

# TOP NETLIST
# The top's scan and divider checks read its newest layout, written as
# Verilog from a copy of the latest saved stage, since the top's flow can
# rewrite its results during a check. A stage older than the one before it is
# left over from an earlier layout and is passed over. The floorplan only
# dates the others, since its chains are not stitched yet. Set TOP_CHECK_DB
# to check another saved database of the top (outside TOP_CHECK).
TOP_CHECK = $(BUILD)/top_check
TOP_CHECK_NETLIST = $(TOP_CHECK)/tfa_top.v
TOP_CHECK_STAGES = 2_floorplan 3_place 4_cts 5_route 6_final
TOP_CHECK_DB ?=

.PHONY: netlist-top

netlist-top:
	rm -rf $(TOP_CHECK) && mkdir -p $(TOP_CHECK)
	@database=$(TOP_CHECK_DB); \
	if [ -z "$$database" ]; then \
	  for stage in $(TOP_CHECK_STAGES); do \
	    if [ -f $(TOP_RESULTS)/$$stage.odb ] && { [ -z "$$database" ] || [ ! $(TOP_RESULTS)/$$stage.odb -ot $$database ]; }; \
	      then database=$(TOP_RESULTS)/$$stage.odb; fi; \
	  done; \
	fi; \
	[ -f "$$database" ] && [ $$(basename $$database) != 2_floorplan.odb ] \
	  || { echo "no placed layout of tfa_top in $(or $(TOP_CHECK_DB),$(TOP_RESULTS))"; exit 1; }; \
	stage=$$(basename $$database .odb); \
	cp -p $$database $(TOP_CHECK)/ || exit 1; \
	[ ! $$database -nt $(TOP_CHECK)/$$stage.odb ] || { echo "$$stage.odb changed while it was copied"; exit 1; }; \
	echo $$stage > $(TOP_CHECK)/stage; \
	echo "top netlist from $$stage.odb of $$(date -r $(TOP_CHECK)/$$stage.odb '+%F %T')"; \
	NETLIST_DB=$(abspath $(TOP_CHECK))/$$stage.odb NETLIST_VERILOG=$(abspath $(TOP_CHECK_NETLIST)) \
	  $(ROUTER) -exit -no_init -threads $(THREADS) tests/scan/top_netlist.tcl > $(TOP_CHECK)/write.log 2>&1 \
	  || { tail -20 $(TOP_CHECK)/write.log; exit 1; }

# SCAN SHIFT OF THE TOP
# Each partition instance of the top netlist is modelled by the partition's
# routed netlist, so that all 72 chains, the top's own 8 and the 64 through
# the partitions, are shifted from the top's scan_in to its scan_out.
SCAN_TOP = $(BUILD)/scan_top
SCAN_TOP_TRACE = python3 tests/scan/top_chains.py --chains 72 --own 8 \
  --block-netlist $(SCAN_PORT_NETLIST) --block-chains 16

# $(call scan_shift_top,DIR,NETLIST): build and run the top's bench on a netlist
scan_shift_top = start=$$SECONDS; \
  $(SIMULATOR) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_top_tb \
    -Mdir $(1)/obj -j $(THREADS) +incdir+$(1) -f $(1)/cells.f $(abspath $(2)) $(abspath $(SCAN_PORT_NETLIST)) \
    $(abspath tb/fakeram_256x128_model.sv) $(abspath tests/scan/scan_top_tb.sv) \
    > $(1)/build.log 2>&1 || { grep -v '^ *>' $(1)/build.log | tail -20; exit 1; }; \
  built=$$SECONDS; \
  $(1)/obj/Vscan_top_tb > $(1)/shift.log 2>&1; status=$$?; \
  echo "bench built in $$((built - start)) s, shifted in $$((SECONDS - built)) s"; \
  grep MISMATCH $(1)/shift.log | head -3; grep -E "bits wrong|PASS|FAIL" $(1)/shift.log | head -12; \
  grep -q "^PASS" $(1)/shift.log && [ $$status -eq 0 ]

.PHONY: scan-top scan-top-negative

scan-top: netlist-top
	rm -rf $(SCAN_TOP)/check && mkdir -p $(SCAN_TOP)/check
	$(SCAN_TOP_TRACE) $(TOP_CHECK_NETLIST) --table $(SCAN_TOP)/check/chains.svh > $(SCAN_TOP)/check/trace.log \
	  || { grep -E "ERROR|of" $(SCAN_TOP)/check/trace.log; exit 1; }
	grep -E "^chain  [07]:|^chain 71:|of" $(SCAN_TOP)/check/trace.log
	$(call scan_models,$(SCAN_TOP)/check)
	@$(call scan_shift_top,$(SCAN_TOP)/check,$(TOP_CHECK_NETLIST))

# A copy of the checked netlist loses one flop of chain 0 and gains an
# inverter at u_port1's scan_in[5], which carries chain 29. The tracer must
# refuse the copy, and the bench, which expects the chains of the checked
# netlist, must find wrong bits on both chains.
SCAN_TOP_BREAK = --drop 0 100 --invert u_port1 5
SCAN_TOP_BROKEN = 0 29

scan-top-negative: scan-top
	rm -rf $(SCAN_TOP)/negative && mkdir -p $(SCAN_TOP)/negative
	python3 tests/scan/break_chains.py $(TOP_CHECK_NETLIST) $(SCAN_TOP)/negative/broken.v $(SCAN_TOP_BREAK)
	@if $(SCAN_TOP_TRACE) $(SCAN_TOP)/negative/broken.v > $(SCAN_TOP)/negative/trace.log; \
	  then echo "negative scan check of tfa_top: FAILED, the tracer took the copy"; exit 1; \
	  else grep ERROR $(SCAN_TOP)/negative/trace.log; fi
	cp $(SCAN_TOP)/check/chains.svh $(SCAN_TOP)/check/cells.f $(SCAN_TOP)/negative/
	@if ( $(call scan_shift_top,$(SCAN_TOP)/negative,$(SCAN_TOP)/negative/broken.v) ); \
	  then echo "negative scan check of tfa_top: FAILED, the bench passed the copy"; exit 1; fi; \
	for chain in $(SCAN_TOP_BROKEN); do \
	  grep -q "^chain $$chain: .* bits wrong" $(SCAN_TOP)/negative/shift.log \
	    || { echo "negative scan check of tfa_top: FAILED, chain $$chain shifted as before"; exit 1; }; \
	done; \
	echo "negative scan check of tfa_top: passed, the tracer refuses the copy and the bench fails chains $(SCAN_TOP_BROKEN)"

# DIVIDER EDGES OF THE TOP
# clk_cfg at every partition pin and each partition's mac_clk_out, judged
# from sync_pulse, on the RTL and on the top netlist with the partition's
# routed netlist in each instance.
TOP_PHASE_FILES = tb/fakeram_256x128_model.sv tests/xcheck/tfa_top_phase.sv $(CELL_MODELS)
SIMULATOR_THREADS = --threads $(THREADS) --build-threads $(THREADS)

.PHONY: phase-top phase-top-negative

phase-top: netlist-top $(XCHECK)/cells_L.v $(XCHECK)/cells_SL.v
	@echo "RTL"; $(call simulate,$(XCHECK)/phase_top_rtl,tfa_top_phase,$(TOP_RTL) $(sort $(wildcard rtl/port/*.sv)) \
	  $(TOP_PHASE_FILES),$(SIMULATOR_THREADS) $(PHASE_ARGS),PHASE)
	@echo "netlist $$(cat $(TOP_CHECK)/stage) with $(PORT_PHASE_NETLIST)"; test -f $(PORT_PHASE_NETLIST) && \
	  $(call simulate,$(XCHECK)/phase_top_netlist,tfa_top_phase,$(TOP_CHECK_NETLIST) $(PORT_PHASE_NETLIST) \
	  $(TOP_PHASE_FILES) $(XCHECK)/cells_L.v $(XCHECK)/cells_SL.v,$(SIMULATOR_THREADS) $(PHASE_ARGS),PHASE)

# A copy of the checked netlist whose sync_divider flop takes sync_stage's
# input, so the pulse reaches the clk_cfg counter one edge early and clk_cfg
# rises on core edges 7, 11, 15. The bench must fail it.
PHASE_TOP_SHIFTED = $(XCHECK)/phase_top_negative/shifted.v

phase-top-negative: phase-top
	mkdir -p $(dir $(PHASE_TOP_SHIFTED))
	stage=$$(awk '/u_clocking\.sync_stage\$$_DFF/ {found = 1} found && /\.D\(/ {match($$0, /\.D\([^)]*\)/); \
	  print substr($$0, RSTART, RLENGTH); exit}' $(TOP_CHECK_NETLIST)); \
	[ -n "$$stage" ] || { echo "no sync_stage flop in $(TOP_CHECK_NETLIST)"; exit 1; }; \
	awk -v stage="$$stage" '/u_clocking\.sync_divider\$$_DFF/ {inside = 1} \
	  inside && /\.D\(/ {sub(/\.D\([^)]*\)/, stage); inside = 0} {print}' $(TOP_CHECK_NETLIST) > $(PHASE_TOP_SHIFTED); \
	! diff $(TOP_CHECK_NETLIST) $(PHASE_TOP_SHIFTED)
	@if ( $(call simulate,$(XCHECK)/phase_top_negative,tfa_top_phase,$(PHASE_TOP_SHIFTED) $(PORT_PHASE_NETLIST) \
	  $(TOP_PHASE_FILES) $(XCHECK)/cells_L.v $(XCHECK)/cells_SL.v,$(SIMULATOR_THREADS),PHASE) ); \
	  then echo "negative phase check of tfa_top: FAILED, the bench passed the shifted divider"; exit 1; fi; \
	grep -q "^PHASE FAIL clk_cfg at u_port0 edge on core edge 7 after pulse 0" $(XCHECK)/phase_top_negative/sim.log \
	  || { echo "negative phase check of tfa_top: FAILED, the run did not fail on the clk_cfg edge"; exit 1; }; \
	echo "negative phase check of tfa_top: passed, the shifted divider is found"

# FLAT TIMING
# The top with the partition's routed netlist and SPEF in every tfa_port
# instance, one router session for each mode and corner, beside the partition
# alone and the top with the partition's timing view, judged by
# flow/flat_timing.py. The top's netlist is written from a copy of its newest
# layout by netlist-top. Once that is the final one, its SPEF is read too.
# Before that the top's wires have no parasitics and every figure is an
# estimate, which the report says.
FLAT_TIMING ?= $(BUILD)/flat_timing
FLAT_TIMING_MODES = func shift
FLAT_TIMING_KEY = flat-timing
FLAT_PORT_VERILOG = $(PORT_RESULTS)/6_final.v
FLAT_PORT_SPEF = $(PORT_RESULTS)/6_final.spef

# $(call flat_top,DIR): the top's netlist in DIR/tfa_top.v, and its SPEF in DIR/tfa_top.spef once routed
flat_top = for input in $(FLAT_PORT_VERILOG) $(FLAT_PORT_SPEF) $(PORT_VIEWS)/tfa_port_slow.lib $(PORT_VIEWS)/tfa_port_fast.lib; do \
    [ -f $$input ] || { echo "missing $$input"; exit 1; }; \
  done; \
  $(MAKE) --no-print-directory netlist-top TOP_CHECK=$(1) || exit 1; \
  if [ "$$(cat $(1)/stage)" = 6_final ]; then \
    [ -f $(TOP_RESULTS)/6_final.spef ] && [ ! $(TOP_RESULTS)/6_final.spef -ot $(1)/6_final.odb ] \
      || { echo "missing the SPEF of the routed top, $(TOP_RESULTS)/6_final.spef"; exit 1; }; \
    cp -p $(TOP_RESULTS)/6_final.spef $(1)/tfa_top.spef; \
    echo "top parasitics: 6_final.spef of $$(date -r $(1)/tfa_top.spef '+%F %T')"; \
  else \
    echo "top parasitics: none, since the top is at $$(cat $(1)/stage); every figure is an estimate"; \
  fi

# $(call flat_session,VIEW,MODE,CORNER,DIR,TOP SDC,PARTITION SPEF): one session, with its run time
flat_session = { if [ $(3) = slow ]; then libs="$(ARRIVAL_LIBS_slow)"; else libs="$(ARRIVAL_LIBS_fast)"; fi; \
  if [ $(1) = top ]; then libs="$$libs $(abspath $(PORT_VIEWS))/tfa_port_$(3).lib"; fi; \
  if [ $(1) = port ]; then sdc=$(abspath constraints)/tfa_port.$(2).sdc; else sdc=$(5); fi; \
  start=$$SECONDS; \
  FLAT_VIEW=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$$libs" FLAT_SDC=$$sdc \
  FLAT_TOP_VERILOG=$(4)/top/tfa_top.v FLAT_TOP_SPEF=$$(ls $(4)/top/tfa_top.spef 2> /dev/null) \
  FLAT_PORT_VERILOG=$(abspath $(FLAT_PORT_VERILOG)) FLAT_PORT_SPEF=$(6) FLAT_OUT=$(4)/$(1).$(2).$(3).txt \
    $(ROUTER) -exit -no_init -threads $(THREADS) flow/flat_timing.tcl > $(4)/$(1).$(2).$(3).log 2>&1; \
  session=$$?; \
  echo "$(1) $(2) $(3): $$((SECONDS - start)) s"; \
  [ $$session -eq 0 ] || { tail -5 $(4)/$(1).$(2).$(3).log; false; }; }

.PHONY: flat-timing flat-timing-negative

flat-timing:
	rm -rf $(FLAT_TIMING) && mkdir -p $(FLAT_TIMING)
	@$(call flat_top,$(abspath $(FLAT_TIMING))/top)
	@status=0; \
	for mode in $(FLAT_TIMING_MODES); do \
	  for corner in slow fast; do \
	    for view in flat port top; do \
	      $(call flat_session,$$view,$$mode,$$corner,$(abspath $(FLAT_TIMING)),$(abspath constraints)/tfa_top.$$mode.sdc,$(abspath $(FLAT_PORT_SPEF))) \
	        || status=1; \
	    done; \
	  done; \
	done; \
	python3 flow/flat_timing.py $(FLAT_TIMING) --modes $(FLAT_TIMING_MODES) --pending signoff/pending \
	  --key $(FLAT_TIMING_KEY) | tee $(FLAT_TIMING)/flat_timing.rpt; \
	[ $${PIPESTATUS[0]} -eq 0 ] && [ $$status -eq 0 ]

# Functional mode at the slow corner on two broken copies: the partition's
# SPEF cut after its first net, read into every instance of the flat view,
# and the top's SDC with a constant on the input that u_port1's mac_clk_in
# drives. The checker must find every partition's parasitics unread and
# u_port1's MAC registers unconstrained in the flat view alone.
FLAT_NEGATIVE = $(FLAT_TIMING)/negative

flat-timing-negative:
	rm -rf $(FLAT_NEGATIVE) && mkdir -p $(FLAT_NEGATIVE)
	@$(call flat_top,$(abspath $(FLAT_NEGATIVE))/top)
	sed '/^\*END/q' $(FLAT_PORT_SPEF) > $(FLAT_NEGATIVE)/one_net.spef
	cp constraints/tfa_top.func.sdc $(FLAT_NEGATIVE)/stopped_mac.sdc
	echo 'set_case_analysis 0 [lindex [get_pins -of_objects [get_nets u_port1/mac_clk_in] -filter "direction == input"] 0]' \
	  >> $(FLAT_NEGATIVE)/stopped_mac.sdc
	@$(call flat_session,flat,func,slow,$(abspath $(FLAT_NEGATIVE)),$(abspath $(FLAT_NEGATIVE))/stopped_mac.sdc,$(abspath $(FLAT_NEGATIVE))/one_net.spef) \
	  && $(call flat_session,port,func,slow,$(abspath $(FLAT_NEGATIVE)),,$(abspath $(FLAT_PORT_SPEF))) \
	  && $(call flat_session,top,func,slow,$(abspath $(FLAT_NEGATIVE)),$(abspath constraints)/tfa_top.func.sdc,)
	@if python3 flow/flat_timing.py $(FLAT_NEGATIVE) --modes func --corners slow > $(FLAT_NEGATIVE)/check.rpt; \
	  then echo "negative flat timing check: FAILED, the checker passed the broken copies"; exit 1; fi; \
	grep -E "^FAIL .*(was not read|only in the flat view)" $(FLAT_NEGATIVE)/check.rpt; \
	for partition in u_port0 u_port1 u_port2 u_port3; do \
	  grep -q "^FAIL flat func slow: $$partition .* was not read" $(FLAT_NEGATIVE)/check.rpt \
	    || { echo "negative flat timing check: FAILED, the SPEF of $$partition was taken as read"; exit 1; }; \
	done; \
	grep -q "^FAIL func slow: .* only in the flat view (.*u_port1 [0-9]" $(FLAT_NEGATIVE)/check.rpt \
	  || { echo "negative flat timing check: FAILED, u_port1's stopped MAC clock was not found"; exit 1; }; \
	echo "negative flat timing check: passed, the unread SPEF and the stopped MAC clock are found"
