# Reference model and test vectors

MODEL_BUILD := build/model
MODEL_PYTHON := python3 -B

.PHONY: vectors vectors-check model-test

# Rewrite the committed vectors
vectors:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/generate.py > $(MODEL_BUILD)/generate.log 2>&1; status=$$?; cat $(MODEL_BUILD)/generate.log; exit $$status

# Regenerate into the build folder and compare with the committed vectors
vectors-check:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model/generate.py --out $(MODEL_BUILD)/cases
	diff -r tests/cases $(MODEL_BUILD)/cases
	@echo "vectors match model/generate.py"

model-test:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/test_model.py > $(MODEL_BUILD)/test_model.log 2>&1; status=$$?; cat $(MODEL_BUILD)/test_model.log; exit $$status
