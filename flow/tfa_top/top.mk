# TOP SOURCES
TOP_BUILD = $(BUILD)/tfa_top
TOP_RTL = rtl/common/tfa_pkg.sv \
          $(filter-out rtl/common/tfa_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
          $(sort $(wildcard rtl/top/*.sv))
TOP_FUNC_SDC = constraints/tfa_top.func.sdc
TOP_SHIFT_SDC = constraints/tfa_top.shift.sdc
TOP_CONFIG = flow/tfa_top/config.mk
TOP_LAYOUT_SCRIPTS = flow/tfa_top/floorplan.tcl flow/tfa_top/macros.tcl flow/tfa_top/pins.tcl flow/tfa_top/pdn.tcl \
  flow/tfa_top/floorplan.py flow/tfa_top/clock_root.tcl flow/tfa_top/gap_rows.tcl flow/scan_swap.tcl flow/tracks.tcl $(TOP_ROUTER_SCRIPTS)
SRAM_LEF = $(ASAP7)/lef/fakeram_256x128.lef
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_NETLIST = $(TOP_SYNTH)/tfa_top.v
TOP_VIEWS = $(TOP_BUILD)/abstract

# PARTITION VIEWS
# The top is built around the partition's abstract and its timing views. Once
# they exist the top names them by absolute path, which no rule makes, so that
# a top target never reruns the partition's own stages.
PORT_VIEWS = $(PORT_BUILD)/abstract
TOP_PORT_LEF = $(if $(wildcard $(PORT_VIEWS)/tfa_port.lef),$(abspath $(PORT_VIEWS)/tfa_port.lef),$(PORT_VIEWS)/tfa_port.lef)

# TOP TARGETS
.PHONY: synth-top floorplan-top place-top cts-top route-top top final-top views-top early-top sizes-top clean-top

synth-top: $(TOP_NETLIST)

floorplan-top: $(TOP_BUILD)/floorplan.def $(TOP_BUILD)/floorplan.png

place-top: $(TOP_BUILD)/place_route.rpt $(TOP_BUILD)/place.png

cts-top: $(TOP_BUILD)/cts.def

route-top: $(TOP_BUILD)/route.def

top: $(TOP_BUILD)/final.def $(TOP_VIEWS)/tfa_top.lef

final-top: top

views-top: $(TOP_VIEWS)/tfa_top.lef

early-top: $(TOP_BUILD)/place.def
	signoff run signoff/tfa_top.toml --early $<

# Main sizes of the floorplan for the partition as it is now built. The cell
# area is that of synthesis less the macros and partitions.
sizes-top: $(TOP_PORT_LEF) $(TOP_NETLIST)
	python3 flow/tfa_top/floorplan.py --port-lef $< --sram-lef $(SRAM_LEF) --synthesis $(TOP_SYNTH)

# CONTENT KEYS
# As for the partition, each stage of the top runs again when the content of
# its inputs changes (content_key in the Makefile). A stage's key holds its
# scripts, its section of flow/tfa_top/config.mk and the stage before it.
# Files are named relative to the work tree, so that a copied tree keeps its
# stages.
TOP_STAMPS = $(TOP_BUILD)/stamps
top_config_section = sed -n '/^\# $(1)$$/,/^\# [A-Z]*$$/p' $(TOP_CONFIG)
top_config_head = sed -n '1,/^\# PLACE$$/p' $(TOP_CONFIG)

$(TOP_STAMPS)/synth.key: FORCE
	$(call content_key,$(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(PORT_VIEWS)/tfa_port.lef $(PORT_VIEWS)/tfa_port_slow.lib $(wildcard $(PORT_VIEWS)/*.latency),echo '$(PORT_SYNTH_VERSION) $(PORT_SYNTH_LIBS) $(PORT_SYNTH_DONT_USE)')

$(TOP_STAMPS)/floorplan.key: $(TOP_NETLIST) FORCE
	$(call content_key,$(TOP_NETLIST) $(TOP_FUNC_SDC) $(TOP_LAYOUT_SCRIPTS) $(PORT_VIEWS)/tfa_port.lef,echo '$(PORT_ROUTER_VERSION) $(PORT_DONT_USE)'; $(top_config_head))

$(TOP_STAMPS)/place.key: $(TOP_BUILD)/floorplan.def FORCE
	$(call content_key,$(TOP_BUILD)/floorplan.def $(TOP_RESULTS)/2_floorplan.sdc flow/tfa_top/post_global_place.tcl flow/tfa_top/post_detail_place.tcl flow/tfa_top/port_buffers.tcl flow/tfa_top/ideal_clock_pins.tcl flow/scan_stitch.tcl $(TOP_REPAIR_SCRIPTS),$(call top_config_section,PLACE))

$(TOP_STAMPS)/judge.key: $(TOP_BUILD)/place.def FORCE
	$(call content_key,$(TOP_BUILD)/place.def flow/tfa_top/judge.tcl flow/tfa_top/ideal_clock_pins.tcl,$(call top_config_section,ROUTE))

$(TOP_STAMPS)/cts.key: $(TOP_BUILD)/place.def FORCE
	$(call content_key,$(TOP_BUILD)/place.def $(TOP_RESULTS)/3_place.sdc flow/tfa_top/pre_cts.tcl flow/tfa_top/post_cts.tcl flow/tfa_top/partition_branches.tcl flow/tfa_top/bank_clocks.tcl flow/tfa_top/gate_clocks.tcl $(TOP_REPAIR_SCRIPTS),$(call top_config_section,CTS))

$(TOP_STAMPS)/route.key: $(TOP_BUILD)/cts.def FORCE
	$(call content_key,$(TOP_BUILD)/cts.def $(TOP_RESULTS)/4_cts.sdc $(TOP_ROUTE_SCRIPTS) flow/tfa_top/routed_eco.tcl flow/tfa_top/tree_align.tcl flow/tfa_top/useful_skew.tcl flow/tfa_top/electrical_eco.tcl,$(call top_config_section,ROUTE))

$(TOP_STAMPS)/final.key: $(TOP_BUILD)/route.def FORCE
	$(call content_key,$(TOP_BUILD)/route.def $(TOP_RESULTS)/5_route.sdc $(PORT_VIEWS)/../final.gds flow/tfa_top/pre_final_report.tcl flow/tfa_top/vt_recovery.tcl flow/cut_resistance.tcl,$(call top_config_section,FINAL))

# SYNTHESIS
# The partitions and the bank macros are black boxes, known by their Liberty
# views, which come after the kit's since the first sets the time unit.

$(TOP_NETLIST): $(TOP_STAMPS)/synth.key
	mkdir -p $(TOP_SYNTH)
	SYNTH_OUT=$(TOP_SYNTH) SYNTH_TOP=tfa_top SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium \
	SYNTH_LIBS="$(PORT_SYNTH_LIBS) $(PORT_VIEWS)/tfa_port_slow.lib" SYNTH_LEFS="$(PORT_SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(PORT_SYNTH_DONT_USE)" SYNTH_RTL="$(TOP_RTL)" \
	SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTHESIS) tools/synth.tcl > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }

# LAYOUT FLOW
# As for the partition: the flow reads the netlist of synthesis and never runs
# its own, and each stage holds the one before it with -o.
TOP_RESULTS = $(TOP_BUILD)/results/asap7/tfa_top/base
TOP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) \
  OPENROAD_EXE=$(shell command -v $(ROUTER)) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(PORT_DONT_USE)" SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
  PORT_VIEWS=$(abspath $(PORT_VIEWS)) TOP_SYNTH_DIR=$(abspath $(TOP_SYNTH)) $(TOP_ROUTER_HOOKS) \
  -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

# $(call top_stage,HELD STAGES,TARGET,LOG): stages of the flow
top_stage = $(TOP_FLOW_MAKE) $(foreach held,$(1),-o $(abspath $(TOP_RESULTS))/$(held).odb \
  -o $(abspath $(TOP_RESULTS))/$(held).sdc) $(2) > $(3) 2>&1 || { tail -40 $(3); exit 1; }

# $(call top_def,STAGE,OUT): the DEF of a saved stage
top_def = ODB_FILE=$(abspath $(TOP_RESULTS))/$(1).odb DEF_FILE=$(abspath $(2)) \
  $(ROUTER) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1

$(TOP_BUILD)/floorplan.def: $(TOP_STAMPS)/floorplan.key
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/2_*
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FUNC_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call top_stage,,floorplan,$(TOP_BUILD)/floorplan.log)
	$(call top_def,2_floorplan,$@)

$(TOP_BUILD)/place.def: $(TOP_STAMPS)/place.key
	rm -f $(TOP_RESULTS)/3_*
	$(call top_stage,2_floorplan,place,$(TOP_BUILD)/place.log)
	$(call top_def,3_place,$@)

# Global route of the placed design, to judge congestion and timing before
# the tree is built.
$(TOP_BUILD)/place_route.rpt: $(TOP_STAMPS)/judge.key
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/tfa_top/judge.tcl) RUN_LOG_NAME_STEM=3_judge \
	  > $(TOP_BUILD)/judge.log 2>&1 || { tail -40 $(TOP_BUILD)/judge.log; exit 1; }
	cat $(TOP_BUILD)/reports/asap7/tfa_top/base/3_judge_timing.rpt > $@

$(TOP_BUILD)/cts.def: $(TOP_STAMPS)/cts.key
	rm -f $(TOP_RESULTS)/4_*
	$(call top_stage,3_place,cts,$(TOP_BUILD)/cts.log)
	$(call top_def,4_cts,$@)

$(TOP_BUILD)/route.def: $(TOP_STAMPS)/route.key
	rm -f $(TOP_RESULTS)/5_*
	$(call top_stage,4_cts,route,$(TOP_BUILD)/route.log)
	$(call top_def,5_route,$@)

$(TOP_BUILD)/final.def: $(TOP_STAMPS)/final.key
	rm -f $(TOP_RESULTS)/6_*
	$(call top_stage,5_route,finish,$(TOP_BUILD)/final.log)
	cp $(TOP_RESULTS)/6_final.def $@
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds

# HAND-OFF VIEWS
# The top's LEF and a timing view at each corner, one session a corner as for
# the partition, and the clock latency table of its ports. The flow's SDC
# names the slow library in its driving cells, so the sessions load the
# database with a copy that leaves them out. They are written
# aside and moved in together.
TOP_VIEWS_NEXT = $(TOP_BUILD)/abstract.next
TOP_RUN_NAME ?= this build

$(TOP_VIEWS)/tfa_top.lef: $(TOP_BUILD)/final.def flow/tfa_top/views.tcl flow/tfa_top/latency_table.py
	rm -rf $(TOP_VIEWS_NEXT)
	mkdir -p $(@D) $(TOP_VIEWS_NEXT)
	grep -v '^set_driving_cell' $(TOP_RESULTS)/6_final.sdc > $(TOP_RESULTS)/6_views.sdc
	for corner in slow fast; do \
	  $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/tfa_top/views.tcl) RUN_LOG_NAME_STEM=6_views_$$corner \
	    CORNERS=$$corner TOP_SDC=$(abspath $(TOP_FUNC_SDC)) TOP_VIEWS=$(abspath $(TOP_VIEWS_NEXT)) \
	    > $(TOP_VIEWS_NEXT)/$$corner.log 2>&1 || { tail -20 $(TOP_VIEWS_NEXT)/$$corner.log; exit 1; }; \
	done
	python3 flow/tfa_top/latency_table.py --slow $(TOP_VIEWS_NEXT)/tfa_top_slow.latency \
	  --fast $(TOP_VIEWS_NEXT)/tfa_top_fast.latency --run "$(TOP_RUN_NAME)" > $(TOP_VIEWS_NEXT)/clock_latency.rst
	mv $(TOP_VIEWS_NEXT)/* $(@D)/
	rmdir $(TOP_VIEWS_NEXT)

# PICTURES
# Drawn by OpenROAD from the DEF, since the router draws none.
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.def flow/tfa_top/picture.tcl
	PLATFORM_DIR=$(ASAP7) PORT_LEF=$(PORT_VIEWS)/tfa_port.lef PICTURE_DEF=$< PICTURE_PNG=$@ \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/tfa_top/picture.tcl > $@.log 2>&1

# The README's small picture of the routed top, drawn from its DEF.
doc/tfa_top_layout.png: $(TOP_BUILD)/final.def flow/tfa_top/picture.tcl
	PLATFORM_DIR=$(ASAP7) PORT_LEF=$(PORT_VIEWS)/tfa_port.lef PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=300 \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/tfa_top/picture.tcl > $(TOP_BUILD)/readme_picture.log 2>&1

clean-top:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects \
	  $(TOP_BUILD)/synth $(TOP_BUILD)/*.def $(TOP_BUILD)/*.png $(TOP_BUILD)/*.log
