# Hand-off views of the final database, and the timing models checked against the block

VIEWS ?= build/views
VIEWS_WORK ?= build/views_work
VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_DB))6_final.gds
VIEWS_NETLIST ?= $(dir $(VIEWS_DB))6_final.v
# rcx extracts a routed database. placement estimates the wires of a placed
# one and is meant only for development before routing.
VIEWS_EXTRACT ?= rcx

VIEWS_THREADS := $(if $(filter 1 2 3,$(NUM_CORES)),$(NUM_CORES),4)
VIEWS_OPENROAD = openroad -threads $(VIEWS_THREADS) -no_init -no_splash -exit
VIEWS_SPEF = $(VIEWS)/moraine_rast.spef
VIEWS_NODRIVE_SDC = $(VIEWS_WORK)/moraine_rast_nodrive.sdc
VIEWS_SCRIPTS = scripts/views_common.tcl

# Libraries of a corner (SS, TT or FF): the flavors of the flow configuration
# in the platform's cell groups, and the macro's only view
VIEWS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
views_libs = $(foreach vt,LVT RVT SLVT, \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(VIEWS_LIB_DIR)/fakeregfile_128x64.lib
VIEWS_CORNER_ss = SS
VIEWS_CORNER_tt = TT
VIEWS_CORNER_ff = FF

VIEWS_FILES = $(addprefix $(VIEWS)/moraine_rast, .gds .lef .v .pins .spef \
	_func.sdc _shift.sdc _capture.sdc _ss.lib _tt.lib _ff.lib)

.PHONY: views views-fault compare-models compare-models-fault

views: $(VIEWS_FILES)

$(VIEWS)/moraine_rast.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/moraine_rast.v: $(VIEWS_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/moraine_rast.pins: flow/moraine_rast.pins
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/moraine_rast.lef: $(VIEWS_DB) scripts/views_abstract.tcl scripts/views_check_lef.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$@.tmp VIEWS_PORTS=$(VIEWS_WORK)/ports.txt \
		$(VIEWS_OPENROAD) scripts/views_abstract.tcl
	tclsh scripts/views_check_lef.tcl $@.tmp $(VIEWS_WORK)/ports.txt
	mv $@.tmp $@

$(VIEWS_SPEF): $(VIEWS_DB) scripts/views_extract.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $(@D)
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$@.tmp VIEWS_EXTRACT=$(VIEWS_EXTRACT) FLOW_HOME=$(FLOW_HOME) \
		VIEWS_LIBS='$(call views_libs,SS)' $(VIEWS_OPENROAD) scripts/views_extract.tcl
	mv $@.tmp $@

$(VIEWS_NODRIVE_SDC): constraints/moraine_rast.sdc scripts/views_nodrive.tcl
	@mkdir -p $(@D)
	tclsh scripts/views_nodrive.tcl $< $@.tmp
	mv $@.tmp $@

# Mode constraints come from the whole SDC, driving cells included, timed at SS
$(VIEWS)/moraine_rast_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) constraints/moraine_rast.sdc scripts/views_sdc.tcl $(VIEWS_SCRIPTS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=constraints/moraine_rast.sdc VIEWS_MODE=$* \
		VIEWS_OUT=$@.tmp VIEWS_LIBS='$(call views_libs,SS)' $(VIEWS_OPENROAD) scripts/views_sdc.tcl
	mv $@.tmp $@

$(VIEWS)/moraine_rast_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_NODRIVE_SDC) scripts/views_model.tcl $(VIEWS_SCRIPTS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_NODRIVE_SDC) VIEWS_CORNER=$* \
		VIEWS_OUT=$@.tmp VIEWS_LIBS='$(call views_libs,$(VIEWS_CORNER_$*))' $(VIEWS_OPENROAD) scripts/views_model.tcl
	mv $@.tmp $@

# The LEF check must fail on a copy without the VSS pin and without the
# shapes of chain_in[0], and the driving-cell strip on an SDC that has none
views-fault: $(VIEWS)/moraine_rast.lef $(VIEWS_NODRIVE_SDC)
	@mkdir -p $(VIEWS_WORK)/fault
	tclsh scripts/views_damage_lef.tcl $(VIEWS)/moraine_rast.lef $(VIEWS_WORK)/fault/moraine_rast.lef VSS 'chain_in[0]'
	@if tclsh scripts/views_check_lef.tcl $(VIEWS_WORK)/fault/moraine_rast.lef $(VIEWS_WORK)/ports.txt; then \
		echo "views_check_lef passed a damaged LEF"; exit 1; \
	else \
		echo "views_check_lef failed on the damaged LEF, as it must"; \
	fi
	@if tclsh scripts/views_nodrive.tcl $(VIEWS_NODRIVE_SDC) $(VIEWS_WORK)/fault/nodrive_again.sdc; then \
		echo "views_nodrive passed an SDC without set_driving_cell"; exit 1; \
	else \
		echo "views_nodrive failed on an SDC without set_driving_cell, as it must"; \
	fi

# Model against block. Both sides run without the SDC's derates, because
# write_timing_model sets them aside while it builds the arcs.
COMPARE_WORK = $(VIEWS_WORK)/compare
COMPARE_DERATES ?= remove
COMPARE_LIMIT ?= 10
compare_env = COMPARE_CORNER=$(1) COMPARE_MODEL=$(2) COMPARE_WORK=$(abspath $(COMPARE_WORK)) \
	COMPARE_DERATES=$(COMPARE_DERATES) COMPARE_LIMIT=$(COMPARE_LIMIT) \
	VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) VIEWS_SDC=$(abspath $(VIEWS_NODRIVE_SDC)) \
	VIEWS_LIBS='$(call views_libs,$(VIEWS_CORNER_$(1)))'

COMPARE_CORNERS ?= ss tt ff
compare-models: $(foreach corner,$(COMPARE_CORNERS),$(VIEWS)/moraine_rast_$(corner).lib)
	@mkdir -p $(COMPARE_WORK)
	@failed=0; \
	$(foreach corner,$(COMPARE_CORNERS),$(call compare_env,$(corner),$(abspath $(VIEWS)/moraine_rast_$(corner).lib)) \
		$(VIEWS_OPENROAD) scripts/compare_models.tcl || failed=1;) \
	if [ $$failed -ne 0 ]; then echo "compare-models: FAIL"; else echo "compare-models: PASS"; fi; \
	exit $$failed

# The comparison must fail on a copy of the SS model whose setup arc of
# chain_in[5] asks for 20 ps more
COMPARE_FAULT_WORK = $(VIEWS_WORK)/compare_fault
COMPARE_FAULT_LIB = $(COMPARE_FAULT_WORK)/moraine_rast_ss_shifted.lib
compare-models-fault: $(VIEWS)/moraine_rast_ss.lib
	@mkdir -p $(COMPARE_FAULT_WORK)
	tclsh scripts/compare_models_damage.tcl $< $(COMPARE_FAULT_LIB) 'chain_in[5]' setup_rising 20
	@$(call compare_env,ss,$(abspath $(COMPARE_FAULT_LIB))) COMPARE_WORK=$(abspath $(COMPARE_FAULT_WORK)) \
		$(VIEWS_OPENROAD) scripts/compare_models.tcl > $(COMPARE_FAULT_WORK)/compare_ss.log 2>&1; \
	status=$$?; cat $(COMPARE_FAULT_WORK)/compare_ss.log; \
	if [ $$status -eq 0 ]; then \
		echo "compare_models passed a damaged model"; exit 1; \
	fi; \
	difference=$$(awk '$$1 == "chain_in[5]" && $$3 == "setup" {print $$6}' $(COMPARE_FAULT_WORK)/compare_ss.txt); \
	if awk -v d="$$difference" -v limit=$(COMPARE_LIMIT) 'BEGIN {exit !(d != "" && (d > limit || d < -limit))}'; then \
		echo "compare_models failed on the damaged model, chain_in[5] setup off by $$difference ps, as it must"; \
	else \
		echo "compare_models failed on the damaged model, but not at chain_in[5] setup ($$difference)"; exit 1; \
	fi
