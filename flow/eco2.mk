# Release 1.1: the uncorrectable-table flags, taken as a functional ECO on
# the kit-update layout

TSU_ECO2_BUILD ?= build/tsu_eco2
ECO2_SRC = $(TSU_ECO2_BUILD)/src
ECO2_PATCHES = $(sort $(wildcard eco/*.patch))
ECO2_ORIGINALS = $(shell find rtl tb model tests -type f -not -name '*.pyc' | sort)

.PHONY: eco2-sources eco2-synth

# The patched copy: RTL, bench, model and tests with eco/*.patch applied, and file
# lists that name the copy.
$(TSU_ECO2_BUILD)/sums/sources: flow-sums-always
	$(call content_sum,$(ECO2_PATCHES) $(ECO2_ORIGINALS),patch -p1)

$(ECO2_SRC)/rtl/files.f: $(TSU_ECO2_BUILD)/sums/sources
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r rtl tb model tests $(ECO2_SRC)/
	@for file in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$file || exit 1; done
	@sed -i 's@^rtl/@$(ECO2_SRC)/rtl/@' $(ECO2_SRC)/rtl/files.f
	@sed -i -e 's@ rtl/@ $(ECO2_SRC)/rtl/@' -e 's@^tb/@$(ECO2_SRC)/tb/@' $(ECO2_SRC)/tb/bench.f
	@echo "eco2: $(words $(ECO2_PATCHES)) patches applied in $(ECO2_SRC)"

eco2-sources: $(ECO2_SRC)/rtl/files.f

# The patched RTL goes through the frozen design's own synthesis, in a make
# of its own, which holds the rule for the netlist.
ifneq ($(TSU_BUILD),$(TSU_ECO2_BUILD))
$(TSU_ECO2_BUILD)/synth/$(TSU_TOP).v: $(ECO2_SRC)/rtl/files.f flow-sums-always
	@$(MAKE) --no-print-directory TSU_BUILD=$(TSU_ECO2_BUILD) TSU_FILE_LIST=$(ECO2_SRC)/rtl/files.f synth
endif

eco2-synth: $(TSU_ECO2_BUILD)/synth/$(TSU_TOP).v
