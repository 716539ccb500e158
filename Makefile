# ============================================================================
# Makefile : build of the pfe block, from RTL to placement
# ============================================================================

TOP     := pfe
BUILD   ?= build
DESIGN  ?= design.json
THREADS ?= 8

# Highest share of SLVT cells that synthesis may leave
SLVT_CAP ?= 35

include tools/tools.mk

VERILATOR ?= verilator

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

.PHONY: all ci lint synth early equivalence bench floorplan place clean FORCE

all: lint synth early equivalence bench floorplan place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every landing: lint, synthesis, the flow through placement with the layout
# check, equivalence of the placed netlist with the RTL, sign-off's lock,
# design, bench, coverage (90% of lines and branches) and mutant checks,
# and its early run on the placed design. Any
# failing step stops the target, so its last line counts all six. A
# sign-off verdict of FAIL or ERROR fails the target; OPEN (every failure
# listed in signoff/pending) and PARTIAL pass.
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci: lint synth place
	$(MAKE) --no-print-directory equivalence EQ_NAME=place EQ_NETLIST=$(BUILD)/layout/3_place.v
	$(MAKE) --no-print-directory ci-function ci-early
	@echo "ci: 6 passed, 0 failed"

.PHONY: ci-function ci-early

ci-function:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/ci-function \
	  > $(BUILD)/signoff/ci-function.log 2>&1 || { tail -40 $(BUILD)/signoff/ci-function.log; exit 1; }
	@grep -h "^FAIL\|^OPEN\|^SIGNOFF" $(BUILD)/signoff/ci-function.log

ci-early:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(TOP).toml --early $(BUILD)/layout/3_place.def --out $(BUILD)/signoff/ci-early \
	  > $(BUILD)/signoff/ci-early.log 2>&1 || { tail -40 $(BUILD)/signoff/ci-early.log; exit 1; }
	@grep -h "^FAIL\|^SIGNOFF" $(BUILD)/signoff/ci-early.log

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

# design.json lists the RTL and the testbench. A file that cannot be read
# stops every stage that needs it.
design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join(str(x) for x in ($(1))))' \
                 || echo DESIGN_UNREADABLE)
bench_key = (d.get("bench") or {}).get("$(1)")

ifneq ($(wildcard $(DESIGN)),)
RTL_FILES       := $(call design,d["files"])
RTL_INCLUDES    := $(call design,d.get("inc") or [])
BENCH_TOP       := $(call design,[$(call bench_key,top)] if d.get("bench") else [])
BENCH_FILES     := $(call design,$(call bench_key,files) or [])
BENCH_INCLUDES  := $(call design,$(call bench_key,inc) or [])
BENCH_DATA      := $(call design,$(call bench_key,data) or [])
BENCH_DEFINES   := $(call design,["+define+" + x for x in $(call bench_key,defines) or []])
BENCH_TIMESCALE := $(call design,[$(call bench_key,timescale) or "1ns/1ps"])
BENCH_PERIOD    := $(call design,[d["clocks"][0]["period_ns"]])
endif

DESIGN_ALL = $(RTL_FILES) $(RTL_INCLUDES) $(BENCH_TOP) $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_DATA) \
             $(BENCH_DEFINES) $(BENCH_TIMESCALE) $(BENCH_PERIOD)

check_design = $(if $(RTL_FILES),,$(error $(DESIGN) is missing or lists no files)) \
               $(if $(findstring DESIGN_UNREADABLE,$(DESIGN_ALL)),$(error $(DESIGN) cannot be read))

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
MACROS       := fakeregfile_64x64 fakeram_256x64 fakeram_256x128

# Slow corner, LVT first: the first library sets the units, and the flops
# come from LVT alone. The macros have a typical view only.
vt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz

LIBERTY := $(foreach vt,LVT RVT SLVT,$(call vt_libs,$(vt))) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef \
           $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's input files, its tool's version and
# its settings, and is rewritten only when they change. A stage therefore
# runs again when the content of an input changes, never for its date alone.
# A stamp of a stage that reads another stage's output names that output as
# a prerequisite. The Makefile itself is no input, so that adding a target
# does not redo the layout: after a change of a recipe, run make clean.
STAMPS      := $(BUILD)/stamps
BUILD_FILES := tools/tools.mk

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(STAGE_INPUTS_$*)); $(STAGE_TOOLS_$*); echo '$(STAGE_SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

FORCE:

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

# Models of the kit cells and macros that the RTL instantiates. Warnings
# count in the RTL alone.
LINT_DIR    := $(BUILD)/lint
LINT_MODELS ?= $(wildcard models/*.v tb/cells/*.v)
LINT_FILES   = $(sort $(LINT_MODELS))

STAGE_INPUTS_lint = $(RTL_FILES) $(LINT_FILES) $(BUILD_FILES)
STAGE_TOOLS_lint  = $(VERILATOR) --version
STAGE_SETTINGS_lint = $(TOP) $(RTL_FILES) $(RTL_INCLUDES)

lint: $(LINT_DIR)/passed

$(LINT_DIR)/passed: $(STAMPS)/lint.hash
	$(check_design)
	@rm -rf $(LINT_DIR) && mkdir -p $(LINT_DIR)
	@{ echo '`verilator_config'; $(foreach file,$(LINT_FILES),echo 'lint_off -file "$(file)"';) } > $(LINT_DIR)/waivers.vlt
	@echo "lint: $(words $(RTL_FILES)) RTL files"
	@$(VERILATOR) --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module $(TOP) $(addprefix -I,$(RTL_INCLUDES)) \
	  $(LINT_DIR)/waivers.vlt $(RTL_FILES) $(LINT_FILES) > $(LINT_DIR)/lint.log 2>&1 \
	  || { cat $(LINT_DIR)/lint.log; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/pfe_flow.sdc

# The flow constraints and what they source, sign-off's port budget helper
# among them
SIGNOFF_SDC       := /opt/signoff/sdc.tcl
SYNTH_CONSTRAINTS := $(SYNTH_SDC) $(addprefix constraints/,pfe_clocks.tcl pfe_environment.tcl pfe_ports.tcl) \
                     $(SIGNOFF_SDC)

STAGE_INPUTS_synth = $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_CONSTRAINTS) $(LIBERTY) $(LEF) $(BUILD_FILES)
STAGE_TOOLS_synth  = $(SYNTH) --version
STAGE_SETTINGS_synth = $(RTL_FILES) $(SYNTH_SDC) $(SLVT_CAP)

synth: $(SYNTH_DIR)/$(TOP).v

# The netlist, its stages and reports are built aside and moved in whole,
# so that the folder never holds a mix of two runs. Synthesis reads a copy
# of the RTL, which the equivalence reference reads too.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/,$(RTL_FILES))

$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.hash
	$(check_design)
	@rm -rf $(SYNTH_DIR).new && mkdir -p $(SYNTH_DIR).new
	@cp --parents $(RTL_FILES) $(SYNTH_DIR).new
	@echo "synth: $(words $(RTL_FILES)) RTL files, $(SYNTH_SDC), $(THREADS) threads"
	@SYNTH_OUT=$(SYNTH_DIR).new SYNTH_SDC=$(SYNTH_SDC) SLVT_CAP=$(SLVT_CAP) THREADS=$(THREADS) \
	  LIBERTY_FILES="$(LIBERTY)" LEF_FILES="$(LEF)" RTL_FILES="$(addprefix $(SYNTH_DIR).new/,$(RTL_FILES))" \
	  $(SYNTH_RUN) > $(SYNTH_DIR).new/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR).new/synth.log; exit 1; }
	@rm -rf $(SYNTH_DIR) && mv $(SYNTH_DIR).new $(SYNTH_DIR)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/vt.txt $(SYNTH_DIR)/reports/slack.txt

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Sign-off's early run holds the mode constraints to the specification's
# limits on the synthesized netlist, with ideal clocks.
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
EARLY_DIR      := $(BUILD)/early

STAGE_INPUTS_early = $(DESIGN) $(SIGNOFF_CONFIG) $(wildcard signoff/*.limits.toml) $(wildcard constraints/*) \
                     $(SIGNOFF_SDC) $(SYNTH_DIR)/$(TOP).v
STAGE_TOOLS_early  = signoff --version

$(STAMPS)/early.hash: $(SYNTH_DIR)/$(TOP).v

early: $(EARLY_DIR)/passed

$(EARLY_DIR)/passed: $(STAMPS)/early.hash
	@rm -rf $(EARLY_DIR) && mkdir -p $(EARLY_DIR)
	@echo "early: $(SIGNOFF_CONFIG) on $(SYNTH_DIR)/$(TOP).v"
	@signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_DIR)/$(TOP).v > $(EARLY_DIR)/signoff.log 2>&1 \
	  || { cat $(EARLY_DIR)/signoff.log; exit 1; }
	@grep -h "^PASS\|^FAIL\|^SIGNOFF" $(EARLY_DIR)/signoff.log
	@touch $@

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The synthesized netlist by default. A later netlist, once its chains are
# stitched, is proved the same way:
#   make equivalence EQ_NAME=place EQ_NETLIST=build/layout/3_place.v
# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real folder, with its inputs in in/.
EQ_NAME    ?= synth
EQ_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQ_DIR     := $(BUILD)/equivalence/$(EQ_NAME)

STAGE_INPUTS_equivalence_$(EQ_NAME) = $(SYNTH_RTL) $(EQ_NETLIST) $(EQUIV_JOB) tools/equivalence/remove_ports.py $(BUILD_FILES)
STAGE_TOOLS_equivalence_$(EQ_NAME)  = $(SYNTH) --version; $(EQUIV) --version

$(STAMPS)/equivalence_$(EQ_NAME).hash: $(EQ_NETLIST) $(SYNTH_DIR)/$(TOP).v

equivalence: $(EQ_DIR)/passed

empty :=
comma := ,
LIBERTY_LIST = $(subst $(empty) $(empty),$(comma) ,$(patsubst %,'%',$(strip $(LIBERTY))))

$(EQ_DIR)/passed: $(STAMPS)/equivalence_$(EQ_NAME).hash
	$(check_design)
	@real=$$(realpath -m $(EQ_DIR)) && rm -rf $$real && mkdir -p $$real/in
	@echo "equivalence: $(EQ_NETLIST) against the RTL"
	@$(SYNTH_REF) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.found $(SYNTH_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@$(EQUIV_REMOVE_PORTS) $(EQ_NETLIST) $(EQ_DIR)/in/$(TOP).v scan_out
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@sed -e 's|@NETLIST@|$(TOP).v|' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBERTY@|$(LIBERTY_LIST)|" \
	  $(EQUIV_JOB) > $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -h "Verdict" $(EQ_DIR)/run.log
	@touch $@

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Each entry of the bench's plusargs is one run, from the repository root,
# with the first clock's period last, as sign-off runs it. A run passes when
# it exits with 0, prints no BENCH FAIL, %Error or %Fatal, and its last line
# before the simulator's own closing lines is BENCH PASS.
BENCH_DIR     := $(BUILD)/bench
BENCH_MODELS  ?= $(wildcard models/*.v tb/cells/*.v)
BENCH_SOURCES  = $(RTL_FILES) $(filter-out $(BENCH_FILES),$(BENCH_MODELS)) $(BENCH_FILES)
BENCH_TIMEOUT ?= 600

STAGE_INPUTS_bench = $(DESIGN) $(BENCH_SOURCES) $(BENCH_DATA) $(BUILD_FILES)
STAGE_TOOLS_bench  = $(VERILATE) --version

bench_verdict = awk '/^- (.*: Verilog \$$finish|S i m u l a t i o n)/ { done = 1 } \
                     /BENCH FAIL|%Error|%Fatal/ { bad = 1 } \
                     !done && NF && !/^(FIGURE |SIGNOFF |- )/ { last = $$0 } \
                     END { sub(/^[ \t]+/, "", last); sub(/[ \t]+$$/, "", last); exit !(last == "BENCH PASS" && !bad) }'

bench: $(BENCH_DIR)/passed

$(BENCH_DIR)/passed: $(STAMPS)/bench.hash
	$(check_design)
	$(if $(BENCH_TOP),,$(error $(DESIGN) gives no bench))
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	@echo "bench: $(BENCH_TOP), built by $(VERILATE)"
	@$(VERILATE) --binary --timing -Wno-fatal -j $(THREADS) --timescale $(BENCH_TIMESCALE) \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o bench \
	  $(BENCH_DEFINES) $(addprefix -I,$(RTL_INCLUDES) $(BENCH_INCLUDES)) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }
	@python3 -c 'import json; [print(run) for run in (json.load(open("$(DESIGN)"))["bench"].get("plusargs") or [""])]' \
	  > $(BENCH_DIR)/runs.txt
	@number=0; failed=0; \
	while IFS= read -r run; do \
	  number=$$((number + 1)); log=$(BENCH_DIR)/run$$number.log; \
	  if timeout $(BENCH_TIMEOUT) $(BENCH_DIR)/obj/bench +verilator+seed+1 $$run +period_ns=$(BENCH_PERIOD) \
	       > $$log 2>&1 && $(bench_verdict) $$log; then \
	    echo "pass  $$run"; else echo "FAIL  $$run, see $$log"; failed=$$((failed + 1)); fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$((number - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$number -gt 0 ]
	@touch $@

# Listed misses: runs that fail on the present RTL and stay out of the
# sign-off bench until their causes are mended, each with its row in
# signoff/pending. The target prints each miss's last verdict line, and
# fails when a miss passes, so that the run goes back into the bench.
BENCH_MISSES ?= +test=latency_data +test=latency_data_aligned +test=latency_data_unaligned

.PHONY: bench-misses

bench-misses: $(BENCH_DIR)/passed
	@status=0; for run in $(BENCH_MISSES); do \
	  log=$(BENCH_DIR)/miss_$${run#+test=}.log; \
	  if timeout $(BENCH_TIMEOUT) $(BENCH_DIR)/obj/bench +verilator+seed+1 $$run +period_ns=$(BENCH_PERIOD) \
	       > $$log 2>&1 && $(bench_verdict) $$log; then \
	    echo "pass  $$run, a listed miss that now passes"; status=1; \
	  else echo "miss  $$run: $$(grep -h 'BENCH FAIL' $$log | tail -1)"; fi; \
	done; exit $$status

# Random latency sweep: +test=latency_random once for each seed from 1 to
# LATENCY_SWEEP_SEEDS, THREADS at a time. Each line of latency_sweep.txt
# holds a seed, its worst latency in core cycles and its verdict. A run
# that fails, or that prints no latency figure because it could not run or
# crashed, fails the target. LATENCY_SWEEP_BENCH may name a bench built
# elsewhere, from an older RTL for instance, and the sign-off bench is then
# neither built nor run.
LATENCY_SWEEP_SEEDS ?= 200
LATENCY_SWEEP_BENCH ?= $(BENCH_DIR)/obj/bench
LATENCY_SWEEP_DIR   := $(BENCH_DIR)/latency_sweep

.PHONY: latency-sweep

latency-sweep: $(if $(filter $(BENCH_DIR)/obj/bench,$(LATENCY_SWEEP_BENCH)),$(BENCH_DIR)/passed)
	@rm -rf $(LATENCY_SWEEP_DIR) && mkdir -p $(LATENCY_SWEEP_DIR)
	@echo "latency-sweep: seeds 1 to $(LATENCY_SWEEP_SEEDS) of $(LATENCY_SWEEP_BENCH), $(THREADS) at a time"
	@for seed in $$(seq 1 $(LATENCY_SWEEP_SEEDS)); do \
	  while [ $$(jobs -pr | wc -l) -ge $(THREADS) ]; do wait -n || true; done; \
	  { log=$(LATENCY_SWEEP_DIR)/seed$$seed.log; verdict=FAIL; \
	    if timeout $(BENCH_TIMEOUT) $(LATENCY_SWEEP_BENCH) +verilator+seed+1 +test=latency_random +seed=$$seed \
	         +period_ns=$(BENCH_PERIOD) > $$log 2>&1 && $(bench_verdict) $$log; then verdict=pass; fi; \
	    worst=$$(awk '/^FIGURE latency_cycles [0-9]+$$/ { worst = $$3 } END { print (worst == "" ? "none" : worst) }' $$log); \
	    printf "%5d %5s  %s\n" $$seed $$worst $$verdict > $(LATENCY_SWEEP_DIR)/seed$$seed.txt; } & \
	done; wait
	@for seed in $$(seq 1 $(LATENCY_SWEEP_SEEDS)); do cat $(LATENCY_SWEEP_DIR)/seed$$seed.txt; done \
	  > $(BENCH_DIR)/latency_sweep.txt
	@echo "worst latency  seeds" && awk '{ print $$2 }' $(BENCH_DIR)/latency_sweep.txt | sort -n | uniq -c \
	  | awk '{ printf "%13s  %5d\n", $$2, $$1 }'
	@awk -v seeds=$(LATENCY_SWEEP_SEEDS) '$$3 != "pass" || $$2 == "none" { failed++ } \
	     END { printf "latency-sweep: %d passed, %d failed\n", NR - failed, failed; exit NR == 0 || NR != seeds || failed > 0 }' \
	  $(BENCH_DIR)/latency_sweep.txt \
	  || { awk '$$3 != "pass" || $$2 == "none"' $(BENCH_DIR)/latency_sweep.txt | head -20; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The floorplan and placement rules read the netlist in build/synth and the
# constraints in constraints/, and run their scripts with $(PNR).
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
else
floorplan place:
	@echo "flow/layout.mk is missing, so there are no layout rules" >&2
	@exit 1
endif

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------

clean:
	rm -rf $(STAMPS) $(LINT_DIR) $(SYNTH_DIR) $(SYNTH_DIR).new $(EARLY_DIR) $(BUILD)/equivalence $(BENCH_DIR) $(LAYOUT_DIR)

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

# Targets of the specification that sign-off does not measure. A check
# reads the databases that the layout left and never builds them. Each one
# first shows that it fails on its bad input from tests/cases/.
.PHONY: checks check-clocks check-hold-buffers check-vt check-utilization check-gray check-xprop check-scan \
        check-hold-classes check-gate-liberty check-gating check-clocks-bad check-hold-buffers-bad \
        check-vt-bad check-utilization-bad check-gray-bad check-xprop-bad check-scan-bad check-hold-classes-bad \
        check-gate-liberty-bad check-gating-bad coarse-proof coarse-proof-bad

checks: check-clocks check-hold-buffers check-vt check-utilization check-gray check-xprop check-scan check-hold-classes \
        check-gate-liberty check-gating

LAYOUT_DIR    ?= $(BUILD)/layout
CHECK_DIR     := $(BUILD)/checks
CHECK_CASES   := tests/cases
CHECK_TIMEOUT ?= 1800
CHECK_SDC     := constraints/pfe_func.sdc

# The routed database, or the clock tree's until routing has run. Any other
# database can be named on the command line.
CHECK_FINAL_DB     ?= $(firstword $(wildcard $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/4_cts.odb))
CHECK_FLOORPLAN_DB ?= $(LAYOUT_DIR)/1_floorplan.odb

need_final_db = $(if $(CHECK_FINAL_DB),,$(error no routed or clock-tree database in $(LAYOUT_DIR), set CHECK_FINAL_DB))

# A check script runs in a fresh session and passes when it exits with 0
# and its last line says so: $(call run_check,SCRIPT,LOG,VARIABLES). Its
# bad input must make it fail on its verdict (exit 1 and a count of failed
# items), never on a crash: $(call run_check_bad,SCRIPT,LOG,VARIABLES).
check_env = CHECK_REPORT=$(abspath $(basename $(2)).rpt) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CASE= $(3)
CHECK_TOOL = $(PNR)

define run_check
	@mkdir -p $(dir $(2))
	@$(check_env) timeout $(CHECK_TIMEOUT) $(CHECK_TOOL) scripts/$(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@tail -1 $(2) | grep -q ": passed$$" || { tail -30 $(2); exit 1; }
	@cat $(basename $(2)).rpt
endef

define run_check_bad
	@mkdir -p $(dir $(2))
	@status=0; $(check_env) timeout $(CHECK_TIMEOUT) $(CHECK_TOOL) scripts/$(1) > $(2) 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! tail -1 $(2) | grep -q ": [0-9]* failed$$"; then \
	  tail -30 $(2); echo "$(1) did not fail on its bad input (exit $$status, see $(2))"; exit 1; fi
	@echo "bad input $(notdir $(basename $(2))):" && grep -h "^FAIL" $(basename $(2)).rpt
endef

# A testbench passes when the simulator exits with 0 and the bench's last
# word is PASS: $(call run_sim,TOP,LOG,FILES,PREFIX). On a bad input it must
# report a failed item: $(call run_sim_bad,TOP,LOG,FILES,PREFIX).
define run_sim
	@mkdir -p $(dir $(2))
	@timeout $(CHECK_TIMEOUT) $(call check_sim,$(1)) $(3) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
	@grep -h "^$(4): " $(2)
	@grep -q "^$(4): PASS$$" $(2)
endef

define run_sim_bad
	@mkdir -p $(dir $(2))
	@status=0; timeout $(CHECK_TIMEOUT) $(call check_sim,$(1)) $(3) > $(2) 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^$(4): FAIL" $(2); then \
	  tail -30 $(2); echo "$(1) did not fail on its bad input (exit $$status, see $(2))"; exit 1; fi
	@echo "bad input $(notdir $(basename $(2))):" && grep -h "^$(4): FAIL" $(2)
endef

# ----------------------------------------------------------------------------
# Clocks, hold buffers, threshold voltage, utilization, Gray pointers
# ----------------------------------------------------------------------------

check-clocks: check-clocks-bad
	$(need_final_db)
	$(call run_check,check_clocks.tcl,$(CHECK_DIR)/clocks/slow.log,CHECK_DB=$(CHECK_FINAL_DB) CHECK_SDC=$(CHECK_SDC) CHECK_CORNER=slow)
	$(call run_check,check_clocks.tcl,$(CHECK_DIR)/clocks/fast.log,CHECK_DB=$(CHECK_FINAL_DB) CHECK_SDC=$(CHECK_SDC) CHECK_CORNER=fast)

check-clocks-bad:
	$(need_final_db)
	$(call run_check_bad,check_clocks.tcl,$(CHECK_DIR)/clocks/clocks_late_leaf.log,CHECK_DB=$(CHECK_FINAL_DB) \
	  CHECK_SDC=$(CHECK_SDC) CHECK_CORNER=slow CHECK_CASE=$(CHECK_CASES)/clocks_late_leaf.tcl)

check-hold-buffers: check-hold-buffers-bad
	$(need_final_db)
	$(call run_check,check_hold_buffers.tcl,$(CHECK_DIR)/hold_buffers/final.log,CHECK_DB=$(CHECK_FINAL_DB))

check-hold-buffers-bad:
	$(need_final_db)
	$(call run_check_bad,check_hold_buffers.tcl,$(CHECK_DIR)/hold_buffers/hold_buffers_excess.log,CHECK_DB=$(CHECK_FINAL_DB) \
	  CHECK_CASE=$(CHECK_CASES)/hold_buffers_excess.tcl)

check-vt: check-vt-bad
	$(need_final_db)
	$(call run_check,check_vt.tcl,$(CHECK_DIR)/vt/final.log,CHECK_DB=$(CHECK_FINAL_DB))

check-vt-bad:
	$(need_final_db)
	$(call run_check_bad,check_vt.tcl,$(CHECK_DIR)/vt/vt_slvt_swap.log,CHECK_DB=$(CHECK_FINAL_DB) \
	  CHECK_CASE=$(CHECK_CASES)/vt_slvt_swap.tcl)

check-utilization: check-utilization-bad
	$(need_final_db)
	$(call run_check,check_utilization.tcl,$(CHECK_DIR)/utilization/floorplan.log,CHECK_DB=$(CHECK_FLOORPLAN_DB) CHECK_STAGE=floorplan)
	$(call run_check,check_utilization.tcl,$(CHECK_DIR)/utilization/final.log,CHECK_DB=$(CHECK_FINAL_DB) CHECK_STAGE=final)

check-utilization-bad:
	$(call run_check_bad,check_utilization.tcl,$(CHECK_DIR)/utilization/utilization_grown.log,CHECK_DB=$(CHECK_FLOORPLAN_DB) \
	  CHECK_STAGE=floorplan CHECK_CASE=$(CHECK_CASES)/utilization_grown.tcl)

check-gray: check-gray-bad
	$(need_final_db)
	$(call run_check,check_gray.tcl,$(CHECK_DIR)/gray/slow.log,CHECK_DB=$(CHECK_FINAL_DB) CHECK_SDC=$(CHECK_SDC) CHECK_CORNER=slow)

check-gray-bad:
	$(need_final_db)
	$(call run_check_bad,check_gray.tcl,$(CHECK_DIR)/gray/gray_long_route.log,CHECK_DB=$(CHECK_FINAL_DB) \
	  CHECK_SDC=$(CHECK_SDC) CHECK_CORNER=slow CHECK_CASE=$(CHECK_CASES)/gray_long_route.tcl)

# Clock-gating setup and hold at every gate copy, in func at both corners.
# A trial tree asks GATING_MARGIN ps of setup slack of every copy.
GATING_MARGIN ?= 0

check-gating: check-gating-bad
	$(need_final_db)
	$(call run_check,check_gating.tcl,$(CHECK_DIR)/gating/slow.log,CHECK_DB=$(CHECK_FINAL_DB) CHECK_SDC=$(CHECK_SDC) \
	  CHECK_CORNER=slow CHECK_GATING_MARGIN=$(GATING_MARGIN))
	$(call run_check,check_gating.tcl,$(CHECK_DIR)/gating/fast.log,CHECK_DB=$(CHECK_FINAL_DB) CHECK_SDC=$(CHECK_SDC) \
	  CHECK_CORNER=fast CHECK_GATING_MARGIN=$(GATING_MARGIN))

check-gating-bad:
	$(need_final_db)
	$(call run_check_bad,check_gating.tcl,$(CHECK_DIR)/gating/gating_late_enable.log,CHECK_DB=$(CHECK_FINAL_DB) \
	  CHECK_SDC=$(CHECK_SDC) CHECK_CORNER=slow CHECK_CASE=$(CHECK_CASES)/gating_late_enable.tcl)

# ----------------------------------------------------------------------------
# Hold by class
# ----------------------------------------------------------------------------

# One session for each mode and corner, never two corners in one, since
# the fast corner then takes the slow one's clock latencies. Two threads
# each let the four run side by side under make -j.
HOLD_SESSIONS := func-slow func-fast shift-slow shift-fast
HOLD_THREADS  := 2
HOLD_DIR      := $(CHECK_DIR)/hold_classes
HOLD_REPORTS  := $(foreach session,$(HOLD_SESSIONS),$(HOLD_DIR)/$(subst -,_,$(session)).rpt)

hold_liberty = $(if $(filter fast,$(1)),$(subst _SS_,_FF_,$(LIBERTY)),$(LIBERTY))
hold_env     = CHECK_DB=$(CHECK_FINAL_DB) CHECK_MODE=$(1) CHECK_SDC=constraints/$(TOP)_$(1).sdc CHECK_CORNER=$(2) \
               CHECK_LIBERTY="$(call hold_liberty,$(2))" CHECK_THREADS=$(HOLD_THREADS)
hold_session = $(call hold_env,$(word 1,$(subst -, ,$(1))),$(word 2,$(subst -, ,$(1))))

check-hold-classes check-hold-classes-%: override THREADS := $(HOLD_THREADS)

check-hold-classes: $(addprefix check-hold-classes-,$(HOLD_SESSIONS))
	@awk '/^class / { if (!tables++) print; table = 1; next } table && NF == 0 { table = 0 } table { print } \
	      END { exit tables != $(words $(HOLD_SESSIONS)) }' $(HOLD_REPORTS) > $(HOLD_DIR)/summary.rpt \
	  || { echo "check-hold-classes: a session report has no table"; exit 1; }
	@echo "hold slack by class on $(CHECK_FINAL_DB):" && cat $(HOLD_DIR)/summary.rpt

$(addprefix check-hold-classes-,$(HOLD_SESSIONS)): check-hold-classes-%: check-hold-classes-bad
	$(need_final_db)
	$(call run_check,check_hold_classes.tcl,$(HOLD_DIR)/$(subst -,_,$*).log,$(call hold_session,$*))

check-hold-classes-bad:
	$(need_final_db)
	$(call run_check_bad,check_hold_classes.tcl,$(HOLD_DIR)/hold_classes_uncertainty.log,$(call hold_session,func-fast) \
	  CHECK_CASE=$(CHECK_CASES)/hold_classes_uncertainty.tcl)
	$(call run_check_bad,check_hold_classes.tcl,$(HOLD_DIR)/clock_gate_arc_disabled.log,$(call hold_session,shift-slow) \
	  CHECK_CASE=$(CHECK_CASES)/clock_gate_arc_disabled.tcl)

# ----------------------------------------------------------------------------
# Clock gate in plain OpenSTA
# ----------------------------------------------------------------------------

# A clock gate with its test enable held at 1 and one flop behind it, in
# plain OpenSTA, where the top level times the block. The kit's own Liberty
# is the bad input, and the sessions' copy of it must clock the flop.
check-gate-liberty check-gate-liberty-bad: CHECK_TOOL = $(STA) -no_init -no_splash -threads 1 -exit

check-gate-liberty: check-gate-liberty-bad
	$(call run_check,check_gate_liberty.tcl,$(CHECK_DIR)/gate_liberty/copy.log)

check-gate-liberty-bad:
	$(call run_check_bad,check_gate_liberty.tcl,$(CHECK_DIR)/gate_liberty/kit.log,CHECK_KIT_LIBERTY=1)

# ----------------------------------------------------------------------------
# Coarse enables of the gated banks
# ----------------------------------------------------------------------------

# A bank whose exact select is too late for its gate is split, and its
# assertion labelled *_coarse, that the select implies the coarse term, is
# proved by Yosys on the top with every register and input free. The RTL
# alone is read, the macros and the clock gate cell as black boxes. No
# assertion at all fails the proof. Release 1.2 splits no bank, so these
# targets stay out of the project checks that sign-off runs, and are run
# when a bank is split.
COARSE_DIR     := $(CHECK_DIR)/coarse
COARSE_TIMEOUT ?= 900
COARSE_RUN      = timeout $(COARSE_TIMEOUT) python3 scripts/check_coarse.py --design $(DESIGN) --models $(LINT_FILES)
COARSE_BAD      = coarse_branch_left_out

coarse-proof: coarse-proof-bad
	$(check_design)
	@mkdir -p $(COARSE_DIR)
	@$(COARSE_RUN) --work-dir $(COARSE_DIR)/rtl --report $(COARSE_DIR)/rtl.rpt > $(COARSE_DIR)/rtl.log 2>&1 \
	  || { tail -30 $(COARSE_DIR)/rtl.log; exit 1; }
	@tail -1 $(COARSE_DIR)/rtl.log | grep -q ": [0-9]* passed$$" || { tail -30 $(COARSE_DIR)/rtl.log; exit 1; }
	@cat $(COARSE_DIR)/rtl.rpt

# The bad case uses the design's clock gate wrapper, and must fail on a
# counterexample rather than on an error of the run.
coarse-proof-bad:
	$(check_design)
	@mkdir -p $(COARSE_DIR)
	@status=0; $(COARSE_RUN) --files $(filter %/pfe_clock_gate.sv,$(RTL_FILES)) $(CHECK_CASES)/$(COARSE_BAD).sv \
	  --top $(COARSE_BAD) --work-dir $(COARSE_DIR)/$(COARSE_BAD) --report $(COARSE_DIR)/$(COARSE_BAD).rpt \
	  > $(COARSE_DIR)/$(COARSE_BAD).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! tail -1 $(COARSE_DIR)/$(COARSE_BAD).log | grep -q ": [0-9]* failed$$" \
	  || ! grep -q "^FAIL.*counterexample$$" $(COARSE_DIR)/$(COARSE_BAD).rpt; then \
	  tail -30 $(COARSE_DIR)/$(COARSE_BAD).log; \
	  echo "check_coarse.py did not fail on its bad input (exit $$status, see $(COARSE_DIR)/$(COARSE_BAD).log)"; exit 1; fi
	@echo "bad input $(COARSE_BAD):" && grep -h "^FAIL" $(COARSE_DIR)/$(COARSE_BAD).rpt

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------

# The kit models the RVT cells alone. The LVT and SLVT cells have the same
# functions, so run-time copies under their names are made here.
CHECK_CELL_DIR   := $(CHECK_DIR)/cells
CHECK_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CHECK_MACROS     := $(wildcard models/*.v)

$(CHECK_CELL_DIR)/models.txt: $(CHECK_KIT_MODELS)
	$(if $(CHECK_KIT_MODELS),,$(error no cell models in $(PLATFORM_DIR)/verilog/stdcell))
	@rm -rf $(@D) && mkdir -p $(@D)
	@for model in $^; do \
	  for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${vt}_$$(basename $$model); done; \
	done
	@ls $^ $(@D)/*.v > $@

check_cells = $$(cat $(CHECK_CELL_DIR)/models.txt)

# Control outputs known after reset, on the RTL and the final netlist. Run
# with make -k to see both when the first fails.
.PHONY: check-xprop-rtl check-xprop-netlist

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl: check-xprop-bad
	$(check_design)
	$(call run_sim,check_xprop_tb,$(CHECK_DIR)/xprop/rtl.log,$(RTL_FILES) $(BENCH_MODELS) scripts/check_xprop_tb.sv,xprop)

check-xprop-netlist: check-xprop-bad $(CHECK_CELL_DIR)/models.txt
	$(need_final_db)
	$(call run_check,check_netlist.tcl,$(CHECK_DIR)/xprop/netlist.log,CHECK_DB=$(CHECK_FINAL_DB) \
	  CHECK_NETLIST=$(abspath $(CHECK_DIR)/xprop/$(TOP).v))
	$(call run_sim,check_xprop_tb,$(CHECK_DIR)/xprop/gates.log,$(CHECK_SIM_GATE) $(CHECK_DIR)/xprop/$(TOP).v $(check_cells) \
	  $(CHECK_MACROS) scripts/check_xprop_tb.sv,xprop)

check-xprop-bad:
	$(check_design)
	$(call run_sim_bad,check_xprop_tb,$(CHECK_DIR)/xprop/xprop_reset_stuck.log,$(filter-out %/pfe_reset_sync.sv,$(RTL_FILES)) \
	  $(CHECK_CASES)/xprop_reset_stuck.sv $(BENCH_MODELS) scripts/check_xprop_tb.sv,xprop)

# A pattern through every chain of the final netlist in shift mode
check_scan_files = $(CHECK_SIM_GATE) $(1)/$(TOP).v $(check_cells) $(CHECK_MACROS) $(1)/check_scan_chains.sv scripts/check_scan_tb.sv

check-scan: check-scan-bad $(CHECK_CELL_DIR)/models.txt
	$(need_final_db)
	$(call run_check,check_scan_trace.tcl,$(CHECK_DIR)/scan/trace.log,CHECK_DB=$(CHECK_FINAL_DB) \
	  CHECK_NETLIST=$(abspath $(CHECK_DIR)/scan/$(TOP).v) CHECK_CHAINS=$(abspath $(CHECK_DIR)/scan/check_scan_chains.sv))
	$(call run_sim,check_scan_tb,$(CHECK_DIR)/scan/shift.log,$(call check_scan_files,$(CHECK_DIR)/scan),scan)

# The cut enable leaves the traced chains whole, so only the shift finds it
check-scan-bad: $(CHECK_CELL_DIR)/models.txt
	$(need_final_db)
	$(call run_check,check_scan_trace.tcl,$(CHECK_DIR)/scan/bad/trace.log,CHECK_DB=$(CHECK_FINAL_DB) \
	  CHECK_NETLIST=$(abspath $(CHECK_DIR)/scan/bad/$(TOP).v) CHECK_CHAINS=$(abspath $(CHECK_DIR)/scan/bad/check_scan_chains.sv) \
	  CHECK_CASE=$(CHECK_CASES)/scan_enable_cut.tcl)
	$(call run_sim_bad,check_scan_tb,$(CHECK_DIR)/scan/bad/scan_enable_cut.log,$(call check_scan_files,$(CHECK_DIR)/scan/bad),scan)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off run on the final layout, then the project's own checks,
# the targets named check-*. The run takes about an hour and a half, most
# of it in the single-threaded audits of each mode's constraints, and up to
# 36 GB, so never start two at once. It records its figures in
# runs/signoff.csv, to be committed. A release is a run of its own with
# SIGNOFF_FLAGS=--release, from a commit that holds the record of the same
# layout, since the command compares a release with the record and refuses
# both flags in one run. Both parts always run, and either failing fails
# the target.
SIGNOFF_LOG   := $(BUILD)/signoff/$(TOP).log
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?= --record

.PHONY: signoff

signoff: final
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@echo "signoff: $(SIGNOFF_CONFIG), log in $(SIGNOFF_LOG)"
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG) > $(SIGNOFF_LOG) 2>&1 || status=1; \
	grep -h "^FAIL\|^SIGNOFF" $(SIGNOFF_LOG) || { tail -20 $(SIGNOFF_LOG); status=1; }; \
	checks=$$({ $(MAKE) --no-print-directory -qp 2>/dev/null || true; } \
	          | sed -n 's/^\(check-[A-Za-z0-9_.-]*\):.*/\1/p' | sort -u); \
	if [ -n "$$checks" ]; then \
	  echo "signoff: project checks $$(echo $$checks)"; \
	  $(MAKE) --no-print-directory -k $$checks || status=1; \
	else \
	  echo "signoff: no project checks (check-*) are defined"; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# README picture
# ----------------------------------------------------------------------------

# doc/pfe_layout.png is committed. It is drawn from the newest layout of
# this build: the final one when it exists, else the placed one.
PICTURE_DEF ?= $(firstword $(wildcard $(LAYOUT_DIR)/6_final.def) $(LAYOUT_DIR)/3_place.def)

.PHONY: picture

# The layout viewer leaves out cells at small sizes, so the picture is
# drawn large and scaled down by ImageMagick.
picture: $(PICTURE_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DEF=$(abspath $(PICTURE_DEF)) OUTPUT_IMAGE=$(abspath $(BUILD)/picture.png) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/pfe_image.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }
	convert $(BUILD)/picture.png -resize 560x -strip doc/pfe_layout.png
	@echo "picture: doc/pfe_layout.png from $(PICTURE_DEF)"

# ----------------------------------------------------------------------------
# Register census and power by class
# ----------------------------------------------------------------------------

# The RTL as generic flops with their enable nets, each bank's enable
# counted on its own clock in the workload run of the bench. The table is
# committed as runs/census_$(CENSUS_RELEASE).txt.
.PHONY: census census-bad power-classes power-classes-bad

CENSUS_DIR     := $(BUILD)/census
CENSUS_RELEASE ?= 1.0
CENSUS_TABLE   ?= runs/census_$(CENSUS_RELEASE).txt
CENSUS_RUN_ARG ?= +test=workload

census: census-bad
	$(check_design)
	@rm -rf $(CENSUS_DIR) && mkdir -p $(CENSUS_DIR)
	@echo "census: $(words $(RTL_FILES)) RTL files, $(THREADS) threads"
	@CENSUS_NETLIST=$(CENSUS_DIR)/$(TOP).gates.v THREADS=$(THREADS) LIBERTY_FILES="$(LIBERTY)" RTL_FILES="$(RTL_FILES)" \
	  $(CENSUS_RUN) > $(CENSUS_DIR)/netlist.log 2>&1 || { tail -20 $(CENSUS_DIR)/netlist.log; exit 1; }
	@python3 scripts/census_banks.py prepare --netlist $(CENSUS_DIR)/$(TOP).gates.v --design $(DESIGN) --out-dir $(CENSUS_DIR)
	@$(VERILATE) --binary --timing -Wno-fatal -j $(THREADS) --timescale $(BENCH_TIMESCALE) \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Mdir $(CENSUS_DIR)/obj -o bench \
	  $(BENCH_DEFINES) $(CENSUS_DIR)/cells.v $(CENSUS_DIR)/$(TOP)_census.v $(BENCH_MODELS) $(BENCH_FILES) \
	  > $(CENSUS_DIR)/build.log 2>&1 || { tail -30 $(CENSUS_DIR)/build.log; exit 1; }
	@timeout $(BENCH_TIMEOUT) $(CENSUS_DIR)/obj/bench +verilator+seed+1 $(CENSUS_RUN_ARG) +period_ns=$(BENCH_PERIOD) \
	  > $(CENSUS_DIR)/run.log 2>&1 || { tail -30 $(CENSUS_DIR)/run.log; exit 1; }
	@python3 scripts/census_banks.py report --out-dir $(CENSUS_DIR) --log $(CENSUS_DIR)/run.log -o $(CENSUS_TABLE) \
	  --header "Generated by make census from commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- $(RTL_FILES) || echo ' with RTL changes'), $(CENSUS_RUN_ARG) +period_ns=$(BENCH_PERIOD)"
	@sed -n '/^Totals/,$$p' $(CENSUS_TABLE)

census-bad:
	@mkdir -p $(CENSUS_DIR)/bad
	@status=0; python3 scripts/census_banks.py prepare --netlist $(CHECK_CASES)/census_clock_untraced.v --design $(DESIGN) \
	  --out-dir $(CENSUS_DIR)/bad > $(CENSUS_DIR)/bad/census.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! tail -1 $(CENSUS_DIR)/bad/census.log | grep -q ": [0-9]* failed$$"; then \
	  cat $(CENSUS_DIR)/bad/census.log; echo "census did not fail on its bad input (exit $$status)"; exit 1; fi
	@echo "bad input census_clock_untraced:" && head -1 $(CENSUS_DIR)/bad/census.log

# Power of a sign-off report by class, the SRAM figures added
POWER_REPORT ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
POWER_DIR    := $(BUILD)/power

# The clock muxes are OA222 cells that the layout leaves unnamed, the only
# readers of the clock port buffers in its final netlist. Named here, they
# count with the clock tree and the report fails if one is missing; left
# out, they count as other logic. Release 1.0's record (runs/r12_census)
# named _107447_, _107435_ and _107450_.
POWER_CLOCK_MUXES ?=

power-classes: power-classes-bad
	@mkdir -p $(POWER_DIR)
	@python3 scripts/power_classes.py $(POWER_REPORT) --clock-muxes "$(POWER_CLOCK_MUXES)" > $(POWER_DIR)/classes.txt || { cat $(POWER_DIR)/classes.txt; exit 1; }
	@cat $(POWER_DIR)/classes.txt

power-classes-bad:
	@mkdir -p $(POWER_DIR)
	@status=0; python3 scripts/power_classes.py $(CHECK_CASES)/power_cell_unknown.tsv > $(POWER_DIR)/bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! tail -1 $(POWER_DIR)/bad.log | grep -q ": [0-9]* failed$$"; then \
	  cat $(POWER_DIR)/bad.log; echo "power_classes.py did not fail on its bad input (exit $$status)"; exit 1; fi
	@echo "bad input power_cell_unknown:" && head -1 $(POWER_DIR)/bad.log

# ----------------------------------------------------------------------------
# Trial of a second host-alignment path
# ----------------------------------------------------------------------------

# The placement unit as it is, one of its paths alone, and a unit of two
# paths whose queue takes two of their four offers a cycle, each synthesized
# alone against a clock. runs/r28_second_path.rst records the figures. The
# generator cuts rtl/pfe_place.sv by its section titles and stops when one
# is missing.
.PHONY: trial-second-path

TRIAL_DIR   := $(BUILD)/trial_second_path
TRIAL_UNITS := pfe_place pfe_place_path pfe_place_two

trial-second-path:
	@rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)/rtl
	@python3 runs/r28_second_path.py rtl/pfe_place.sv $(TRIAL_DIR)/rtl
	@cp rtl/pfe_place.sv $(TRIAL_DIR)/rtl/
	@for unit in $(TRIAL_UNITS); do \
	  TRIAL_TOP=$$unit TRIAL_OUT=$(TRIAL_DIR)/$$unit TRIAL_SDC=runs/r28_unit.sdc THREADS=$(THREADS) \
	    LIBERTY_FILES="$(LIBERTY)" LEF_FILES="$(LEF)" \
	    RTL_FILES="rtl/pfe_pkg.sv rtl/pfe_clock_gate.sv $(TRIAL_DIR)/rtl/$$unit.sv" \
	    $(TRIAL_SYNTH_RUN) > $(TRIAL_DIR)/$$unit.log 2>&1 || { tail -20 $(TRIAL_DIR)/$$unit.log; exit 1; }; \
	done
	@printf "%-16s %8s %10s %10s\n" unit cells registers "area um2"
	@for unit in $(TRIAL_UNITS); do \
	  awk -v unit=$$unit '$$1 == "cells" {c = $$2} $$1 == "registers" {r = $$2} $$1 == "area" {a = $$2} \
	    END {if (c == "" || r == "" || a == "") {print "trial: no figures for " unit; exit 1} \
	         printf "%-16s %8d %10d %10.1f\n", unit, c, r, a}' $(TRIAL_DIR)/$$unit/results.txt || exit 1; \
	done

# Trial of two runs a cycle: the least second path of the placement unit,
# which takes a beat's last 12 lanes, beside the present units that such an
# engine would change, each synthesized alone against a clock.
# runs/r30_two_runs.rst records the figures.
.PHONY: trial-two-runs

TWO_RUNS_DIR   := $(BUILD)/trial_two_runs
TWO_RUNS_UNITS := pfe_place_short:runs/r30_short_path.sv pfe_place:rtl/pfe_place.sv \
                  pfe_aligner:rtl/pfe_aligner.sv pfe_header:rtl/pfe_header.sv \
                  pfe_data_digest:rtl/pfe_data_digest.sv

trial-two-runs:
	@rm -rf $(TWO_RUNS_DIR) && mkdir -p $(TWO_RUNS_DIR)
	@for entry in $(TWO_RUNS_UNITS); do \
	  unit=$${entry%%:*}; source=$${entry#*:}; \
	  TRIAL_TOP=$$unit TRIAL_OUT=$(TWO_RUNS_DIR)/$$unit TRIAL_SDC=runs/r28_unit.sdc THREADS=$(THREADS) \
	    LIBERTY_FILES="$(LIBERTY)" LEF_FILES="$(LEF)" \
	    RTL_FILES="rtl/pfe_pkg.sv rtl/pfe_crc_pkg.sv rtl/pfe_clock_gate.sv $$source" \
	    $(TRIAL_SYNTH_RUN) > $(TWO_RUNS_DIR)/$$unit.log 2>&1 || { tail -20 $(TWO_RUNS_DIR)/$$unit.log; exit 1; }; \
	done
	@printf "%-16s %8s %10s %10s\n" unit cells registers "area um2"
	@for entry in $(TWO_RUNS_UNITS); do \
	  unit=$${entry%%:*}; \
	  awk -v unit=$$unit '$$1 == "cells" {c = $$2} $$1 == "registers" {r = $$2} $$1 == "area" {a = $$2} \
	    END {if (c == "" || r == "" || a == "") {print "trial: no figures for " unit; exit 1} \
	         printf "%-16s %8d %10d %10.1f\n", unit, c, r, a}' $(TWO_RUNS_DIR)/$$unit/results.txt || exit 1; \
	done
