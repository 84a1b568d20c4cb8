# Continuous integration

HELP += "  ci                          the README's test command: function sign-off, flow to placement, checks, early sign-off" \
        "  signoff-function            signoff run --only lock,design,bench,coverage,mutants"

SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci signoff-function ci-stage-report

signoff-function:
	signoff run signoff/baarn_rtt.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function -j $(THREADS)

# Record the stage balance without failing on it, since that target is still open
ci-stage-report:
	$(MAKE) $(STAGE_REPORT)
	-python3 scripts/check_stages.py $(STAGE_REPORT)

ci: signoff-function flow-checks ci-stage-report signoff-early
