# Release 1.2.1: the reserved-bit error, made in metal on the final database of release 1.2
# These rules run at commit b9ee594, where they are mk/fix_reserved.mk. The
# build of later releases does not include them.

FIX_VARIANT := release_1_2_1
FIX_PATCHES = $(sort $(wildcard $(FIX_DIR)/*.patch))
FIX_RESULTS := $(FLOW_WORK)/results/asap7/moraine_rast/$(FIX_VARIANT)
FIX_WORK := $(FLOW_WORK)/$(FIX_VARIANT)
FIX_STAMPS := $(STAMPS)
FIX_DIR := eco/1.2.1
FIX_SCRIPTS := flow/rast.tcl flow/eco_route.tcl $(wildcard $(FIX_DIR)/*.tcl)
FIX_ENV = RAST_FLOW_DIR=$(CURDIR)/flow RAST_SDC=$(CURDIR)/constraints/moraine_rast.sdc \
	RAST_FIX_PLATFORM=$(ECO_PLATFORM) SIGNOFF_MODE=func
FIX_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FIX_VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
FIX_CONFIG := signoff/moraine_rast_1_2_1.toml
# A candidate of 1.2 for the dry run: global routing of the base flow
FIX_DRY_DB ?= $(RESULTS)/5_1_grt.odb

.PHONY: fix-source fix-synth fix-dry-run fix-eco fix-timing

# Sources of 1.2.1: a copy of the repository with the patches applied, and
# a design description that names its sources from the project's root
FIX_TREE := build/$(FIX_VARIANT)/tree
FIX_DESIGN := build/$(FIX_VARIANT)/design.json

$(FIX_STAMPS)/fix_source.hash: FORCE
	$(call content_hash,$@,$(FIX_PATCHES) design.json Makefile verify.mk $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv mk/*.mk scripts/* flow/* signoff/* runs/release_1_2/*))

$(FIX_STAMPS)/fix_source.done: $(FIX_STAMPS)/fix_source.hash
	rm -rf $(FIX_TREE) && mkdir -p $(FIX_TREE)
	rsync -a --exclude /build --exclude /.git ./ $(FIX_TREE)/
	for patch in $(FIX_PATCHES); do patch -d $(FIX_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1] + "/design.json")); root = sys.argv[1] + "/"; \
		design["files"] = [root + f for f in design["files"]]; \
		design["bench"]["files"] = [root + f for f in design["bench"]["files"]]; \
		design["model"] = root + design["model"]; \
		json.dump(design, open(sys.argv[2], "w"), indent=1)' $(FIX_TREE) $(FIX_DESIGN)
	@touch $@

fix-source: $(FIX_STAMPS)/fix_source.done

# Synthesis of the patched RTL, as the base flow synthesizes
FIX_RTL = $(sort $(wildcard $(CURDIR)/$(FIX_TREE)/rtl/*.sv))

$(FIX_STAMPS)/fix_synth.done: $(FIX_STAMPS)/fix_source.done $(STAMPS)/yosys.hash
	$(FIX_ORFS) RTL_FILES='$(FIX_RTL)' do-yosys-canonicalize do-yosys
	@touch $@

fix-synth: $(FIX_STAMPS)/fix_synth.done

# Dry run on a 1.2 candidate: the fix mapped in a session that writes
# nothing back, timed with estimated wires, setup at SS and hold at FF
fix-dry-run:
	@mkdir -p $(FIX_WORK)
	@for corner in slow fast; do \
		libs='$(strip $(call eco_libs,SS))'; \
		if [ $$corner = fast ]; then libs='$(strip $(call eco_libs,FF))'; fi; \
		$(FIX_ENV) RAST_FIX_DB=$(FIX_DRY_DB) RAST_FIX_APPLY=1 RAST_FIX_CORNER=$$corner RAST_FIX_LIBS="$$libs" \
			$(ECO_OPENROAD) $(FIX_DIR)/timing.tcl > $(FIX_WORK)/dry_run_$$corner.log 2>&1 \
			|| { tail -20 $(FIX_WORK)/dry_run_$$corner.log; echo "fix-dry-run: $$corner session failed"; exit 1; }; \
		grep -E '^reserved_(fix|timing)' $(FIX_WORK)/dry_run_$$corner.log; \
	done

# The metal-only stage on 1.2's final database. Routing sees only windows
# around the changed nets and writes their wires into an untouched copy, so
# every other net keeps its wire. The stage runs no repair and fails on any
# added, removed, moved or resized cell, fill included.
FIX_BASE ?= $(RESULTS)/6_final.odb
FIX_ENV_ROUTE = RAST_FLOW_DIR=$(CURDIR)/flow RAST_ECO_REPORTS=$(FIX_WORK) \
	RAST_ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) RAST_ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS) \
	RAST_ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN)

$(FIX_STAMPS)/fix_eco.hash: FORCE
	$(call content_hash,$@,$(FIX_SCRIPTS) mk/fix_reserved.mk,$(ECO_SIGNAL_LAYERS) $(ECO_CLOCK_LAYERS) $(ECO_ROUTE_MARGIN))

# The rebuilt base must equal the record of release 1.2 before the change
$(FIX_STAMPS)/check_base.done: $(STAMPS)/final.done
	$(MAKE) --no-print-directory check-base
	@touch $@

$(FIX_STAMPS)/fix_eco.done: $(FIX_STAMPS)/check_base.done $(FIX_STAMPS)/fix_eco.hash
	@mkdir -p $(FIX_WORK) $(FIX_RESULTS)
	rm -f $(FIX_RESULTS)/6_*
	$(FIX_ENV_ROUTE) RAST_FIX_BASE=$(FIX_BASE) RAST_FIX_UNROUTED=$(FIX_WORK)/unrouted.odb RAST_FIX_PLAN=$(FIX_WORK)/route_plan.txt \
		$(ECO_OPENROAD) $(FIX_DIR)/apply.tcl > $(FIX_WORK)/eco_reserved.log 2>&1 \
		|| { tail -30 $(FIX_WORK)/eco_reserved.log; exit 1; }
	@grep -E '^reserved_fix' $(FIX_WORK)/eco_reserved.log
	$(FIX_ENV_ROUTE) RAST_ECO_IN=$(FIX_WORK)/unrouted.odb RAST_ECO_CORNER=reserved RAST_ECO_ROUTE=$(FIX_WORK)/route_plan.txt \
		RAST_ECO_OUT=$(FIX_RESULTS)/6_1_fill.odb RAST_ECO_RESULT=$(FIX_WORK)/route.result \
		$(ECO_OPENROAD) flow/eco_route.tcl > $(FIX_WORK)/eco_route.log 2>&1 \
		|| { tail -30 $(FIX_WORK)/eco_route.log; exit 1; }
	@grep -E '^eco ' $(FIX_WORK)/eco_route.log
	cp $(RESULTS)/6_final.sdc $(FIX_RESULTS)/6_1_fill.sdc
	$(FIX_ORFS) RTL_FILES='$(FIX_RTL)' do-6_report do-gds
	RAST_FIX_BASE=$(FIX_BASE) RAST_FIX_RESULT=$(FIX_RESULTS)/6_final.odb \
		$(ECO_OPENROAD) $(FIX_DIR)/check_cells.tcl > $(FIX_WORK)/eco_reserved_check.log 2>&1; \
		status=$$?; grep -E '^(VIOLATION|eco_reserved_check)' $(FIX_WORK)/eco_reserved_check.log | head -50; \
		grep -qx 'eco_reserved_check: clean' $(FIX_WORK)/eco_reserved_check.log && [ $$status -eq 0 ]
	@touch $@

fix-eco: $(FIX_STAMPS)/fix_eco.done

$(FIX_RESULTS)/6_final.odb $(FIX_RESULTS)/6_final.gds $(FIX_RESULTS)/6_final.v: $(FIX_STAMPS)/fix_eco.done
	@test -f $@

# Timing into the error register before and after, extracted, setup at SS
# and hold at FF
fix-timing: $(FIX_STAMPS)/fix_eco.done
	@for corner in slow fast; do \
		libs='$(strip $(call eco_libs,SS))'; \
		if [ $$corner = fast ]; then libs='$(strip $(call eco_libs,FF))'; fi; \
		for stage in before after; do \
			db=$(FIX_BASE); spef=$(RESULTS)/6_final.spef; \
			if [ $$stage = after ]; then db=$(FIX_RESULTS)/6_final.odb; spef=$(FIX_RESULTS)/6_final.spef; fi; \
			$(FIX_ENV) RAST_FIX_DB=$$db RAST_FIX_SPEF=$$spef RAST_FIX_CORNER=$$corner RAST_FIX_LIBS="$$libs" \
				$(ECO_OPENROAD) $(FIX_DIR)/timing.tcl > $(FIX_WORK)/timing_$${stage}_$$corner.log 2>&1; \
			status=$$?; echo "$$stage:"; grep -E '^reserved_timing' $(FIX_WORK)/timing_$${stage}_$$corner.log; \
			if [ $$stage = after ] && [ $$status -ne 0 ]; then tail -20 $(FIX_WORK)/timing_$${stage}_$$corner.log; exit 1; fi; \
		done; \
	done

# The own checks of 1.2.1 run in the patched copy, on the 1.2.1 database and
# the hand-off views that the project's build folder holds. Every database
# is named from here, and FINAL_PREBUILT keeps the copy from building a flow
# of its own for them. The outline check judges the frozen netlist of the
# base, and the mask comparison holds every base layer of 1.2.1 to the base's.
FIX_OWN_LOGS := build/signoff/own_$(FIX_VARIANT)
FIX_OWN_VARS = FINAL_PREBUILT=1 RESULTS=$(FIX_RESULTS) OUTLINE_NETLIST_DB=$(RESULTS)/2_1_floorplan.odb VIEWS_DB=$(FIX_RESULTS)/6_final.odb \
	VIEWS=$(CURDIR)/build/views VIEWS_WORK=$(CURDIR)/build/views_work COLUMN_LEF=$(CURDIR)/build/views/moraine_rast.lef \
	RELEASE_DB=$(RESULTS)/6_final.odb RELEASE_GDS=$(RESULTS)/6_final.gds RELEASE_RECORD=$(RELEASE_RECORD) \
	OWN_LOGS=$(CURDIR)/$(FIX_OWN_LOGS) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME)

.PHONY: fix-own-checks

fix-own-checks: $(FIX_STAMPS)/fix_eco.done $(FIX_STAMPS)/fix_source.done
	@status=0; \
	$(MAKE) --no-print-directory -C $(FIX_TREE) own-checks-only $(FIX_OWN_VARS) || status=1; \
	if $(MAKE) --no-print-directory mask-diff MASK_OLD=$(RESULTS)/6_final.gds MASK_NEW=$(FIX_RESULTS)/6_final.gds \
		> $(FIX_OWN_LOGS)/mask-diff.log 2>&1; then echo "PASS  mask-diff (1.2 against 1.2.1)"; \
	else echo "FAIL  mask-diff (see $(FIX_OWN_LOGS)/mask-diff.log)"; status=1; fi; \
	exit $$status

