# Layout checks of the finished block: spares, Vt mix, outline, chain pins, column of eight, clock tree

LAYOUT_CHECKS := $(CURDIR)/build/layout_checks
LAYOUT_DB ?= $(RESULTS)/6_final.odb
LAYOUT_THREADS ?= 4
LAYOUT_OPENROAD = openroad -threads $(LAYOUT_THREADS) -no_init -no_splash -exit
LAYOUT_PLATFORM = $(FLOW_HOME)/platforms/asap7
LAYOUT_FAULTS = $(LAYOUT_CHECKS)/faults

SLVT_MAX ?= 0.32
OUTLINE_MAX_UTIL ?= 0.56
OUTLINE_NETLIST_DB ?= $(RESULTS)/2_1_floorplan.odb
COLUMN_LEF ?= $(CURDIR)/build/views/moraine_rast.lef
CLOCK_REPORT_DIR ?= $(LAYOUT_CHECKS)/clock
CLOCK_ALLOW_IDEAL ?= 0

.PHONY: check-spares check-spares-fault check-vt check-vt-fault check-outline check-outline-fault check-chain-pins check-chain-pins-fault \
	check-column check-column-fault column-abstract clock-report clock-report-fault

# A fault target passes only when the check ran and reported violations:
# status 1 and its own verdict line. A crash also exits 1, hence the grep.
# $(1) check name, $(2) log
define fault_verdict
	if [ $$status -eq 1 ] && grep -Eq '^$(1): [0-9]+ violations$$' $(2); then \
		echo "$(1) failed on the damaged input, as it must"; \
	else \
		echo "$(1) did not report violations on the damaged input (exit status $$status)"; exit 1; \
	fi
endef

# Spare groups and the reserved pins' buffers, on the finished block
check-spares:
	RAST_DB=$(LAYOUT_DB) $(LAYOUT_OPENROAD) scripts/check_spares.tcl

check-spares-fault:
	RAST_DB=$(LAYOUT_DB) RAST_FAULT_DB=$(LAYOUT_FAULTS)/spares.odb $(LAYOUT_OPENROAD) scripts/check_spares_fault.tcl
	@RAST_DB=$(LAYOUT_FAULTS)/spares.odb $(LAYOUT_OPENROAD) scripts/check_spares.tcl > $(LAYOUT_FAULTS)/check_spares.log 2>&1; \
	status=$$?; cat $(LAYOUT_FAULTS)/check_spares.log; \
	$(call fault_verdict,check_spares,$(LAYOUT_FAULTS)/check_spares.log); \
	for fault in 'spare_west_1_5_flop is SDFHx2' 'spare_east_0_2_oai22 is not held'; do \
		grep -q "VIOLATION: $$fault" $(LAYOUT_FAULTS)/check_spares.log || { echo "check_spares missed: $$fault"; exit 1; }; \
	done

# Vt mix
check-vt:
	RAST_DB=$(LAYOUT_DB) RAST_SLVT_MAX=$(SLVT_MAX) $(LAYOUT_OPENROAD) scripts/check_vt.tcl

check-vt-fault:
	RAST_DB=$(LAYOUT_DB) RAST_FAULT_DB=$(LAYOUT_FAULTS)/vt.odb $(LAYOUT_OPENROAD) scripts/check_vt_fault.tcl
	@RAST_DB=$(LAYOUT_FAULTS)/vt.odb RAST_SLVT_MAX=$(SLVT_MAX) $(LAYOUT_OPENROAD) scripts/check_vt.tcl > $(LAYOUT_FAULTS)/check_vt.log 2>&1; \
	status=$$?; cat $(LAYOUT_FAULTS)/check_vt.log; \
	$(call fault_verdict,check_vt,$(LAYOUT_FAULTS)/check_vt.log)

# Outline and fill
check-outline:
	RAST_DB=$(LAYOUT_DB) RAST_NETLIST_DB=$(OUTLINE_NETLIST_DB) RAST_OUTLINE_MAX_UTIL=$(OUTLINE_MAX_UTIL) $(LAYOUT_OPENROAD) scripts/check_outline.tcl

check-outline-fault:
	RAST_DB=$(LAYOUT_DB) RAST_FAULT_DB=$(LAYOUT_FAULTS)/outline.odb $(LAYOUT_OPENROAD) scripts/check_outline_fault.tcl
	@RAST_DB=$(LAYOUT_FAULTS)/outline.odb RAST_NETLIST_DB=$(OUTLINE_NETLIST_DB) RAST_OUTLINE_MAX_UTIL=$(OUTLINE_MAX_UTIL) \
		$(LAYOUT_OPENROAD) scripts/check_outline.tcl > $(LAYOUT_FAULTS)/check_outline.log 2>&1; \
	status=$$?; cat $(LAYOUT_FAULTS)/check_outline.log; \
	$(call fault_verdict,check_outline,$(LAYOUT_FAULTS)/check_outline.log); \
	grep -q 'VIOLATION: the frozen netlist and macros fill' $(LAYOUT_FAULTS)/check_outline.log \
		|| { echo "check_outline did not name the fill above the limit"; exit 1; }

# Chain pin offsets
check-chain-pins:
	RAST_DB=$(LAYOUT_DB) $(LAYOUT_OPENROAD) scripts/check_chain_pins.tcl

check-chain-pins-fault:
	RAST_DB=$(LAYOUT_DB) RAST_FAULT_DB=$(LAYOUT_FAULTS)/chain_pins.odb $(LAYOUT_OPENROAD) scripts/check_chain_pins_fault.tcl
	@RAST_DB=$(LAYOUT_FAULTS)/chain_pins.odb $(LAYOUT_OPENROAD) scripts/check_chain_pins.tcl > $(LAYOUT_FAULTS)/check_chain_pins.log 2>&1; \
	status=$$?; cat $(LAYOUT_FAULTS)/check_chain_pins.log; \
	$(call fault_verdict,check_chain_pins,$(LAYOUT_FAULTS)/check_chain_pins.log)

# Column of eight, from the block's abstract
COLUMN_ENV = RAST_TECH_LEF=$(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef

check-column:
	COLUMN_LEF=$(COLUMN_LEF) $(COLUMN_ENV) $(LAYOUT_OPENROAD) scripts/check_column.tcl

check-column-fault:
	COLUMN_LEF=$(COLUMN_LEF) RAST_FAULT_LEF=$(LAYOUT_FAULTS)/column.lef $(LAYOUT_OPENROAD) scripts/check_column_fault.tcl
	@COLUMN_LEF=$(LAYOUT_FAULTS)/column.lef $(COLUMN_ENV) $(LAYOUT_OPENROAD) scripts/check_column.tcl > $(LAYOUT_FAULTS)/check_column.log 2>&1; \
	status=$$?; cat $(LAYOUT_FAULTS)/check_column.log; \
	$(call fault_verdict,check_column,$(LAYOUT_FAULTS)/check_column.log)

# An abstract of our own, for development before the hand-off views exist:
# make column-abstract check-column COLUMN_LEF=build/layout_checks/moraine_rast.lef
column-abstract:
	RAST_DB=$(LAYOUT_DB) RAST_ABSTRACT_LEF=$(LAYOUT_CHECKS)/moraine_rast.lef $(LAYOUT_OPENROAD) scripts/check_column_abstract.tcl

# Clock insertion and skew, one OpenROAD session per corner because a
# session with several corners loaded mixes them. The Liberty lists are the
# flow's own (SS, TT and FF are the platform's WC, TC and BC sets).
ORFS_PRINT = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(LAYOUT_CHECKS)/orfs

CLOCK_ENV = RAST_CLOCK_DIR=$(CLOCK_REPORT_DIR) RAST_CLOCK_ALLOW_IDEAL=$(CLOCK_ALLOW_IDEAL) \
	RAST_CLOCK_MACRO_LIB=$(LAYOUT_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
	RAST_RCX_RULES=$(LAYOUT_PLATFORM)/rcx_patterns.rules RAST_SET_RC=$(LAYOUT_PLATFORM)/setRC.tcl \
	RAST_CLOCK_MAX_INSERTION=350 RAST_CLOCK_MAX_SKEW=80

# A corner that stops without its verdict line counts as one violation
clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR); total=0; \
	for corner in SS TT FF; do \
		case $$corner in SS) set=WC ;; TT) set=TC ;; FF) set=BC ;; esac; \
		libs=$$($(ORFS_PRINT) print-$${set}_NLDM_LIB_FILES | sed -n "s/^$${set}_NLDM_LIB_FILES: *//p"); \
		log=$(CLOCK_REPORT_DIR)/clock_$$corner.log; \
		RAST_DB=$(LAYOUT_DB) RAST_CLOCK_CORNER=$$corner RAST_CLOCK_LIBS="$$libs" $(CLOCK_ENV) \
			$(LAYOUT_OPENROAD) scripts/clock_report.tcl > $$log 2>&1; \
		status=$$?; grep -v '^\[INFO' $$log; \
		count=$$(sed -n "s/^clock_report $$corner: \([0-9]*\) violations$$/\1/p" $$log); \
		if [ $$status -eq 0 ] && grep -q "^clock_report $$corner: clean$$" $$log; then \
			:; \
		elif [ $$status -eq 1 ] && [ -n "$$count" ]; then \
			total=$$((total + count)); \
		else \
			echo "clock_report $$corner: did not finish (exit status $$status), see $$log"; total=$$((total + 1)); \
		fi; \
	done; \
	if [ $$total -eq 0 ]; then echo "clock_report: clean"; else echo "clock_report: $$total violations"; exit 1; fi

clock-report-fault:
	RAST_DB=$(LAYOUT_DB) RAST_FAULT_DB=$(LAYOUT_FAULTS)/clock.odb $(LAYOUT_OPENROAD) scripts/clock_report_fault.tcl
	@$(MAKE) --no-print-directory clock-report LAYOUT_DB=$(LAYOUT_FAULTS)/clock.odb CLOCK_REPORT_DIR=$(LAYOUT_FAULTS)/clock \
		> $(LAYOUT_FAULTS)/clock_report.log 2>&1; \
	status=$$?; cat $(LAYOUT_FAULTS)/clock_report.log; \
	if [ $$status -ne 0 ] && grep -Eq '^clock_report: [0-9]+ violations$$' $(LAYOUT_FAULTS)/clock_report.log \
			&& ! grep -q 'did not finish' $(LAYOUT_FAULTS)/clock_report.log; then \
		echo "clock_report failed on the damaged input, as it must"; \
	else \
		echo "clock_report did not report violations on the damaged input (exit status $$status)"; exit 1; \
	fi
