# Reference model, tables and test cases

PYTHON ?= python3

HELP += "  tables                      regenerate rtl/rtt_tables.svh and model/rtt_tables.py" \
        "  cases                       regenerate tests/cases from the model" \
        "  model-test                  model checks, case replay and a bad-input run of cases-check" \
        "  cases-check                 fail if the committed tables or cases differ from a fresh run" \
        "  replica-bias                fitted-time error over random model steps (REPLICA_BIAS_ARGS)"

REPLICA_BIAS_ARGS ?=

.PHONY: tables cases model-test cases-check replica-bias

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
	$(PYTHON) model/replica_bias.py $(REPLICA_BIAS_ARGS)
