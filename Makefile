SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD = build

# PARTITION SOURCES
PORT_BUILD = $(BUILD)/tfa_port
PORT_RTL = rtl/common/tfa_pkg.sv \
           $(filter-out rtl/common/tfa_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
           $(sort $(wildcard rtl/port/*.sv))
PORT_FUNC_SDC = constraints/tfa_port.func.sdc
PORT_CONFIG = flow/tfa_port/config.mk
STAMPS = $(PORT_BUILD)/stamps

include tools/tools.mk

# CONTENT KEYS
# Each stage runs again when the content of its inputs changes, not their
# dates. A key holds the hash of the input files and of a few settings, and is
# rewritten only when that hash changes, so its date moves only then.

# $(call content_key,FILES,COMMAND): hash of FILES and of what COMMAND prints
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@F): inputs changed"; fi
endef

# The settings of one stage of flow/tfa_port/config.mk, by its section title.
config_section = sed -n '/^\# $(1)$$/,/^\# [A-Z]*$$/p' $(PORT_CONFIG)

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.key: FORCE
	$(call content_key,$(PORT_RTL) $(PORT_FUNC_SDC) tools/synth.tcl,echo '$(PORT_SYNTH_VERSION) $(PORT_SYNTH_LIBS) $(PORT_SYNTH_DONT_USE)')

$(STAMPS)/floorplan.key: $(PORT_NETLIST) FORCE
	$(call content_key,$(PORT_NETLIST) $(PORT_FUNC_SDC) flow/tfa_port/floorplan.tcl flow/tfa_port/pins.tcl flow/tfa_port/pdn.tcl flow/tfa_port/wire_rc.tcl flow/scan_swap.tcl flow/tracks.tcl,echo '$(PORT_ROUTER_VERSION) $(PORT_DONT_USE)'; $(call config_section,SYNTHESIS); $(call config_section,FLOORPLAN))

$(STAMPS)/place.key: $(PORT_BUILD)/floorplan.def FORCE
	$(call content_key,$(PORT_BUILD)/floorplan.def $(PORT_RESULTS)/2_floorplan.sdc flow/scan_stitch.tcl flow/tfa_port/post_detail_place.tcl $(PORT_REPAIR_SCRIPTS),$(call config_section,PLACE))

$(STAMPS)/cts.key: $(PORT_BUILD)/place.def FORCE
	$(call content_key,$(PORT_BUILD)/place.def $(PORT_RESULTS)/3_place.sdc flow/tfa_port/post_cts.tcl,$(call config_section,CTS))

$(STAMPS)/route.key: $(PORT_BUILD)/cts.def FORCE
	$(call content_key,$(PORT_BUILD)/cts.def $(PORT_RESULTS)/4_cts.sdc $(PORT_ROUTE_SCRIPTS),$(call config_section,ROUTE))

$(STAMPS)/final.key: $(PORT_BUILD)/route.def FORCE
	$(call content_key,$(PORT_BUILD)/route.def $(PORT_RESULTS)/5_route.sdc flow/tfa_port/clock_spread.tcl flow/cut_resistance.tcl,$(call config_section,FINAL))

# PARTITION TARGETS
.PHONY: synth-port units-port floorplan-port place-port cts-port route-port port early-port

synth-port: $(PORT_NETLIST)

units-port: $(PORT_BUILD)/synth_units/cells.rpt

floorplan-port: $(PORT_BUILD)/floorplan.def

place-port: $(PORT_BUILD)/place_route.rpt $(PORT_BUILD)/place.png

cts-port: $(PORT_BUILD)/cts.def

route-port: $(PORT_BUILD)/route.def

port: $(PORT_BUILD)/final_timing.rpt $(PORT_BUILD)/abstract/tfa_port.lef $(PORT_BUILD)/final.png

early-port: $(PORT_BUILD)/place.def
	signoff run signoff/tfa_port.toml --early $(PORT_BUILD)/place.def

# Pictures of a saved layout, drawn by OpenROAD from its DEF.
$(PORT_BUILD)/%.png: $(PORT_BUILD)/%.def flow/tfa_port/picture.tcl
	PLATFORM_DIR=$(ASAP7) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/tfa_port/picture.tcl > $@.log 2>&1

# The README's small picture of the routed partition, drawn from its DEF.
doc/tfa_port_layout.png: $(PORT_BUILD)/final.def flow/tfa_port/picture.tcl
	PLATFORM_DIR=$(ASAP7) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/tfa_port/picture.tcl > $(PORT_BUILD)/readme_picture.log 2>&1

# TOP LEVEL
# The top's own targets live in flow/tfa_top/top.mk.
-include flow/tfa_top/top.mk

# TESTS AND CI
# CI takes the partition to its final layout, GDS and views, which the top
# reads, and the top through detailed routing and its routed ECO.
# TOP_CI_STAGE can stop the top earlier (place, cts) or take it on (final).
TOP_CI_STAGE ?= route
SIGNOFF_CI = $(BUILD)/signoff_ci
KIT_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(wildcard $(ASAP7)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(SRAM_LEF)

.PHONY: test model ci ci-bench ci-port ci-port-checks ci-top

# Fast checks: the reference model, the project's own checks, the benches,
# their coverage and mutants.
test:
	python3 -m pytest -q model tests
	signoff run signoff/tfa_port.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_CI)/port_bench
	signoff run signoff/tfa_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_CI)/top_bench
	$(MAKE) --no-print-directory bench-lanes4

# The ordering models run outside CI.
model:
	murphi/run.sh

ci-bench: test

ci-port: port
	$(MAKE) --no-print-directory ci-port-checks

# The partition's checks read only what its build left, so that they can run
# beside the top's flow.
ci-port-checks:
	python3 flow/check_floorplan.py --level tfa_port --def $(PORT_BUILD)/place.def \
	  --config $(PORT_CONFIG) $(addprefix --lef ,$(KIT_LEFS)) --pending signoff/pending
	python3 flow/check_floorplan.py --level tfa_port --final --def $(PORT_BUILD)/final.def \
	  --config $(PORT_CONFIG) $(addprefix --lef ,$(KIT_LEFS)) --pending signoff/pending
	python3 flow/check_route.py --level tfa_port --report $(PORT_BUILD)/reports/asap7/tfa_port/base/5_route_drc.rpt \
	  --pending signoff/pending
	signoff run signoff/tfa_port.toml --early $(PORT_BUILD)/place.def --out $(SIGNOFF_CI)/port_early
	signoff run signoff/tfa_port.toml --only placement,macros,grid,routing,slack --out $(SIGNOFF_CI)/port_layout
	$(MAKE) --no-print-directory equiv-port

ci-top: $(TOP_CI_STAGE)-top
	python3 flow/check_floorplan.py --level tfa_top --def $(TOP_BUILD)/place.def \
	  --config $(TOP_CONFIG) $(addprefix --lef ,$(KIT_LEFS) $(PORT_VIEWS)/tfa_port.lef) --pending signoff/pending
	$(if $(filter final,$(TOP_CI_STAGE)),python3 flow/check_floorplan.py --level tfa_top --final --def $(TOP_BUILD)/final.def \
	  --config $(TOP_CONFIG) $(addprefix --lef ,$(KIT_LEFS) $(PORT_VIEWS)/tfa_port.lef) --pending signoff/pending)
	$(if $(filter route final,$(TOP_CI_STAGE)),python3 flow/check_route.py --level tfa_top \
	  --report $(TOP_BUILD)/reports/asap7/tfa_top/base/5_route_drc.rpt --pending signoff/pending)
	signoff run signoff/tfa_top.toml --early $(TOP_BUILD)/place.def --out $(SIGNOFF_CI)/top_early
	$(MAKE) --no-print-directory equiv-top

# The benches run beside the layout flow, on the cores that it leaves free,
# and so do the partition's checks once it is built, since the top reads only
# its views. Their lines are marked, and every part runs to its end.
ci:
	@mkdir -p $(BUILD); \
	{ $(MAKE) --no-print-directory ci-bench 2>&1 | sed -u 's/^/[bench] /'; } & bench=$$!; \
	if $(MAKE) --no-print-directory port; then \
	  { $(MAKE) --no-print-directory ci-port-checks 2>&1 | sed -u 's/^/[port] /'; } & port=$$!; \
	  $(MAKE) --no-print-directory ci-top; top=$$?; \
	  wait $$port; partition=$$?; \
	else \
	  top=1; partition=1; \
	fi; \
	wait $$bench; tests=$$?; \
	echo "ci: benches exit $$tests, partition checks exit $$partition, top exit $$top"; \
	[ $$tests -eq 0 ] && [ $$partition -eq 0 ] && [ $$top -eq 0 ]

# Whole sign-off of both levels from the layouts that make builds, after the
# project's own checks: scan shift, clock arrival, four-state and divider-edge
# simulations. The partition runs first, since the top's check of its levels
# reads that run.
# A miss in one check does not stop the others, and fails the target at the end.
.PHONY: signoff arrival-top
signoff: port top
	status=0; \
	$(MAKE) --no-print-directory -k scan-port arrival-port xcheck-port xcheck-top phase-port scan-top phase-top || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory arrival-top || status=1; \
	signoff run signoff/tfa_port.toml -j 4 || status=1; \
	signoff run signoff/tfa_top.toml -j 4 || status=1; \
	exit $$status

# Requirement 9 on the routed top: clock arrival at both ends of every path
# between clocks, from the flat sessions of the last flat-timing run, 60 ps
# inside a partition and 120 ps across the hierarchy. It reads no pending
# list, so every miss fails it.
arrival-top:
	python3 flow/clock_arrival.py --partitions '(u_port[0-3])/' --skew 60 --hierarchy-skew 120 \
	  $(foreach mode,$(FLAT_TIMING_MODES),$(FLAT_TIMING)/flat.$(mode).slow.arrival.txt $(FLAT_TIMING)/flat.$(mode).fast.arrival.txt) \
	  | tee $(FLAT_TIMING)/arrival.rpt; exit $${PIPESTATUS[0]}

.PHONY: clean-port
clean-port:
	rm -rf $(PORT_BUILD)
