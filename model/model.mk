# Murphi models of the request protocol and the pick loop, run outside CI

MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_TIMEOUT ?= 300
MODEL_THREADS := 4

# Each variant turns one constant of a model false and must give the
# counterexample named here. A variant runs on one thread, since with more
# the first error found, and so its message, can change from run to run.
# The pick loop without its slot rule is left out: it passes, and takes as
# long as the full model.
MODEL_VARIANTS :=

# name, model, constant, message of the expected counterexample
define model_variant
MODEL_VARIANTS += $1
MODEL_EXPECT_$1 := $4
$(MODEL_BUILD)/$1.c: MODEL_THREADS := 1

$(MODEL_BUILD)/$1.m: model/murphi/$2.m
	mkdir -p $$(@D)
	sed 's/^\(  $3:\) true;/\1 false;/' $$< > $$@
	! cmp -s $$< $$@
endef

$(eval $(call model_variant,protocol_late_stray,protocol,STRAY_WINDOW,stray completion accepted))
$(eval $(call model_variant,pick_loop_no_bank_bypass,pick_loop,BYPASS_BANK,REFsb with no refresh owed))
$(eval $(call model_variant,pick_loop_no_column_bypass,pick_loop,BYPASS_COLUMN,tCCD or write to read broken))
$(eval $(call model_variant,pick_loop_no_act_bypass,pick_loop,BYPASS_ACT,tRRD broken))
$(eval $(call model_variant,pick_loop_refresh_one_group,pick_loop,REFRESH_BUSY_ALL_GROUPS,tRP or tRFCsb broken))
$(eval $(call model_variant,pick_loop_no_allocation_bypass,pick_loop,ALLOCATION_BYPASS,order count equals older same-line slots))

.PHONY: model model-tools

# One verifier at a time, none on more than four threads
model: $(MODEL_BUILD)/protocol.pass .WAIT $(MODEL_BUILD)/pick_loop.pass .WAIT \
    $(foreach variant,$(MODEL_VARIANTS),$(MODEL_BUILD)/$(variant).fail .WAIT)
	@cat $(filter %.pass %.fail,$^)

model-tools:
	command -v $(RUMUR) || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/protocol.m $(MODEL_BUILD)/pick_loop.m: $(MODEL_BUILD)/%.m: model/murphi/%.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A pass needs a clean exit and the verifier's own verdict in the log.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	echo "$*: no error, $$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1 | tr -d '\t')" > $@

# A variant passes only when the verifier stops on the expected error.
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	rm -f $@
	if timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  echo "$*: no counterexample found"; exit 1; fi
	grep -q "$(MODEL_EXPECT_$*)" $(MODEL_BUILD)/$*.log || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	echo "$*: counterexample, $(MODEL_EXPECT_$*)" > $@
