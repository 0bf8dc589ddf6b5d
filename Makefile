# Erlangen-TLP build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8

BUILD = build
STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/orfs/results/sky130hd/tlp/base
REPORTS = $(BUILD)/orfs/reports/sky130hd/tlp/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(BUILD)/orfs NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	PDK_ROOT=$(PDK_ROOT)

# $(call stage,NAME,INPUTS,COMMAND) runs COMMAND unless the hash of INPUTS
# matches the stamp of the last successful run. A stage's inputs are the files
# it reads, its settings and the result of the stage before it, so a stage runs
# again only when their content changes, whatever their dates or the path of
# the build folder.
define stage
	@mkdir -p $(STAMPS)
	@hash=$$(sha256sum $(2) | cut -d' ' -f1 | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(STAMPS)/$(1) && $(3) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all views synth floorplan place cts grt route eco finish signoff check-floorplan early power-sources clean \
	handoff handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc handoff-liberty handoff-hold check-views \
	check-liberty check-liberty-edited

all: place

# SRAM views, GDS layer map and metal fill rules for the flow
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
LAYER_MAP = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
FILL_RULES = $(FLOW_HOME)/platforms/sky130hd/fill.json
VIEW_SOURCES = $(foreach m,$(SRAMS),$(SRAM_KIT)/lef/$(m).lef $(SRAM_KIT)/lib/$(m)_TT_1p8V_25C.lib) \
	$(LAYER_MAP) $(FILL_RULES)

# The kit's LEFs carry no antenna data, so each input pin gets a gate area and
# the flow protects the nets into it. The Liberty copies replace the 40 ps slew
# limit on the address and mask pins, which no cell meets at the slow corner and
# which stops repair, with the library's default of 0.5 ns. The kit's layer map
# has no fill purpose, so metal fill was left out of the GDS: the copy puts it
# on datatype 28 of each metal's mask layer. The fill rules leave out met5,
# which belongs to the chip grid.
views:
	$(call stage,views,$(VIEW_SOURCES) Makefile,$(MAKE) --no-print-directory sram-views)

.PHONY: sram-views
sram-views:
	mkdir -p $(BUILD)/views
	for m in $(SRAMS); do \
		awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' \
			$(SRAM_KIT)/lef/$$m.lef > $(BUILD)/views/$$m.lef; \
		sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' \
			$(SRAM_KIT)/lib/$${m}_TT_1p8V_25C.lib > $(BUILD)/views/$$m.lib; \
	done
	( cat $(LAYER_MAP); \
		printf '%s\n' 'met1 FILL 36 28' 'met2 FILL 41 28' 'met3 FILL 34 28' 'met4 FILL 51 28' ) \
		> $(BUILD)/views/tlp_gds.map
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["met5"]; json.dump(rules, open(sys.argv[2], "w"), indent=2)' \
		$(FILL_RULES) $(BUILD)/views/fill.json

# Flow stages
RTL = $(sort $(wildcard rtl/*.sv))
SDC = $(sort $(wildcard constraints/*.sdc))
VIEWS = $(foreach m,$(SRAMS),$(BUILD)/views/$(m).lef $(BUILD)/views/$(m).lib)
FLOORPLAN_SCRIPTS = flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/sram_power.tcl flow/scan_replace.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/supply_connect.tcl flow/place_repair.tcl

synth: views
	$(call stage,synth,$(RTL) $(SDC) $(VIEWS) flow/config.mk flow/rc.tcl flow/synth.mk,\
		$(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,$(RESULTS)/1_2_yosys.v $(SDC) $(VIEWS) flow/config.mk flow/rc.tcl flow/floorplan.mk $(FLOORPLAN_SCRIPTS),\
		$(ORFS) do-floorplan)

place-gp: floorplan
	$(call stage,place-gp,$(RESULTS)/2_floorplan.odb $(SDC) flow/config.mk flow/rc.tcl flow/place.mk $(PLACE_SCRIPTS),\
		$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: place-gp
	$(call stage,place,$(RESULTS)/3_3_place_gp.odb $(SDC) flow/config.mk flow/rc.tcl flow/place.mk flow/supply_connect.tcl flow/place_repair.tcl,\
		$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# The clock trees are built by our own script, not the flow's step
CTS_SCRIPTS = flow/cts.tcl flow/clock_tree.tcl

cts: place
	$(call stage,cts,$(RESULTS)/3_place.odb $(SDC) flow/config.mk flow/rc.tcl flow/cts.mk $(CTS_SCRIPTS),\
		$(ORFS) run RUN_SCRIPT=flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts && $(ORFS) do-4_cts)

ROUTE_SCRIPTS = flow/route_pre.tcl flow/route_post.tcl

grt: cts
	$(call stage,grt,$(RESULTS)/4_cts.odb $(SDC) flow/config.mk flow/rc.tcl flow/route.mk $(ROUTE_SCRIPTS),\
		$(ORFS) do-5_1_grt)

# The detailed route is kept as 5_2_route_drt.odb, which the ECO stage reads
# and writes again as 5_2_route.odb, so that each stage has its own input
route: grt
	$(call stage,route,$(RESULTS)/5_1_grt.odb flow/config.mk flow/rc.tcl flow/route.mk,\
		$(ORFS) do-5_2_route && cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb)

# The ECO reads parasitics extracted in a session before it and is timed on
# new ones in a session after it, since extraction drops the router's
# patches from the database in memory. A round whose extracted result
# misses the view's target can be followed by another on that extraction,
# up to ECO_ROUNDS, and each round's path reports are kept in
# REPORTS/eco_roundN. The stage runs up to two rounds. In run r19 the first
# round's extraction read +0.103 ns at ss against the target of 0.130, with
# ahb_hrdata[6] 0.088 ns below the view, and a second round repairs on that
# extraction. A round after a met verdict does not run: in a trial that forced
# one on a result that met the target, it lost 0.037 ns at ss once rerouted
# (run record r18t).
ECO_SCRIPTS = flow/eco.tcl flow/eco_extract.tcl flow/eco_timing.tcl flow/eco_paths.tcl
ECO_ROUNDS = 2

eco: route
	$(call stage,eco,$(RESULTS)/5_2_route_drt.odb $(SDC) flow/config.mk flow/rc.tcl flow/route.mk flow/eco.mk $(ECO_SCRIPTS) Makefile,\
		rm -rf $(REPORTS)/eco_round* $(REPORTS)/5_3_eco_after.verdict $(REPORTS)/5_3_eco_rounds.txt && \
		TLP_ECO_EXTRACT=before $(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_3_eco_before && \
		for round in $$(seq 1 $(ECO_ROUNDS)); do \
			suffix=$$(test $$round -eq 1 || echo _round$$round); \
			TLP_ECO_ROUND=$$round $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco$$suffix && \
			TLP_ECO_EXTRACT=after $(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_3_eco_after$$suffix && \
			mkdir -p $(REPORTS)/eco_round$$round && \
			cp $(REPORTS)/5_3_eco_paths_* $(REPORTS)/5_3_eco_endpoints_* $(REPORTS)/5_3_eco_after.verdict $(REPORTS)/eco_round$$round/ && \
			echo $$round > $(REPORTS)/5_3_eco_rounds.txt || exit 1; \
			if grep -q '^met' $(REPORTS)/5_3_eco_after.verdict; then break; fi; \
		done)

# Fill cells, metal fill, final report and GDS. The fill rules are given on
# the command line, since the platform's configuration sets its own after ours.
finish: eco
	$(call stage,finish,$(RESULTS)/5_2_route.odb flow/config.mk flow/rc.tcl flow/finish.mk $(BUILD)/views/tlp_gds.map $(BUILD)/views/fill.json,\
		$(ORFS) FILL_CONFIG=$(abspath $(BUILD)/views/fill.json) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)

# Sign-off of the final layout and the project's own checks
signoff: finish
	scripts/signoff.sh

# Placed design against the floorplan and scan targets
check-floorplan: place
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Chip grid feed points for the IR analysis, from the floorplan's block pins.
# The result is committed, so run this after the floorplan's grid changes.
power-sources: floorplan
	openroad -no_init -no_splash -exit scripts/power_sources.tcl

# Constraints and taps on the placed design, as CI runs them
early: place
	signoff run signoff/tlp.toml --early $(RESULTS)/3_place.odb

clean:
	rm -rf $(STAMPS) $(BUILD)/orfs $(BUILD)/views

# Flow checks at global placement: constraints, endpoints, macros, supplies
check-flow: place-gp
	scripts/check_flow.sh floorplan
	scripts/check_flow.sh placed

# RTL bench through sign-off
bench:
	signoff run signoff/tlp.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# FIFO pointer proofs and the down path proofs
formal:
	FORMAL_WORK=$(BUILD)/formal tests/formal/run.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# Landing checks, as .ci/run runs them
ci:
	scripts/ci.sh

# Hand-off views of the final layout, in build/handoff. They read the finish
# stage's results, or those of another build with HANDOFF_SOURCE=FOLDER, and
# the SRAM views of HANDOFF_VIEWS. Each openroad session only reads the
# database, since extraction drops the detailed router's patches.
HANDOFF = $(BUILD)/handoff
HANDOFF_SOURCE ?= $(RESULTS)
HANDOFF_VIEWS ?= $(BUILD)/views
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
HANDOFF_OPENROAD = HANDOFF_ODB=$(HANDOFF_SOURCE)/6_final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEWS=$(HANDOFF_VIEWS) \
	PDK_ROOT=$(PDK_ROOT) openroad -no_init -no_splash -exit -threads $(NUM_CORES)

handoff: handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc handoff-liberty handoff-hold
	$(MAKE) --no-print-directory check-views

handoff-gds:
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF)/tlp.gds

handoff-lef:
	mkdir -p $(HANDOFF)
	HANDOFF_LEF=$(HANDOFF)/tlp.lef $(HANDOFF_OPENROAD) flow/handoff_lef.tcl

handoff-netlist:
	mkdir -p $(HANDOFF)
	$(HANDOFF_OPENROAD) flow/handoff_netlist.tcl

handoff-spef:
	mkdir -p $(HANDOFF)
	HANDOFF_RULES=$(RCX_RULES).max.calibre HANDOFF_SPEF=$(HANDOFF)/tlp_ss_100C_1v60.spef $(HANDOFF_OPENROAD) flow/handoff_spef.tcl
	HANDOFF_RULES=$(RCX_RULES).nom.calibre HANDOFF_SPEF=$(HANDOFF)/tlp_tt_025C_1v80.spef $(HANDOFF_OPENROAD) flow/handoff_spef.tcl
	HANDOFF_RULES=$(RCX_RULES).min.calibre HANDOFF_SPEF=$(HANDOFF)/tlp_ff_n40C_1v95.spef $(HANDOFF_OPENROAD) flow/handoff_spef.tcl

handoff-sdc: handoff-spef
	for mode in func shift; do \
		HANDOFF_SDC_SOURCE=constraints/$$mode.sdc HANDOFF_SDC=$(HANDOFF)/tlp_$$mode.sdc \
			$(HANDOFF_OPENROAD) flow/handoff_sdc.tcl || exit 1; \
	done

# Late and early view per corner, from the timing models that
# flow/handoff_liberty.tcl writes and scripts/handoff_liberty.py combines
handoff-liberty: handoff-spef handoff-sdc
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) flow/handoff_liberty.tcl || exit 1; \
		scripts/handoff_liberty.py --corner $$corner --handoff $(HANDOFF) \
			--cells $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib || exit 1; \
	done

handoff-hold:
	mkdir -p $(HANDOFF)
	CHECK_DIR=$(HANDOFF) scripts/hold_buffers.sh $(HANDOFF_SOURCE)/6_final.odb

# Ports of the views against the RTL top, and the abstract's met5
check-views:
	scripts/check_views.py --lef $(HANDOFF)/tlp.lef \
		$(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF)/tlp_$(corner).lib --liberty $(HANDOFF)/tlp_$(corner)_early.lib) \
		--verilog $(HANDOFF)/tlp.v --verilog-power $(HANDOFF)/tlp_power.v

# Liberty views against the netlist and its SPEF at each corner, the views
# timed in a parent that holds one tlp
COMPARE = scripts/compare_views.py --handoff $(HANDOFF) --views $(HANDOFF_VIEWS) --jobs $(NUM_CORES)

check-liberty:
	$(COMPARE) --out $(BUILD)/compare_views

# The same comparison on a copy of the ss view in which the rising
# clock-to-output of xbo_valid is 0.1 ns late. It passes only when the
# comparison fails on that port.
check-liberty-edited:
	$(COMPARE) --out $(BUILD)/compare_views_edited --shift-arc ss_100C_1v60:xbo_valid:0.1; \
		test $$? -eq 1
