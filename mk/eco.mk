# Post-route ECO on the detailed-routed database, ahead of fill

# The stage's router is most of its time, so it gets the flow's thread count
ECO_THREADS ?= $(NUM_CORES)
# Setup and slew are repaired at SS first, then hold at FF, each corner in a
# session of its own
ECO_CORNERS ?= slow fast
ECO_HOLD_CORNER ?= fast
# Margins (ps, and percent of the slew and capacitance limits). Hold at FF
# below 6 ps is work, since a top that times the block flat reads its hold
# 4 to 6 ps worse than the block alone. Setup at SS must keep 10 ps once
# hold is repaired, so the SS round takes setup to 1 ps above that floor:
# repair_timing to 0 ps, then Vt swaps on the paths still below the target.
# Buffering by repair_timing above 0 ps stopped on the raster setup's
# operand select with RSZ-0074 (no tree from the incremental routes).
ECO_HOLD_MARGIN ?= 6
ECO_HOLD_ALLOWANCE ?= 1
ECO_SETUP_FLOOR ?= 10
ECO_SETUP_MARGIN ?= 0
ECO_SETUP_TARGET ?= 11
ECO_SLEW_MARGIN ?= 0
# Delay cell for the hold endpoints that repair_timing leaves short. The
# platform's HB cells are among the flow's don't-use cells.
ECO_DELAY_CELL ?= BUFx2_ASAP7_75t_R
# Macro clock taps are trimmed at SS when more than ECO_TAP_EARLY (ps) ahead
# of the tree stage's target, to one of these buffers, keeping the slew at
# the macro clock pins within ECO_TAP_SLEW (ps at SS)
ECO_TAP_LEAD := $(shell sed -n 's/^export RAST_MACRO_CLOCK_LEAD *= *//p' flow/config_late.mk)
ECO_TAP_EARLY ?= 3
ECO_TAP_SLEW ?= 65
ECO_TAP_MASTERS ?= $(foreach vt,SL L R,$(foreach drive,12 10 8,BUFx$(drive)_ASAP7_75t_$(vt)))
# Same routing layers as global routing
ECO_SIGNAL_LAYERS ?= M2-M7
ECO_CLOCK_LAYERS ?= M5-M7
# Detailed routing sees only a window this far (um) around each changed net,
# and stops after this many iterations to release the frozen nets that its
# markers name
ECO_ROUTE_MARGIN ?= 10
ECO_ROUTE_ITERATIONS ?= 16
# The router's full checker reads each routing session's result in squares of
# this size (um), and may send the frozen nets in its markers back to the
# router this many times in a round
ECO_CHECK_TILE ?= 40
ECO_CHECK_ROUNDS ?= 2

ECO_RESULTS ?= $(RESULTS)
ECO_STAMPS ?= $(STAMPS)
ECO_WORK ?= $(FLOW_WORK)/eco
# The ECO writes 5_2_route.odb, where the final stage reads it, so the
# router's own result is kept as 5_2_route_drt.odb
ECO_ROUTED = $(ECO_RESULTS)/5_2_route_drt.odb
ECO_RESULT = $(ECO_RESULTS)/5_2_route.odb

ECO_OPENROAD = openroad -threads $(ECO_THREADS) -no_init -no_splash -exit
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_SCRIPTS = $(sort $(wildcard flow/eco*.tcl)) flow/rast.tcl

# Libraries of a corner (SS or FF): the flow's flavors and the macro
eco_libs = $(foreach vt,LVT RVT SLVT, \
	$(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(ECO_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

ECO_ENV = RAST_FLOW_DIR=$(CURDIR)/flow RAST_SDC=$(CURDIR)/constraints/moraine_rast.sdc \
	RAST_ECO_PLATFORM=$(ECO_PLATFORM) RAST_ECO_REPORTS=$(ECO_WORK) \
	RAST_ECO_DONT_USE='$(DONT_USE)' RAST_ECO_HOLD_CORNER=$(ECO_HOLD_CORNER) \
	RAST_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RAST_ECO_HOLD_ALLOWANCE=$(ECO_HOLD_ALLOWANCE) RAST_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) RAST_ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) RAST_ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) \
	RAST_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) RAST_ECO_DELAY_CELL=$(ECO_DELAY_CELL) \
	RAST_ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) RAST_ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS) \
	RAST_ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) RAST_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) RAST_ECO_CHECK_TILE=$(ECO_CHECK_TILE) RAST_ECO_CHECK_ROUNDS=$(ECO_CHECK_ROUNDS) RAST_MACRO_CLOCK_LEAD=$(ECO_TAP_LEAD) \
	RAST_ECO_TAP_EARLY=$(ECO_TAP_EARLY) RAST_ECO_TAP_SLEW=$(ECO_TAP_SLEW) RAST_ECO_TAP_MASTERS='$(ECO_TAP_MASTERS)'

.PHONY: eco

eco: $(ECO_STAMPS)/eco.done

# Right after routing, 5_2_route.odb is the router's result
$(ECO_STAMPS)/eco_input.done: $(ECO_STAMPS)/route.done
	cp $(ECO_RESULT) $(ECO_ROUTED)
	@touch $@

$(ECO_STAMPS)/eco.hash: $(ECO_STAMPS)/eco_input.done FORCE
	$(call content_hash,$@,$(ECO_ROUTED) constraints/moraine_rast.sdc mk/eco.mk $(ECO_SCRIPTS),$(ECO_CORNERS) $(ECO_HOLD_CORNER) $(ECO_HOLD_MARGIN) $(ECO_HOLD_ALLOWANCE) $(ECO_SETUP_MARGIN) $(ECO_SETUP_TARGET) $(ECO_SETUP_FLOOR) $(ECO_SLEW_MARGIN) $(ECO_DELAY_CELL) $(ECO_ROUTE_MARGIN) $(ECO_ROUTE_ITERATIONS) $(ECO_CHECK_TILE) $(ECO_CHECK_ROUNDS) $(ECO_TAP_LEAD) $(ECO_TAP_EARLY) $(ECO_TAP_SLEW) $(ECO_TAP_MASTERS) $(DONT_USE))

# Each round reads the previous one's database. A round with nothing to
# repair copies it unchanged, and the next round reuses its parasitics. A
# round that cannot finish clean stops the stage, and so does a result that
# misses the setup floor at SS or the hold margin at FF on its own wires. A
# routing session that ends on a pin without access point (status 3), or
# whose result the full check sends back (status 4), is followed by another,
# up to six in a round.
$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco_input.done $(ECO_STAMPS)/eco.hash
	@mkdir -p $(ECO_WORK)
	@rm -f $(ECO_WORK)/eco_*.odb $(ECO_WORK)/eco_*.result $(ECO_WORK)/eco_*.spef $(ECO_WORK)/eco_*.route
	@input=$(ECO_ROUTED); unchanged=; \
	libs_slow='$(strip $(call eco_libs,SS))'; libs_fast='$(strip $(call eco_libs,FF))'; \
	for corner in $(ECO_CORNERS); do \
		eval libs=\$$libs_$$corner; \
		echo "eco: $$corner round on $$input"; \
		if [ -n "$$unchanged" ]; then \
			cp $$unchanged $(ECO_WORK)/eco_$$corner.spef; \
		else \
			$(ECO_ENV) RAST_ECO_IN=$$input RAST_ECO_SPEF=$(ECO_WORK)/eco_$$corner.spef \
				$(ECO_OPENROAD) flow/eco_extract.tcl > $(ECO_WORK)/eco_$${corner}_extract.log 2>&1 \
				&& test -s $(ECO_WORK)/eco_$$corner.spef \
				|| { echo "eco: extraction for the $$corner round failed, see $(ECO_WORK)/eco_$${corner}_extract.log"; exit 1; }; \
		fi; \
		$(ECO_ENV) RAST_ECO_IN=$$input RAST_ECO_SPEF=$(ECO_WORK)/eco_$$corner.spef \
			RAST_ECO_CORNER=$$corner RAST_ECO_LIBS="$$libs" \
			RAST_ECO_OUT=$(ECO_WORK)/eco_$$corner.odb RAST_ECO_RESULT=$(ECO_WORK)/eco_$$corner.result \
			RAST_ECO_UNROUTED=$(ECO_WORK)/eco_$${corner}_unrouted.odb RAST_ECO_ROUTE=$(ECO_WORK)/eco_$$corner.route \
			$(ECO_OPENROAD) flow/eco.tcl > $(ECO_WORK)/eco_$$corner.log 2>&1; \
		status=$$?; \
		grep -E '^eco |RSZ-00(32|64)' $(ECO_WORK)/eco_$$corner.log || true; \
		if [ $$status -eq 0 ] && [ -s $(ECO_WORK)/eco_$$corner.route ]; then \
			rm -f $(ECO_WORK)/eco_$$corner.route.cut $(ECO_WORK)/eco_$$corner.route.release $(ECO_WORK)/eco_$${corner}_route.log; \
			for session in 1 2 3 4 5 6; do \
				$(ECO_ENV) RAST_ECO_IN=$(ECO_WORK)/eco_$${corner}_unrouted.odb RAST_ECO_CORNER=$$corner \
					RAST_ECO_ROUTE=$(ECO_WORK)/eco_$$corner.route \
					RAST_ECO_OUT=$(ECO_WORK)/eco_$$corner.odb RAST_ECO_RESULT=$(ECO_WORK)/eco_$$corner.result \
					$(ECO_OPENROAD) flow/eco_route.tcl > $(ECO_WORK)/eco_$${corner}_route_$$session.log 2>&1; \
				status=$$?; \
				cat $(ECO_WORK)/eco_$${corner}_route_$$session.log >> $(ECO_WORK)/eco_$${corner}_route.log; \
				grep -E '^eco |DRT-0199' $(ECO_WORK)/eco_$${corner}_route_$$session.log || true; \
				[ $$status -eq 3 ] && continue; \
				[ $$status -eq 0 ] || break; \
				$(ECO_ENV) RAST_ECO_CORNER=$$corner RAST_ECO_ROUTE=$(ECO_WORK)/eco_$$corner.route \
					RAST_ECO_OUT=$(ECO_WORK)/eco_$$corner.odb RAST_ECO_RESULT=$(ECO_WORK)/eco_$$corner.result \
					$(ECO_OPENROAD) flow/eco_route_check.tcl > $(ECO_WORK)/eco_$${corner}_full_check_$$session.log 2>&1; \
				status=$$?; \
				grep -E '^eco ' $(ECO_WORK)/eco_$${corner}_full_check_$$session.log || true; \
				[ $$status -eq 4 ] || break; \
			done; \
		fi; \
		if [ $$status -ne 0 ] || [ ! -s $(ECO_WORK)/eco_$$corner.result ] || [ ! -s $(ECO_WORK)/eco_$$corner.odb ]; then \
			echo "eco: $$corner round failed (exit $$status), see $(ECO_WORK)/eco_$$corner*.log"; exit 1; \
		fi; \
		echo "eco: $$corner round $$(cat $(ECO_WORK)/eco_$$corner.result)"; \
		unchanged=; \
		if grep -qx unchanged $(ECO_WORK)/eco_$$corner.result; then unchanged=$(ECO_WORK)/eco_$$corner.spef; fi; \
		input=$(ECO_WORK)/eco_$$corner.odb; \
	done; \
	$(ECO_ENV) RAST_ECO_IN=$$input RAST_ECO_SPEF=$(ECO_WORK)/eco_check.spef \
		$(ECO_OPENROAD) flow/eco_extract.tcl > $(ECO_WORK)/eco_check_extract.log 2>&1 \
		&& test -s $(ECO_WORK)/eco_check.spef \
		|| { echo "eco: extraction for the closing check failed, see $(ECO_WORK)/eco_check_extract.log"; exit 1; }; \
	failed=0; \
	for corner in slow fast; do \
		eval libs=\$$libs_$$corner; \
		$(ECO_ENV) RAST_ECO_IN=$$input RAST_ECO_SPEF=$(ECO_WORK)/eco_check.spef \
			RAST_ECO_CORNER=$$corner RAST_ECO_LIBS="$$libs" \
			$(ECO_OPENROAD) flow/eco_check.tcl > $(ECO_WORK)/eco_check_$$corner.log 2>&1; \
		status=$$?; \
		grep -E '^eco check ' $(ECO_WORK)/eco_check_$$corner.log \
			|| echo "eco: the closing check at $$corner gave no verdict, see $(ECO_WORK)/eco_check_$$corner.log"; \
		grep -q '^eco check .* met$$' $(ECO_WORK)/eco_check_$$corner.log && [ $$status -eq 0 ] || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco: the repaired database misses its closing check"; exit 1; fi; \
	cp $$input $(ECO_RESULT).tmp && mv $(ECO_RESULT).tmp $(ECO_RESULT)
	@touch $@
