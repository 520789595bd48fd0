# Updated kit of the kit-update ECO, written from the installed platform

KIT_BUILD := build/kit
KIT_CHECK := build/kit_check
KIT_THREADS := 4
KIT_FROZEN_DB ?= $(TSU_BUILD)/final/$(TSU_TOP).odb

.PHONY: kit kit-check kit-check-bad

# Unlike the flow's stages, this one sums the platform files that it reads,
# since they are its whole input.
$(KIT_BUILD)/sums/kit: flow-sums-always
	$(call content_sum,flow/kit_update.py $(shell python3 flow/kit_update.py --platform $(FLOW_KIT) --out $(KIT_BUILD) --inputs),$(FLOW_KIT))

$(KIT_BUILD)/kit_update.txt: $(KIT_BUILD)/sums/kit
	@echo "kit: updated kit in $(KIT_BUILD)"
	@set -o pipefail; python3 flow/kit_update.py --platform $(FLOW_KIT) --out $(KIT_BUILD) --jobs $(KIT_THREADS) > $@.new 2>&1 \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep -v '^kit: asap7sc7p5t_' $@

kit: $(KIT_BUILD)/kit_update.txt

# Layout and timing tools run on the kit's thread count.
$(KIT_CHECK)/%.txt: TOOL_THREADS := $(KIT_THREADS)

# $(call kit_tool_run,NAME,COMMAND) runs one tool into $(KIT_CHECK)/NAME.log
define kit_tool_run
	@mkdir -p $(KIT_CHECK)
	@echo "kit check: $(1)"
	@$(2) > $(KIT_CHECK)/$(1).log 2>&1 || { tail -n 30 $(KIT_CHECK)/$(1).log; exit 1; }
endef

# extraction of the frozen routed nets, with the platform's rules and the kit's
$(KIT_CHECK)/sums/caps_platform: flow-sums-always
	$(call content_sum,$(KIT_FROZEN_DB) $(FLOW_KIT)/rcx_patterns.rules flow/cap_ratio.tcl,$(PNR))

$(KIT_CHECK)/sums/caps_kit: $(KIT_BUILD)/kit_update.txt flow-sums-always
	$(call content_sum,$(KIT_FROZEN_DB) $(KIT_BUILD)/rcx_patterns.rules flow/cap_ratio.tcl,$(PNR))

$(KIT_CHECK)/caps_platform.txt: RULES = $(FLOW_KIT)/rcx_patterns.rules
$(KIT_CHECK)/caps_kit.txt: RULES = $(KIT_BUILD)/rcx_patterns.rules
$(KIT_CHECK)/caps_%.txt: $(KIT_CHECK)/sums/caps_%
	@test -s $(KIT_FROZEN_DB) || { echo "kit check: no frozen database $(KIT_FROZEN_DB)"; exit 1; }
	$(call kit_tool_run,caps_$*,CAP_DB=$(KIT_FROZEN_DB) CAP_RULES=$(RULES) CAP_TABLE=$@ $(PNR) flow/cap_ratio.tcl)

# the Liberty read back by both tools, the platform's and the kit's
$(KIT_CHECK)/sums/liberty_platform: flow-sums-always
	$(call content_sum,flow/kit_libraries.tcl $(shell python3 flow/kit_update.py --platform $(FLOW_KIT) --out $(KIT_BUILD) --inputs),$(PNR) $(OPENROAD))

$(KIT_CHECK)/sums/liberty_kit: $(KIT_BUILD)/kit_update.txt flow-sums-always
	$(call content_sum,flow/kit_libraries.tcl $(wildcard $(KIT_BUILD)/lib/*),$(PNR) $(OPENROAD))

$(KIT_CHECK)/liberty_%_platform.txt: LIBRARIES = $(FLOW_KIT)/lib/NLDM
$(KIT_CHECK)/liberty_%_kit.txt: LIBRARIES = $(KIT_BUILD)/lib

$(KIT_CHECK)/liberty_layout_%.txt: $(KIT_CHECK)/sums/liberty_%
	$(call kit_tool_run,liberty_layout_$*,KIT_LIB_DIR=$(LIBRARIES) KIT_REPORT=$@ $(PNR) flow/kit_libraries.tcl)

$(KIT_CHECK)/liberty_openroad_%.txt: $(KIT_CHECK)/sums/liberty_%
	$(call kit_tool_run,liberty_openroad_$*,KIT_LIB_DIR=$(LIBRARIES) KIT_REPORT=$@ $(OPENROAD) -no_init -no_splash -exit flow/kit_libraries.tcl)

KIT_CHECK_RESULTS = $(foreach name,caps liberty_layout liberty_openroad,$(KIT_CHECK)/$(name)_platform.txt $(KIT_CHECK)/$(name)_kit.txt)

# $(call kit_dont_use,TOOL,UPDATED) judges one tool's reading of the Liberty
kit_dont_use = python3 checks/kit_dont_use.py --banned $(KIT_BUILD)/banned_cells.txt --tool $(1) \
	--reference $(KIT_CHECK)/liberty_$(1)_platform.txt $(KIT_CHECK)/liberty_$(1)_platform.log \
	--updated $(KIT_CHECK)/liberty_$(1)_$(2).txt $(KIT_CHECK)/liberty_$(1)_$(2).log

kit_cap_ratio = python3 checks/cap_ratio.py --tables $(KIT_CHECK)/caps_platform.txt $(KIT_CHECK)/caps_$(1).txt \
	--set-rc $(FLOW_KIT)/setRC.tcl $(2)

# Every judge runs even after one has failed, so that all figures are seen.
kit-check: $(KIT_BUILD)/kit_update.txt $(KIT_CHECK_RESULTS)
	@set -o pipefail; { \
		status=0; \
		$(call kit_cap_ratio,kit,$(KIT_BUILD)/setRC.tcl) || status=1; \
		$(call kit_dont_use,layout,kit) || status=1; \
		$(call kit_dont_use,openroad,kit) || status=1; \
		exit $$status; \
	} 2>&1 | tee $(KIT_CHECK)/kit_check.txt

# Given the platform's own files as the updated ones, each judge must fail,
# and for its own reason.
kit-check-bad: $(KIT_BUILD)/kit_update.txt $(filter %_platform.txt,$(KIT_CHECK_RESULTS))
	@if $(call kit_cap_ratio,platform,$(FLOW_KIT)/setRC.tcl) > $(KIT_CHECK)/bad.txt 2>&1; then \
		cat $(KIT_CHECK)/bad.txt; echo "kit-check-bad: cap_ratio passed the platform's rules"; exit 1; fi
	@grep -q '^FAIL cap_ratio: M2 extracted ratio 1.0000' $(KIT_CHECK)/bad.txt && \
		grep -q '^FAIL cap_ratio: M7 extracted ratio 1.0000' $(KIT_CHECK)/bad.txt && \
		grep -q '^FAIL cap_ratio: M6 placement RC ratio 1.000000' $(KIT_CHECK)/bad.txt || { \
		cat $(KIT_CHECK)/bad.txt; echo "kit-check-bad: cap_ratio failed for another reason"; exit 1; }
	@grep '^FAIL' $(KIT_CHECK)/bad.txt
	@for tool in layout openroad; do \
		if $(call kit_dont_use,$${tool},platform) > $(KIT_CHECK)/bad.txt 2>&1; then \
			cat $(KIT_CHECK)/bad.txt; echo "kit-check-bad: kit_dont_use passed the platform's Liberty"; exit 1; fi; \
		grep -q '^FAIL kit_dont_use: .* banned cells read without dont_use' $(KIT_CHECK)/bad.txt || { \
			cat $(KIT_CHECK)/bad.txt; echo "kit-check-bad: kit_dont_use failed for another reason"; exit 1; }; \
		cat $(KIT_CHECK)/bad.txt; \
	done
