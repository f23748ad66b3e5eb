# SPARE CELL TRIAL
# A metal-only edit of spare cells on a copy of the final layout, and the
# frozen check of that copy against the final layout.
TRIAL := $(BUILD)/trial

$(TRIAL)/trial.stamp: $(FLOW)/$(FINAL).odb FORCE
	$(call content_stamp,flow/spare_trial.tcl $(FLOW_SHARED) $(PNR_INPUTS) $(FLOW)/$(FINAL).odb,)

$(TRIAL)/dlm.def: $(TRIAL)/trial.stamp
	DLM_FINAL=$(FINAL) DLM_TRIAL_OUT=$(TRIAL) $(call place_and_route,flow/spare_trial.tcl) > $(TRIAL)/trial.log 2>&1 \
	  || { tail -20 $(TRIAL)/trial.log; exit 1; }
	@$(call names_found,$(TRIAL)/trial.log)
	@cat $(TRIAL)/edit.log

.PHONY: spare-trial spare-trial-frozen
spare-trial: $(TRIAL)/dlm.def

spare-trial-frozen: $(TRIAL)/dlm.def
	signoff run signoff/dlm_trial.toml --only frozen --out $(BUILD)/signoff/trial -j 4
