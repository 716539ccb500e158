# ============================================================================
# tools.mk : team tools and their command lines
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH    ?= gatesyn
SIM      ?= poppy
EQUIV    ?= eqcheck
PNR_TOOL ?= laypnr

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The script reads its settings from the environment (SYNTH_OUT, SYNTH_SDC,
# LIBERTY_FILES, LEF_FILES, RTL_FILES, SLVT_CAP, THREADS).
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH) $(SYNTH_SCRIPT)

# One unit alone, for trials (TRIAL_TOP, TRIAL_OUT, TRIAL_SDC, LIBERTY_FILES,
# LEF_FILES, RTL_FILES, THREADS)
TRIAL_SYNTH_RUN = $(SYNTH) tools/trial_synth.tcl

# The equivalence reference is the RTL as read, flat, with the macros and
# kit cells as boxes.
SYNTH_REF    = $(SYNTH) ref --top $(TOP) --threads $(THREADS)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Verilator's command line. Sign-off builds the testbench with Verilator
# itself, so `make bench VERILATE=verilator` runs it the same way.
VERILATE ?= $(SIM) verilate
LINT      = $(VERILATE) --lint-only -Wall

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_JOB = tools/equivalence/pfe.yaml.in
EQUIV_RUN = $(EQUIV) --config
EQUIV_REMOVE_PORTS = python3 tools/equivalence/remove_ports.py

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# Flow scripts run as `$(PNR) script.tcl`, with OpenROAD's commands. The
# router's own options come from a hook file that flow/pfe_setup.tcl reads
# from the environment.
export LAYOUT_HOOKS := tools/layout_hooks.tcl
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

# Four-state simulation of a check's testbench, compiled and run at once:
# $(call check_sim,TOP) FILES. It exits 1 on $error. A netlist runs with the
# kit's cell models without their specify blocks.
check_sim      = $(SIM) sim --timescale 1ns/1ps --seed 1 --top $(1)
CHECK_SIM_GATE = -nospecify

# ----------------------------------------------------------------------------
# Register census
# ----------------------------------------------------------------------------

# The RTL as generic gates and flops, before mapping, into CENSUS_NETLIST
CENSUS_SCRIPT = tools/census_netlist.tcl
CENSUS_RUN    = $(SYNTH) $(CENSUS_SCRIPT)
