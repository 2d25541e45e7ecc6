# Boolean processor cluster implementation flow

LEVEL ?= bpc_tile
LEVELS := bpc_tile bpc_cluster
NUM_THREADS ?= 4
SEED ?= 1

# Speed grade: empty for releases 1.x at 1.0 GHz, 1200 for the grade at 1.2 GHz. A grade builds in
# folders of its own (build/LEVEL_GRADE) and signs off with signoff/LEVEL_GRADE.toml.
GRADE ?=
G := $(if $(GRADE),_$(GRADE))
GRADES := base 1200
export GRADE
export TILE_VIEW_DIR := build/bpc_tile$(G)/views
CHECK_DIR := build/checks$(G)

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export LEVEL NUM_THREADS SEED
export BUILD_DIR := build/$(LEVEL)$(G)
export KIT_DIR := build/kit
export FLOW_DIR := flow/$(LEVEL)
export LOG_DIR := $(BUILD_DIR)/logs
export REPORT_DIR := $(BUILD_DIR)/reports
export VIEW_DIR := $(BUILD_DIR)/views

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all kit synth floorplan place cts route final eco views picture ci ci-flow equivalence mutant-proofs check-floorplan scan-shift signoff signoff-grade clean-level FORCE

all: final

include tools/tools.mk
-include flow/bpc_cluster/rules.mk
include flow/handoff.mk

# Kit copies
KIT_LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
KIT_CORNERS := SS TT FF
KIT_VTS := LVT SLVT
KIT_STAMP := $(KIT_DIR)/kit.done

$(KIT_STAMP): Makefile
	@mkdir -p $(KIT_DIR)/lib
	@for corner in $(KIT_CORNERS); do for vt in $(KIT_VTS); do for group in $(KIT_LIB_GROUPS); do \
	  for source in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$${group}_$${vt}_$${corner}_nldm_*.lib*; do \
	    target=$(KIT_DIR)/lib/$$(basename $${source} .gz); \
	    if [[ $$source == *.gz ]]; then zcat $$source > $$target; else cp $$source $$target; fi; \
	  done; done; done; done
	@cp $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(KIT_DIR)/lib/
	@touch $@

kit: $(KIT_STAMP)

# Content stamps: a stage's stamp is rewritten only when the hash of its inputs changes
STAMP_DIR := $(BUILD_DIR)/stamps
define stamp
	@mkdir -p $(@D) $(LOG_DIR) $(REPORT_DIR)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo "$(LEVEL) $(NUM_THREADS) $(SEED) $(1)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL) $(notdir $(basename $@)): inputs changed"; fi
endef

export RTL_LIST := $(firstword $(wildcard $(FLOW_DIR)/rtl$(G).f) $(FLOW_DIR)/rtl.f)
RTL_FILES = $(shell grep -v '^\#' $(RTL_LIST) 2>/dev/null)
SDC_FILES = $(wildcard constraints/$(LEVEL)_*.sdc) $(wildcard constraints/common_*.sdc)
FLOW_LIB = $(wildcard flow/lib/*.tcl)
LAYOUT_COMMON = $(FLOW_LIB) $(FLOW_DIR)/setup.tcl $(wildcard $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/clock.tcl) $(SDC_FILES) \
  $(wildcard $(PNR_HOOKS)/*.tcl)

# Synthesis
$(STAMP_DIR)/synth.sha: $(RTL_FILES) $(RTL_LIST) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_STAMP) FORCE
	$(call stamp,$(SYNTH_EFFORT))

$(BUILD_DIR)/synth.v: $(STAMP_DIR)/synth.sha
	@echo "$(LEVEL): synthesis"
	$(call synth_run,$(LOG_DIR)/1_synth.log)
	@$(synth_summary)

synth: $(BUILD_DIR)/synth.v

# Layout stages, each restarting from the database of the stage before
define layout_stage
$(STAMP_DIR)/$(1).sha: $(2) $(FLOW_DIR)/$(1).tcl $(3) $(LAYOUT_COMMON) FORCE
	$$(call stamp,)

$(BUILD_DIR)/$(4): $(STAMP_DIR)/$(1).sha
	@echo "$(LEVEL): $(1)"
	$$(call pnr_run,$(FLOW_DIR)/$(1).tcl,$(LOG_DIR)/$(basename $(4)).log)
	@cat $(REPORT_DIR)/$(basename $(4)).summary 2>/dev/null || true

$(1): $(BUILD_DIR)/$(4)
endef

$(eval $(call layout_stage,floorplan,$(BUILD_DIR)/synth.v,$(FLOW_DIR)/pdn.tcl,1_floorplan.odb))
$(eval $(call layout_stage,place,$(BUILD_DIR)/1_floorplan.odb,,2_place.odb))
$(eval $(call layout_stage,cts,$(BUILD_DIR)/2_place.odb,,3_cts.odb))
$(eval $(call layout_stage,route,$(BUILD_DIR)/3_cts.odb,,4_route.odb))
$(eval $(call layout_stage,final,$(BUILD_DIR)/4_route.odb,flow/lib/merge_gds.py,5_final.odb))
$(eval $(call layout_stage,eco,$(BUILD_DIR)/5_final.odb,,6_eco.odb))

# Global placement alone, for CI
$(BUILD_DIR)/2_1_gpl.odb: $(STAMP_DIR)/place.sha
	@echo "$(LEVEL): global placement"
	PLACE_STOP=gpl $(call pnr_run,$(FLOW_DIR)/place.tcl,$(LOG_DIR)/2_1_gpl.log)

# Hand-off views, one session for each corner
VIEW_CORNERS := slow fast typical

$(STAMP_DIR)/views.sha: $(BUILD_DIR)/5_final.odb $(FLOW_DIR)/views.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,)

$(VIEW_DIR)/$(LEVEL).lef: $(STAMP_DIR)/views.sha
	@mkdir -p $(VIEW_DIR)
	@for corner in $(VIEW_CORNERS); do \
	  echo "$(LEVEL): views at $$corner"; \
	  VIEW_CORNER=$$corner $(call pnr_run,$(FLOW_DIR)/views.tcl,$(LOG_DIR)/6_views_$$corner.log) || exit 1; \
	done

views: $(VIEW_DIR)/$(LEVEL).lef

# Layout picture
$(REPORT_DIR)/$(LEVEL).png: $(BUILD_DIR)/5_final.odb flow/lib/picture.tcl
	$(call open_run,flow/lib/picture.tcl,$(LOG_DIR)/picture.log)

picture: $(REPORT_DIR)/$(LEVEL).png

# CI: the function checks of both levels, the tile's flow through global placement and the
# early sign-off of each level, at 1.0 GHz and at the speed grade 1200
ci:
	bash scripts/ci.sh

# CI: the tile through global placement, its proof against the RTL and its floorplan checks, in
# the grade's own folders when GRADE is set
ci-flow:
	$(MAKE) LEVEL=bpc_tile build/bpc_tile$(G)/2_1_gpl.odb
	$(MAKE) LEVEL=bpc_tile equivalence EQUIV_DIR=$(abspath $(realpath build))/bpc_tile$(G)/equivalence
	$(MAKE) LEVEL=bpc_tile check-floorplan

EQUIV_DIR = $(abspath $(realpath build))/$(LEVEL)/equivalence

equivalence: $(BUILD_DIR)/2_1_gpl.odb
	@echo "$(LEVEL): equivalence of the placed netlist with the RTL"
	$(EQUIV_PREPARE) $(EQUIV_DIR) $(BUILD_DIR)/2_1_gpl.v
	$(call equiv_run,$(EQUIV_DIR),$(abspath $(LOG_DIR))/equivalence.log) \
	  || { tail -20 $(abspath $(LOG_DIR))/equivalence.log; exit 1; }
	@tail -3 $(LOG_DIR)/equivalence.log

# Proofs after a reset for mutants that survive the cluster bench, each as MUTANT:UNIT:EXIT. The
# reset value of the pass limit must change no output of the sequencer (exit 0). The inverted
# start, which only the tile step check sees, must change step_wish (exit 1), so that the proof is
# seen to fail. The start's clear of link_held placed ahead of a hold must change no output of the
# sequencer joined with the exchange, which drives step_held (exit 0), and with the clear taken
# out link_held must differ (exit 1).
PROOF_DIR ?= $(abspath $(realpath build))/checks$(G)/mutant_proofs
PROOF_MUTANTS := pass_limit_reset:bpc_sequencer:0 start_inverted:bpc_sequencer:1 \
  link_held_clear_first:bpc_step_control:0 link_held_no_clear:bpc_step_control:1
export PROOF_FILES_bpc_sequencer := rtl/bpc_pkg.sv rtl/bpc_sequencer.sv
export PROOF_FILES_bpc_step_control := rtl/bpc_pkg.sv rtl/bpc_clock_gate.sv rtl/bpc_clamp.sv \
  rtl/bpc_exchange.sv rtl/bpc_sequencer.sv scripts/mutants/bpc_step_control.sv

# Every mutant here is an edit of the sequencer, so its copy takes the place of
# rtl/bpc_sequencer.sv in the unit's files. A unit without that file would compare the RTL with
# itself, so it stops the run.
mutant-proofs: $(KIT_STAMP)
	@mkdir -p $(PROOF_DIR)
	@status=0; \
	for entry in $(PROOF_MUTANTS); do \
	  IFS=: read -r mutant unit expected <<< "$$entry"; folder=$(PROOF_DIR)/$$mutant; \
	  files=PROOF_FILES_$$unit; golden="$${!files}"; candidate="$${golden/rtl\/bpc_sequencer.sv/$(PROOF_DIR)/$$mutant.sv}"; \
	  if [ "$$candidate" = "$$golden" ]; then echo "mutant-proofs: unit $$unit has no rtl/bpc_sequencer.sv to replace"; exit 1; fi; \
	  echo "$$unit: mutant $$mutant against the RTL after a reset"; \
	  python3 scripts/mutants/write_mutant.py $$mutant $(PROOF_DIR)/$$mutant.sv || exit 1; \
	  $(EQUIV_RESET_PREPARE) $$folder $$unit "$$golden" "$$candidate" || exit 1; \
	  start=$$SECONDS; ($(call equiv_run,$$folder,proof.log)); result=$$?; seconds=$$((SECONDS - start)); \
	  if [ $$result -eq $$expected ]; then echo "mutant-proofs: $$mutant PASS, exit $$result in $$seconds s"; \
	  else echo "mutant-proofs: $$mutant FAIL, exit $$result where $$expected was expected; see $$folder/proof.log"; status=1; fi; \
	done; \
	exit $$status

CHECK_STAGE ?= 2_1_gpl

check-floorplan: $(BUILD_DIR)/$(CHECK_STAGE).odb
	@for mode in func shift; do \
	  echo "$(LEVEL): floorplan, scan and $$mode constraint checks on $(CHECK_STAGE)"; \
	  CHECK_MODE=$$mode CHECK_DEF=$(BUILD_DIR)/$(CHECK_STAGE).def \
	    $(call open_run,scripts/check_floorplan.tcl,$(LOG_DIR)/check_floorplan_$$mode.log); \
	  status=$$?; grep -E '^(PASS|FAIL|check|Error)' $(LOG_DIR)/check_floorplan_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Scan shift simulation of every chain of the final netlist, with the kit's cell models in both
# flavours, made from the RVT models at run time
SIM_CELLS := $(KIT_DIR)/cells_sim.v

$(SIM_CELLS): $(KIT_STAMP)
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(PLATFORM_DIR)/verilog/stdcell/*.v > $@
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(PLATFORM_DIR)/verilog/stdcell/*.v \
	  | awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' >> $@

scan-shift: $(BUILD_DIR)/5_final.odb $(SIM_CELLS) scripts/scan_shift_sim.sv
	@echo "$(LEVEL): scan shift simulation of every chain"
	$(call sim_run,scripts/scan_shift_sim.sv $(BUILD_DIR)/5_final.v $(SIM_CELLS),scan_shift_tb,$(LOG_DIR)/scan_shift.log,\
	  $(shell for chain in 0 1; do printf '+length%s=%s ' $$chain $$(grep -c "^$$chain " $(REPORT_DIR)/scan_chains.txt); done))
	@grep -E '^scan:|rror' $(LOG_DIR)/scan_shift.log

# Own checks of what sign-off does not measure, on the final netlists and databases of both levels
TILE_NETLIST ?= build/bpc_tile$(G)/5_final.v
CLUSTER_NETLIST ?= build/bpc_cluster$(G)/5_final.v
CLUSTER_RTL_LIST := $(firstword $(wildcard flow/bpc_cluster/rtl$(G).f) flow/bpc_cluster/rtl.f)
CLUSTER_RTL ?= $(shell grep -v '^\#' $(CLUSTER_RTL_LIST)) sim/asap7_cells.sv
CLUSTER_SDC ?= constraints/bpc_cluster_func.sdc
BENCH_PACKAGES := rtl/bpc_pkg.sv tb/bpc_model_pkg.sv tb/bpc_tb_if.sv tb/bpc_tb_pkg.sv
SRAM_MODEL := sim/fakeram7_256x256.sv
# The grade names its clock mux cells
CHECKS := off-state reset-check flat-timing slvt-share clock-report cluster-scan-shift step-check mutant-proofs \
  check-cluster-floorplan $(if $(GRADE),clock-mux)

.PHONY: checks $(CHECKS) hold-paths step-check clock-mux

# Run every check, then fail if any did
checks:
	@failed=""; \
	for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS, $(words $(CHECKS)) checks"

# Parasitics of level $(1) at corner $(3): the sign-off extraction ($(2).spef) where it is newer
# than the layout, else the layout's own view
level_spef = $$(spef=build/signoff/$(1)$(G)/parasitics/$(2).spef; \
  if [ $$spef -nt build/$(1)$(G)/5_final.def ]; then echo $$spef; else echo build/$(1)$(G)/views/$(1)_$(3).spef; fi)

# Off-state simulation. The tile netlist is renamed so that the rail model in the testbench
# can take the tile's name.
OFF_STATE_DIR := $(CHECK_DIR)/off_state

off-state: $(SIM_CELLS)
	@echo "bpc_cluster: off-state simulation of the final netlists"
	@mkdir -p $(OFF_STATE_DIR)
	@sed -e 's/^module bpc_tile (/module bpc_tile_netlist (/' $(TILE_NETLIST) > $(OFF_STATE_DIR)/bpc_tile_netlist.v
	@$(call sim_run,$(BENCH_PACKAGES) scripts/off_state_sim.sv $(CLUSTER_NETLIST) $(OFF_STATE_DIR)/bpc_tile_netlist.v \
	  $(SIM_CELLS) $(SRAM_MODEL),off_state_tb,/dev/stdout,+seed=$(SEED)) \
	  | tee $(OFF_STATE_DIR)/off_state.log | grep --line-buffered -E '^\[|^off-state|^BENCH FAIL|ERROR'
	@grep -q '^off-state: PASS' $(OFF_STATE_DIR)/off_state.log

# Four-state reset check of the RTL and of the final netlists, on the registers behind the
# control outputs
RESET_DIR := $(CHECK_DIR)/reset

reset-check: $(SIM_CELLS)
	@echo "bpc_cluster: registers behind the control outputs"
	@mkdir -p $(RESET_DIR)
	@RESET_CLUSTER_NETLIST=$(CLUSTER_NETLIST) RESET_TILE_NETLIST=$(TILE_NETLIST) RESET_DIR=$(RESET_DIR) \
	  $(call open_run,scripts/reset_check.tcl,$(RESET_DIR)/registers.log); \
	  status=$$?; grep -E '^reset|ERROR|rror' $(RESET_DIR)/registers.log; exit $$status
	@status=0; \
	for flavour in rtl netlist; do \
	  echo "bpc_cluster: four-state reset check of the $$flavour"; \
	  if [ $$flavour = rtl ]; then files="$(CLUSTER_RTL)"; else files="$(CLUSTER_NETLIST) $(TILE_NETLIST) $(SIM_CELLS)"; fi; \
	  $(call sim_run,-I $(RESET_DIR)/$$flavour $$files $(SRAM_MODEL) scripts/reset_check.sv,reset_check_tb,/dev/stdout,+seed=$(SEED)) \
	    | tee $(RESET_DIR)/$$flavour.log | grep --line-buffered -E '^reset|ERROR'; \
	  grep -q '^reset: PASS' $(RESET_DIR)/$$flavour.log || status=1; \
	done; \
	exit $$status

# Flat timing of the cluster with the eight tile netlists, one corner a session
FLAT_DIR := $(CHECK_DIR)/flat_timing

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in slow fast; do \
	  tag=$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi); \
	  echo "bpc_cluster: flat timing with the tile netlists at the $$corner corner"; \
	  FLAT_CORNER=$$corner FLAT_DIR=$(FLAT_DIR) FLAT_SDC=$(CLUSTER_SDC) \
	  FLAT_CLUSTER_NETLIST=$(CLUSTER_NETLIST) FLAT_TILE_NETLIST=$(TILE_NETLIST) \
	  FLAT_CLUSTER_SPEF=$(call level_spef,bpc_cluster,$${tag},$${corner}) \
	  FLAT_TILE_SPEF=$(call level_spef,bpc_tile,$${tag},$${corner}) \
	    $(call pnr_run,scripts/flat_timing.tcl,$(FLAT_DIR)/$$corner.log) || status=1; \
	  grep -E '^flat|ERROR|rror' $(FLAT_DIR)/$$corner.log; \
	done; \
	exit $$status

# Tile step check: the cluster bench with a checker bound to every tile's step ports, in the two
# runs that start, drain and stop runs
STEP_CHECK_DIR := $(CHECK_DIR)/step_check
STEP_CHECK_FILES = $(CLUSTER_RTL) $(SRAM_MODEL) tb/bpc_model_pkg.sv tb/bpc_tb_if.sv tb/bpc_tb_pkg.sv \
  tb/bpc_cluster_tb.sv tb/bpc_tile_step_check.sv

step-check:
	@mkdir -p $(STEP_CHECK_DIR)
	@status=0; \
	for test in run_control power; do \
	  echo "bpc_cluster: tile step check in the $$test run"; \
	  $(call sim_run,$(STEP_CHECK_FILES),bpc_cluster_tb,$(STEP_CHECK_DIR)/$$test.log,+test=$$test); \
	  grep -E 'BENCH|step_check|rror' $(STEP_CHECK_DIR)/$$test.log | tail -12; \
	  grep -q 'BENCH PASS' $(STEP_CHECK_DIR)/$$test.log && ! grep -q 'BENCH FAIL' $(STEP_CHECK_DIR)/$$test.log || status=1; \
	done; \
	exit $$status

# Worst hold ends of the cluster in each mode at the fast corner, sorted by the model they rest on.
# A report for reading, not a check.
HOLD_DIR := $(CHECK_DIR)/hold
HOLD_COUNT ?= 20

# The clock gates' clock arcs lose their condition in a copy of the kit's sequential views, because
# OpenSTA passes no edge through a gate whose enable or test enable is held at 1 under that
# condition, and the registers behind it would go untimed in the shift mode.
hold-paths:
	@mkdir -p $(HOLD_DIR)/lib
	@for lib in $(KIT_DIR)/lib/asap7sc7p5t_SEQ_*_FF_*.lib; do \
	  sed -e 's/when : "(ENA) + (!ENA \* SE)";//' $$lib > $(HOLD_DIR)/lib/$$(basename $$lib); \
	done
	@status=0; \
	for mode in func ev_off shift; do \
	  echo "bpc_cluster: worst hold ends in the $$mode mode at the fast corner"; \
	  HOLD_MODE=$$mode HOLD_CORNER=fast HOLD_COUNT=$(HOLD_COUNT) HOLD_DIR=$(HOLD_DIR) HOLD_LIB_DIR=$(HOLD_DIR)/lib \
	  HOLD_DATABASE=build/bpc_cluster$(G)/5_final.odb HOLD_SPEF=$${HOLD_SPEF:-$(call level_spef,bpc_cluster,FF,fast)} \
	    $(call pnr_run,scripts/hold_paths.tcl,$(HOLD_DIR)/$$mode.log) || status=1; \
	  grep -E '^hold|ERROR|rror' $(HOLD_DIR)/$$mode.log; \
	done; \
	exit $$status

# Hold slack at every tile input read through the tile's view and in flat timing with the tile
# netlist, and the gap between the two, in the functional and shift modes at both corners. A
# reading for the routing stage's tile input margin: it fails only where it cannot measure.
TILE_HOLD_DIR := $(CHECK_DIR)/tile_input_hold

.PHONY: tile-input-hold

tile-input-hold:
	@mkdir -p $(TILE_HOLD_DIR)
	@rm -f $(TILE_HOLD_DIR)/*.tsv $(TILE_HOLD_DIR)/*.summary
	@: > $(TILE_HOLD_DIR)/summary.txt
	@status=0; \
	for corner in fast slow; do \
	  tag=$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi); \
	  for mode in func shift; do \
	    for session in view flat; do \
	      echo "bpc_cluster: tile input hold in the $$mode mode at the $$corner corner, $$session session"; \
	      log=$(TILE_HOLD_DIR)/$${mode}_$${corner}_$$session.log; \
	      TILE_HOLD_SESSION=$$session TILE_HOLD_MODE=$$mode TILE_HOLD_CORNER=$$corner TILE_HOLD_DIR=$(TILE_HOLD_DIR) \
	      TILE_HOLD_DATABASE=build/bpc_cluster$(G)/5_final.odb \
	      TILE_HOLD_CLUSTER_NETLIST=$(CLUSTER_NETLIST) TILE_HOLD_TILE_NETLIST=$(TILE_NETLIST) \
	      TILE_HOLD_CLUSTER_SPEF=$${TILE_HOLD_CLUSTER_SPEF:-$(call level_spef,bpc_cluster,$${tag},$${corner})} \
	      TILE_HOLD_TILE_SPEF=$${TILE_HOLD_TILE_SPEF:-$(call level_spef,bpc_tile,$${tag},$${corner})} \
	        $(call pnr_run,scripts/tile_input_hold.tcl,$$log); \
	      result=$$?; \
	      grep -E '^tile-input-hold|ERROR|rror' $$log; \
	      if [ $$result -ne 0 ]; then \
	        echo "tile-input-hold: $$mode $$corner $$session session ended with exit code $$result, log in $$log"; \
	        status=1; break; \
	      fi; \
	    done; \
	    cat $(TILE_HOLD_DIR)/$${mode}_$${corner}.summary >> $(TILE_HOLD_DIR)/summary.txt 2>/dev/null; \
	  done; \
	done; \
	largest=$$(sed -n 's/^tile-input-hold: .* gap largest \(-\?[0-9.]*\) ps.*/\1/p' $(TILE_HOLD_DIR)/summary.txt | sort -g | tail -1); \
	if [ $$status -ne 0 ] || [ $$(grep -c 'gap largest' $(TILE_HOLD_DIR)/summary.txt) -ne 4 ]; then \
	  echo "tile-input-hold: FAIL, not every mode and corner was measured"; exit 1; \
	fi; \
	echo "tile-input-hold: largest gap $$largest ps over both modes and corners, summary in $(TILE_HOLD_DIR)/summary.txt"

# SLVT share of each level and of the whole cluster
slvt-share:
	@echo "bpc_cluster: SLVT share of the final netlists"
	@python3 scripts/slvt_share.py --tile $(TILE_NETLIST) --cluster $(CLUSTER_NETLIST)

# Clock insertion delay and skew of each level at the slow corner
CLOCK_DIR := $(CHECK_DIR)/clock

clock-report:
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for level in $(LEVELS); do \
	  echo "$$level: clock insertion delay and skew at the slow corner"; \
	  macros=$$(if [ $$level = bpc_cluster ]; then echo "$(KIT_DIR)/lib/fakeram7_256x256.lib $(TILE_VIEW_DIR)/bpc_tile_slow.lib"; fi); \
	  CLOCK_LEVEL=$$level CLOCK_DATABASE=build/$${level}$(G)/5_final.odb CLOCK_SDC=constraints/$${level}_func.sdc \
	  CLOCK_SPEF=$(call level_spef,$${level},SS,slow) CLOCK_MACRO_LIBS="$$macros" \
	    $(call pnr_run,scripts/clock_report.tcl,$(CLOCK_DIR)/$$level.log) || status=1; \
	  grep -E '^clock|ERROR|rror' $(CLOCK_DIR)/$$level.log; \
	done; \
	exit $$status

# Duty-cycle distortion of the named clock mux cells at the root of the core and ring trees, at
# the slow and fast corners, through A1 in func and through B1 in shift, one session each. Only a
# grade has these cells, because the releases at 1.0 GHz leave the mux to synthesis.
# CLOCK_MUX_DATABASE takes another database, and CLOCK_MUX_PARASITICS a folder that holds SS.spef
# and FF.spef in place of the parasitics that level_spef picks.
CLOCK_MUX_DIR := $(CHECK_DIR)/clock_mux
CLOCK_MUX_DATABASE ?= build/bpc_cluster$(G)/5_final.odb
CLOCK_MUX_PARASITICS ?=

clock-mux:
	@if [ -z "$(GRADE)" ]; then echo "clock-mux: FAIL, only a speed grade names its clock mux cells"; exit 1; fi
	@mkdir -p $(CLOCK_MUX_DIR)
	@failed=""; \
	for corner in slow fast; do \
	  tag=$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi); \
	  spef=$(if $(CLOCK_MUX_PARASITICS),$(CLOCK_MUX_PARASITICS)/$$tag.spef,$(call level_spef,bpc_cluster,$${tag},$${corner})); \
	  for mode in func shift; do \
	    echo "bpc_cluster: clock mux cells at the $$corner corner in $$mode"; \
	    log=$(CLOCK_MUX_DIR)/$${corner}_$$mode.log; \
	    CLOCK_MUX_CORNER=$$corner CLOCK_MUX_MODE=$$mode CLOCK_MUX_DATABASE=$(CLOCK_MUX_DATABASE) CLOCK_MUX_SPEF=$$spef \
	      $(call pnr_run,scripts/clock_mux.tcl,$$log); \
	    status=$$?; grep -E '^clock-mux|ERROR|rror' $$log; \
	    [ $$status -eq 0 ] && grep -q '^clock-mux: PASS' $$log || failed="$$failed $${corner}_$$mode"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-mux: FAIL in$$failed"; exit 1; fi; \
	echo "clock-mux: PASS, both mux cells at the slow and fast corners in func and shift"

# Scan shift through the sixteen cluster chains and the tile chains they enter. A chain's length
# is its cluster flops, without the lockup latches and the tile input listed beside them, plus
# the length of the tile chain.
SCAN_DIR := $(CHECK_DIR)/scan

cluster-scan-shift: $(SIM_CELLS)
	@echo "bpc_cluster: scan shift simulation of every chain through the tiles"
	@mkdir -p $(SCAN_DIR)
	@lengths=$$(for chain in $$(seq 0 15); do \
	  cluster=$$(awk -v chain=$$chain '$$1 == chain && $$2 != "lockup" && $$2 !~ /\//' build/bpc_cluster$(G)/reports/scan_chains.txt | wc -l); \
	  tile=$$(grep -c "^$$((chain % 2)) " build/bpc_tile$(G)/reports/scan_chains.txt); \
	  printf '+length%s=%s ' $$chain $$((cluster + tile)); \
	done); \
	$(call sim_run,-D SCAN_CLUSTER scripts/scan_shift_sim.sv $(CLUSTER_NETLIST) $(TILE_NETLIST) $(SIM_CELLS) $(SRAM_MODEL),scan_shift_tb,/dev/stdout,$$lengths) \
	  | tee $(SCAN_DIR)/cluster.log | grep --line-buffered -E '^scan:|ERROR'
	@grep -q '^scan: PASS' $(SCAN_DIR)/cluster.log

# The final layouts of both levels of a grade against another build of them, given as REFERENCE
# (a build folder)
.PHONY: same-layouts
same-layouts:
	@test -d "$(REFERENCE)" || { echo "same-layouts: give REFERENCE, a build folder"; exit 1; }
	@status=0; \
	for level in bpc_tile$(G) bpc_cluster$(G); do \
	  python3 scripts/same_layout.py build/$$level/5_final.def $(REFERENCE)/$$level/5_final.def \
	    build/$$level/5_final.gds $(REFERENCE)/$$level/5_final.gds || status=1; \
	done; \
	exit $$status

# Ends with under 167 ps of setup slack in the 1.0 GHz sign-off of the level, read at a stage of
# the grade (167 ps is what the grade takes from every path). A reading for the run record.
ENDS_STAGE ?= 2_place
ENDS_TABLE ?= build/signoff/$(LEVEL)/timing/func/SS/sta.tsv

.PHONY: grade-ends
grade-ends:
	@test -n "$(GRADE)" || { echo "grade-ends: give GRADE"; exit 1; }
	@echo "$(LEVEL)$(G): ends under 167 ps at 1.0 GHz, at $(ENDS_STAGE)"
	@ENDS_STAGE=$(ENDS_STAGE) ENDS_LIMIT_PS=167 ENDS_TABLE=$(ENDS_TABLE) \
	  $(call pnr_run,scripts/grade_ends.tcl,$(LOG_DIR)/grade_ends_$(ENDS_STAGE).log); \
	  status=$$?; grep -E '^ends|ERROR|rror' $(LOG_DIR)/grade_ends_$(ENDS_STAGE).log; exit $$status

# Every level of both grades from a clean checkout to GDS, then sign-off with the release bars
# and the own checks. The grades run side by side, each tile before its cluster. Thread counts
# are pinned so that the layouts repeat. A tile's sign-off runs beside its cluster's layout,
# which needs only the tile's views, and the cluster's sign-off waits for it, because its power
# and levels checks read the tile's finished run.
SIGNOFF_THREADS := 8
SIGNOFF_LOG_DIR := build/release
SIGNOFF_OPTIONS ?=
TILE_SIGNOFF_JOBS := 4
CLUSTER_SIGNOFF_JOBS := 7

signoff: kit $(SIM_CELLS)
	@status=0; \
	$(MAKE) --no-print-directory signoff-grade GRADE= > >(sed -u 's/^/[1.2] /') 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-grade GRADE=1200 > >(sed -u 's/^/[1200] /') 2>&1 & grade=$$!; \
	wait $$base || status=1; \
	wait $$grade || status=1; \
	for log in $(SIGNOFF_LOG_DIR)/*.log; do echo "$$(basename $$log .log): $$(tail -1 $$log)"; done; \
	exit $$status

# One grade's levels, sign-off runs and own checks
signoff-grade:
	$(MAKE) LEVEL=bpc_tile NUM_THREADS=$(SIGNOFF_THREADS) final views picture
	@mkdir -p $(SIGNOFF_LOG_DIR)
	@status=0; \
	echo "bpc_tile$(G): sign-off run, log in $(SIGNOFF_LOG_DIR)/bpc_tile$(G).log"; \
	signoff run signoff/bpc_tile$(G).toml --release $(SIGNOFF_OPTIONS) -j $(TILE_SIGNOFF_JOBS) > $(SIGNOFF_LOG_DIR)/bpc_tile$(G).log 2>&1 & tile=$$!; \
	$(MAKE) LEVEL=bpc_cluster NUM_THREADS=$(SIGNOFF_THREADS) final views picture || status=1; \
	wait $$tile || status=1; \
	if [ $$status -eq 0 ]; then \
	  echo "bpc_cluster$(G): sign-off run, log in $(SIGNOFF_LOG_DIR)/bpc_cluster$(G).log"; \
	  signoff run signoff/bpc_cluster$(G).toml --release $(SIGNOFF_OPTIONS) -j $(CLUSTER_SIGNOFF_JOBS) > $(SIGNOFF_LOG_DIR)/bpc_cluster$(G).log 2>&1 || status=1; \
	fi; \
	for level in $(LEVELS); do [ -f $(SIGNOFF_LOG_DIR)/$$level$(G).log ] && echo "$$level$(G): $$(tail -1 $(SIGNOFF_LOG_DIR)/$$level$(G).log)"; done; \
	$(MAKE) LEVEL=bpc_tile NUM_THREADS=$(SIGNOFF_THREADS) scan-shift check-floorplan || status=1; \
	$(MAKE) NUM_THREADS=$(SIGNOFF_THREADS) checks || status=1; \
	$(MAKE) NUM_THREADS=$(SIGNOFF_THREADS) hold-paths || status=1; \
	exit $$status

clean-level:
	rm -rf $(BUILD_DIR)
