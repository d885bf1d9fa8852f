# Reference model and test vectors

MODEL_BUILD := build/model
MODEL_PYTHON := python3 -B

# Option window depth in bytes; the committed vectors are those of 96
WINDOW_BYTES ?= 96
MODEL_DEPTH_CASES := $(MODEL_BUILD)/cases-$(WINDOW_BYTES)

.PHONY: vectors vectors-check vectors-depth model-test

# Rewrite the committed vectors
vectors:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/generate.py > $(MODEL_BUILD)/generate.log 2>&1; status=$$?; cat $(MODEL_BUILD)/generate.log; exit $$status

# Regenerate into the build folder and compare with the committed vectors
# The comparison leaves out tests/cases/signoff, which holds the sign-off summary's cases and not the model's.
vectors-check:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model/generate.py --out $(MODEL_BUILD)/cases
	diff -r -x signoff tests/cases $(MODEL_BUILD)/cases
	@echo "vectors match model/generate.py"

# Generate the vectors of the depth WINDOW_BYTES into the build folder
vectors-depth:
	rm -rf $(MODEL_DEPTH_CASES)
	mkdir -p $(MODEL_DEPTH_CASES)
	$(MODEL_PYTHON) model/generate.py --window-bytes $(WINDOW_BYTES) --out $(MODEL_DEPTH_CASES) \
	  > $(MODEL_DEPTH_CASES).log 2>&1; status=$$?; cat $(MODEL_DEPTH_CASES).log; exit $$status

model-test:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/test_model.py --window-bytes $(WINDOW_BYTES) > $(MODEL_BUILD)/test_model.log 2>&1; \
	  status=$$?; cat $(MODEL_BUILD)/test_model.log; exit $$status
