FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

WORK_HOME ?= build/flow
NUM_CORES ?= 12
OPENROAD  ?= openroad

PLATFORM_COPY = build/platform/asap7
RESULTS = $(WORK_HOME)/results/asap7/wcb/base
REPORTS = $(WORK_HOME)/reports/asap7/wcb/base
STAMPS  = $(WORK_HOME)/stamps

# The platform's config.mk assigns DONT_USE_CELLS itself, so the list goes on
# make's command line. DFFHQx4 has no scan twin. SDF* and ICG* stay usable so
# that repair can size the scan flops and the clock gates.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_SETTINGS = $(DONT_USE_CELLS) $(VERILOG_FILES) $(SDC_FILE)

RTL_FILES = $(sort $(wildcard rtl/*.sv))
SDC       = $(or $(SDC_FILE),constraints/wcb_flow.sdc)
SDC_INCLUDES = constraints/wcb_common.sdc
ROUTE_HOOKS = $(wildcard flow/route_*.tcl)
FINAL_HOOKS = $(wildcard flow/final_*.tcl)
NETLIST_RTL = $(or $(VERILOG_FILES),$(RTL_FILES))

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

include flow/eco.mk

OWN_CHECKS = check-clock check-cells check-layout check-scan check-four-state

.PHONY: all platform synth floorplan place cts grt route eco final check-floorplan check-macros \
  report-place report-stage layout-images final-images early ci bench model signoff $(OWN_CHECKS) clean-flow FORCE
.DEFAULT_GOAL := all

all: place check-floorplan

# CONTENT STAMPS
# A stage runs again only when the hash of its inputs changes: the stamp file
# is rewritten, and so gets a new date, only then.
define content_stamp
@mkdir -p $(STAMPS)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/platform.sha: FORCE
	$(call content_stamp,flow/setup_platform.sh flow/macro_derate.tcl,$(FLOW_HOME))

# Synthesis sees only the clock periods of the flow SDC; the rest of the
# constraints is first read by the scan swap.
$(STAMPS)/synth.sha: FORCE | $(PLATFORM_COPY)/config.mk
	@mkdir -p $(STAMPS)
	@grep -h create_clock $(SDC) > $(STAMPS)/synth_clocks.sdc
	$(call content_stamp,$(NETLIST_RTL) $(STAMPS)/synth_clocks.sdc flow/config.mk flow/synth.mk \
	  flow/synth.tcl $(STAMPS)/platform.sha,$(ORFS_SETTINGS))

$(STAMPS)/scan.sha: FORCE | $(RESULTS)/1_2_yosys.v
	$(call content_stamp,$(RESULTS)/1_2_yosys.v $(SDC) $(SDC_INCLUDES) flow/scan.mk \
	  flow/scan_swap.tcl $(STAMPS)/platform.sha,$(ORFS_SETTINGS))

$(STAMPS)/floorplan.sha: FORCE | $(RESULTS)/1_synth.odb
	$(call content_stamp,$(STAMPS)/scan.sha flow/config.mk flow/floorplan.mk \
	  flow/starting_utilization.tcl flow/floorplan.tcl flow/pdn.tcl flow/pdn_check.tcl,$(ORFS_SETTINGS))

$(STAMPS)/place.sha: FORCE | $(RESULTS)/2_floorplan.odb
	$(call content_stamp,$(STAMPS)/floorplan.sha flow/config.mk flow/place.mk \
	  flow/global_place_post.tcl flow/scan_stitch.tcl flow/clock_port.tcl flow/place_repair.tcl,$(ORFS_SETTINGS))

$(STAMPS)/place_detail.sha: FORCE | $(RESULTS)/3_3_place_gp.odb
	$(call content_stamp,$(STAMPS)/place.sha,$(ORFS_SETTINGS))

$(STAMPS)/cts.sha: FORCE | $(RESULTS)/3_place.odb
	$(call content_stamp,$(STAMPS)/place_detail.sha flow/cts.mk flow/cts_pre.tcl \
	  flow/cts_post.tcl flow/clock_port.tcl,$(ORFS_SETTINGS))

$(STAMPS)/grt.sha: FORCE | $(RESULTS)/4_cts.odb
	$(call content_stamp,$(STAMPS)/cts.sha flow/route.mk $(ROUTE_HOOKS),$(ORFS_SETTINGS))

$(STAMPS)/route.sha: FORCE | $(RESULTS)/5_1_grt.odb
	$(call content_stamp,$(STAMPS)/grt.sha,$(ORFS_SETTINGS))

$(STAMPS)/eco.sha: FORCE | $(RESULTS)/5_3_fillcell.odb
	$(call content_stamp,$(STAMPS)/route.sha flow/eco_extract.tcl flow/eco.tcl flow/eco.mk,$(ORFS_SETTINGS))

$(STAMPS)/final.sha: FORCE | $(RESULTS)/5_route.odb
	$(call content_stamp,$(STAMPS)/eco.sha flow/final.mk $(FINAL_HOOKS),$(ORFS_SETTINGS))

# TECHNOLOGY SET-UP
platform: $(PLATFORM_COPY)/config.mk

$(PLATFORM_COPY)/config.mk: $(STAMPS)/platform.sha
	flow/setup_platform.sh $(PLATFORM_COPY)
	@touch $@

# SYNTHESIS
# Yosys and the macro check, then the ORFS database with the scan flop swap.
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sha | $(PLATFORM_COPY)/config.mk
	rm -f $(RESULTS)/1_1_* $(RESULTS)/1_2_* $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys
	tclsh scripts/check_macros.tcl $@

$(RESULTS)/1_synth.odb: $(STAMPS)/scan.sha
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-1_3_scan_swap

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	rm -f $(RESULTS)/2_*
	$(ORFS) do-floorplan
	MACRO_CHECK_FILE=$@ $(OPENROAD) -no_init -no_splash -exit scripts/check_macros.tcl

# PLACEMENT
# Through global placement, with placed pins and stitched scan chains;
# 3_3_place_gp.odb is the database that the early sign-off run reads.
place: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sha
	rm -f $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Resizing and detailed placement, the start of the clock tree stage.
$(RESULTS)/3_place.odb: $(STAMPS)/place_detail.sha
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	rm -f $(RESULTS)/4_*
	$(ORFS) do-4_1_cts do-4_cts

# ROUTING
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	rm -f $(RESULTS)/5_*
	$(ORFS) do-5_1_grt

$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.sha
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_4_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell

# TIMING ECO
# Its margins are in flow/eco.mk, outside flow/config.mk, which every stage
# hashes. Threshold voltage swaps on the routed database with extracted
# parasitics, which change no wire; its result is the routed database
# 5_route.odb.
$(RESULTS)/5_route.odb: $(STAMPS)/eco.sha
	rm -f $(RESULTS)/5_4_* $(RESULTS)/5_route.*
	$(ORFS) run RUN_SCRIPT=flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $@

# FINISHING
# Metal fill, the final report and the GDS.
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(STAMPS)/final.sha
	rm -f $(RESULTS)/6_*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# CHECKS
check-macros: $(RESULTS)/3_3_place_gp.odb
	tclsh scripts/check_macros.tcl $(RESULTS)/1_2_yosys.v
	MACRO_CHECK_FILE=$< $(OPENROAD) -no_init -no_splash -exit scripts/check_macros.tcl

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	FLOORPLAN_CHECK_DB=$< \
	FLOORPLAN_CHECK_UTILIZATION_REPORT=$(REPORTS)/2_0_starting_utilization.rpt \
	FLOORPLAN_CHECK_MAX_LAYER=$(call orfs_value,MAX_ROUTING_LAYER) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# REPORTS
orfs_value = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')

report-place: $(RESULTS)/3_3_place_gp.odb
	REPORT_DB=$< REPORT_SDC=$(SDC) REPORT_FILE=$(REPORTS)/3_3_place_timing.rpt \
	PLATFORM_DIR=$(PLATFORM_COPY) REPORT_LIBS="$(call orfs_value,SLOW_LIB_FILES)" \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/report_stage.tcl
	@sed -n '/^tns/,/^wns/p' $(REPORTS)/3_3_place_timing.rpt

# Timing of a later stage at both corners, one session a corner, with the
# clock tree and placement parasitics: make report-stage STAGE=4_cts
report-stage: $(RESULTS)/$(STAGE).odb
	for corner in SLOW FAST; do \
	  REPORT_DB=$< REPORT_SDC=$(SDC) REPORT_TREE=1 REPORT_FILE=$(REPORTS)/$(STAGE)_$${corner}_timing.rpt \
	  PLATFORM_DIR=$(PLATFORM_COPY) REPORT_LIBS="$$($(ORFS) print-$${corner}_LIB_FILES | sed -n "s/^$${corner}_LIB_FILES: //p")" \
	    $(OPENROAD) -no_init -no_splash -threads 2 -exit flow/report_stage.tcl > $(REPORTS)/$(STAGE)_$${corner}.log 2>&1 & \
	done; wait
	@grep -H -E '^(tns|wns|worst slack)' $(REPORTS)/$(STAGE)_*_timing.rpt

layout-images: $(RESULTS)/3_3_place_gp.odb
	LAYOUT_DB=$< LAYOUT_PREFIX=$(WORK_HOME)/wcb_3_3_place_gp QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -no_splash -threads $(NUM_CORES) -exit flow/save_layout.tcl

final-images: $(RESULTS)/6_final.gds
	LAYOUT_DB=$(FINAL_DB) LAYOUT_PREFIX=$(WORK_HOME)/wcb_6_final LAYOUT_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -no_splash -threads $(NUM_CORES) -exit flow/save_layout.tcl

clean-flow:
	rm -rf $(WORK_HOME) $(PLATFORM_COPY)

# SIGN-OFF VIEW OF THE MACRO
# The register-file view without its placeholder power, which the sign-off
# configuration names; the limits add the specification's 1.5 mW a macro.
MACRO_SIGNOFF_LIB = build/signoff_views/fakeregfile_64x64.lib

$(MACRO_SIGNOFF_LIB): flow/macro_power_view.tcl $(PLATFORM_COPY)/config.mk
	tclsh flow/macro_power_view.tcl $(PLATFORM_COPY)/lib/NLDM/fakeregfile_64x64.lib $@

# CONTINUOUS INTEGRATION
early: $(RESULTS)/3_3_place_gp.odb $(MACRO_SIGNOFF_LIB)
	signoff run signoff/wcb.toml --early $<

ci:
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory place check-floorplan early

# OTHER TARGETS
bench: $(MACRO_SIGNOFF_LIB)
	signoff run signoff/wcb.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff/wcb_bench

model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur gcc; }
	model/murphi/run.sh

# SIGN-OFF
# The signoff command judges the routed design; the own checks cover what it
# does not measure. Every check runs even when an earlier one fails, and the
# target fails if any did.
FINAL_DB = $(RESULTS)/6_final.odb

# SIGNOFF_ARGS=--record writes the figures to runs/signoff.csv.
signoff: $(RESULTS)/6_final.gds $(MACRO_SIGNOFF_LIB)
	status=0; \
	signoff run signoff/wcb.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) > build/signoff_wcb.log 2>&1 || status=1; \
	cat build/signoff_wcb.log; \
	$(MAKE) --no-print-directory -k -j 4 -O $(OWN_CHECKS) || status=1; \
	exit $$status

check-clock: $(RESULTS)/6_final.gds
	CLOCK_CHECK_DB=$(FINAL_DB) CLOCK_CHECK_SPEF=$(RESULTS)/6_final.spef \
	CLOCK_CHECK_LIBS_SLOW="$(call orfs_value,SLOW_LIB_FILES)" \
	CLOCK_CHECK_LIBS_FAST="$(call orfs_value,FAST_LIB_FILES)" \
	CLOCK_CHECK_LIBS_TYPICAL="$(call orfs_value,TC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)" \
	CLOCK_CHECK_DIR=$(REPORTS)/clock_check \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_clock.tcl

check-cells: $(RESULTS)/6_final.gds
	CELLS_CHECK_DB=$(FINAL_DB) CELLS_CHECK_NETLIST=$(RESULTS)/6_final.v \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/check_cells.tcl

check-layout: $(RESULTS)/6_final.gds
	LAYOUT_CHECK_DB=$(FINAL_DB) $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/check_layout.tcl

check-scan: $(RESULTS)/6_final.gds
	scripts/scan_shift.sh $(RESULTS)/6_final.v

check-four-state: $(RESULTS)/6_final.gds
	scripts/four_state.sh $(RESULTS)/6_final.v


# Hand-off views are made from the final database.
include flow/views.mk
