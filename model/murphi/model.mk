# Model checks of the commit protocol, run by hand with `make model`

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_MEMORY_KB := 8000000

# each wrong rule must give a counterexample
MODEL_BAD_commit_handshake := 1 2 3 4 5 6
MODEL_BAD_commit_pipeline := 1 2 3 4

MODEL_ENV := MODEL_THREADS=$(MODEL_THREADS) MODEL_SECONDS=$(MODEL_SECONDS) MODEL_MEMORY_KB=$(MODEL_MEMORY_KB)

.PHONY: model model-commit_handshake model-commit_pipeline

model: model-commit_handshake model-commit_pipeline

model-commit_handshake model-commit_pipeline: model-%: $(MODEL_DIR)/%.m $(MODEL_DIR)/run_model.sh
	mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) sh $(MODEL_DIR)/run_model.sh $< $(MODEL_BUILD)/$* pass
	for bad in $(MODEL_BAD_$*); do \
	  sed "s/^  BAD : 0;/  BAD : $$bad;/" $< > $(MODEL_BUILD)/$*_bad$$bad.m || exit 1; \
	  $(MODEL_ENV) sh $(MODEL_DIR)/run_model.sh $(MODEL_BUILD)/$*_bad$$bad.m $(MODEL_BUILD)/$*_bad$$bad fail || exit 1; \
	done
