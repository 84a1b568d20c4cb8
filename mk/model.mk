# Reference model, tables and test cases

PYTHON ?= python3

HELP += "  tables                      regenerate rtl/rtt_tables.svh and model/rtt_tables.py" \
        "  cases                       regenerate tests/cases from the model" \
        "  model-test                  model checks, case replay and a bad-input run of cases-check" \
        "  cases-check                 fail if the committed tables or cases differ from a fresh run" \
        "  replica-bias                fitted-time error over random model steps (REPLICA_BIAS_SEED, REPLICA_BIAS_ARGS)" \
        "  replica-bias-check          fail if the bias misses its targets at REPLICA_BIAS_SEED" \
        "  replica-bias-tests          show that the bias check fails on the release 1.0 table"

REPLICA_BIAS_SEED ?= 1
REPLICA_BIAS_ARGS ?=

.PHONY: tables cases model-test cases-check replica-bias replica-bias-check replica-bias-tests

tables:
	$(PYTHON) model/gen_tables.py

# Regenerate the tables first, because the expected entries come from the model's copy.
cases: tables
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/rtt_model.py
	$(PYTHON) model/test_model.py

cases-check:
	$(PYTHON) model/check_generated.py --work build/model/check

replica-bias:
	$(PYTHON) model/replica_bias.py --seed $(REPLICA_BIAS_SEED) $(REPLICA_BIAS_ARGS)

replica-bias-check:
	$(PYTHON) model/replica_bias.py --seed $(REPLICA_BIAS_SEED) --check

# The release 1.0 table misses the targets, so the check must fail on it
replica-bias-tests:
	@if $(PYTHON) model/replica_bias.py --seed $(REPLICA_BIAS_SEED) --check --table release_1_0 > $(BUILD)/replica_bias_bad.log 2>&1; then \
	    echo "replica-bias-tests: the check passed the release 1.0 table, see $(BUILD)/replica_bias_bad.log" >&2; exit 1; \
	elif ! grep -q 'replica_bias: FAIL' $(BUILD)/replica_bias_bad.log; then \
	    tail -5 $(BUILD)/replica_bias_bad.log; echo "replica-bias-tests: the check failed without a FAIL line" >&2; exit 1; \
	fi
	@echo "replica-bias-tests: the check fails on the release 1.0 table as it should: $$(grep -m1 'replica_bias: FAIL' $(BUILD)/replica_bias_bad.log)"
