# Hand-off to chip integration

.PHONY: handoff check-handoff check-handoff-faults

# A speed grade hands off from its own builds and sign-off runs into a folder of its own
HANDOFF_DIR := build/handoff$(G)
HANDOFF_EXCERPT := runs/handoff$(G).txt
HANDOFF_CORNERS := slow fast
HANDOFF_VIEW_CORNERS := slow typical fast
HANDOFF_MODES_bpc_tile := func shift
HANDOFF_MODES_bpc_cluster := func ev_off shift
HANDOFF_UPF := upf/bpc_cluster.upf

# Sign-off runs that hold the workload power and the static drop of each level
IR_RUN_bpc_tile ?= build/signoff/bpc_tile$(G)
IR_RUN_bpc_cluster ?= build/signoff/bpc_cluster$(G)

# Name the build's files by absolute path, so that make takes them as plain files and never runs
# the layout rules for them. The stage stamps hold the thread count, so a hand-off run with
# another count would otherwise redo the whole layout.
built = $(abspath build/$(1)$(G)/$(2))

# Environment of a layout tool session on level $(1), writing its scratch files under the hand-off
handoff_env = LEVEL=$(1) BUILD_DIR=build/$(1)$(G) FLOW_DIR=flow/$(1) VIEW_DIR=build/$(1)$(G)/views \
  REPORT_DIR=$(HANDOFF_DIR)/$(1)/work LOG_DIR=$(HANDOFF_DIR)/$(1)/work

handoff_views = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES_$(1)),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
handoff_timing = $(foreach mode,$(HANDOFF_MODES_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/reports/timing_$(mode)_$(corner).rpt))

HANDOFF_FILES := $(foreach level,$(LEVELS),\
  $(addprefix $(HANDOFF_DIR)/$(level)/,$(call handoff_views,$(level)) $(notdir $(HANDOFF_UPF)) reports/ir.rpt) \
  $(call handoff_sdcs,$(level)) $(call handoff_timing,$(level))) \
  $(HANDOFF_DIR)/bpc_cluster/bpc_cluster.pg.v $(HANDOFF_DIR)/bpc_cluster/reports/off_state.log

# Shift views of the cluster at every view corner, and their port timing against the layout's at
# the corners of the timing reports
HANDOFF_SHIFT_VIEWS := $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(HANDOFF_DIR)/bpc_cluster/bpc_cluster_shift_$(corner).lib)
HANDOFF_SHIFT_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/bpc_cluster/reports/shift_view_$(corner).rpt)
HANDOFF_FILES += $(HANDOFF_SHIFT_VIEWS) $(HANDOFF_SHIFT_REPORTS)

# Gather the views, the reports and the manifest, and write the excerpt
handoff: $(HANDOFF_FILES)
	@python3 scripts/handoff/manifest.py --root $(HANDOFF_DIR) --target "make handoff$(if $(GRADE), GRADE=$(GRADE))" \
	  --excerpt $(HANDOFF_EXCERPT) $(HANDOFF_FILES)

# Views of the final layout, refused when older than the final database
define handoff_level
$(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_views,$(1))): $(HANDOFF_DIR)/$(1)/%: $(call built,$(1),views/%)
	@if [ $$< -ot $(call built,$(1),5_final.odb) ]; then \
	  echo "handoff: FAIL, $$< is older than build/$(1)$(G)/5_final.odb; make LEVEL=$(1)$(if $(GRADE), GRADE=$(GRADE)) views first"; exit 1; fi
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(notdir $(HANDOFF_UPF)): $(HANDOFF_UPF)
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach mode,$(HANDOFF_MODES_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_rule,$(1),$(mode),$(corner)))))
endef

# Timing of level $(1) in mode $(2) at corner $(3), one corner a session. The slow session also
# writes the mode's constraints as read, which are the hand-off SDC.
define handoff_timing_rule
$(HANDOFF_DIR)/$(1)/reports/timing_$(2)_$(3).rpt $(if $(filter slow,$(3)),$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc) &: \
  $(call built,$(1),5_final.odb) $(call built,$(1),views/$(1)_$(3).spef) \
  $(if $(filter bpc_cluster,$(1)),$(call built,bpc_tile,views/bpc_tile_$(3).lib)) \
  constraints/$(1)_$(2).sdc $(wildcard constraints/common_*.sdc) $(if $(filter bpc_cluster,$(1)),$(wildcard constraints/cluster_*.sdc)) \
  scripts/handoff/timing.tcl scripts/handoff/wrapper.tcl flow/$(1)/setup.tcl $(wildcard flow/lib/*.tcl)
	@mkdir -p $(HANDOFF_DIR)/$(1)/reports $(HANDOFF_DIR)/$(1)/work
	@echo "$(1): hand-off timing of $(2) at the $(3) corner"
	@HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_REPORT=$(HANDOFF_DIR)/$(1)/reports/timing_$(2)_$(3).rpt \
	  HANDOFF_SDC=$(if $(filter slow,$(3)),$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc,$(HANDOFF_DIR)/$(1)/work/$(1)_$(2)_$(3).sdc) \
	  $(call handoff_env,$(1)) $(call pnr_run,scripts/handoff/timing.tcl,$(HANDOFF_DIR)/$(1)/work/timing_$(2)_$(3).log) \
	  || { grep -E 'handoff|ERROR|rror' $(HANDOFF_DIR)/$(1)/work/timing_$(2)_$(3).log; exit 1; }
	@sed -n '/^== summary/,/^$$$$/p' $(HANDOFF_DIR)/$(1)/reports/timing_$(2)_$(3).rpt | grep worst
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# Shift view of the cluster at corner $(1), written from the final database in a session of that
# corner alone, because a session with several corners gives every model the slow delays
define shift_view_rule
$(HANDOFF_DIR)/bpc_cluster/bpc_cluster_shift_$(1).lib: $(call built,bpc_cluster,5_final.odb) \
  $(call built,bpc_tile,views/bpc_tile_$(1).lib) constraints/bpc_cluster_shift.sdc $(wildcard constraints/common_*.sdc) \
  $(wildcard constraints/cluster_*.sdc) scripts/handoff/shift_view.tcl flow/bpc_cluster/setup.tcl $(wildcard flow/lib/*.tcl)
	@mkdir -p $(HANDOFF_DIR)/bpc_cluster/work
	@echo "bpc_cluster: shift view at the $(1) corner"
	@HANDOFF_CORNER=$(1) HANDOFF_LIBRARY=$$@ $(call handoff_env,bpc_cluster) \
	  $(call pnr_run,scripts/handoff/shift_view.tcl,$(HANDOFF_DIR)/bpc_cluster/work/shift_view_$(1).log) \
	  || { grep -E 'handoff|ERROR|rror' $(HANDOFF_DIR)/bpc_cluster/work/shift_view_$(1).log; exit 1; }
endef

$(foreach corner,$(HANDOFF_VIEW_CORNERS),$(eval $(call shift_view_rule,$(corner))))

# Port timing of view $(2) in folder $(1) against timing report $(4) under constraints $(3), at
# corner $(5); writes report $(6), scratch files to folder $(7) and the log to $(8)
compare_view_run = COMPARE_VIEWS=$(1) COMPARE_LIBERTY=$(2) COMPARE_SDC=$(3) COMPARE_TIMING_REPORT=$(4) \
  COMPARE_CORNER=$(5) COMPARE_REPORT=$(6) COMPARE_WORK=$(7) COMPARE_LEVEL=bpc_cluster \
  $(call open_run,scripts/handoff/compare_view.tcl,$(8))

$(HANDOFF_SHIFT_REPORTS): $(HANDOFF_DIR)/bpc_cluster/reports/shift_view_%.rpt: $(HANDOFF_DIR)/bpc_cluster/bpc_cluster_shift_%.lib \
  $(HANDOFF_DIR)/bpc_cluster/reports/timing_shift_%.rpt $(HANDOFF_DIR)/bpc_cluster/bpc_cluster_shift.sdc \
  $(HANDOFF_DIR)/bpc_cluster/bpc_cluster.lef $(HANDOFF_DIR)/bpc_cluster/bpc_cluster.v \
  scripts/handoff/compare_view.tcl scripts/handoff/wrapper.tcl
	@echo "bpc_cluster: shift view against the layout at the $* corner"
	@$(call compare_view_run,$(HANDOFF_DIR)/bpc_cluster,$<,$(word 3,$^),$(word 2,$^),$*,$@,$(HANDOFF_DIR)/bpc_cluster/work,$(HANDOFF_DIR)/bpc_cluster/work/compare_shift_$*.log) \
	  || { grep -E 'compare|ERROR|rror' $(HANDOFF_DIR)/bpc_cluster/work/compare_shift_$*.log; exit 1; }
	@grep -E '^worst difference' $@

# Cluster netlist with supply pins, for the power intent
$(HANDOFF_DIR)/bpc_cluster/bpc_cluster.pg.v: $(call built,bpc_cluster,5_final.odb) scripts/handoff/supply_netlist.tcl
	@mkdir -p $(@D) $(HANDOFF_DIR)/bpc_cluster/work
	@echo "bpc_cluster: netlist with supply pins"
	@HANDOFF_NETLIST=$@ $(call handoff_env,bpc_cluster) \
	  $(call pnr_run,scripts/handoff/supply_netlist.tcl,$(HANDOFF_DIR)/bpc_cluster/work/supply_netlist.log)

# Static drop from the sign-off runs of both levels, on the layouts at hand
$(HANDOFF_DIR)/bpc_tile/reports/ir.rpt: scripts/handoff/ir_report.py $(call built,bpc_tile,5_final.def) \
  $(wildcard $(IR_RUN_bpc_tile)/report.json)
	@mkdir -p $(@D)
	@python3 scripts/handoff/ir_report.py --level bpc_tile$(if $(GRADE), --grade $(GRADE)) --out $@ \
	  --run bpc_tile=$(IR_RUN_bpc_tile) --layout bpc_tile=build/bpc_tile$(G)/5_final.def

$(HANDOFF_DIR)/bpc_cluster/reports/ir.rpt: scripts/handoff/ir_report.py $(call built,bpc_tile,5_final.def) \
  $(call built,bpc_cluster,5_final.def) $(wildcard $(IR_RUN_bpc_tile)/report.json $(IR_RUN_bpc_cluster)/report.json)
	@mkdir -p $(@D)
	@python3 scripts/handoff/ir_report.py --level bpc_cluster$(if $(GRADE), --grade $(GRADE)) --out $@ \
	  --run bpc_tile=$(IR_RUN_bpc_tile) --layout bpc_tile=build/bpc_tile$(G)/5_final.def \
	  --run bpc_cluster=$(IR_RUN_bpc_cluster) --layout bpc_cluster=build/bpc_cluster$(G)/5_final.def

# Off-state simulation of the final netlists (make off-state), run again only when a netlist is
# newer than its log
HANDOFF_OFF_STATE_LOG := $(CHECK_DIR)/off_state/off_state.log

$(HANDOFF_OFF_STATE_LOG): $(call built,bpc_cluster,5_final.v) $(call built,bpc_tile,5_final.v)
	@$(MAKE) --no-print-directory off-state

$(HANDOFF_DIR)/bpc_cluster/reports/off_state.log: $(HANDOFF_OFF_STATE_LOG)
	@grep -q '^off-state: PASS' $< || { echo "handoff: FAIL, $< does not say off-state: PASS"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

# Integrator's checks of the cluster's views: port timing in a wrapper, and the power intent
CHECK_HANDOFF_DIR := $(HANDOFF_DIR)/checks
CHECK_VIEW_MODES := func ev_off
CHECK_VIEW_GROUPS := link ring

# Port timing of the views in folder $(1) against timing report $(2), mode $(3), corner $(4);
# scratch files go to folder $(5), the log to $(6)
check_views_run = CHECK_VIEWS=$(1) CHECK_TIMING_REPORT=$(2) CHECK_MODE=$(3) CHECK_CORNER=$(4) \
  CHECK_LEVEL=bpc_cluster CHECK_GROUPS="$(CHECK_VIEW_GROUPS)" CHECK_WORK=$(5) \
  $(call open_run,scripts/handoff/check_views.tcl,$(6))

# Power intent $(1) against netlist $(2) with supply pins, the tile's ports from $(3)
check_upf_run = python3 scripts/handoff/check_upf.py --upf $(1) --netlist $(2) --top bpc_cluster --block bpc_tile=$(3)

check-handoff:
	@mkdir -p $(CHECK_HANDOFF_DIR)
	@failed=0; passed=0; \
	for mode in $(CHECK_VIEW_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "bpc_cluster: views in a wrapper, $$mode at the $$corner corner"; \
	  log=$(CHECK_HANDOFF_DIR)/views_$${mode}_$$corner.log; \
	  if $(call check_views_run,$(HANDOFF_DIR)/bpc_cluster,$(HANDOFF_DIR)/bpc_cluster/reports/timing_$${mode}_$$corner.rpt,$$mode,$$corner,$(CHECK_HANDOFF_DIR),$$log); \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  grep -E '^views: (PASS|FAIL, [0-9]+ differences|FAIL, .* missing|FAIL, .* section|.* compared|[a-z]+ [a-z]+ (setup|hold) )' $$log || tail -3 $$log; \
	done; done; \
	echo "bpc_cluster: power intent against the netlist"; \
	if $(call check_upf_run,$(HANDOFF_DIR)/bpc_cluster/$(notdir $(HANDOFF_UPF)),$(HANDOFF_DIR)/bpc_cluster/bpc_cluster.pg.v,$(HANDOFF_DIR)/bpc_tile/bpc_tile.v) \
	  > $(CHECK_HANDOFF_DIR)/upf.log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	grep -vE '^upf: FAIL, u_tile' $(CHECK_HANDOFF_DIR)/upf.log; \
	echo "upf: $$(grep -c '^upf: FAIL, u_tile' $(CHECK_HANDOFF_DIR)/upf.log) tile outputs failed, listed in $(CHECK_HANDOFF_DIR)/upf.log"; \
	echo "check-handoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each check on bad copies of the hand-off: it must fail, and say why
FAULT_DIR := $(HANDOFF_DIR)/faults
CLUSTER_HANDOFF := $(abspath $(HANDOFF_DIR)/bpc_cluster)

# Copy of the cluster's hand-off folder $(1), every file a link but those that the fault replaces
fault_copy = rm -rf $(FAULT_DIR)/$(1) && mkdir -p $(FAULT_DIR)/$(1)/reports && \
  for file in $(CLUSTER_HANDOFF)/* $(CLUSTER_HANDOFF)/reports/*; do \
    [ -f $$file ] && ln -s $$file $(FAULT_DIR)/$(1)/$${file\#$(CLUSTER_HANDOFF)/}; done; true

# Manifest of the cluster's files in fault copy $(1)
manifest_run = python3 scripts/handoff/manifest.py --root $(FAULT_DIR)/$(1) --target "check-handoff-faults" \
  --excerpt $(FAULT_DIR)/$(1)/excerpt.txt \
  $(patsubst $(HANDOFF_DIR)/bpc_cluster/%,$(FAULT_DIR)/$(1)/%,$(filter $(HANDOFF_DIR)/bpc_cluster/%,$(HANDOFF_FILES)))

# Run command $(2) of fault $(1), which must fail with a line holding $(3) in log $(4)
expect_failure = if $(2) > $(4).out 2>&1; then echo "faults: FAIL, $(1) passed"; failed=$$((failed + 1)); \
  elif grep -qsF -- '$(3)' $(4) $(4).out; then \
    echo "faults: $(1) failed as it must: $$(grep -hsF -- '$(3)' $(4) $(4).out | head -1)"; passed=$$((passed + 1)); \
  else echo "faults: FAIL, $(1) failed without '$(3)'"; failed=$$((failed + 1)); fi

check-handoff-faults:
	@mkdir -p $(FAULT_DIR)
	@passed=0; failed=0; \
	$(call fault_copy,lef_port); rm $(FAULT_DIR)/lef_port/bpc_cluster.lef; \
	sed -e 's/\<link_out_valid\>/link_out_vld/' $(CLUSTER_HANDOFF)/bpc_cluster.lef > $(FAULT_DIR)/lef_port/bpc_cluster.lef; \
	$(call expect_failure,renamed port in the LEF,$(call check_views_run,$(FAULT_DIR)/lef_port,$(FAULT_DIR)/lef_port/reports/timing_func_slow.rpt,func,slow,$(FAULT_DIR)/lef_port,$(FAULT_DIR)/lef_port/views.log),LEF has no port link_out_valid,$(FAULT_DIR)/lef_port/views.log); \
	$(call fault_copy,lib_port); rm $(FAULT_DIR)/lib_port/bpc_cluster_slow.lib; \
	sed -e 's/pin("link_out_valid")/pin("link_out_vld")/' $(CLUSTER_HANDOFF)/bpc_cluster_slow.lib > $(FAULT_DIR)/lib_port/bpc_cluster_slow.lib; \
	$(call expect_failure,renamed port in the Liberty,$(call check_views_run,$(FAULT_DIR)/lib_port,$(FAULT_DIR)/lib_port/reports/timing_func_slow.rpt,func,slow,$(FAULT_DIR)/lib_port,$(FAULT_DIR)/lib_port/views.log),Liberty has no port link_out_valid,$(FAULT_DIR)/lib_port/views.log); \
	$(call fault_copy,views_file); rm $(FAULT_DIR)/views_file/bpc_cluster_fast.lib; \
	$(call expect_failure,missing Liberty,$(call check_views_run,$(FAULT_DIR)/views_file,$(FAULT_DIR)/views_file/reports/timing_func_fast.rpt,func,fast,$(FAULT_DIR)/views_file,$(FAULT_DIR)/views_file/views.log),bpc_cluster_fast.lib is missing,$(FAULT_DIR)/views_file/views.log); \
	$(call fault_copy,views_section); rm $(FAULT_DIR)/views_section/reports/timing_func_slow.rpt; \
	sed -e '/^== clocks/,/^$$/d' $(CLUSTER_HANDOFF)/reports/timing_func_slow.rpt > $(FAULT_DIR)/views_section/reports/timing_func_slow.rpt; \
	$(call expect_failure,timing report without its clocks,$(call check_views_run,$(FAULT_DIR)/views_section,$(FAULT_DIR)/views_section/reports/timing_func_slow.rpt,func,slow,$(FAULT_DIR)/views_section,$(FAULT_DIR)/views_section/views.log),has no section clocks,$(FAULT_DIR)/views_section/views.log); \
	$(call fault_copy,views_corner); rm $(FAULT_DIR)/views_corner/bpc_cluster_slow.lib; \
	sed -e 's/library *( *"*bpc_cluster_fast"* *)/library (bpc_cluster_slow)/' $(CLUSTER_HANDOFF)/bpc_cluster_fast.lib > $(FAULT_DIR)/views_corner/bpc_cluster_slow.lib; \
	$(call expect_failure,fast Liberty given as the slow one,$(call check_views_run,$(FAULT_DIR)/views_corner,$(FAULT_DIR)/views_corner/reports/timing_func_slow.rpt,func,slow,$(FAULT_DIR)/views_corner,$(FAULT_DIR)/views_corner/views.log),differences at bpc_cluster func slow,$(FAULT_DIR)/views_corner/views.log); \
	$(call fault_copy,views_slow); rm $(FAULT_DIR)/views_slow/bpc_cluster_fast.lib; \
	sed -e 's/library *( *"*bpc_cluster_slow"* *)/library (bpc_cluster_fast)/' $(CLUSTER_HANDOFF)/bpc_cluster_slow.lib > $(FAULT_DIR)/views_slow/bpc_cluster_fast.lib; \
	$(call expect_failure,slow Liberty given as the fast one,$(call check_views_run,$(FAULT_DIR)/views_slow,$(FAULT_DIR)/views_slow/reports/timing_func_fast.rpt,func,fast,$(FAULT_DIR)/views_slow,$(FAULT_DIR)/views_slow/views.log),pessimistic by over,$(FAULT_DIR)/views_slow/views.log); \
	$(call fault_copy,views_credit); rm $(FAULT_DIR)/views_credit/reports/timing_func_slow.rpt; \
	awk '/^== ports/ { ports = 1 } /^$$/ { ports = 0 } ports && NF == 10 && $$1 != "port" { NF = 8 } { print }' \
	  $(CLUSTER_HANDOFF)/reports/timing_func_slow.rpt > $(FAULT_DIR)/views_credit/reports/timing_func_slow.rpt; \
	$(call expect_failure,timing report without the reconvergence credits,$(call check_views_run,$(FAULT_DIR)/views_credit,$(FAULT_DIR)/views_credit/reports/timing_func_slow.rpt,func,slow,$(FAULT_DIR)/views_credit,$(FAULT_DIR)/views_credit/views.log),unread line in section ports,$(FAULT_DIR)/views_credit/views.log); \
	$(call fault_copy,upf_clamp); rm $(FAULT_DIR)/upf_clamp/bpc_cluster.upf; \
	sed -e 's|u_exchange/u_clamp_\*|u_exchange/u_clmp_*|' $(CLUSTER_HANDOFF)/bpc_cluster.upf > $(FAULT_DIR)/upf_clamp/bpc_cluster.upf; \
	$(call expect_failure,misnamed clamp in the UPF,$(call check_upf_run,$(FAULT_DIR)/upf_clamp/bpc_cluster.upf,$(FAULT_DIR)/upf_clamp/bpc_cluster.pg.v,$(HANDOFF_DIR)/bpc_tile/bpc_tile.v),isolation instance u_exchange/u_clmp_* of iso_tile_outputs is not in the netlist,$(FAULT_DIR)/upf_clamp/upf.log); \
	$(call fault_copy,upf_file); rm $(FAULT_DIR)/upf_file/bpc_cluster.pg.v; \
	$(call expect_failure,missing netlist with supply pins,$(call check_upf_run,$(FAULT_DIR)/upf_file/bpc_cluster.upf,$(FAULT_DIR)/upf_file/bpc_cluster.pg.v,$(HANDOFF_DIR)/bpc_tile/bpc_tile.v),bpc_cluster.pg.v is missing,$(FAULT_DIR)/upf_file/upf.log); \
	$(call fault_copy,handoff_section); rm $(FAULT_DIR)/handoff_section/reports/timing_ev_off_fast.rpt; \
	sed -e '/^== ports/,/^$$/d' $(CLUSTER_HANDOFF)/reports/timing_ev_off_fast.rpt > $(FAULT_DIR)/handoff_section/reports/timing_ev_off_fast.rpt; \
	$(call expect_failure,hand-off with a report short of its port slacks,$(call manifest_run,handoff_section),has no section ports,$(FAULT_DIR)/handoff_section/manifest.log); \
	$(call fault_copy,handoff_file); rm $(FAULT_DIR)/handoff_file/bpc_cluster_typical.spef; \
	$(call expect_failure,hand-off short of a SPEF,$(call manifest_run,handoff_file),bpc_cluster_typical.spef is missing,$(FAULT_DIR)/handoff_file/manifest.log); \
	$(call fault_copy,shift_times); rm $(FAULT_DIR)/shift_times/reports/timing_shift_fast.rpt; \
	sed -e '/^== port times/,/^$$/d' $(CLUSTER_HANDOFF)/reports/timing_shift_fast.rpt > $(FAULT_DIR)/shift_times/reports/timing_shift_fast.rpt; \
	$(call expect_failure,shift view compared with a report short of its port times,$(call compare_view_run,$(FAULT_DIR)/shift_times,$(FAULT_DIR)/shift_times/bpc_cluster_shift_fast.lib,$(FAULT_DIR)/shift_times/bpc_cluster_shift.sdc,$(FAULT_DIR)/shift_times/reports/timing_shift_fast.rpt,fast,$(FAULT_DIR)/shift_times/shift_view_fast.rpt,$(FAULT_DIR)/shift_times,$(FAULT_DIR)/shift_times/compare.log),has no section port times,$(FAULT_DIR)/shift_times/compare.log); \
	$(call fault_copy,shift_corner); rm $(FAULT_DIR)/shift_corner/bpc_cluster_shift_fast.lib; \
	cp $(CLUSTER_HANDOFF)/bpc_cluster_shift_slow.lib $(FAULT_DIR)/shift_corner/bpc_cluster_shift_fast.lib; \
	$(call expect_failure,slow shift view given as the fast one,$(call manifest_run,shift_corner),holds library bpc_cluster_shift_slow,$(FAULT_DIR)/shift_corner/manifest.log); \
	echo "check-handoff-faults: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
