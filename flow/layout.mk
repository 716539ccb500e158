# ============================================================================
# layout.mk : floorplan, power grid, scan and placement of pfe
# ============================================================================

LAYOUT_DIR     ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
LAYOUT_SDC     ?= constraints/pfe_flow.sdc
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports
LAYOUT_LOGS    := $(LAYOUT_DIR)/logs
OPENROAD       ?= openroad

# Placement depends on the thread count, so it is pinned here and in the
# settings, whatever THREADS the command line gives.
$(LAYOUT_DIR)/%: override THREADS := 8

.PHONY: floorplan place layout_check layout_check_bad

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.png layout_check

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Every stage reads the setup, the settings, the constraints and both
# corners' libraries. The fast Liberty files sit beside the slow ones.
LAYOUT_LIBERTY := $(LIBERTY) $(filter-out $(LIBERTY),$(subst _SS_,_FF_,$(LIBERTY)))
LAYOUT_COMMON  := flow/layout.mk flow/pfe_setup.tcl flow/pfe_settings.tcl $(wildcard constraints/*) \
                  $(LAYOUT_LIBERTY) $(LEF) $(PLATFORM_DIR)/setRC.tcl $(BUILD_FILES)

STAGE_INPUTS_layout_floorplan = $(LAYOUT_COMMON) $(LAYOUT_NETLIST) flow/pfe_floorplan.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl
STAGE_INPUTS_layout_scan_swap = $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb flow/pfe_scan_swap.tcl
STAGE_INPUTS_layout_pdn       = $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_scan.odb flow/pfe_pdn.tcl
STAGE_INPUTS_layout_gplace    = $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_pdn.odb flow/pfe_place.tcl
STAGE_INPUTS_layout_stitch    = $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_gplace.odb flow/pfe_scan_stitch.tcl
STAGE_INPUTS_layout_place     = $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_stitch.odb flow/pfe_place.tcl
STAGE_INPUTS_layout_image     = $(LAYOUT_DIR)/3_place.def flow/pfe_image.tcl flow/pfe_settings.tcl $(LEF)

STAGE_TOOLS_layout_floorplan = $(PNR_TOOL) -version
STAGE_TOOLS_layout_scan_swap = $(PNR_TOOL) -version
STAGE_TOOLS_layout_pdn       = $(PNR_TOOL) -version
STAGE_TOOLS_layout_gplace    = $(PNR_TOOL) -version
STAGE_TOOLS_layout_stitch    = $(PNR_TOOL) -version
STAGE_TOOLS_layout_place     = $(PNR_TOOL) -version
STAGE_TOOLS_layout_image     = $(OPENROAD) -version

# A stamp hashes the database of the stage before, so that database is
# made first.
$(STAMPS)/layout_floorplan.hash: $(LAYOUT_NETLIST)
$(STAMPS)/layout_scan_swap.hash: $(LAYOUT_DIR)/1_floorplan.odb
$(STAMPS)/layout_pdn.hash: $(LAYOUT_DIR)/1_scan.odb
$(STAMPS)/layout_gplace.hash: $(LAYOUT_DIR)/1_pdn.odb
$(STAMPS)/layout_stitch.hash: $(LAYOUT_DIR)/2_gplace.odb
$(STAMPS)/layout_place.hash: $(LAYOUT_DIR)/2_stitch.odb
$(STAMPS)/layout_image.hash: $(LAYOUT_DIR)/3_place.def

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

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def &: $(STAMPS)/layout_place.hash
	$(call run_stage,pfe_place.tcl,3_place,2_stitch,PLACE_STEP=detail)
	cat $(LAYOUT_REPORTS)/3_place_timing.rpt
	grep -h "^cells\|^Design area" $(LAYOUT_REPORTS)/3_place_area.rpt

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

$(LAYOUT_DIR)/3_place.png: $(STAMPS)/layout_image.hash
	PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DEF=$(abspath $(LAYOUT_DIR)/3_place.def) OUTPUT_IMAGE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/pfe_image.tcl > $(LAYOUT_LOGS)/3_place_image.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/3_place_image.log; exit 1; }
	test -s $@

layout_check_args = --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(LAYOUT_DIR)/3_place.def \
                    --limits signoff/pfe.limits.toml --platform $(PLATFORM_DIR) --settings flow/pfe_settings.tcl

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
