# Continuous integration

HELP += "  ci                          the README's test command: function sign-off, flow to placement, early sign-off, floorplan checks" \
        "  signoff-function            signoff run --only lock,design,bench,mutants"

SIGNOFF_FUNCTION ?= lock,design,bench,mutants

.PHONY: ci signoff-function

signoff-function:
	signoff run signoff/baarn_rtt.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function -j $(THREADS)

ci: signoff-function place flow-checks signoff-early
