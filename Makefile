FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

WORK_HOME ?= build/flow
NUM_CORES ?= 12
OPENROAD  ?= openroad

PLATFORM_COPY = build/platform/asap7
RESULTS = $(WORK_HOME)/results/asap7/wcb/base
REPORTS = $(WORK_HOME)/reports/asap7/wcb/base
STAMPS  = $(WORK_HOME)/stamps

# Functional ECO 1, on 1.0's final database
ECO1         = build/eco1
ECO1_SRC     = $(ECO1)/src
ECO1_WORK    = $(ECO1)/flow
ECO1_RESULTS = $(ECO1_WORK)/results/asap7/wcb/base
ECO1_REPORTS = $(ECO1_WORK)/reports/asap7/wcb/base
ECO1_STAMPS  = $(ECO1_WORK)/stamps
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_RTL     = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
# Spare cells, on 1.1's final database
ECO2         = build/eco2
ECO2_SRC     = $(ECO2)/src
ECO2_WORK    = $(ECO2)/flow
ECO2_RESULTS = $(ECO2_WORK)/results/asap7/wcb/base
ECO2_REPORTS = $(ECO2_WORK)/reports/asap7/wcb/base
ECO2_STAMPS  = $(ECO2_WORK)/stamps
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))
ECO2_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO2_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

ECO1_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO1_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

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
ECO1_OWN_CHECKS = $(addprefix eco1-,$(OWN_CHECKS))
ECO2_OWN_CHECKS = $(addprefix eco2-,$(OWN_CHECKS) check-spares)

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

# The three bench runs go side by side.
ci:
	$(MAKE) --no-print-directory -j 3 -O bench bench-eco1 bench-eco2
	$(MAKE) --no-print-directory place check-floorplan early

# OTHER TARGETS
# Release 1.0's and 1.1's RTL and testbenches are frozen, so mutants and
# coverage run on release 1.2's patched copy.
bench: $(MACRO_SIGNOFF_LIB)
	signoff run signoff/wcb.toml --only lock,design,bench

model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur gcc; }
	model/murphi/run.sh

# SIGN-OFF
# The signoff command judges the routed design; the own checks cover what it
# does not measure. Every check runs even when an earlier one fails, and the
# target fails if any did.
FINAL_DB = $(RESULTS)/6_final.odb

# The three releases are judged side by side, each on a third of the cores.
# SIGNOFF_RECORD names the configurations whose figures go to
# runs/signoff.csv. Each of them writes that file, so those run in turn
# beside the others.
SIGNOFF_CONFIGS = wcb wcb_eco1 wcb_eco2
SIGNOFF_CORES  = $(shell echo $$(( $(NUM_CORES) > 2 ? $(NUM_CORES) / 3 : 1 )))
SIGNOFF_RECORD ?=
signoff_command = signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
  $(if $(filter $(1),$(SIGNOFF_RECORD)),--record) > build/signoff_$(1).log 2>&1

signoff: $(RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds $(MACRO_SIGNOFF_LIB)
	status=0; pids=""; \
	$(foreach config,$(filter-out $(SIGNOFF_RECORD),$(SIGNOFF_CONFIGS)),$(call signoff_command,$(config)) & pids="$$pids $$!"; ) \
	$(foreach config,$(filter $(SIGNOFF_RECORD),$(SIGNOFF_CONFIGS)),$(call signoff_command,$(config)) || status=1; ) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(SIGNOFF_CONFIGS:%=build/signoff_%.log); \
	$(MAKE) --no-print-directory -k -j 4 -O $(OWN_CHECKS) $(ECO1_OWN_CHECKS) $(ECO2_OWN_CHECKS) || status=1; \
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

# FUNCTIONAL ECO 1
# Release 1.0's RTL, testbench and database stay as they are. The patches in
# eco/eco1 go into a copy of the sources, which is synthesized on its own; the
# changed registers' cones are carried into 1.0's routed database, placed and
# routed incrementally, and finished like 1.0.
# The section stands only in the top make, since the ECO's own synthesis runs
# this Makefile again with the ECO's work home.
ifeq ($(WORK_HOME),build/flow)

.PHONY: eco1-src eco1-synth eco1-edit eco1 eco1-images signoff-eco1 bench-eco1

$(ECO1_STAMPS)/src.sha: FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call content_stamp,$(ECO1_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.sv),)

eco1-src: $(ECO1_SRC)/rtl/wcb.sv

$(ECO1_SRC)/rtl/wcb.sv: $(ECO1_STAMPS)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -a rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch; done

# The patched RTL takes the same synthesis as 1.0, in a work home of its own.
eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v

$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1_SRC)/rtl/wcb.sv FORCE
	$(MAKE) --no-print-directory WORK_HOME=$(ECO1_WORK) VERILOG_FILES='$(ECO1_RTL)' $@

# Netlist edit: the changed registers' cones from the new netlist, on 1.0's.
eco1-edit: $(ECO1)/edit.tcl

$(ECO1_STAMPS)/edit.sha: FORCE | $(ECO1_RESULTS)/1_2_yosys.v $(RESULTS)/6_final.gds
	$(call content_stamp,$(ECO1_RESULTS)/1_2_yosys.v $(RESULTS)/6_final.v scripts/eco/cone_patch.py,)

$(ECO1)/edit.tcl: $(ECO1_STAMPS)/edit.sha
	python3 scripts/eco/cone_patch.py --old $(RESULTS)/6_final.v --new $(ECO1_RESULTS)/1_2_yosys.v \
	  --liberty $(PLATFORM_COPY)/lib/NLDM --tcl $@.new --report $(ECO1)/edit.txt
	mv $@.new $@

# Layout: the edit on 1.0's final database, placed with every other cell
# held and routed incrementally, then finished like 1.0.
$(ECO1_STAMPS)/layout.sha: FORCE | $(ECO1)/edit.tcl
	$(call content_stamp,$(ECO1)/edit.tcl $(STAMPS)/final.sha flow/eco1_layout.tcl $(wildcard flow/eco1.mk) \
	  flow/final.mk $(FINAL_HOOKS),$(ORFS_SETTINGS))

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_STAMPS)/layout.sha
	rm -f $(ECO1_RESULTS)/6_*
	ECO1_START_DB=$(RESULTS)/6_final.odb ECO1_START_SPEF=$(RESULTS)/6_final.spef \
	ECO1_SDC=$(RESULTS)/6_final.sdc ECO1_EDIT_TCL=$(ECO1)/edit.tcl \
	  $(ECO1_ORFS) run RUN_SCRIPT=flow/eco1_layout.tcl RUN_LOG_NAME_STEM=6_0_eco1
	test -s $@

eco1: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_ORFS) do-6_final.sdc do-6_report do-gds

$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.spef: | $(ECO1_RESULTS)/6_final.gds

eco1-images: $(ECO1_RESULTS)/6_final.gds
	LAYOUT_DB=$(ECO1_RESULTS)/6_final.odb LAYOUT_PREFIX=$(ECO1_WORK)/wcb_eco1 \
	ECO1_CELLS=$(ECO1_REPORTS)/6_0_eco1_cells.txt QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -no_splash -threads $(NUM_CORES) -exit flow/eco1_image.tcl

# Checks of the ECO
bench-eco1: $(ECO1_SRC)/rtl/wcb.sv $(MACRO_SIGNOFF_LIB)
	signoff run signoff/wcb_eco1.toml --only lock,design,bench --out build/signoff/wcb_eco1_bench

signoff-eco1: $(ECO1_RESULTS)/6_final.gds $(MACRO_SIGNOFF_LIB)
	status=0; \
	signoff run signoff/wcb_eco1.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k $(ECO1_OWN_CHECKS) || status=1; \
	exit $$status

.PHONY: $(ECO1_OWN_CHECKS)

eco1-check-clock: $(ECO1_RESULTS)/6_final.gds
	CLOCK_CHECK_DB=$(ECO1_RESULTS)/6_final.odb CLOCK_CHECK_SPEF=$(ECO1_RESULTS)/6_final.spef \
	CLOCK_CHECK_LIBS_SLOW="$(call orfs_value,SLOW_LIB_FILES)" \
	CLOCK_CHECK_LIBS_FAST="$(call orfs_value,FAST_LIB_FILES)" \
	CLOCK_CHECK_LIBS_TYPICAL="$(call orfs_value,TC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)" \
	CLOCK_CHECK_DIR=$(ECO1_REPORTS)/clock_check \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_clock.tcl

eco1-check-cells: $(ECO1_RESULTS)/6_final.gds
	CELLS_CHECK_DB=$(ECO1_RESULTS)/6_final.odb CELLS_CHECK_NETLIST=$(ECO1_RESULTS)/6_final.v \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/check_cells.tcl

eco1-check-layout: $(ECO1_RESULTS)/6_final.gds
	LAYOUT_CHECK_DB=$(ECO1_RESULTS)/6_final.odb $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/check_layout.tcl

eco1-check-scan: $(ECO1_RESULTS)/6_final.gds
	SCAN_SHIFT_WORK=$(ECO1)/scan_shift scripts/scan_shift.sh $(ECO1_RESULTS)/6_final.v

eco1-check-four-state: $(ECO1_RESULTS)/6_final.gds
	FOUR_STATE_WORK=$(ECO1)/four_state scripts/four_state.sh --rtl $(ECO1_SRC) $(ECO1_RESULTS)/6_final.v

# SPARE CELLS, RELEASE 1.2
# Release 1.1's RTL with release 1.1's testbench and the patches in eco/eco2
# on top. The spare cells go into release 1.1's final database.
.PHONY: eco2-src

$(ECO2_STAMPS)/src.sha: FORCE
	@mkdir -p $(ECO2_STAMPS)
	$(call content_stamp,$(ECO1_PATCHES) $(ECO2_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.sv),)

eco2-src: $(ECO2_SRC)/rtl/wcb.sv

$(ECO2_SRC)/rtl/wcb.sv: $(ECO2_STAMPS)/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -a rtl tb model $(ECO2_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $$patch; done

# Layout: the spare groups in the filler sites of 1.1's final database, with
# every start cell held, the tie nets routed incrementally, then finished
# like 1.0.
.PHONY: eco2 eco2-grt eco2-images

$(ECO2_STAMPS)/layout.sha: FORCE | $(ECO1_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_STAMPS)
	$(call content_stamp,$(ECO1_STAMPS)/layout.sha flow/eco2_layout.tcl flow/eco2_access_nets.txt \
	  flow/final.mk $(FINAL_HOOKS),$(ORFS_SETTINGS))

ECO2_START = ECO2_START_DB=$(ECO1_RESULTS)/6_final.odb ECO2_START_SPEF=$(ECO1_RESULTS)/6_final.spef \
  ECO2_SDC=$(ECO1_RESULTS)/6_final.sdc

# A run that stops on DRT-1231 adds the pin's net to the access list, and
# the next run removes that net's wires before the route (at most four runs).
# The list starts from flow/eco2_access_nets.txt, the nets that stopped
# earlier builds of this stage.
ECO2_ACCESS_NETS = $(ECO2_WORK)/access_nets.txt

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_STAMPS)/layout.sha
	rm -f $(ECO2_RESULTS)/6_*
	cp flow/eco2_access_nets.txt $(ECO2_ACCESS_NETS)
	for run in 1 2 3 4; do \
	  before=$$(wc -l < $(ECO2_ACCESS_NETS)); \
	  $(ECO2_START) ECO2_ACCESS_NETS=$(ECO2_ACCESS_NETS) \
	    $(ECO2_ORFS) run RUN_SCRIPT=flow/eco2_layout.tcl RUN_LOG_NAME_STEM=6_0_eco2_$$run && break; \
	  [[ $$(wc -l < $(ECO2_ACCESS_NETS)) -gt $$before ]] || exit 1; \
	done
	test -s $@

# Placement and global route only, to read the congestion before routing.
eco2-grt: $(ECO2_STAMPS)/layout.sha
	cp flow/eco2_access_nets.txt $(ECO2_ACCESS_NETS)
	$(ECO2_START) ECO2_STOP=global_route ECO2_ACCESS_NETS=$(ECO2_ACCESS_NETS) $(ECO2_ORFS) run RUN_SCRIPT=flow/eco2_layout.tcl RUN_LOG_NAME_STEM=6_0_eco2_grt

eco2: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) do-6_final.sdc do-6_report do-gds

$(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.spef: | $(ECO2_RESULTS)/6_final.gds

eco2-images: $(ECO2_RESULTS)/6_final.gds
	LAYOUT_DB=$(ECO2_RESULTS)/6_final.odb LAYOUT_PREFIX=$(ECO2_WORK)/wcb_eco2 \
	ECO1_CELLS=$(ECO2_REPORTS)/6_0_eco2_cells.txt QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -no_splash -threads $(NUM_CORES) -exit flow/eco1_image.tcl

# Checks of release 1.2
.PHONY: bench-eco2 signoff-eco2 $(ECO2_OWN_CHECKS)

bench-eco2: $(ECO2_SRC)/rtl/wcb.sv $(MACRO_SIGNOFF_LIB)
	signoff run signoff/wcb_eco2.toml --only lock,design,bench,mutants,coverage --out build/signoff/wcb_eco2_bench

signoff-eco2: $(ECO2_RESULTS)/6_final.gds $(ECO2_SRC)/rtl/wcb.sv $(MACRO_SIGNOFF_LIB)
	status=0; \
	signoff run signoff/wcb_eco2.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k $(ECO2_OWN_CHECKS) || status=1; \
	exit $$status

eco2-check-clock: $(ECO2_RESULTS)/6_final.gds
	CLOCK_CHECK_DB=$(ECO2_RESULTS)/6_final.odb CLOCK_CHECK_SPEF=$(ECO2_RESULTS)/6_final.spef \
	CLOCK_CHECK_LIBS_SLOW="$(call orfs_value,SLOW_LIB_FILES)" \
	CLOCK_CHECK_LIBS_FAST="$(call orfs_value,FAST_LIB_FILES)" \
	CLOCK_CHECK_LIBS_TYPICAL="$(call orfs_value,TC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)" \
	CLOCK_CHECK_DIR=$(ECO2_REPORTS)/clock_check \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_clock.tcl

eco2-check-cells: $(ECO2_RESULTS)/6_final.gds
	CELLS_CHECK_DB=$(ECO2_RESULTS)/6_final.odb CELLS_CHECK_NETLIST=$(ECO2_RESULTS)/6_final.v \
	  $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/check_cells.tcl

eco2-check-layout: $(ECO2_RESULTS)/6_final.gds
	LAYOUT_CHECK_DB=$(ECO2_RESULTS)/6_final.odb $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/check_layout.tcl

eco2-check-scan: $(ECO2_RESULTS)/6_final.gds
	SCAN_SHIFT_WORK=$(ECO2)/scan_shift scripts/scan_shift.sh $(ECO2_RESULTS)/6_final.v

eco2-check-four-state: $(ECO2_RESULTS)/6_final.gds $(ECO2_SRC)/rtl/wcb.sv
	FOUR_STATE_WORK=$(ECO2)/four_state scripts/four_state.sh --rtl $(ECO2_SRC) $(ECO2_RESULTS)/6_final.v

# The plan's 60 groups of 13 spare cells, each standard cell within 25 um
# of a spare of every kind
eco2-check-spares: $(ECO2_RESULTS)/6_final.gds
	SPARE_CHECK_DB=$(ECO2_RESULTS)/6_final.odb SPARE_CHECK_GROUPS=60 SPARE_CHECK_CELLS=780 \
	SPARE_CHECK_KINDS="flop 120 clock_gate 60 nand2 60 nor2 60 aoi22 60 oai22 60 xor2 60 inv 120 buf 60 tiehi 60 tielo 60" \
	SPARE_CHECK_REACH_UM=25 SPARE_CHECK_LAYERS=$(call orfs_value,MIN_ROUTING_LAYER)-$(call orfs_value,MAX_ROUTING_LAYER) \
	SPARE_CHECK_DIR=$(ECO2_REPORTS)/spare_check \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/check_spares.tcl
endif

# Hand-off views are made from release 1.2's database. Release 1.1's come
# from VIEWS_DB=build/eco1/flow/results/asap7/wcb/base/6_final.odb and
# release 1.0's from VIEWS_DB=build/flow/results/asap7/wcb/base/6_final.odb.
VIEWS_DB ?= $(ECO2_RESULTS)/6_final.odb

include flow/views.mk
