# Continuous integration

HELP += "  ci                          the README's test command: model and bias checks, function sign-off of releases 1.1.1 and 1.2, flow to placement, checks, early sign-off" \
        "  signoff-function            signoff run --only lock,design,bench,coverage,mutants" \
        "  lp-function                 the same on release 1.2's RTL with the project's bench and release 1.1's cases"

SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci model-check signoff-function lp-function

signoff-function:
	signoff run signoff/baarn_rtt.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function -j $(THREADS)

lp-function: lp-copy
	signoff run signoff/baarn_rtt_lp.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/lp_function -j $(THREADS)

ci: model-check signoff-function flow-checks flow-stages signoff-early lp-function

model-check:
	$(MAKE) model-test cases-check replica-bias-check replica-bias-tests
