# Tool names and options

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/gatesyn/synth.tcl
SYNTH_EFFORT ?= high

# Run synthesis for LEVEL into BUILD_DIR; the log goes to $(1)
synth_run = EDA_NO_STAMP=1 SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1

# Print the main figures of the synthesis report
synth_summary = grep -h -E '^(Cells|Area|Registers|WNS|TNS)' $(REPORT_DIR)/synth_results.txt || true

# Place and route
PNR := laypnr
export PNR_HOOKS := tools/laypnr

# Run one layout stage script; the log goes to $(2)
pnr_run = $(PNR) -exit -no_init -no_splash -threads $(NUM_THREADS) -log $(2) $(1) > /dev/null 2>&1

# Open tools for pictures, the GDS merge and the checks
OPENROAD := openroad
export KLAYOUT := klayout
open_run = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS) -log $(2) $(1) > /dev/null 2>&1

# Equivalence
EQUIV := eqcheck
EQUIV_JOB := tools/eqcheck/flow_job.yaml.in
EQUIV_PREPARE := tools/eqcheck/prepare.sh
EQUIV_RESET_PREPARE := tools/eqcheck/reset_prepare.sh

# Run a prepared proof in folder $(1); the log goes to $(2)
equiv_run = cd $(1) && $(EQUIV) --config job.yaml > $(2) 2>&1

# Simulation: $(1) files, $(2) top, $(3) log, $(4) plusargs
SIM := poppy
sim_run = $(SIM) sim $(1) --top $(2) -nospecify --threads $(NUM_THREADS) --seed $(SEED) $(4) > $(3) 2>&1
