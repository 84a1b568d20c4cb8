# Continuous integration

HELP += "  ci                          the README's test command: function sign-off of both configurations, flow to placement, checks, early sign-off" \
        "  signoff-function            signoff run --only lock,design,bench,coverage,mutants"

SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci signoff-function

signoff-function:
	signoff run signoff/baarn_rtt.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function -j $(THREADS)

ci: signoff-function flow-checks flow-stages signoff-early eco1-function
