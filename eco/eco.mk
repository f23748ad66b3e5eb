# ECO OF RELEASE 1.3.1
# Release 1.3's RTL, tests and flow stay as they are, so that make still
# rebuilds its final layout. Copies in the build folder take the patches
# of this folder, and the ECO's configuration, bench and checks read those
# copies.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(RTL) tb/dlm_tb.sv tb/dlm_model_pkg.sv $(wildcard tb/models/*.v) tests/xcheck/xcheck_tb.sv design.json

$(ECO_SRC)/sources.stamp: FORCE
	$(call content_stamp,$(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk,)

# Every patch must apply without fuzz or offset, so that a change of the
# frozen files shows here rather than as a different ECO.
$(ECO_SRC)/design.json: $(ECO_SRC)/sources.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests/xcheck
	cp -r rtl tb $(ECO_SRC)/
	cp tests/xcheck/xcheck_tb.sv $(ECO_SRC)/tests/xcheck/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 -d $(ECO_SRC) < $$patch > $(ECO_SRC)/patch.log 2>&1 || { cat $(ECO_SRC)/patch.log; exit 1; }; \
	  ! grep -q "offset\|fuzz" $(ECO_SRC)/patch.log || { cat $(ECO_SRC)/patch.log; exit 1; }; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	  d["model"] = sys.argv[1] + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SRC)

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/design.json

ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

# TOP-LEVEL BENCH ON THE PATCHED RTL
# make eco-sim [ECO_RUN=duplicate_records]; make eco-sim-frozen runs the
# patched bench on release 1.3's RTL, and make eco-sim-locked the locked
# bench on the patched RTL. Both cross runs must fail. The sign-off command
# takes at most 12 runs, so the patched backpressure run starts with the
# duplicate records test, which also runs alone under its own name.
ECO_RUN ?= $(BENCH_RUNS)

eco_sim = $(MAKE) --no-print-directory sim BENCH_RTL="$(1)" RUN="$(4)" \
  BENCH_SOURCES="$(2)/tb/dlm_model_pkg.sv $(2)/tb/dlm_tb.sv" BENCH_DIR=$(ECO)/$(3) SIM_DIR=$(ECO)/$(3)/sim

.PHONY: eco-sim eco-sim-frozen eco-sim-locked
eco-sim: eco-sources
	$(call eco_sim,$(ECO_RTL),$(ECO_SRC),bench,$(ECO_RUN))

eco-sim-frozen: eco-sources
	$(call eco_sim,$(RTL),$(ECO_SRC),bench_frozen,$(ECO_RUN))

eco-sim-locked: eco-sources
	$(call eco_sim,$(ECO_RTL),.,bench_locked,$(BENCH_RUNS))

# SYNTHESIS OF THE PATCHED RTL
# The reference of the ECO's equivalence check, and the netlist that the
# edits are compared with.
$(ECO)/synth.stamp: $(ECO_SRC)/design.json FORCE
	$(call content_stamp,$(ECO_RTL) $(SDC) $(SYNTH_INPUTS),$(MACROS) $(THREADS))

$(ECO)/synth/dlm.v: RTL := $(ECO_RTL)
$(ECO)/synth/dlm.v: $(ECO)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,$(@D),flow/dlm_g.sdc) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(@D)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO)/synth/dlm.v

# NETLIST EDITS AND LAYOUT
# A make that builds the views of the ECO's layout names that layout as
# FLOW, so these rules stand only beside release 1.3's own flow folder.
ifeq ($(FLOW),$(BUILD)/flow)
ECO_LAYOUT  := $(ECO)/layout
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The edit list is found by query in release 1.3's routed netlist.
$(ECO)/edits.tcl: $(FLOW)/$(FINAL).odb scripts/eco_edits.py scripts/netlist_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_edits.py $(FLOW)/$(FINAL).v --liberty $(ECO_LIBERTY) --out $@.new > $(ECO)/edits.log \
	  || { cat $(ECO)/edits.log; exit 1; }
	@cat $(ECO)/edits.log
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/layout.stamp: $(ECO)/edits.tcl FORCE
	$(call content_stamp,flow/eco_records.tcl $(FLOW_SHARED) $(PNR_INPUTS) $(ECO)/edits.tcl $(FLOW)/$(FINAL).odb,$(THREADS))

$(ECO_LAYOUT)/dlm.odb: $(ECO)/layout.stamp
	@mkdir -p $(@D)
	DLM_FINAL=$(FINAL) DLM_ECO_OUT=$(ECO_LAYOUT) DLM_ECO_EDITS=$(ECO)/edits.tcl \
	  $(call place_and_route,flow/eco_records.tcl) > $(ECO)/layout.log 2>&1 || { tail -30 $(ECO)/layout.log; exit 1; }
	@$(call names_found,$(ECO)/layout.log)
	@cat $(ECO_LAYOUT)/edit.log

.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/dlm.odb

# The ECO's GDS by the same merge as release 1.3's.
$(ECO_LAYOUT)/dlm.gds: $(ECO_LAYOUT)/dlm.odb $(FLOW)/dlm.lyt
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz -rd design_name=dlm -rd in_def=$(ECO_LAYOUT)/dlm.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW)/dlm.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; rm -f $@; exit 1; }

.PHONY: eco-gds eco-layers
eco-gds: $(ECO_LAYOUT)/dlm.gds

# Layers of the ECO's GDS that differ from release 1.3's: the masks that
# the change would remake.
eco-layers: $(ECO_LAYOUT)/dlm.gds $(FLOW)/dlm.gds
	python3 scripts/gds_layers.py --before $(FLOW)/dlm.gds --after $(ECO_LAYOUT)/dlm.gds \
	  --names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp | tee $(ECO)/layers.txt

# The layer report must find the changed layers of a GDS whose Metal3 and
# Via2 shapes of one cell were moved.
eco-layers-case: $(FLOW)/dlm.gds
	python3 tests/cases/gds_layers_moved.py $(FLOW)/dlm.gds $(ECO)/layers_case.gds
	python3 scripts/gds_layers.py --before $(FLOW)/dlm.gds --after $(ECO)/layers_case.gds \
	  --names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp > $(ECO)/layers_case.txt
	grep -x "masks: Metal3, Via2" $(ECO)/layers_case.txt
endif

# MEMORY ACCESSES OF THE WORKLOAD
# The ECO's configuration takes release 1.3's memory access power of the G
# window, which holds only while the patched workload run makes the same
# accesses. This derives it again and compares.
.PHONY: eco-memory-power
eco-memory-power: eco-sources $(ECO)/synth/dlm.v
	$(MAKE) --no-print-directory $(ECO)/power/access_g.log BENCH_RTL="$(ECO_RTL)" \
	  BENCH_SOURCES="$(ECO_SRC)/tb/dlm_model_pkg.sv $(ECO_SRC)/tb/dlm_tb.sv" BENCH_DIR=$(ECO)/bench POWER_DIR=$(ECO)/power
	python3 scripts/memory_power.py $(ECO)/power/access_g.log $(ECO)/synth/dlm.v --window g > $(ECO)/power/memory_g.toml
	diff signoff/memory_g.toml $(ECO)/power/memory_g.toml

# SIGN-OFF OF THE ECO
ECO_SIGNOFF := $(BUILD)/signoff/dlm_eco

.PHONY: eco-ready eco-signoff
eco-ready: $(ECO)/layout/dlm.gds $(ECO)/synth/dlm.v eco-sources

eco-signoff: eco-ready
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/dlm_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

# OWN CHECKS ON THE ECO'S LAYOUT
# The checks of release 1.3, on the ECO's netlist, DEF and extraction. The
# scan chains are release 1.3's, since the field register is not on one.
ECO_CHECKS := CHECKS=$(ECO)/checks CHECK_NETLIST=$(ECO)/layout/dlm.v CHECK_DEF=$(ECO)/layout/dlm.def \
  CHECK_CHAINS=$(FLOW)/chains.txt CHECK_RTL="$(ECO_RTL)" XCHECK_BENCH=$(ECO_SRC)/tests/xcheck/xcheck_tb.sv \
  SDF_SPEF_DIR=$(ECO_SIGNOFF)/parasitics SDF_LAYOUT=$(ECO_SIGNOFF)/layout/final.def \
  CLOCK_SPEF_DIR=$(ECO_SIGNOFF)/parasitics CURRENT_IR_DIR=$(ECO_SIGNOFF)/ir CURRENT_DEF=$(ECO_SIGNOFF)/layout/final.def

.PHONY: eco-own-checks eco-own-checks-cases eco-check-scan-coverage
eco-own-checks: eco-sources
	@status=0; \
	$(MAKE) --no-print-directory -k -f scripts/checks.mk own-checks $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco-check-scan-coverage || status=1; \
	exit $$status

# Chains and scan coverage of the floorplan check on the ECO's layout. The
# rest of that check holds the placed design's utilization, which the
# routed layout exceeds by its clock tree and repair cells.
eco-check-scan-coverage:
	@mkdir -p $(ECO)/checks
	-python3 scripts/check_floorplan.py --def $(ECO)/layout/dlm.def --netlist $(ECO)/layout/dlm.v \
	  --settings flow/settings.tcl --pins flow/dlm.pins > $(ECO)/checks/floorplan.log 2>&1
	grep "^pass  scan chains" $(ECO)/checks/floorplan.log
	grep "^pass  scan coverage" $(ECO)/checks/floorplan.log || { grep "scan coverage" $(ECO)/checks/floorplan.log; exit 1; }

eco-own-checks-cases: eco-sources
	$(MAKE) --no-print-directory -k -f scripts/checks.mk own-checks-cases $(ECO_CHECKS)

# The four-state reset check must fail on a patched RTL whose field takes
# no value at the core domain's reset: the read of BIN_SHIFT after reset
# then shows bit 16 unknown.
ECO_XCHECK_CASE := $(ECO)/checks/xcheck_field_case

.PHONY: eco-xcheck-case
eco-xcheck-case: eco-sources
	rm -rf $(ECO_XCHECK_CASE) && mkdir -p $(ECO_XCHECK_CASE)/src
	cp $(ECO_RTL) $(ECO_XCHECK_CASE)/src/
	sed -i 's/duplicate_records_off <= loading ? 1.b0 : req_wdata\[16\];/duplicate_records_off <= req_wdata[16];/' \
	  $(ECO_XCHECK_CASE)/src/dlm_regs.sv
	grep -q "duplicate_records_off <= req_wdata\[16\];" $(ECO_XCHECK_CASE)/src/dlm_regs.sv
	@if $(MAKE) --no-print-directory -f scripts/checks.mk check-xstate-rtl $(ECO_CHECKS) XCHECK_DIR=$(ECO_XCHECK_CASE) \
	    CHECK_RTL="$(addprefix $(ECO_XCHECK_CASE)/src/,$(notdir $(RTL)))" > $(ECO_XCHECK_CASE).log 2>&1; then \
	  cat $(ECO_XCHECK_CASE).log; echo "FAIL  the four-state check passed a field without reset"; exit 1; fi
	grep -h "bit 16 not 0" $(ECO_XCHECK_CASE)/rtl/rtl_g.log $(ECO_XCHECK_CASE)/rtl/rtl_x.log
	grep "^XCHECK FAIL" $(ECO_XCHECK_CASE).log
	@echo "the four-state check failed on the field without reset, as it must"

# HAND-OFF VIEWS OF THE ECO'S LAYOUT
ECO_VIEWS := FLOW=$(ECO)/layout FINAL=dlm HANDOFF=$(ECO)/handoff VIEW_WORK=$(ECO)/views \
  SIGNOFF_LAYOUT=$(ECO_SIGNOFF)/layout/final.def SIGNOFF_PARASITICS=$(ECO_SIGNOFF)/parasitics

# LANDING CHECKS OF THE ECO
# Lock, design and bench of the ECO's configuration on the patched copies.
CI_ECO_THREADS := 4

.PHONY: ci-eco
ci-eco: eco-sources
	signoff run signoff/dlm_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci-eco -j $(CI_ECO_THREADS)

# The hand-off is release 1.3.1's: the views of the ECO's layout in
# build/eco/handoff. make views builds release 1.3's own in build/handoff.
.PHONY: handoff check-views check-views-case
handoff: $(ECO)/layout/dlm.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

check-views: $(ECO)/layout/dlm.gds
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS)

check-views-case: $(ECO)/layout/dlm.gds
	$(MAKE) --no-print-directory views-check-case $(ECO_VIEWS)

# PICTURE OF THE CHANGE
# The region of the change: used spares red, other spares pink, and the
# wires of the touched nets coloured by layer.
ECO_PICTURE := runs/eco_release_1_3_1.png

.PHONY: eco-picture
eco-picture: $(ECO)/layout/dlm.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(ECO)/layout/dlm.def --edit-log $(ECO)/layout/edit.log --out $(ECO_PICTURE) \
	  --lefs $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

ifeq ($(FLOW),$(BUILD)/flow)
# SLACK OF EVERY ENDPOINT, RELEASE 1.3 AGAINST THE ECO
# Each layout as its sign-off run exported and extracted it, in every mode
# and corner, setup and hold. Endpoints in the fan-out of the nets whose
# pins or wires differ between the two layouts are the paths through the
# change: they are listed, and every other endpoint must stay within 20 ps
# of release 1.3's slack.
SLACK_SIGNOFF_before := $(BUILD)/signoff/dlm
SLACK_SIGNOFF_after  := $(ECO_SIGNOFF)
SLACK_SCENES := $(foreach mode,$(MODES),$(foreach corner,slow typ fast,$(foreach delay,max min,$(mode)_$(corner)_$(delay))))
SLACK_JOBS   := 8

$(ECO)/slack/changed.txt: $(SLACK_SIGNOFF_before)/layout/final.def $(SLACK_SIGNOFF_after)/layout/final.def scripts/def_nets_changed.py
	@mkdir -p $(@D)
	python3 scripts/def_nets_changed.py $(wordlist 1,2,$^) > $@
	test -s $@

# $(1) before or after, $(2) mode, $(3) corner, $(4) max or min
define slack_scene
$(ECO)/slack/$(1)/$(2)_$(3)_$(4).txt: $(ECO)/slack/changed.txt scripts/endpoint_slack.tcl $(SLACK_SIGNOFF_$(1))/layout/final.def
	@mkdir -p $$(@D)
	@test $$(words $$(wildcard $(SLACK_SIGNOFF_$(1))/parasitics/$(3)_*.spef)) -eq 1 \
	  || { echo "FAIL  no single $(3) extraction in $(SLACK_SIGNOFF_$(1))/parasitics"; exit 1; }
	DLM_SLACK_DEF=$(SLACK_SIGNOFF_$(1))/layout/final.def \
	  DLM_SLACK_SPEF=$$(wildcard $(SLACK_SIGNOFF_$(1))/parasitics/$(3)_*.spef) DLM_SLACK_OUT=$$@ \
	  DLM_MODE=$(2) DLM_SLACK_CORNER=$(3) DLM_SLACK_DELAY=$(4) \
	  $(if $(filter after,$(1)),DLM_SLACK_THROUGH=$(ECO)/slack/changed.txt) \
	  $$(call place_and_route,scripts/endpoint_slack.tcl) > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(foreach side,before after,$(foreach scene,$(SLACK_SCENES),$(eval $(call slack_scene,$(side),$(word 1,$(subst _, ,$(scene))),$(word 2,$(subst _, ,$(scene))),$(word 3,$(subst _, ,$(scene)))))))

.PHONY: eco-slack eco-slack-case
eco-slack:
	$(MAKE) --no-print-directory -j $(SLACK_JOBS) $(foreach side,before after,$(foreach scene,$(SLACK_SCENES),$(ECO)/slack/$(side)/$(scene).txt))
	@status=0; python3 scripts/slack_compare.py --before $(ECO)/slack/before --after $(ECO)/slack/after \
	  --scenes $(SLACK_SCENES) > $(ECO)/slack/compare.txt || status=1; cat $(ECO)/slack/compare.txt; exit $$status

# The comparison must pass a layout against itself and fail when one
# endpoint outside the change loses 25 ps, and name that endpoint.
eco-slack-case:
	rm -rf $(ECO)/slack/case && mkdir -p $(ECO)/slack/case/before $(ECO)/slack/case/after
	cp $(ECO)/slack/after/g_slow_max.txt $(ECO)/slack/case/before/
	cp $(ECO)/slack/after/g_slow_max.txt* $(ECO)/slack/case/after/
	python3 scripts/slack_compare.py --before $(ECO)/slack/case/before --after $(ECO)/slack/case/after \
	  --scenes g_slow_max > $(ECO)/slack/case_same.txt || { cat $(ECO)/slack/case_same.txt; exit 1; }
	python3 -c 'import sys; path, through = sys.argv[1], set(open(sys.argv[1] + ".through").read().split()); \
	  lines = open(path).read().splitlines(); \
	  index = next(i for i, line in enumerate(lines) if line.split()[1] not in through); \
	  slack, endpoint = lines[index].split(); lines[index] = "%.4f %s" % (float(slack) - 0.025, endpoint); \
	  open(path, "w").write("\n".join(lines) + "\n"); open(sys.argv[2], "w").write(endpoint + "\n"); \
	  print("case: " + endpoint + " loses 25 ps")' $(ECO)/slack/case/after/g_slow_max.txt $(ECO)/slack/case/moved.txt
	@if python3 scripts/slack_compare.py --before $(ECO)/slack/case/before --after $(ECO)/slack/case/after \
	  --scenes g_slow_max > $(ECO)/slack/case.txt; then cat $(ECO)/slack/case.txt; echo "FAIL  the comparison passed a moved endpoint"; exit 1; fi
	test "$$(grep -c '^FAIL  g_slow_max: ' $(ECO)/slack/case.txt)" -eq 1
	grep -F "FAIL  g_slow_max: $$(cat $(ECO)/slack/case/moved.txt) " $(ECO)/slack/case.txt
	@echo "the comparison passed the layout against itself and failed on the moved endpoint alone, as it must"
endif
