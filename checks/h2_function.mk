# Release 1.4: the two-table derivative's model, vectors and bench

.PHONY: h2-vectors h2-model-selftest h2-model-selftest-bad h2-function h2-bench-bad h2-bench-target-bad

# The model makes the bench's vectors at two hot tables, beside the copy of
# the sources and not in it, because the copy's tests/cases holds the locked
# four-table files and a rebuild of the copy would take the vectors with it.
H2_CASES = $(TSU_H2_BUILD)/cases

$(H2_CASES)/gen_vectors.log: $(H2_SRC)/model/gen_vectors.py $(H2_SRC)/model/tsu_model.py
	@mkdir -p $(H2_CASES)
	python3 $(H2_SRC)/model/gen_vectors.py --out $(H2_CASES) > $@.part
	@for file in secded_vectors.hex load_entries.hex lookup_expect.hex; do \
		head -n 1 $(H2_CASES)/$$file | grep -q 'with 2 hot tables' \
			|| { echo "h2-vectors: $(H2_CASES)/$$file was not made at two hot tables"; exit 1; }; \
	done
	@mv $@.part $@
	@cat $@

h2-vectors: h2-sources
	$(MAKE) --no-print-directory $(H2_CASES)/gen_vectors.log

h2-model-selftest: h2-sources
	python3 $(H2_SRC)/model/tsu_model.py --selftest

# The model with the metal change's revision left in, as the J3 draft had it,
# must fail its self-test on CONFIG.
H2_MODEL_DRAFT := build/h2_model_draft

h2-model-selftest-bad: h2-sources
	@rm -rf $(H2_MODEL_DRAFT) && mkdir -p $(H2_MODEL_DRAFT)
	@sed 's/^METAL_REVISION = 0$$/METAL_REVISION = 1/' $(H2_SRC)/model/tsu_model.py > $(H2_MODEL_DRAFT)/tsu_model.py
	@test "$$(diff $(H2_SRC)/model/tsu_model.py $(H2_MODEL_DRAFT)/tsu_model.py | grep -c '^>')" = 1 \
		|| { echo "h2-model-selftest-bad: the revision was not changed in exactly one line"; exit 1; }
	@if python3 $(H2_MODEL_DRAFT)/tsu_model.py --selftest > $(H2_MODEL_DRAFT)/selftest.log 2>&1; then \
		echo "h2-model-selftest-bad: the self-test passed with CONFIG at 0x12"; exit 1; fi
	@grep -x 'FAIL CONFIG 0x02' $(H2_MODEL_DRAFT)/selftest.log
	@grep '^selftest FAIL' $(H2_MODEL_DRAFT)/selftest.log

# lock, design description, every bench run on the RTL, coverage and mutants
h2-function: h2-sources h2-vectors
	signoff run signoff/tsu_h2.toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/h2_function

# Bench runs of the two_tables check outside the sign-off, on the derivative
# and on drafts of it. $(call h2_draft,NAME,FILE,FROM,TO) copies the RTL to
# $(H2_SIM_DIR)/NAME with one line of FILE changed.
H2_SIM_DIR := build/h2_bench

define h2_draft
	@rm -rf $(H2_SIM_DIR)/$(1) && mkdir -p $(H2_SIM_DIR)/$(1)
	@cp $(H2_SRC)/rtl/*.sv $(H2_SIM_DIR)/$(1)/
	@sed 's@^$(H2_SRC)/rtl/@$(H2_SIM_DIR)/$(1)/@' $(H2_SRC)/rtl/files.f > $(H2_SIM_DIR)/$(1)/files.f
	@if grep -q '$(H2_SRC)' $(H2_SIM_DIR)/$(1)/files.f; then \
		echo "h2: the file list of $(1) still names $(H2_SRC)"; exit 1; fi
	@sed "s/$(3)/$(4)/" $(H2_SRC)/rtl/$(2) > $(H2_SIM_DIR)/$(1)/$(2)
	@test "$$(diff $(H2_SRC)/rtl/$(2) $(H2_SIM_DIR)/$(1)/$(2) | grep -c '^>')" = 1 \
		|| { echo "h2: $(2) of $(1) was not changed in exactly one line"; exit 1; }
endef

# the same run on the derivative itself must pass
define h2_two_tables_passes
	@mkdir -p $(H2_SIM_DIR)
	@if ! $(call H2_SIM,$(H2_SRC)/rtl/files.f) +test=two_tables > $(H2_SIM_DIR)/two_tables.log 2>&1 \
		|| ! grep -qx 'PASS check two_tables' $(H2_SIM_DIR)/two_tables.log; then \
		echo "h2: the two_tables check failed on the derivative, log in $(H2_SIM_DIR)/two_tables.log"; exit 1; fi
endef

# $(call h2_expect_only,LOG) holds a failed run to errors inside the check
# two_tables and none elsewhere
define h2_expect_only
	@errors=$$(sed -n 's/^FAIL check two_tables: \([0-9]*\) errors$$/\1/p' $(1)); \
	total=$$(sed -n 's/^BENCH FAIL (\([0-9]*\) errors)$$/\1/p' $(1)); \
	if [ -z "$$errors" ] || [ "$$total" != "$$errors" ]; then \
		echo "h2: $(1) ends with '$$(grep '^BENCH' $(1))' and '$$(grep 'check two_tables' $(1))'"; exit 1; fi; \
	echo "FAIL check two_tables: $$errors errors"
endef

# J3: the metal change's revision left at 1, so CONFIG reads 0x12. Each run
# reads CONFIG at its start too, so every error of the run must be a CONFIG read.
h2-bench-bad: h2-sources h2-vectors
	$(call h2_two_tables_passes)
	$(call h2_draft,config_draft,tsu_ahb_slave.sv,METAL_REVISION = 4'd0;,METAL_REVISION = 4'd1;)
	@if $(call H2_SIM,$(H2_SIM_DIR)/config_draft/files.f) +test=two_tables \
		> $(H2_SIM_DIR)/config_draft/two_tables.log 2>&1; then \
		echo "h2-bench-bad: the two_tables check passed with CONFIG at 0x12"; exit 1; fi
	@grep -m 1 'register 0x004 CONFIG reads 0x00000012, expected 0x00000002' $(H2_SIM_DIR)/config_draft/two_tables.log
	@grep '^FAIL check two_tables' $(H2_SIM_DIR)/config_draft/two_tables.log \
		|| { echo "h2-bench-bad: the check two_tables did not fail"; exit 1; }
	@others=$$(grep '^ERROR at' $(H2_SIM_DIR)/config_draft/two_tables.log \
		| grep -cv 'CONFIG.* reads 0x00000012, expected 0x00000002'); \
	if [ "$$others" != 0 ]; then echo "h2-bench-bad: $$others errors other than the CONFIG reads"; exit 1; fi

# J1: pushes legal up to target 3, as with the tables of the four-table block,
# so that pushes to targets 2 and 3 end OKAY
h2-bench-target-bad: h2-sources h2-vectors
	$(call h2_two_tables_passes)
	$(call h2_draft,target_draft,tsu_regs.sv,stage_target < 3'(HOT_TABLES);,stage_target < 3'd4;)
	@if $(call H2_SIM,$(H2_SIM_DIR)/target_draft/files.f) +test=two_tables \
		> $(H2_SIM_DIR)/target_draft/two_tables.log 2>&1; then \
		echo "h2-bench-target-bad: the two_tables check passed with targets 2 and 3 legal"; exit 1; fi
	@test "$$(grep -c 'write of 0x00000000 to 0x038 ended OKAY, expected ERROR' $(H2_SIM_DIR)/target_draft/two_tables.log)" = 2 \
		|| { echo "h2-bench-target-bad: the pushes to targets 2 and 3 did not both end OKAY against ERROR"; exit 1; }
	@grep 'write of 0x00000000 to 0x038 ended OKAY, expected ERROR' $(H2_SIM_DIR)/target_draft/two_tables.log
	$(call h2_expect_only,$(H2_SIM_DIR)/target_draft/two_tables.log)
