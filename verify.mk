# Sign-off and landing checks

SIGNOFF_CONFIG := signoff/moraine_rast.toml

.PHONY: ci bench signoff-function signoff-early

# Bench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# The README's test command
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/ci/function
	$(MAKE) ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/ci/early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault

# The project's own checks, each with the demonstration that it fails on a
# damaged input. Simulations first, then the layout, then the views.
OWN_CHECKS := xcheck xcheck-fault column-sim column-sim-fault \
	scan-sim scan-sim-fault \
	check-vt check-vt-fault check-outline check-outline-fault \
	check-chain-pins check-chain-pins-fault check-column check-column-fault \
	clock-report clock-report-fault \
	views-fault compare-models compare-models-fault
OWN_LOGS := build/signoff/own

.PHONY: signoff own-checks

# Every check runs, and the target fails at the end if any of them failed
own-checks: final views
	@mkdir -p $(OWN_LOGS)
	@failed=""; for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check > $(OWN_LOGS)/$$check.log 2>&1; then \
			echo "PASS  $$check"; \
		else \
			echo "FAIL  $$check (see $(OWN_LOGS)/$$check.log)"; failed="$$failed $$check"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# From a clean checkout: the flow to GDS, the hand-off views, the sign-off
# command on every item, and the own checks
signoff: final views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
