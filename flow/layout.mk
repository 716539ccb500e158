# ============================================================================
# layout.mk : layout of pfe from floorplan to GDS and views
# ============================================================================

LAYOUT_DIR     ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
LAYOUT_SDC     ?= constraints/pfe_flow.sdc
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports
LAYOUT_LOGS    := $(LAYOUT_DIR)/logs
OPENROAD       ?= openroad

# The sign-off modes, each with its SDC in constraints/
LAYOUT_MODES   := func shift

# Placement depends on the thread count, so it is pinned here and in the
# settings, whatever THREADS the command line gives.
$(LAYOUT_DIR)/%: override THREADS := 8

.PHONY: floorplan place layout_check layout_check_bad cts route final views clean_views

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.png layout_check
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
final: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.gds $(LAYOUT_DIR)/6_final.png \
       $(foreach mode,$(LAYOUT_MODES),$(LAYOUT_REPORTS)/6_final_$(mode)_timing.rpt)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Every stage reads the setup, the settings, the flow constraints and both
# corners' libraries. The fast Liberty files sit beside the slow ones. The
# sign-off modes' constraints are read only from the ECO stages on.
LAYOUT_LIBERTY := $(LIBERTY) $(filter-out $(LIBERTY),$(subst _SS_,_FF_,$(LIBERTY)))
LAYOUT_MODE_SDC := $(foreach mode,$(LAYOUT_MODES),constraints/$(TOP)_$(mode).sdc)
LAYOUT_COMMON  := flow/layout.mk flow/pfe_setup.tcl flow/pfe_settings.tcl $(LAYOUT_HOOKS) \
                  $(filter-out $(LAYOUT_MODE_SDC),$(wildcard constraints/*)) \
                  $(LAYOUT_LIBERTY) $(LEF) $(PLATFORM_DIR)/setRC.tcl $(BUILD_FILES)

STAGE_INPUTS_layout_floorplan = $(LAYOUT_COMMON) $(LAYOUT_NETLIST) flow/pfe_floorplan.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl
STAGE_INPUTS_layout_scan_swap = $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb flow/pfe_scan_swap.tcl
STAGE_INPUTS_layout_pdn       = $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_scan.odb flow/pfe_pdn.tcl
STAGE_INPUTS_layout_gplace    = $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_pdn.odb flow/pfe_place.tcl
STAGE_INPUTS_layout_stitch    = $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_gplace.odb flow/pfe_scan_stitch.tcl
STAGE_INPUTS_layout_place     = $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_stitch.odb flow/pfe_place.tcl
STAGE_INPUTS_layout_image     = $(LAYOUT_DIR)/3_place.def flow/pfe_image.tcl flow/pfe_settings.tcl $(LEF)

# From the clock tree on, the stages share the report procedures, and the
# routed ones read the platform's extraction rules.
LAYOUT_LATE := $(LAYOUT_COMMON) flow/pfe_reports.tcl $(PLATFORM_DIR)/rcx_patterns.rules
LAYOUT_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LYT  := $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT     ?= klayout

STAGE_INPUTS_layout_cts         = $(LAYOUT_LATE) $(LAYOUT_DIR)/3_place.odb flow/pfe_cts.tcl
STAGE_INPUTS_layout_route       = $(LAYOUT_LATE) $(LAYOUT_DIR)/4_cts.odb flow/pfe_route.tcl
STAGE_INPUTS_layout_eco_func    = $(LAYOUT_LATE) $(LAYOUT_MODE_SDC) $(LAYOUT_DIR)/5_route.odb flow/pfe_eco.tcl
STAGE_INPUTS_layout_final       = $(LAYOUT_LATE) $(LAYOUT_MODE_SDC) $(LAYOUT_DIR)/6_eco_func.odb flow/pfe_eco.tcl
STAGE_INPUTS_layout_modes       = $(LAYOUT_LATE) $(LAYOUT_MODE_SDC) $(LAYOUT_DIR)/6_final.odb flow/pfe_modes.tcl
STAGE_INPUTS_layout_gds         = $(LAYOUT_DIR)/6_final.def flow/pfe_gds.py $(LAYOUT_LYT) $(LEF) $(LAYOUT_GDS)
STAGE_INPUTS_layout_final_image = $(LAYOUT_DIR)/6_final.def flow/pfe_image.tcl flow/pfe_settings.tcl $(LEF)

STAGE_TOOLS_layout_floorplan = $(PNR_TOOL) -version
STAGE_TOOLS_layout_scan_swap = $(PNR_TOOL) -version
STAGE_TOOLS_layout_pdn       = $(PNR_TOOL) -version
STAGE_TOOLS_layout_gplace    = $(PNR_TOOL) -version
STAGE_TOOLS_layout_stitch    = $(PNR_TOOL) -version
STAGE_TOOLS_layout_place     = $(PNR_TOOL) -version
STAGE_TOOLS_layout_image     = $(OPENROAD) -version

STAGE_TOOLS_layout_cts         = $(PNR_TOOL) -version
STAGE_TOOLS_layout_route       = $(PNR_TOOL) -version
STAGE_TOOLS_layout_eco_func    = $(PNR_TOOL) -version
STAGE_TOOLS_layout_final       = $(PNR_TOOL) -version
STAGE_TOOLS_layout_modes       = $(PNR_TOOL) -version
STAGE_TOOLS_layout_gds         = $(KLAYOUT) -v
STAGE_TOOLS_layout_final_image = $(OPENROAD) -version

# A stamp hashes the database of the stage before, so that database is
# made first.
$(STAMPS)/layout_floorplan.hash: $(LAYOUT_NETLIST)
$(STAMPS)/layout_scan_swap.hash: $(LAYOUT_DIR)/1_floorplan.odb
$(STAMPS)/layout_pdn.hash: $(LAYOUT_DIR)/1_scan.odb
$(STAMPS)/layout_gplace.hash: $(LAYOUT_DIR)/1_pdn.odb
$(STAMPS)/layout_stitch.hash: $(LAYOUT_DIR)/2_gplace.odb
$(STAMPS)/layout_place.hash: $(LAYOUT_DIR)/2_stitch.odb
$(STAMPS)/layout_image.hash: $(LAYOUT_DIR)/3_place.def
$(STAMPS)/layout_cts.hash: $(LAYOUT_DIR)/3_place.odb
$(STAMPS)/layout_route.hash: $(LAYOUT_DIR)/4_cts.odb
$(STAMPS)/layout_eco_func.hash: $(LAYOUT_DIR)/5_route.odb
$(STAMPS)/layout_final.hash: $(LAYOUT_DIR)/6_eco_func.odb
$(STAMPS)/layout_modes.hash: $(LAYOUT_DIR)/6_final.odb
$(STAMPS)/layout_gds.hash: $(LAYOUT_DIR)/6_final.def
$(STAMPS)/layout_final_image.hash: $(LAYOUT_DIR)/6_final.def

# A stage runs one script in a fresh session, from the database of the one
# before, and keeps its log: $(call run_stage,SCRIPT,OUTPUT,INPUT,VARIABLES)
define run_stage
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(abspath $(LAYOUT_SDC)) REPORT_DIR=$(abspath $(LAYOUT_REPORTS)) \
	  $(if $(3),INPUT_DB=$(abspath $(LAYOUT_DIR)/$(3)).odb) OUTPUT_DB=$(abspath $(LAYOUT_DIR)/$(2)).odb $(4) \
	  $(PNR) flow/$(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 || { tail -20 $(LAYOUT_LOGS)/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $(STAMPS)/layout_floorplan.hash
	$(call run_stage,pfe_floorplan.tcl,1_floorplan,,NETLIST=$(abspath $(LAYOUT_NETLIST)))
	grep -h "^floorplan:" $(LAYOUT_LOGS)/1_floorplan.log

$(LAYOUT_DIR)/1_scan.odb: $(STAMPS)/layout_scan_swap.hash
	$(call run_stage,pfe_scan_swap.tcl,1_scan,1_floorplan)
	grep -h "^scan swap:" $(LAYOUT_LOGS)/1_scan.log

$(LAYOUT_DIR)/1_pdn.odb: $(STAMPS)/layout_pdn.hash
	$(call run_stage,pfe_pdn.tcl,1_pdn,1_scan)
	grep -h "^pdn:" $(LAYOUT_LOGS)/1_pdn.log

$(LAYOUT_DIR)/2_gplace.odb: $(STAMPS)/layout_gplace.hash
	$(call run_stage,pfe_place.tcl,2_gplace,1_pdn,PLACE_STEP=global)

$(LAYOUT_DIR)/2_stitch.odb: $(STAMPS)/layout_stitch.hash
	$(call run_stage,pfe_scan_stitch.tcl,2_stitch,2_gplace)
	grep -h "^scan stitch:" $(LAYOUT_LOGS)/2_stitch.log

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v &: $(STAMPS)/layout_place.hash
	$(call run_stage,pfe_place.tcl,3_place,2_stitch,PLACE_STEP=detail)
	cat $(LAYOUT_REPORTS)/3_place_timing.rpt
	grep -h "^cells\|^Design area" $(LAYOUT_REPORTS)/3_place_area.rpt

# The tree stage reads the constraints a second time once the tree is
# built, by a name of its own.
$(LAYOUT_DIR)/4_cts.odb: $(STAMPS)/layout_cts.hash
	$(call run_stage,pfe_cts.tcl,4_cts,3_place,TREE_SDC=$(abspath $(LAYOUT_SDC)))
	grep -h "^cts:" $(LAYOUT_LOGS)/4_cts.log
	cat $(LAYOUT_REPORTS)/4_cts_clocks.rpt $(LAYOUT_REPORTS)/4_cts_timing.rpt $(LAYOUT_REPORTS)/4_cts_area.rpt

$(LAYOUT_DIR)/5_route.odb: $(STAMPS)/layout_route.hash
	$(call run_stage,pfe_route.tcl,5_route,4_cts)
	grep -h "^route:" $(LAYOUT_LOGS)/5_route.log
	cat $(LAYOUT_REPORTS)/5_route_timing.rpt

# The ECO runs on each sign-off mode's constraints in turn, functional
# first, and the shift run writes the final views.
$(LAYOUT_DIR)/6_eco_func.odb: $(STAMPS)/layout_eco_func.hash
	$(call run_stage,pfe_eco.tcl,6_eco_func,5_route,ECO_MODE=func SDC_FILE=$(abspath constraints/$(TOP)_func.sdc))
	grep -h "^eco:" $(LAYOUT_LOGS)/6_eco_func.log

$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v &: $(STAMPS)/layout_final.hash
	$(call run_stage,pfe_eco.tcl,6_final,6_eco_func,ECO_MODE=shift SDC_FILE=$(abspath constraints/$(TOP)_shift.sdc) \
	  FINAL_VIEWS=1)
	grep -h "^eco:" $(LAYOUT_LOGS)/6_final.log
	cat $(LAYOUT_REPORTS)/6_final_area.rpt

# Timing of the final layout in each sign-off mode, and the mode's
# constraints as the layout resolves them
$(LAYOUT_REPORTS)/6_final_%_timing.rpt $(LAYOUT_DIR)/6_final_%.sdc: $(STAMPS)/layout_modes.hash
	$(call run_stage,pfe_modes.tcl,6_final_$*,6_final,MODE=$* SDC_FILE=$(abspath constraints/$(TOP)_$*.sdc) \
	  OUTPUT_SDC=$(abspath $(LAYOUT_DIR)/6_final_$*.sdc))
	cat $(LAYOUT_REPORTS)/6_final_$*_timing.rpt

# Trial tree before an RTL change: the planned banks of flow/pfe_trial_gates.tcl
# get a gate each on the placed netlist, and the tree stage runs on the
# result in a folder of its own. Never an input of the sign-off stages.
TRIAL_DIR := $(LAYOUT_DIR)/trial

.PHONY: trial-tree

trial-tree: $(LAYOUT_DIR)/3_place.odb
	@mkdir -p $(TRIAL_DIR) $(LAYOUT_LOGS)/trial
	$(call run_stage,pfe_trial_gates.tcl,trial/3_place_gates,3_place)
	grep -h "^trial gates: [0-9]" $(LAYOUT_LOGS)/trial/3_place_gates.log
	$(call run_stage,pfe_cts.tcl,trial/4_cts,trial/3_place_gates,TREE_SDC=$(abspath $(LAYOUT_SDC)) \
	  REPORT_DIR=$(abspath $(TRIAL_DIR)))
	grep -h "^cts:" $(LAYOUT_LOGS)/trial/4_cts.log
	cat $(TRIAL_DIR)/4_cts_clocks.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The cells stay instances of the kit's layouts. The SRAMs have none and
# are left as empty cells.
$(LAYOUT_DIR)/6_final.gds: $(STAMPS)/layout_gds.hash
	$(KLAYOUT) -zz -r flow/pfe_gds.py -rd def_file=$(abspath $(LAYOUT_DIR)/6_final.def) -rd gds_file=$(abspath $@) \
	  -rd tech_file=$(LAYOUT_LYT) -rd lef_files="$(LEF)" -rd cell_gds_files="$(LAYOUT_GDS)" \
	  -rd allow_empty="$(subst $(empty) $(empty),|,$(MACROS))" > $(LAYOUT_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/6_final_gds.log; exit 1; }
	grep -h "^gds:" $(LAYOUT_LOGS)/6_final_gds.log

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/3_place.png: $(STAMPS)/layout_image.hash
	PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DEF=$(abspath $(LAYOUT_DIR)/3_place.def) OUTPUT_IMAGE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/pfe_image.tcl > $(LAYOUT_LOGS)/3_place_image.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/3_place_image.log; exit 1; }
	test -s $@

$(LAYOUT_DIR)/6_final.png: $(STAMPS)/layout_final_image.hash
	PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DEF=$(abspath $(LAYOUT_DIR)/6_final.def) OUTPUT_IMAGE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/pfe_image.tcl > $(LAYOUT_LOGS)/6_final_image.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/6_final_image.log; exit 1; }
	test -s $@

layout_check_args = --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(LAYOUT_DIR)/3_place.def \
                    --limits signoff/pfe.limits.toml --platform $(PLATFORM_DIR) --settings flow/pfe_settings.tcl \
                    --pending signoff/pending

layout_check: $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/3_place.def layout_check_bad
	python3 scripts/check_layout.py $(layout_check_args)

# The check must refuse settings with one rule broken, by a failed rule
# (exit 1) and not by failing to run (exit 2)
layout_check_bad: $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/3_place.def
	test -n "$(wildcard tests/cases/layout_*.tcl)"
	for case in $(wildcard tests/cases/layout_*.tcl); do \
	  log=$(LAYOUT_LOGS)/check_$$(basename $$case .tcl).log; status=0; \
	  python3 scripts/check_layout.py $(layout_check_args) --settings $$case > $$log || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "the layout check ended with $$status on $$case ($$log)"; exit 1; fi; \
	  grep -h "^FAIL" $$log; \
	done

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The views that the chip's top level needs to place pfe, built from the
# final layout into build/views:
#   pfe.gds                 merged layout, the file that sign-off's drc and
#                           lvs checks read
#   pfe.lef                 abstract: pins, keep-out and obstructions
#   pfe.v                   final netlist
#   pfe_slow.spef           parasitics of each corner
#   pfe_fast.spef
#   pfe_func_slow.sdc       constraints of each mode as signed off, at each
#   pfe_func_fast.sdc       corner
#   pfe_shift_slow.sdc
#   pfe_shift_fast.sdc
#   pfe_func_slow.lib       timing model of each mode and corner, every
#   pfe_func_fast.lib       port against its clock in func, every port
#   pfe_shift_slow.lib      against scan_clk in shift
#   pfe_shift_fast.lib
# Each constraint file and model comes from a session of one mode and one
# corner. The models' delay arcs carry no derates and take the top level's,
# while their setup and hold arcs already carry the block's. The SRAMs have
# typical Liberty views only, used at both corners, and no layout of their
# own: the GDS holds empty cells in their place, and every figure of the
# models that rests on an SRAM is an estimate.
VIEW_DIR     := $(BUILD)/views
VIEW_LOGS    := $(VIEW_DIR)/logs
STA          ?= sta
VIEW_CORNERS := slow fast
VIEW_PAIRS   := $(foreach mode,$(LAYOUT_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SPEF    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_FILES   := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_SPEF) \
                $(foreach pair,$(VIEW_PAIRS),$(VIEW_DIR)/$(TOP)_$(pair).sdc $(VIEW_DIR)/$(TOP)_$(pair).lib)

$(VIEW_DIR)/%: override THREADS := 8

.PHONY: views_sdc_check_bad views-readback

views: $(VIEW_FILES)

# Each step is one session of flow/pfe_views.tcl on the final layout:
# $(call run_view,TOOL,STEP,LOG,VARIABLES)
define run_view
	@mkdir -p $(VIEW_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(abspath $(LAYOUT_DIR)/6_final.odb) VIEW_DIR=$(abspath $(VIEW_DIR)) \
	  VIEW_STEP=$(2) $(4) $(1) flow/pfe_views.tcl > $(VIEW_LOGS)/$(3).log 2>&1 || { tail -20 $(VIEW_LOGS)/$(3).log; exit 1; }
	grep -h "^views:" $(VIEW_LOGS)/$(3).log
endef

# Plain OpenSTA, in which the top level reads the constraints
STA_RUN = $(STA) -no_init -no_splash -threads $(THREADS) -exit

view_liberty = $(if $(filter fast,$(1)),$(subst _SS_,_FF_,$(LIBERTY)),$(LIBERTY))
view_mode    = $(word 1,$(subst _, ,$(1)))
view_corner  = $(word 2,$(subst _, ,$(1)))

VIEW_COMMON := flow/pfe_views.tcl flow/pfe_settings.tcl flow/pfe_gate_liberty.tcl scripts/check_common.tcl \
               $(LAYOUT_DIR)/6_final.odb $(BUILD_FILES)

STAGE_INPUTS_views_abstract     = $(VIEW_COMMON)
STAGE_INPUTS_views_parasitics   = $(VIEW_COMMON) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
STAGE_TOOLS_views_abstract      = $(PNR_TOOL) -version
STAGE_TOOLS_views_parasitics    = $(PNR_TOOL) -version
STAGE_SETTINGS_views_parasitics = $(VIEW_CORNERS)

$(STAMPS)/views_abstract.hash $(STAMPS)/views_parasitics.hash: $(LAYOUT_DIR)/6_final.odb

# The constraints of a mode are read on the final netlist with its
# parasitics and sign-off's port budget procedures, and the model reads
# the constraints.
define view_pair_stage
STAGE_INPUTS_views_$(1) = $(VIEW_COMMON) $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_$(call view_corner,$(1)).spef \
                          $(call view_liberty,$(call view_corner,$(1))) $(wildcard constraints/*) $(SIGNOFF_SDC)
STAGE_TOOLS_views_$(1)  = $(PNR_TOOL) -version; $(STA) -version
$(STAMPS)/views_$(1).hash: $(LAYOUT_DIR)/6_final.odb $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_$(call view_corner,$(1)).spef
endef

$(foreach pair,$(VIEW_PAIRS),$(eval $(call view_pair_stage,$(pair))))

$(VIEW_DIR)/$(TOP).gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(TOP).v: $(LAYOUT_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(TOP).lef: $(STAMPS)/views_abstract.hash
	$(call run_view,$(PNR),abstract,abstract)

$(VIEW_SPEF) &: $(STAMPS)/views_parasitics.hash
	$(call run_view,$(PNR),parasitics,parasitics,VIEW_CORNERS="$(VIEW_CORNERS)")

# A hand-off SDC must read in a timing session without sign-off's install,
# so it sources no file and names neither sign-off's budget file nor its
# procedures nor any absolute path.
view_sdc_check = ! grep -n -E '^[[:space:]]*source[[:space:]]|sdc\.tcl|mean_arrival|mean_clock_arrival|(^|[[:space:]{"])/' $(1)

# The check must refuse constraints that still source the budget file
views_sdc_check_bad:
	@test -n "$(wildcard tests/cases/views_sdc_*.sdc)"
	@for case in $(wildcard tests/cases/views_sdc_*.sdc); do \
	  echo "bad input $$(basename $$case):"; \
	  if $(call view_sdc_check,$$case); then echo "the SDC check passed $$case"; exit 1; fi; \
	done

# The constraints are resolved in OpenSTA and written out, and the model
# session reads them without set_driving_cell.
$(VIEW_DIR)/$(TOP)_%.sdc $(VIEW_DIR)/$(TOP)_%.lib: $(STAMPS)/views_%.hash | views_sdc_check_bad
	$(call run_view,$(STA_RUN),constraints,$*_constraints,VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  MODE_SDC=$(abspath constraints/$(TOP)_$(call view_mode,$*).sdc) CHECK_REPORT=$(abspath $(VIEW_LOGS))/$*_constraints.rpt)
	$(call view_sdc_check,$(VIEW_DIR)/$(TOP)_$*.sdc)
	sed '/^set_driving_cell/d' $(VIEW_DIR)/$(TOP)_$*.sdc > $(VIEW_LOGS)/$*_model.sdc
	$(call run_view,$(PNR),model,$*_model,VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  MODEL_SDC=$(abspath $(VIEW_LOGS)/$*_model.sdc))

# ----------------------------------------------------------------------------
# Read-back of the views
# ----------------------------------------------------------------------------

# The views read as the top level reads them, in plain timing sessions with
# nothing of sign-off's install: the abstract's size, pins and keep-out,
# then in each mode and corner the model in a one-instance wrapper against
# the block's netlist with its parasitics and hand-off constraints. The
# table of port timing goes to build/views/readback/table.rst. This is a
# record for the run's notes, not a test of CI.
READBACK_DIR := $(VIEW_DIR)/readback

# $(call run_readback,TOOL,ROLE,LOG,VARIABLES)
run_readback = VIEW_DIR=$(abspath $(VIEW_DIR)) READBACK_DIR=$(abspath $(READBACK_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) \
               READBACK_ROLE=$(2) CHECK_REPORT=$(abspath $(READBACK_DIR))/$(3).rpt CHECK_THREADS=$(THREADS) CHECK_CASE= $(4) \
               timeout $(CHECK_TIMEOUT) $(1) -no_init -no_splash -threads $(THREADS) \
               -exit scripts/views_readback.tcl > $(READBACK_DIR)/$(3).log 2>&1

# The abstract's check must refuse an abstract narrower than the die, and
# the block's a shift session whose clock gates pass no edge
views-readback: $(VIEW_FILES)
	@rm -rf $(READBACK_DIR) && mkdir -p $(READBACK_DIR)
	@status=0; $(call run_readback,$(OPENROAD),abstract,abstract_narrow,CHECK_CASE=$(abspath tests/cases/views_abstract_narrow.tcl)) \
	  || status=$$?; \
	if [ $$status -ne 1 ] || ! tail -1 $(READBACK_DIR)/abstract_narrow.log | grep -q ": [0-9]* failed$$"; then \
	  tail -20 $(READBACK_DIR)/abstract_narrow.log; echo "the abstract check did not fail on its bad input"; exit 1; fi
	@echo "bad input views_abstract_narrow.tcl:" && grep -h "^FAIL" $(READBACK_DIR)/abstract_narrow.log
	@status=0; $(call run_readback,$(STA),block,block_gate_arc_disabled,READBACK_MODE=shift READBACK_CORNER=slow \
	  CHECK_CASE=$(abspath tests/cases/clock_gate_arc_disabled.tcl)) || status=$$?; \
	if [ $$status -ne 1 ] || ! tail -1 $(READBACK_DIR)/block_gate_arc_disabled.log | grep -q ": [0-9]* failed$$"; then \
	  tail -20 $(READBACK_DIR)/block_gate_arc_disabled.log; echo "the block's register count did not fail on its bad input"; exit 1; fi
	@echo "bad input clock_gate_arc_disabled.tcl:" && grep -h "^FAIL" $(READBACK_DIR)/block_gate_arc_disabled.log
	@$(call run_readback,$(OPENROAD),abstract,abstract) || { tail -20 $(READBACK_DIR)/abstract.log; exit 1; }
	@grep -h "^pass\|^FAIL" $(READBACK_DIR)/abstract.log
	@for pair in $(VIEW_PAIRS); do \
	  mode=$${pair%_*}; corner=$${pair#*_}; \
	  $(call run_readback,$(STA),block,block_$$pair,READBACK_MODE=$$mode READBACK_CORNER=$$corner) \
	    || { tail -20 $(READBACK_DIR)/block_$$pair.log; exit 1; }; \
	  grep -h "^pass\|^FAIL" $(READBACK_DIR)/block_$$pair.log; \
	  $(call run_readback,$(OPENROAD),model,model_$$pair,READBACK_MODE=$$mode READBACK_CORNER=$$corner) \
	    || { tail -20 $(READBACK_DIR)/model_$$pair.log; exit 1; }; \
	done
	@$(call run_readback,$(STA),table,table) || { tail -20 $(READBACK_DIR)/table.log; exit 1; }
	@grep -v "^views readback:" $(READBACK_DIR)/table.log

clean: clean_views

clean_views:
	rm -rf $(VIEW_DIR)
