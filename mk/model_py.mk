# ============================================================================
# model_py.mk
# Python reference model and its contract scenarios
# ============================================================================

MODEL_PY_BUILD := $(BUILD)/model_py

.PHONY: model-test test
test: model-test

# the log keeps the scenario list and run time of the last run
model-test:
	@mkdir -p $(MODEL_PY_BUILD)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/test_model.py 2>&1 | tee $(MODEL_PY_BUILD)/test_model.log; \
	exit $${PIPESTATUS[0]}
