BUILD   := build
THREADS := 8
MODES   := g x shift

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# The part (PART=dlm, the default, or PART=dlm8) gives the design file, its
# RTL and defines, the memories and the build folder.
include flow/parts.mk
FLOW    := $(PART_BUILD)/flow

SDC        := flow/dlm_modes.sdc $(foreach mode,$(MODES),flow/dlm_$(mode).sdc)
FLOW_SHARED := flow/common.tcl flow/settings.tcl $(SDC)

.PHONY: all
all: check-place check-floorplan

# LANDING CHECKS
# Parts that share no files, run side by side by make -j 4 (.ci/run): the
# command's function checks, the flow to placement with its checks, for
# dlm and for dlm8 in its own folders, and the unit tests. Each part's
# thread count is pinned, so that a run repeats.
CI_FUNCTION_THREADS := 9

.PHONY: ci ci-flow ci-units
ci-flow: check-place check-floorplan check-floorplan-case equiv early unit-clk-mux
ci-units: unit-hist unit-latency unit-latency-sim unit-latency-case \
  unit-pending-bank unit-pending-bank-sim unit-pending-bank-case unit-record unit-record-case \
  unit-modestep unit-modestep-sim unit-modestep-case
ci: ci-function ci-function-dlm8 ci-flow ci-flow-dlm8 ci-units doc

# The derivative's flow to placement with its checks, its proof and the
# early sign-off of its placed DEF, in its own build folder.
.PHONY: ci-flow-dlm8
ci-flow-dlm8:
	$(MAKE) --no-print-directory PART=dlm8 check-place check-floorplan check-floorplan-case equiv early

# Lock, design, bench, coverage and mutants by the sign-off command, in a
# folder of its own. The derivative's lock, design and bench at 8 streams
# run beside them, since one RTL and one set of scripts serve both parts;
# its coverage and mutants run in its sign-off.
CI_DLM8_THREADS := 3

.PHONY: ci-function ci-function-dlm8
ci-function:
	signoff run signoff/dlm.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function \
	  -j $(CI_FUNCTION_THREADS)

ci-function-dlm8:
	signoff run signoff/dlm8.toml --only lock,design,bench --out $(BUILD)/dlm8/signoff/ci-function \
	  -j $(CI_DLM8_THREADS)

include tools/tools.mk
-include tb/bench.mk
-include doc/doc.mk
-include scripts/checks.mk
-include tests/unit/unit.mk

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates:
# each stamp is rewritten only when the hashes of its inputs differ.
.PHONY: FORCE
FORCE:

define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo "$(2)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(FLOW)/synth.stamp: FORCE
	$(call content_stamp,$(RTL) $(SDC) $(SYNTH_INPUTS),$(MACROS) $(DEFINES) $(THREADS))

$(FLOW)/synth/dlm.v: $(FLOW)/synth.stamp
	@mkdir -p $(@D)
	$(call synthesize,$(@D),flow/dlm_g.sdc) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(@D)/synth.log

.PHONY: synth
synth: $(FLOW)/synth/dlm.v

# LAYOUT STAGES
# The ECO stage repairs the routed design on its own extraction, and
# passes it on unchanged where nothing misses.
# Each stage opens the database of the one before and saves its own.
define stage
$(FLOW)/$(1).stamp: $(3) FORCE
	$$(call content_stamp,flow/$(2).tcl $(FLOW_SHARED) $(PNR_INPUTS) $(4) $(3),$(THREADS))

$(FLOW)/$(1).odb: $(FLOW)/$(1).stamp
	$$(call place_and_route,flow/$(2).tcl) > $(FLOW)/$(1).log 2>&1 || { tail -20 $(FLOW)/$(1).log; exit 1; }
	@$$(call names_found,$(FLOW)/$(1).log)
endef

$(eval $(call stage,2_floorplan,floorplan,$(FLOW)/synth/dlm.v,flow/dlm.pins))
$(eval $(call stage,3_pdn,pdn,$(FLOW)/2_floorplan.odb,))
$(eval $(call stage,4_scan,scan,$(FLOW)/3_pdn.odb,))
$(eval $(call stage,5_global_place,global_place,$(FLOW)/4_scan.odb,flow/spares.tcl flow/ties.tcl))
$(eval $(call stage,6_stitch,stitch,$(FLOW)/5_global_place.odb,))
$(eval $(call stage,7_place,detail_place,$(FLOW)/6_stitch.odb,flow/ties.tcl))
$(eval $(call stage,8_cts,cts,$(FLOW)/7_place.odb,flow/ties.tcl))
$(eval $(call stage,9_route,route,$(FLOW)/8_cts.odb,flow/ties.tcl))
$(eval $(call stage,10_eco,eco,$(FLOW)/9_route.odb,flow/ties.tcl))

.PHONY: floorplan pdn scan global-place stitch place cts route eco
floorplan:    $(FLOW)/2_floorplan.odb
pdn:          $(FLOW)/3_pdn.odb
scan:         $(FLOW)/4_scan.odb
global-place: $(FLOW)/5_global_place.odb
stitch:       $(FLOW)/6_stitch.odb
place:        $(FLOW)/7_place.odb
cts:          $(FLOW)/8_cts.odb
route:        $(FLOW)/9_route.odb
eco:          $(FLOW)/10_eco.odb

# GDS
# The routed DEF is streamed with the kit's cell and memory layouts. The
# technology file names its LEFs by absolute path, because KLayout reads
# them from the DEF's folder otherwise and drops the vias with a warning.
FINAL     := 10_eco
KIT_GDS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
KIT_LEF   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
             $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The technology file is rewritten only when its content changes, so that
# an edit elsewhere in this file does not stream the GDS again.
$(FLOW)/dlm.lyt: FORCE
	@mkdir -p $(@D)
	@sed -e 's#<lef-files></lef-files>#$(foreach lef,$(KIT_LEF),<lef-files>$(lef)</lef-files>)#' \
	  -e 's#<map-file>sg13g2.map</map-file>#<map-file>$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map</map-file>#' \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW)/dlm.gds: $(FLOW)/$(FINAL).odb $(FLOW)/dlm.lyt
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz -rd design_name=dlm -rd in_def=$(FLOW)/$(FINAL).def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW)/dlm.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW)/gds.log 2>&1 || { tail -20 $(FLOW)/gds.log; rm -f $@; exit 1; }

.PHONY: gds
gds: $(FLOW)/dlm.gds

# HAND-OFF VIEWS
# What the chip takes, from the final layout and the sign-off run's
# extraction of that layout, with a manifest. Logs and intermediate files
# stay in the work folder beside it.
HANDOFF        := $(PART_BUILD)/handoff
VIEW_WORK      := $(PART_BUILD)/views
VIEW_CORNERS   := slow typ fast
VIEW_THREADS   := 2
SIGNOFF_LAYOUT := $(SIGNOFF_OUT)/layout/final.def
SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/parasitics
view = DLM_FINAL=$(FINAL) DLM_HANDOFF=$(HANDOFF) DLM_VIEW_WORK=$(VIEW_WORK) DLM_VIEW=$(1) \
  DLM_VIEW_THREADS=$(VIEW_THREADS) $(call place_and_route,flow/views.tcl)

VIEW_LAYOUT := $(HANDOFF)/dlm.lef $(HANDOFF)/dlm.v $(HANDOFF)/dlm_lvs.v
VIEW_SDC    := $(foreach mode,$(MODES),$(HANDOFF)/dlm_$(mode).sdc)
VIEW_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/dlm_$(mode)_$(corner).lib))
VIEW_FILES  := $(HANDOFF)/dlm.gds $(VIEW_LAYOUT) $(VIEW_SDC) $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/dlm_$(corner).spef) \
               $(VIEW_TIMING) $(HANDOFF)/dlm.pins

# Sign-off extracts the layout that it exported, so its parasitics serve
# only if that export is the final layout. The two DEFs are compared by
# the die area and everything from the vias on. The header, rows and
# tracks are left out, since they do not change the extraction.
layout_digest = sed -n '/^DIEAREA /p; /^\(VIAS\|COMPONENTS\) /,/^END DESIGN/p' $(1) | sha256sum | cut -d' ' -f1
signoff_spef  = $(wildcard $(SIGNOFF_PARASITICS)/$(1)_*.spef)

$(VIEW_WORK)/extraction.txt: $(FLOW)/$(FINAL).odb $(SIGNOFF_LAYOUT) $(wildcard $(SIGNOFF_PARASITICS)/*.spef)
	@mkdir -p $(@D)
	@final=$$($(call layout_digest,$(FLOW)/$(FINAL).def)); \
	extracted=$$($(call layout_digest,$(SIGNOFF_LAYOUT))); \
	if [ "$$final" != "$$extracted" ]; then \
	  echo "FAIL  $(SIGNOFF_LAYOUT) is not the final layout $(FLOW)/$(FINAL).def; run sign-off on it first"; exit 1; fi; \
	echo "$$final $(FLOW)/$(FINAL).def $(SIGNOFF_LAYOUT)" > $@

$(HANDOFF)/dlm_%.spef: $(VIEW_WORK)/extraction.txt
	@mkdir -p $(@D)
	@test $(words $(call signoff_spef,$*)) -eq 1 || { echo "FAIL  no single $* extraction in $(SIGNOFF_PARASITICS)"; exit 1; }
	cp $(call signoff_spef,$*) $@

$(HANDOFF)/dlm.gds: $(FLOW)/dlm.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_LAYOUT) &: $(FLOW)/$(FINAL).odb flow/views.tcl $(FLOW_SHARED)
	@mkdir -p $(VIEW_WORK) $(HANDOFF)
	$(call view,layout) > $(VIEW_WORK)/layout.log 2>&1 || { tail -20 $(VIEW_WORK)/layout.log; exit 1; }

$(HANDOFF)/dlm_%.sdc: $(FLOW)/$(FINAL).odb $(HANDOFF)/dlm_slow.spef flow/views.tcl $(FLOW_SHARED)
	@mkdir -p $(VIEW_WORK)
	DLM_MODE=$* $(call view,constraints) > $(VIEW_WORK)/constraints_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/constraints_$*.log; exit 1; }
	@$(call names_found,$(VIEW_WORK)/constraints_$*.log)

# The timing views take the hand-off constraints without the input driver.
$(VIEW_WORK)/timing_%.sdc: $(HANDOFF)/dlm_%.sdc
	sed '/^set_driving_cell /d' $< > $@
	@! grep -q set_driving_cell $@

define timing_view
$(HANDOFF)/dlm_$(1)_$(2).lib: $(FLOW)/$(FINAL).odb $(HANDOFF)/dlm_$(2).spef $(VIEW_WORK)/timing_$(1).sdc flow/views.tcl $(FLOW_SHARED)
	DLM_MODE=$(1) DLM_VIEW_CORNER=$(2) DLM_VIEW_SDC=$(VIEW_WORK)/timing_$(1).sdc $$(call view,timing) \
	  > $(VIEW_WORK)/timing_$(1)_$(2).log 2>&1 || { tail -20 $(VIEW_WORK)/timing_$(1)_$(2).log; exit 1; }
	@$$(call names_found,$(VIEW_WORK)/timing_$(1)_$(2).log)
endef
$(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

$(HANDOFF)/dlm.pins: flow/dlm.pins
	@mkdir -p $(@D)
	{ printf "# West edge in the PCS order, north to south: %s\n" \
	    "$$(awk '$$1 == "west" { sub(/_rx.*/, "", $$2); printf "%s%s", sep, $$2; sep = ", " }' $<)"; cat $<; } > $@

# Size, SHA-256 and name of every view, and the commit of the sources,
# marked dirty where the work tree has changes. A file that is not a view
# stops it, so that the folder holds exactly what the manifest lists.
$(HANDOFF)/manifest.txt: $(VIEW_FILES) FORCE
	@stray=$$(ls $(HANDOFF) | grep -vxF $(foreach file,$(VIEW_FILES) $@,-e $(notdir $(file))) | sed 's/^/ /' | tr -d '\n'); \
	test -z "$$stray" || { echo "FAIL  files in $(HANDOFF) that are not views:$$stray"; exit 1; }
	@{ commit=$$(git rev-parse HEAD); test -z "$$(git status --porcelain)" || commit=$$commit-dirty; \
	  echo "commit $$commit"; \
	  for file in $(VIEW_FILES); do printf "%12d  %s  %s\n" $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$(basename $$file); done; \
	} > $@.new
	@mv $@.new $@
	@cat $@

.PHONY: views handoff
views: $(HANDOFF)/manifest.txt
handoff: views

# OWN CHECK OF THE VIEWS
# The abstract against the RTL ports, the pin order and the keep-out, the
# LVS netlist's instances and connections against the final DEF, and the
# Liberty models at slow and fast against the full layout with the
# same parasitics, one corner to a timer session. The record port is timed
# against core_clk_out as the chip times it, which needs the models' arc
# to that pin.
view_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
            $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(2).lib)
check_views = python3 scripts/check_views.py --handoff $(HANDOFF) --rtl rtl/dlm.sv --pins flow/dlm.pins \
  --settings flow/settings.tcl --modes $(MODES) --threads $(VIEW_THREADS) --jobs 3 \
  --layout $(FLOW)/$(FINAL).def --lefs $(KIT_LEF) \
  --libs-slow $(call view_libs,slow_1p08V_125C,slow_1p08V_125C) \
  --libs-fast $(call view_libs,fast_1p32V_m40C,fast_1p32V_m55C)

.PHONY: views-check views-check-case check-views check-views-case
views-check: $(HANDOFF)/manifest.txt
	$(check_views) --work $(VIEW_WORK)/check
	$(MAKE) --no-print-directory check-pin-places
check-views: views-check
check-views-case: views-check-case

# A tap pin on the north edge, an APB pin on Metal2, obstructions in the
# keep-out and on TopMetal2, two SRAM pins' nets exchanged and a filler
# dropped in a copy of the LVS netlist, the fast g model standing for the
# slow one, and the x models' core_clk_out arc removed at slow and 30 ps
# late at fast: each must fail.
views-check-case: $(HANDOFF)/manifest.txt
	@mkdir -p $(VIEW_WORK)
	sed 's/\.g_512\./.$(HIST_RAM)./g' tests/cases/views_faults.txt > $(VIEW_WORK)/views_faults.txt
	@if $(check_views) --work $(VIEW_WORK)/check_case --edits $(VIEW_WORK)/views_faults.txt \
	    > $(VIEW_WORK)/check_case.log 2>&1; then \
	  echo "check-views passed the views of tests/cases/views_faults.txt"; exit 1; fi
	grep "^FAIL  pin side: .*tap0_rxd\[3\]" $(VIEW_WORK)/check_case.log
	grep "^FAIL  pin layer: .*apb_prdata\[0\]" $(VIEW_WORK)/check_case.log
	grep "^FAIL  keep-out open: .*Metal2" $(VIEW_WORK)/check_case.log
	grep "^FAIL  no TopMetal2" $(VIEW_WORK)/check_case.log
	grep "^FAIL  LVS instances: .*layout only: FILLER_0_0 (" $(VIEW_WORK)/check_case.log
	grep "^FAIL  LVS connections: .*u_hist_jitter.u_ram.$(HIST_RAM).u_macro/A_REN on .*FILLER_0_0/VDD on VDD" $(VIEW_WORK)/check_case.log
	grep "^FAIL  model g slow" $(VIEW_WORK)/check_case.log
	grep "^FAIL  forwarded clock x slow" $(VIEW_WORK)/check_case.log
	grep "^FAIL  model x fast" $(VIEW_WORK)/check_case.log
	grep "^FAIL  forwarded clock x fast" $(VIEW_WORK)/check_case.log
	$(MAKE) --no-print-directory check-pin-places-case

# SIGN-OFF
# Every check of the command on the final layout, then the own checks,
# which read the command's extraction of that layout, the floorplan check
# with the outline's rule, and the comparison of our extraction with it. Each step runs whatever the others give, and
# any failure fails the target.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  := $(THREADS)

.PHONY: signoff
signoff: $(FLOW)/dlm.gds $(FLOW)/$(FINAL).odb
	@mkdir -p $(PART_BUILD)/signoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(PART_BUILD)/signoff/$(PART).log 2>&1; \
	echo "signoff exit $$?" >> $(PART_BUILD)/signoff/$(PART).log; \
	$(MAKE) --no-print-directory -k -f scripts/checks.mk own-checks > $(PART_BUILD)/signoff/own_checks.log 2>&1; \
	echo "own checks exit $$?" >> $(PART_BUILD)/signoff/own_checks.log; \
	$(MAKE) --no-print-directory -k check-floorplan extraction-compare report-way-choice > $(PART_BUILD)/signoff/extraction.log 2>&1; \
	echo "floorplan check, extraction comparison and way choice exit $$?" >> $(PART_BUILD)/signoff/extraction.log; \
	for log in $(PART) own_checks extraction; do \
	  cat $(PART_BUILD)/signoff/$$log.log; \
	  tail -1 $(PART_BUILD)/signoff/$$log.log | grep -q "exit 0$$" || status=1; \
	done; \
	exit $$status

# Slack and limits alone, in a folder of their own, between layouts.
.PHONY: signoff-timing
signoff-timing: $(FLOW)/dlm.gds $(FLOW)/$(FINAL).odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only slack,electrical --out $(PART_BUILD)/signoff_timing

# EXTRACTION COMPARISON
# Every endpoint of g and x, setup at each corner and hold at slow and
# fast, timed on the final layout with our extraction and with sign-off's
# of the same layout. Each scene's worst slack must agree within 0.10 ns;
# the largest endpoint difference sets the ECO stage's margins.
COMPARE         := $(PART_BUILD)/extraction
COMPARE_SIGNOFF ?= $(SIGNOFF_OUT)/parasitics
COMPARE_SCENES  := $(foreach mode,g x,$(foreach corner,slow typ fast,$(mode)_$(corner)_max) $(mode)_slow_min $(mode)_fast_min)
COMPARE_JOBS    := 4
compare_spef_flow    = $(FLOW)/$(FINAL)$(if $(filter typ,$(1)),,_$(1)).spef
compare_spef_signoff = $(COMPARE_SIGNOFF)/$(patsubst fast,fast_1p32V_m40C,$(patsubst typ,typ_1p20V_25C,$(patsubst slow,slow_1p08V_125C,$(1)))).spef

define compare_scene
$(COMPARE)/$(1)/$(2)_$(3)_$(4).txt: $(FLOW)/$(FINAL).odb scripts/endpoint_slack.tcl $(SDC)
	@mkdir -p $$(@D)
	@test -s $$(call compare_spef_$(1),$(3)) || { echo "FAIL  no extraction $$(call compare_spef_$(1),$(3))"; exit 1; }
	DLM_MODE=$(2) DLM_SLACK_CORNER=$(3) DLM_SLACK_DELAY=$(4) DLM_SLACK_DEF=$(FLOW)/$(FINAL).def \
	  DLM_SLACK_SPEF=$$(call compare_spef_$(1),$(3)) DLM_SLACK_OUT=$$@ \
	  $$(call place_and_route,scripts/endpoint_slack.tcl) > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(foreach side,flow signoff,$(foreach mode,g x,$(foreach corner,slow typ fast,$(foreach delay,max min,\
  $(eval $(call compare_scene,$(side),$(mode),$(corner),$(delay)))))))

.PHONY: extraction-compare extraction-compare-case
extraction-compare:
	$(MAKE) --no-print-directory -j $(COMPARE_JOBS) $(foreach side,flow signoff,$(foreach scene,$(COMPARE_SCENES),$(COMPARE)/$(side)/$(scene).txt))
	@status=0; python3 scripts/slack_compare.py --before $(COMPARE)/flow --after $(COMPARE)/signoff \
	  --scenes $(COMPARE_SCENES) --limit 0.10 --worst-only > $(COMPARE)/compare.txt || status=1; \
	  cat $(COMPARE)/compare.txt; exit $$status

# The comparison must fail when sign-off's side of one scene reads every
# endpoint 0.15 ns worse.
extraction-compare-case:
	rm -rf $(COMPARE)/case && mkdir -p $(COMPARE)/case/flow $(COMPARE)/case/signoff
	cp $(COMPARE)/flow/g_slow_max.txt $(COMPARE)/case/flow/
	awk '{ $$1 = sprintf("%.4f", $$1 - 0.15); print }' $(COMPARE)/signoff/g_slow_max.txt > $(COMPARE)/case/signoff/g_slow_max.txt
	@if python3 scripts/slack_compare.py --before $(COMPARE)/case/flow --after $(COMPARE)/case/signoff \
	    --scenes g_slow_max --limit 0.10 --worst-only > $(COMPARE)/case.txt; then cat $(COMPARE)/case.txt; \
	  echo "FAIL  the comparison passed a scene 0.15 ns apart"; exit 1; fi
	grep "^FAIL  g_slow_max: worst slack" $(COMPARE)/case.txt

# WAY CHOICE
# The worst path into each pending bank's memory enable in g at slow, with
# the place of each cell on it.
.PHONY: report-way-choice
report-way-choice: $(FLOW)/$(FINAL).odb
	DLM_MODE=g DLM_STAGE=$(FINAL) DLM_WAY_OUT=$(FLOW)/way_choice.txt $(call place_and_route,scripts/way_choice.tcl) \
	  > $(FLOW)/way_choice.log 2>&1 || { tail -20 $(FLOW)/way_choice.log; exit 1; }
	@cat $(FLOW)/way_choice.txt

# CHECKS OF THE PLACED DESIGN
# Every endpoint is constrained in some mode, every constraint names real
# objects, macros are legal and every supply pin is on the grid.
$(FLOW)/7_place.unconstrained_%.txt: $(FLOW)/7_place.odb flow/check_place.tcl $(FLOW_SHARED)
	DLM_MODE=$* DLM_STAGE=7_place $(call place_and_route,flow/check_place.tcl) > $(FLOW)/check_place_$*.log 2>&1 \
	  || { tail -20 $(FLOW)/check_place_$*.log; exit 1; }
	@$(call names_found,$(FLOW)/check_place_$*.log)

.PHONY: check-place
check-place: $(foreach mode,$(MODES),$(FLOW)/7_place.unconstrained_$(mode).txt)
	DLM_BUILD=$(FLOW) DLM_STAGE=7_place tclsh flow/check_constraints.tcl

.PHONY: check-floorplan
check-floorplan: $(FLOW)/7_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW)/7_place.def --netlist $(FLOW)/7_place.v \
	  --settings flow/settings.tcl --pins flow/dlm.pins --start $(FLOW)/4_scan.def

# The check must fail on a netlist whose memory has B_DLY tied low, and on
# a first floorplan whose die is 3% longer each way.
.PHONY: check-floorplan-case
check-floorplan-case: $(FLOW)/7_place.odb
	@if python3 scripts/check_floorplan.py --def $(FLOW)/7_place.def --netlist tests/cases/floorplan_dly_low.v \
	    --settings flow/settings.tcl --pins flow/dlm.pins > $(FLOW)/check_floorplan_case.log; then \
	  echo "check_floorplan passed a memory with B_DLY tied low"; exit 1; fi
	grep "FAIL  SRAM DLY pins" $(FLOW)/check_floorplan_case.log
	awk '$$1 == "DIEAREA" { $$7 = int($$7 * 1.03); $$8 = int($$8 * 1.03) } { print }' $(FLOW)/4_scan.def > $(FLOW)/check_floorplan_case.def
	@if python3 scripts/check_floorplan.py --def $(FLOW)/7_place.def --netlist $(FLOW)/7_place.v --settings flow/settings.tcl \
	    --pins flow/dlm.pins --start $(FLOW)/check_floorplan_case.def > $(FLOW)/check_floorplan_case_outline.log; then \
	  echo "check_floorplan passed a first floorplan 3% longer each way"; exit 1; fi
	grep "FAIL  starting utilization" $(FLOW)/check_floorplan_case_outline.log

.PHONY: early
early: $(FLOW)/7_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/7_place.def

# EQUIVALENCE
.PHONY: equiv
equiv: $(FLOW)/equiv/pass

# PICTURE
# The placed layout with its macros and the spare groups: dlm's in the
# documents, the derivative's in its run record.
PICTURE := $(if $(filter dlm,$(PART)),doc/layout.png,runs/$(PART)_layout.png)

.PHONY: picture
picture: $(PICTURE)

$(PICTURE): $(FLOW)/7_place.odb scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(FLOW)/7_place.def --out $@ --width 900 \
	  --lefs $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# UNIT TEST OF THE CLOCK MUXES
# The simulator takes kit cells from models that Yosys writes from the
# kit's Liberty; the clock gate, a latch, has a model of its own.
$(FLOW)/models/sg13g2_cells.v:
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

CLK_MUX_SOURCES := $(FLOW)/models/sg13g2_cells.v tb/models/sg13g2_slgcp_1.v rtl/dlm_sync.sv rtl/dlm_clk_gate.sv \
                   rtl/dlm_clk_mux.sv rtl/dlm_clocks.sv tb/unit/clk_mux_tb.sv
CLK_MUX_SEEDS   := 1 2 3 4 5 6 7 8

.PHONY: unit-clk-mux
unit-clk-mux: $(CLK_MUX_SOURCES)
	@mkdir -p $(FLOW)/unit
	@for seed in $(CLK_MUX_SEEDS); do \
	  $(call simulate_clk_mux,$(CLK_MUX_SOURCES),$$seed) > $(FLOW)/unit/clk_mux_$$seed.log 2>&1 \
	    || { cat $(FLOW)/unit/clk_mux_$$seed.log; exit 1; }; \
	  grep -q "CLKMUX PASS" $(FLOW)/unit/clk_mux_$$seed.log || { cat $(FLOW)/unit/clk_mux_$$seed.log; exit 1; }; \
	  grep -h "FIGURE\|^switches" $(FLOW)/unit/clk_mux_$$seed.log; \
	done

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW)
-include flow/trial.mk
