# HAND-OFF VIEWS
# Every view is made from one database, the routed block unless VIEWS_DB
# names another. Its GDS and SPEF are the flow's own files beside it. An
# unrouted database has no SPEF, so a trial on one asks for placement
# parasitics by name and builds the views other than GDS and SPEF:
#   make build/views/wcb_slow.lib VIEWS_DB=<odb> VIEWS_PARASITICS=placement
VIEWS            = build/views
VIEWS_DB        ?= $(RESULTS)/6_final.odb
VIEWS_PARASITICS ?= spef
VIEW_CORNERS     = slow fast typical
VIEW_MODES       = func shift

ifeq ($(filter spef placement,$(VIEWS_PARASITICS)),)
  $(error VIEWS_PARASITICS is spef or placement, not '$(VIEWS_PARASITICS)')
endif

VIEW_TECHNOLOGY = setup_platform.sh macro_derate.tcl
VIEW_FILES = $(VIEWS)/wcb.gds $(VIEWS)/wcb.lef $(VIEWS)/wcb.v $(VIEWS)/wcb_pg.v \
  $(VIEW_CORNERS:%=$(VIEWS)/wcb_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/wcb_%.spef) \
  $(VIEW_MODES:%=$(VIEWS)/wcb_%.sdc) $(VIEW_TECHNOLOGY:%=$(VIEWS)/technology/%)

# Liberty of each corner, and the parasitics that go with it
view_libs_slow    = SLOW_LIB_FILES
view_libs_fast    = FAST_LIB_FILES
view_libs_typical = TC_NLDM_LIB_FILES ADDITIONAL_LIBS
view_libs         = $(foreach variable,$(view_libs_$(1)),$(call orfs_value,$(variable)))
view_parasitics   = $(if $(filter placement,$(VIEWS_PARASITICS)),placement,$(VIEWS)/wcb_$(1).spef)
view_spef_prerequisite = $(if $(filter spef,$(VIEWS_PARASITICS)),$(VIEWS)/wcb_$(1).spef)
VIEW_WORK = $(VIEWS)/work

# One openroad session, logged in the work folder
view_session = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit $(1) \
  > $(VIEW_WORK)/$(notdir $@).log 2>&1 || { tail -n 20 $(VIEW_WORK)/$(notdir $@).log; exit 1; }

.PHONY: views
views: $(VIEW_FILES)

# SOURCE
# A content stamp of the database and the settings, so that a change of
# either, a trial database included, makes every view again.
$(VIEW_WORK)/source.sha: $(VIEWS_DB) FORCE
	@mkdir -p $(VIEW_WORK)
	$(call content_stamp,$(VIEWS_DB),$(VIEWS_DB) $(VIEWS_PARASITICS))

# The final stage writes the database and its SPEF along with the GDS, so a
# missing one sends make to that stage first.
$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef: | $(RESULTS)/6_final.gds

# LAYOUT
$(VIEWS)/wcb.gds: $(VIEWS_DB:.odb=.gds) $(VIEW_WORK)/source.sha
	cp $< $@

$(VIEWS)/wcb.lef: $(VIEW_WORK)/source.sha scripts/views/abstract.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUT=$@ \
	  $(call view_session,scripts/views/abstract.tcl)

# NETLISTS
$(VIEWS)/wcb.v: $(VIEW_WORK)/source.sha scripts/views/netlist.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUT=$@ VIEWS_SUPPLY_PINS=0 \
	  $(call view_session,scripts/views/netlist.tcl)

$(VIEWS)/wcb_pg.v: $(VIEW_WORK)/source.sha scripts/views/netlist.tcl
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUTPUT=$@ VIEWS_SUPPLY_PINS=1 \
	  $(call view_session,scripts/views/netlist.tcl)

# PARASITICS
# The kit has one extraction rule set, so the flow's single extraction
# serves every corner and each corner's name links to it.
$(VIEWS)/wcb.spef: $(VIEWS_DB:.odb=.spef) $(VIEW_WORK)/source.sha
	cp $< $@

$(VIEW_CORNERS:%=$(VIEWS)/wcb_%.spef): $(VIEWS)/wcb.spef
	ln -sfn $(notdir $<) $@

# TIMING MODELS
# One session a corner, with only that corner's Liberty loaded. With several
# corners in one session the fast model takes the slow clock to output.
$(VIEW_WORK)/wcb_views.sdc: constraints/wcb_func.sdc constraints/wcb_common.sdc scripts/views/views_sdc.tcl
	@mkdir -p $(VIEW_WORK)
	tclsh scripts/views/views_sdc.tcl constraints/wcb_func.sdc $@

$(VIEW_CORNERS:%=$(VIEWS)/wcb_%.lib): $(VIEWS)/wcb_%.lib: $(VIEW_WORK)/source.sha $(VIEW_WORK)/wcb_views.sdc \
  $(call view_spef_prerequisite,%) scripts/views/load.tcl scripts/views/timing_model.tcl \
  | $(PLATFORM_COPY)/config.mk
	VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEW_WORK)/wcb_views.sdc VIEWS_CORNER=$* \
	VIEWS_LIBS="$(call view_libs,$*)" VIEWS_PARASITICS=$(call view_parasitics,$*) \
	VIEWS_OUTPUT=$@ PLATFORM_DIR=$(PLATFORM_COPY) \
	  $(call view_session,scripts/views/timing_model.tcl)

# CONSTRAINTS BY MODE
# Written from a session of each mode at the slow corner, so that the file
# stands alone and names the reference pins chosen on the built tree.
$(VIEW_MODES:%=$(VIEWS)/wcb_%.sdc): $(VIEWS)/wcb_%.sdc: $(VIEW_WORK)/source.sha constraints/wcb_%.sdc \
  constraints/wcb_common.sdc $(call view_spef_prerequisite,slow) scripts/views/load.tcl \
  scripts/views/mode_sdc.tcl | $(PLATFORM_COPY)/config.mk
	VIEWS_DB=$(VIEWS_DB) VIEWS_MODE_SDC=constraints/wcb_$*.sdc \
	VIEWS_LIBS="$(call view_libs,slow)" VIEWS_PARASITICS=$(call view_parasitics,slow) \
	VIEWS_OUTPUT=$@ PLATFORM_DIR=$(PLATFORM_COPY) \
	  $(call view_session,scripts/views/mode_sdc.tcl)

# TECHNOLOGY SET-UP
# The script that makes the run-time copy of the installed kit without the
# withdrawn fakeregfile_128x64, with the register-file derate that it puts
# into that copy. Every view above was made against such a copy.
$(VIEW_TECHNOLOGY:%=$(VIEWS)/technology/%): $(VIEWS)/technology/%: flow/%
	@mkdir -p $(dir $@)
	cp $< $@

# READ-BACK
# The abstract and each corner's model read as a chip top would, and the same
# figures from the block's own netlist and SPEF, one session each and six side
# by side, at every port. Each corner's model must then agree with the block on
# setup and hold (scripts/views/readback_compare.py). The kit is
# the copy that the shipped set-up script makes, as a chip team would make it.
VIEW_READBACK = $(VIEWS)/readback

.PHONY: views-readback
views-readback: $(VIEW_FILES) scripts/views/readback.tcl scripts/views/readback_compare.py
	@mkdir -p $(VIEW_READBACK)
	bash $(VIEWS)/technology/setup_platform.sh $(VIEW_READBACK)/platform > $(VIEW_READBACK)/platform.log 2>&1 \
	  || { tail -n 5 $(VIEW_READBACK)/platform.log; exit 1; }
	pids=; for corner in $(VIEW_CORNERS); do for mode in model block; do \
	  READBACK_VIEWS=$(VIEWS) READBACK_PLATFORM=$(VIEW_READBACK)/platform READBACK_CORNER=$$corner READBACK_MODE=$$mode \
	  READBACK_OUT=$(VIEW_READBACK)/$${mode}_$$corner.rpt READBACK_PORTS=all \
	    $(OPENROAD) -no_init -no_splash -threads 2 -exit scripts/views/readback.tcl \
	    > $(VIEW_READBACK)/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then tail -n 3 $(VIEW_READBACK)/*.log; exit 1; fi
	status=0; rm -f $(VIEW_READBACK)/compare.txt; for corner in $(VIEW_CORNERS); do \
	  echo "$$corner:" >> $(VIEW_READBACK)/compare.txt; \
	  python3 scripts/views/readback_compare.py $(VIEW_READBACK)/model_$$corner.rpt $(VIEW_READBACK)/block_$$corner.rpt \
	    >> $(VIEW_READBACK)/compare.txt || status=1; \
	done; cat $(VIEW_READBACK)/compare.txt; exit $$status
