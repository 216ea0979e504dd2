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
