# Included anywhere in the Makefile, this file leaves its default goal alone.
checks_default_goal := $(.DEFAULT_GOAL)

ifndef PNR_RUN
include tools/tools.mk
endif

PNR          ?= build/pnr
THREADS      ?= 8
PYTHON       ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_FUNC     ?= constraints/func.sdc
export PLATFORM_DIR

CHECKS        := build/checks
CHECK_TIMEOUT ?= 1800
CHECK_CORNERS ?= SS FF

.PHONY: checks check-clock-tree check-clock-relations check-path-classes check-scan-shift check-control-known \
	check-cases FORCE

checks: check-clock-tree check-clock-relations check-path-classes check-scan-shift check-control-known

# RESULTS
# Shell text that runs command $(3) into log $(1), shows its figures and verdict, and is
# true only when the command exits 0 with a PASS line and no FAIL line.
judge = mkdir -p $(dir $(1)); status=0; timeout $(CHECK_TIMEOUT) $(3) > $(1) 2>&1 || status=$$?; \
	grep -E '^(FIGURE|PASS|FAIL)' $(1); \
	if [ $$status -eq 0 ] && grep -q '^PASS' $(1) && ! grep -q '^FAIL' $(1); then true; \
	else grep -q '^FAIL' $(1) || echo "FAIL $(2): exit $$status without a verdict, see $(1)"; false; fi

# The same for a bad input, which must end in a non-zero exit and a FAIL line, one that
# matches the pattern $(4) where it is given
expect_fail = mkdir -p $(dir $(1)); status=0; timeout $(CHECK_TIMEOUT) $(3) > $(1) 2>&1 || status=$$?; \
	grep -m 4 '^FAIL' $(1); \
	if [ $$status -ne 0 ] && grep -qE '^FAIL.*$(strip $(4))' $(1); then echo "caught: $(2) (exit $$status)"; \
	else echo "FAIL $(2): the bad input was not caught$(if $(4), with '$(strip $(4))'), see $(1)"; false; fi

# LAYOUT UNDER CHECK
# The latest stage that exists. A routed layout is timed with the router's SPEF where it left
# one and is extracted otherwise, a clock tree with placement estimates, a placement with
# ideal wires.
CHECK_LAYOUT ?= $(firstword $(wildcard $(PNR)/7_finish.odb $(PNR)/6_final.odb $(PNR)/6_route.odb \
	$(PNR)/5_cts.odb $(PNR)/4_place.odb))
CHECK_STAGE  := $(basename $(notdir $(CHECK_LAYOUT)))
ifneq ($(filter 6_% 7_%,$(CHECK_STAGE)),)
CHECK_PARASITICS ?= $(or $(wildcard $(PNR)/$(CHECK_STAGE).spef),$(CHECKS)/$(CHECK_STAGE).spef)
else ifneq ($(filter 5_%,$(CHECK_STAGE)),)
CHECK_PARASITICS ?= placement
else
CHECK_PARASITICS ?= ideal
endif

# openroad 26Q2 crashed on a pin's arrival property, so laypnr times every layout, a DEF too.
CHECK_TIMER ?= $(PNR_RUN)
TIMING_SCRIPTS := checks/read_layout.tcl checks/timing_setup.tcl flow/settings.tcl
TIMING_INPUTS  := $(filter %.spef,$(CHECK_PARASITICS)) $(TIMING_SCRIPTS)
CHECK_CLOCKS   ?= propagated
TIMING_ENV      = LAYOUT=$(CHECK_LAYOUT) PARASITICS=$(CHECK_PARASITICS) CLOCKS=$(CHECK_CLOCKS)

# The checks take the layout as it stands and never start a layout stage. What they derive
# from a database is written again whenever the database is newer.
$(CHECKS)/%.spef: FORCE
	@mkdir -p $(@D)
	@if [ ! $@ -nt $(PNR)/$*.odb ]; then \
		echo "extracting $(PNR)/$*.odb"; \
		LAYOUT=$(PNR)/$*.odb SPEF=$@ timeout $(CHECK_TIMEOUT) $(PNR_RUN) checks/extract.tcl \
			> $(CHECKS)/$*_extract.log 2>&1 || { tail -n 20 $(CHECKS)/$*_extract.log; rm -f $@; exit 1; }; \
	fi

# CLOCK TREE
# PORT_REFERENCE_DIR names the folder of another layout's clock-tree logs (SS.log, FF.log),
# whose port insertion each corner must match. PORT_REFERENCE, one log, suits a single corner.
CLOCK_LIMITS ?= checks/clock_limits.tcl

check-clock-tree: $(TIMING_INPUTS) checks/clock_tree.tcl $(CLOCK_LIMITS)
	@echo "clock tree of $(CHECK_LAYOUT), parasitics $(CHECK_PARASITICS)$(if $(PORT_REFERENCE_DIR), against $(PORT_REFERENCE_DIR))"
	@failed=0; for corner in $(CHECK_CORNERS); do \
		{ $(call judge,$(CHECKS)/clock_tree/$$corner.log,clock tree $$corner,\
			env $(TIMING_ENV) CORNER=$$corner SDC=$(SDC_FUNC) LIMITS=$(CLOCK_LIMITS) \
			$(if $(PORT_REFERENCE_DIR),PORT_REFERENCE=$(PORT_REFERENCE_DIR)/$$corner.log) \
			$(CHECK_TIMER) checks/clock_tree.tcl); } || failed=1; \
	done; exit $$failed

# CLOCK RELATIONS
check-clock-relations: $(TIMING_INPUTS) checks/clock_relations.tcl $(SDC_FUNC)
	@echo "clock relations of $(CHECK_LAYOUT), constraints $(SDC_FUNC)"
	@failed=0; for corner in $(CHECK_CORNERS); do \
		{ $(call judge,$(CHECKS)/clock_relations/$$corner.log,clock relations $$corner,\
			env $(TIMING_ENV) CORNER=$$corner SDC=$(SDC_FUNC) REPORT_DIR=$(CHECKS)/clock_relations \
			$(CHECK_TIMER) checks/clock_relations.tcl); } || failed=1; \
	done; exit $$failed

# RISK CLASSES
# Setup at the slow corner and hold at the fast one, each in a session of its own
RISK_CLASSES    ?= checks/risk_classes.tcl
PATH_CLASS_RUNS ?= SS:setup FF:hold

check-path-classes: $(TIMING_INPUTS) checks/path_classes.tcl $(RISK_CLASSES) $(SDC_FUNC)
	@echo "risk classes of $(CHECK_LAYOUT), parasitics $(CHECK_PARASITICS)"
	@failed=0; for run in $(PATH_CLASS_RUNS); do corner=$${run%:*}; check=$${run#*:}; \
		{ $(call judge,$(CHECKS)/path_classes/$${check}_$$corner.log,path classes $$check $$corner,\
			env $(TIMING_ENV) CORNER=$$corner CHECK=$$check SDC=$(SDC_FUNC) CLASSES=$(RISK_CLASSES) \
			REPORT_DIR=$(CHECKS)/path_classes $(CHECK_TIMER) checks/path_classes.tcl); } || failed=1; \
	done; exit $$failed

# CELL MODELS
# The kit models its RVT cells only. The other flavors are run-time copies under their own
# names, without the primitives, which the RVT files already define.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS_R  := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v
CELL_MODELS    := $(CELL_MODELS_R) $(foreach flavor,L SL,\
	$(patsubst %.v,$(CHECKS)/cells/%_$(flavor).v,$(notdir $(CELL_MODELS_R))))

$(CHECKS)/cells/%_L.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< \
		| sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

$(CHECKS)/cells/%_SL.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< \
		| sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $@

SRAM_MODELS := $(wildcard models/*.sv)
SIM_CHECK    = $(SIM_RUN) -nospecify --timescale 1ns/1fs --seed 1

# SCAN SHIFT
# The final netlist where the router wrote one, else the netlist of the latest database.
SCAN_NETLIST ?= $(or $(wildcard $(PNR)/$(CHECK_STAGE).v),$(CHECKS)/scan_shift/$(CHECK_STAGE).v)

$(CHECKS)/scan_shift/%.v: FORCE
	@mkdir -p $(@D)
	@if [ ! $@ -nt $(PNR)/$*.odb ]; then \
		echo "writing the netlist of $(PNR)/$*.odb"; \
		ODB=$(PNR)/$*.odb OUT=$@ $(PNR_EXPORT) > $(@D)/export.log 2>&1 \
			|| { tail -n 20 $(@D)/export.log; rm -f $@; exit 1; }; \
	fi

# Takes the netlist, the folder, the label, and judge or expect_fail for the simulation. The
# chains of a bad netlist are traced as usual, since the fault must show in the shift.
define scan_shift
	@mkdir -p $(2)
	@{ $(call judge,$(2)/chains.log,$(3) chains,$(PYTHON) checks/scan_chains.py $(1) $(2)/chains.f); } \
		&& { $(call $(4),$(2)/shift.log,$(3),$(SIM_CHECK) $(CELL_MODELS) $(SRAM_MODELS) $(1) \
			checks/scan_shift_tb.sv -f $(2)/chains.f --top scan_shift_tb); }
endef

check-scan-shift: $(SCAN_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) checks/scan_chains.py checks/scan_shift_tb.sv
	@echo "scan shift of $(SCAN_NETLIST)"
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS)/scan_shift,scan shift,judge)

# CONTROL OUTPUTS FROM X
CONTROL_CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
RTL_FILES ?= $(shell sed -e 's/#.*//' rtl/files.f)

# Takes the file list, the log, the label, judge or expect_fail, and any plusargs
define control_known
	@{ $(call $(4),$(2),$(3),$(SIM_CHECK) $(CONTROL_CELL_MODELS) $(SRAM_MODELS) -f $(1) \
		checks/control_known_tb.sv --top control_known_tb $(5)); }
endef

check-control-known: rtl/files.f $(RTL_FILES) $(SRAM_MODELS) checks/control_known_tb.sv
	$(call control_known,rtl/files.f,$(CHECKS)/control_known/run.log,control known,judge)

# BAD INPUTS
# Each check runs once on its bad input under tests/cases and must fail.
CASES := $(CHECKS)/cases

check-cases: $(TIMING_INPUTS) $(CELL_MODELS) $(SRAM_MODELS) checks/path_classes.tcl checks/clock_tree.tcl \
	$(CLOCK_LIMITS) $(RISK_CLASSES) tests/cases/path_classes/renamed_votes.tcl tests/cases/path_classes/raised_keep.tcl \
	tests/cases/clock_tree/sample_moved_SS.log
	@echo "clock tree against tests/cases/clock_tree/tight_limits.tcl"
	@{ $(call expect_fail,$(CASES)/clock_tree.log,clock tree tight limits,\
		env $(TIMING_ENV) CORNER=SS SDC=$(SDC_FUNC) LIMITS=tests/cases/clock_tree/tight_limits.tcl \
		$(CHECK_TIMER) checks/clock_tree.tcl); }
	@echo "clock tree against the port reference tests/cases/clock_tree/sample_moved_SS.log"
	@{ $(call expect_fail,$(CASES)/clock_tree_port_reference.log,clock tree sample ports moved,\
		env $(TIMING_ENV) CORNER=SS SDC=$(SDC_FUNC) LIMITS=$(CLOCK_LIMITS) \
		PORT_REFERENCE=tests/cases/clock_tree/sample_moved_SS.log $(CHECK_TIMER) checks/clock_tree.tcl,\
		port insertion of sample ); }
	@echo "clock relations with tests/cases/clock_relations/multicycle.sdc"
	@{ $(call expect_fail,$(CASES)/clock_relations.log,clock relations multicycle,\
		env $(TIMING_ENV) CORNER=SS SDC=tests/cases/clock_relations/multicycle.sdc \
		REPORT_DIR=$(CASES)/clock_relations $(CHECK_TIMER) checks/clock_relations.tcl); }
	@echo "path classes with tests/cases/path_classes/renamed_votes.tcl"
	@{ $(call expect_fail,$(CASES)/path_classes.log,path classes renamed votes,\
		env $(TIMING_ENV) CORNER=SS CHECK=setup SDC=$(SDC_FUNC) CLASSES=tests/cases/path_classes/renamed_votes.tcl \
		REPORT_DIR=$(CASES)/path_classes $(CHECK_TIMER) checks/path_classes.tcl); }
	@echo "path classes with tests/cases/path_classes/raised_keep.tcl"
	@{ $(call expect_fail,$(CASES)/path_classes_keep.log,path classes raised keep,\
		env $(TIMING_ENV) CORNER=SS CHECK=setup SDC=$(SDC_FUNC) CLASSES=tests/cases/path_classes/raised_keep.tcl \
		REPORT_DIR=$(CASES)/path_classes_keep $(CHECK_TIMER) checks/path_classes.tcl,\
		under the keep of ); }
	@echo "scan shift of tests/cases/scan_shift/broken_enable.v"
	$(call scan_shift,tests/cases/scan_shift/broken_enable.v,$(CASES)/scan_shift,scan shift broken enable,expect_fail)
	@echo "control known with tests/cases/control_known/rec_phase_without_reset.patch"
	@rm -rf $(CASES)/control_known && mkdir -p $(CASES)/control_known
	@cp -r rtl $(CASES)/control_known/
	@cd $(CASES)/control_known && patch -s -p1 < $(CURDIR)/tests/cases/control_known/rec_phase_without_reset.patch
	@sed 's|^rtl/|$(CASES)/control_known/rtl/|' rtl/files.f > $(CASES)/control_known/files.f
	$(call control_known,$(CASES)/control_known/files.f,$(CASES)/control_known/run.log,control known rec_phase without reset,expect_fail)

# TESTBENCH
# Every run of tb/runs.txt on the RTL with the SRAM probes. A run passes when its last line
# is BENCH PASS and no line says BENCH FAIL.
BENCH       := build/bench
BENCH_TOP   := bobwhite_cdr_probed_tb
BENCH_FILES := tb/cdr_model.sv tb/bobwhite_cdr_tb.sv tb/sram_probes.sv
BENCH_SIM    = $(SIM_CHECK) $(CONTROL_CELL_MODELS) $(SRAM_MODELS) -f $(1) $(or $(2),$(BENCH_FILES)) --top $(BENCH_TOP)

.PHONY: bench check-bench-cases

# Takes the RTL list, the testbench files, the list of runs and the log folder
define bench_runs
	@mkdir -p $(4)
	@failed=0; while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/[^A-Za-z0-9_]/_/g'); \
		$(call BENCH_SIM,$(1),$(2)) $$plusargs > $(4)/$$name.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(4)/$$name.log)" = "BENCH PASS" ] \
			&& ! grep -q 'BENCH FAIL' $(4)/$$name.log; then echo "pass $$plusargs"; \
		else echo "FAIL $$plusargs (exit $$status), see $(4)/$$name.log"; \
			grep -m 1 'BENCH FAIL' $(4)/$$name.log; failed=1; fi; \
	done < $(3); exit $$failed
endef

bench: rtl/files.f $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES) tb/runs.txt
	$(call bench_runs,rtl/files.f,$(BENCH_FILES),tb/runs.txt,$(BENCH))

# Each line of a case list names an RTL patch, the run that must catch it and the start of the
# failure it must print. Takes the RTL folder, its list, the testbench files, the case folder
# and the log folder.
define bench_cases
	@failed=0; while read -r patch run message; do \
		case=$(5)/cases/$${patch%.patch}; rm -rf $$case && mkdir -p $$case && cp -r $(1) $$case/; \
		( cd $$case && patch -s -p1 < $(CURDIR)/$(4)/$$patch ) || { echo "FAIL $$patch does not apply"; failed=1; continue; }; \
		sed "s|^$(1)/|$$case/rtl/|" $(2) > $$case/files.f; \
		$(call BENCH_SIM,$$case/files.f,$(3)) +test=$$run > $$case/run.log 2>&1; \
		if grep -q "^BENCH FAIL at .*: $$message" $$case/run.log && [ "$$(tail -n 1 $$case/run.log)" != "BENCH PASS" ]; \
		then echo "caught: $$patch in test=$$run"; \
		else echo "FAIL $$patch: test=$$run did not fail with '$$message', see $$case/run.log"; failed=1; fi; \
	done < $(4)/cases.txt; exit $$failed
endef

check-bench-cases: rtl/files.f $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES) tests/cases/bench/cases.txt
	$(call bench_cases,rtl,rtl/files.f,$(BENCH_FILES),tests/cases/bench,$(BENCH))

# ECO 1 TESTBENCH
# The same runs and bad cases on the copies that the ECO 1 patches make of the RTL and the
# testbench. A bad case patches the patched RTL, so its paths start with rtl/.
ECO1_SRC         ?= build/eco1/src
BENCH_ECO1       := build/eco1/bench
BENCH_ECO1_FILES := $(addprefix $(ECO1_SRC)/,$(BENCH_FILES))

.PHONY: bench-eco1 check-bench-cases-eco1

bench-eco1: eco1-source $(SRAM_MODELS)
	$(call bench_runs,$(ECO1_SRC)/files.f,$(BENCH_ECO1_FILES),$(ECO1_SRC)/tb/runs.txt,$(BENCH_ECO1))

check-bench-cases-eco1: eco1-source $(SRAM_MODELS) tests/cases/bench_eco1/cases.txt
	$(call bench_cases,$(ECO1_SRC)/rtl,$(ECO1_SRC)/files.f,$(BENCH_ECO1_FILES),tests/cases/bench_eco1,$(BENCH_ECO1))

# ECO 2 TESTBENCH
# The same on the ECO 2 copies, whose probes hold the SRAM enables to the ECO 2 rule
ECO2_SRC         ?= build/eco2/src
BENCH_ECO2       := build/eco2/bench
BENCH_ECO2_FILES := $(addprefix $(ECO2_SRC)/,$(BENCH_FILES))

.PHONY: bench-eco2 check-bench-cases-eco2

bench-eco2: eco2-source $(SRAM_MODELS)
	$(call bench_runs,$(ECO2_SRC)/files.f,$(BENCH_ECO2_FILES),$(ECO2_SRC)/tb/runs.txt,$(BENCH_ECO2))

check-bench-cases-eco2: eco2-source $(SRAM_MODELS) tests/cases/bench_eco2/cases.txt
	$(call bench_cases,$(ECO2_SRC)/rtl,$(ECO2_SRC)/files.f,$(BENCH_ECO2_FILES),tests/cases/bench_eco2,$(BENCH_ECO2))

# THREE-TAP TESTBENCH
# The same on the copies of release 3.0, whose testbench, model and probes are those of
# ECO 2 at three taps
TAPS3_SRC         ?= build/taps3/src
BENCH_TAPS3       := build/taps3/bench
BENCH_TAPS3_FILES := $(addprefix $(TAPS3_SRC)/,$(BENCH_FILES))

.PHONY: bench-taps3 check-bench-cases-taps3

bench-taps3: taps3-source $(SRAM_MODELS)
	$(call bench_runs,$(TAPS3_SRC)/files.f,$(BENCH_TAPS3_FILES),$(TAPS3_SRC)/tb/runs.txt,$(BENCH_TAPS3))

check-bench-cases-taps3: taps3-source $(SRAM_MODELS) tests/cases/bench_taps3/cases.txt
	$(call bench_cases,$(TAPS3_SRC)/rtl,$(TAPS3_SRC)/files.f,$(BENCH_TAPS3_FILES),tests/cases/bench_taps3,$(BENCH_TAPS3))

# ECO 1 CONTROL KNOWN
# The control check with every SRAM enable pin watched from the data-path reset on, on the
# patched copy of the RTL. Release 1.0 must fail it, and only on the read enables of the
# delay-line banks and the enable of the jitter table, which follow registers without reset.
ECO1_FILES    := build/eco1/src/files.f
ECO1_KNOWN    := $(CHECKS)/eco1/control_known
RELEASE_PINS  := dut\.(u_records\.u_delay\.u_bank_[0-7]\.u_sram\.ren_in|u_loop\.u_jitter_table\.u_sram\.ce_in)

.PHONY: check-control-known-eco1 check-control-known-eco1-case

# The register clock starts at four offsets, so that RUN reaches the data path at each of
# the sclk phases of an hclk and a qclk period.
known_eco1 = $(call control_known,$(ECO1_FILES),$(ECO1_KNOWN)/run_$(1)ps.log,\
	control known ECO 1 SRAM enables cfg_clk +$(1) ps,judge,+sram_enables +cfg_delay_ps=$(1))

check-control-known-eco1: $(ECO1_FILES) $(SRAM_MODELS) checks/control_known_tb.sv
	$(call known_eco1,0)
	$(call known_eco1,1000)
	$(call known_eco1,2000)
	$(call known_eco1,3000)

check-control-known-eco1-case: rtl/files.f $(RTL_FILES) $(SRAM_MODELS) checks/control_known_tb.sv
	$(call control_known,rtl/files.f,$(ECO1_KNOWN)/release_1_0.log,control known release 1.0 SRAM enables,expect_fail,+sram_enables)
	@grep ' unknown at ' $(ECO1_KNOWN)/release_1_0.log || true
	@if grep -q '^FAIL control known: [0-9]* unknown SRAM enables' $(ECO1_KNOWN)/release_1_0.log \
		&& ! grep '^FAIL' $(ECO1_KNOWN)/release_1_0.log | grep -qv 'unknown SRAM enables' \
		&& grep -qE '^dut\.u_records\.u_delay\.u_bank_[0-7]\.u_sram\.ren_in unknown' $(ECO1_KNOWN)/release_1_0.log \
		&& grep -qE '^dut\.u_loop\.u_jitter_table\.u_sram\.ce_in unknown' $(ECO1_KNOWN)/release_1_0.log \
		&& ! grep ' unknown at ' $(ECO1_KNOWN)/release_1_0.log | grep -qvE '^$(RELEASE_PINS) '; \
	then echo "release 1.0 fails on the delay-line read enables and the jitter table enable"; \
	else echo "FAIL control known release 1.0 SRAM enables: failed for another reason, see $(ECO1_KNOWN)/release_1_0.log"; false; fi

# ECO 2 CONTROL KNOWN
# The same watch on the ECO 2 copy, whose enables keep their registered value at the first
# edge of the reset, so each is known from the edge after
ECO2_FILES := build/eco2/src/files.f
ECO2_KNOWN := $(CHECKS)/eco2/control_known

.PHONY: check-control-known-eco2

known_eco2 = $(call control_known,$(ECO2_FILES),$(ECO2_KNOWN)/run_$(1)ps.log,\
	control known ECO 2 SRAM enables cfg_clk +$(1) ps,judge,+sram_enables +cfg_delay_ps=$(1))

check-control-known-eco2: $(ECO2_FILES) $(SRAM_MODELS) checks/control_known_tb.sv
	$(call known_eco2,0)
	$(call known_eco2,1000)
	$(call known_eco2,2000)
	$(call known_eco2,3000)

# THREE-TAP CONTROL KNOWN
# The control check and the SRAM enable watch on the three-tap copy, whose enables follow
# the ECO 2 rules
TAPS3_FILES := build/taps3/src/files.f
TAPS3_KNOWN := $(CHECKS)/taps3/control_known

.PHONY: check-control-known-taps3

known_taps3 = $(call control_known,$(TAPS3_FILES),$(TAPS3_KNOWN)/run_$(1)ps.log,\
	control known release 3.0 SRAM enables cfg_clk +$(1) ps,judge,+sram_enables +cfg_delay_ps=$(1))

check-control-known-taps3: $(TAPS3_FILES) $(SRAM_MODELS) checks/control_known_tb.sv
	$(call control_known,$(TAPS3_FILES),$(TAPS3_KNOWN)/run.log,control known release 3.0,judge)
	$(call known_taps3,0)
	$(call known_taps3,1000)
	$(call known_taps3,2000)
	$(call known_taps3,3000)

# ECO 3 TESTBENCH
# The same runs and bad cases on the ECO 3 copies, four and three taps
ECO3_SRC               ?= build/eco3/src
TAPS3_ECO3_SRC         ?= build/taps3_eco3/src
BENCH_ECO3             := build/eco3/bench
BENCH_ECO3_FILES       := $(addprefix $(ECO3_SRC)/,$(BENCH_FILES))
BENCH_TAPS3_ECO3       := build/taps3_eco3/bench
BENCH_TAPS3_ECO3_FILES := $(addprefix $(TAPS3_ECO3_SRC)/,$(BENCH_FILES))

.PHONY: bench-eco3 check-bench-cases-eco3 bench-taps3-eco3 check-bench-cases-taps3-eco3

bench-eco3: eco3-source $(SRAM_MODELS)
	$(call bench_runs,$(ECO3_SRC)/files.f,$(BENCH_ECO3_FILES),$(ECO3_SRC)/tb/runs.txt,$(BENCH_ECO3))

check-bench-cases-eco3: eco3-source $(SRAM_MODELS) tests/cases/bench_eco3/cases.txt
	$(call bench_cases,$(ECO3_SRC)/rtl,$(ECO3_SRC)/files.f,$(BENCH_ECO3_FILES),tests/cases/bench_eco3,$(BENCH_ECO3))

bench-taps3-eco3: taps3-eco3-source $(SRAM_MODELS)
	$(call bench_runs,$(TAPS3_ECO3_SRC)/files.f,$(BENCH_TAPS3_ECO3_FILES),$(TAPS3_ECO3_SRC)/tb/runs.txt,$(BENCH_TAPS3_ECO3))

check-bench-cases-taps3-eco3: taps3-eco3-source $(SRAM_MODELS) tests/cases/bench_eco3/cases.txt
	$(call bench_cases,$(TAPS3_ECO3_SRC)/rtl,$(TAPS3_ECO3_SRC)/files.f,$(BENCH_TAPS3_ECO3_FILES),tests/cases/bench_eco3,$(BENCH_TAPS3_ECO3))

# ECO 3 CONTROL KNOWN
# The control check and the SRAM enable watch on both ECO 3 copies, whose enables follow the
# ECO 2 rules
ECO3_FILES       := $(ECO3_SRC)/files.f
ECO3_KNOWN       := $(CHECKS)/eco3/control_known
TAPS3_ECO3_FILES := $(TAPS3_ECO3_SRC)/files.f
TAPS3_ECO3_KNOWN := $(CHECKS)/taps3_eco3/control_known

.PHONY: check-control-known-eco3 check-control-known-taps3-eco3

known_eco3 = $(call control_known,$(ECO3_FILES),$(ECO3_KNOWN)/run_$(1)ps.log,\
	control known ECO 3 SRAM enables cfg_clk +$(1) ps,judge,+sram_enables +cfg_delay_ps=$(1))
known_taps3_eco3 = $(call control_known,$(TAPS3_ECO3_FILES),$(TAPS3_ECO3_KNOWN)/run_$(1)ps.log,\
	control known release 3.1 SRAM enables cfg_clk +$(1) ps,judge,+sram_enables +cfg_delay_ps=$(1))

check-control-known-eco3: $(ECO3_FILES) $(SRAM_MODELS) checks/control_known_tb.sv
	$(call control_known,$(ECO3_FILES),$(ECO3_KNOWN)/run.log,control known ECO 3,judge)
	$(call known_eco3,0)
	$(call known_eco3,1000)
	$(call known_eco3,2000)
	$(call known_eco3,3000)

check-control-known-taps3-eco3: $(TAPS3_ECO3_FILES) $(SRAM_MODELS) checks/control_known_tb.sv
	$(call control_known,$(TAPS3_ECO3_FILES),$(TAPS3_ECO3_KNOWN)/run.log,control known release 3.1,judge)
	$(call known_taps3_eco3,0)
	$(call known_taps3_eco3,1000)
	$(call known_taps3_eco3,2000)
	$(call known_taps3_eco3,3000)

# ECO 4 TESTBENCH
# The same runs on the ECO 4 copies, four and three taps, with the bad cases of ECO 3 that
# still apply and those of ECO 4
ECO4_SRC               ?= build/eco4/src
TAPS3_ECO4_SRC         ?= build/taps3_eco4/src
BENCH_ECO4             := build/eco4/bench
BENCH_ECO4_FILES       := $(addprefix $(ECO4_SRC)/,$(BENCH_FILES))
BENCH_TAPS3_ECO4       := build/taps3_eco4/bench
BENCH_TAPS3_ECO4_FILES := $(addprefix $(TAPS3_ECO4_SRC)/,$(BENCH_FILES))

.PHONY: bench-eco4 check-bench-cases-eco4 bench-taps3-eco4 check-bench-cases-taps3-eco4

bench-eco4: eco4-source $(SRAM_MODELS)
	$(call bench_runs,$(ECO4_SRC)/files.f,$(BENCH_ECO4_FILES),$(ECO4_SRC)/tb/runs.txt,$(BENCH_ECO4))

check-bench-cases-eco4: eco4-source $(SRAM_MODELS) tests/cases/bench_eco4/cases.txt
	$(call bench_cases,$(ECO4_SRC)/rtl,$(ECO4_SRC)/files.f,$(BENCH_ECO4_FILES),tests/cases/bench_eco4,$(BENCH_ECO4))

bench-taps3-eco4: taps3-eco4-source $(SRAM_MODELS)
	$(call bench_runs,$(TAPS3_ECO4_SRC)/files.f,$(BENCH_TAPS3_ECO4_FILES),$(TAPS3_ECO4_SRC)/tb/runs.txt,$(BENCH_TAPS3_ECO4))

check-bench-cases-taps3-eco4: taps3-eco4-source $(SRAM_MODELS) tests/cases/bench_eco4/cases.txt
	$(call bench_cases,$(TAPS3_ECO4_SRC)/rtl,$(TAPS3_ECO4_SRC)/files.f,$(BENCH_TAPS3_ECO4_FILES),tests/cases/bench_eco4,$(BENCH_TAPS3_ECO4))

# ECO 4 CONTROL KNOWN
ECO4_FILES       := $(ECO4_SRC)/files.f
ECO4_KNOWN       := $(CHECKS)/eco4/control_known
TAPS3_ECO4_FILES := $(TAPS3_ECO4_SRC)/files.f
TAPS3_ECO4_KNOWN := $(CHECKS)/taps3_eco4/control_known

.PHONY: check-control-known-eco4 check-control-known-taps3-eco4

known_eco4 = $(call control_known,$(ECO4_FILES),$(ECO4_KNOWN)/run_$(1)ps.log,\
	control known ECO 4 SRAM enables cfg_clk +$(1) ps,judge,+sram_enables +cfg_delay_ps=$(1))
known_taps3_eco4 = $(call control_known,$(TAPS3_ECO4_FILES),$(TAPS3_ECO4_KNOWN)/run_$(1)ps.log,\
	control known release 3.2 SRAM enables cfg_clk +$(1) ps,judge,+sram_enables +cfg_delay_ps=$(1))

check-control-known-eco4: $(ECO4_FILES) $(SRAM_MODELS) checks/control_known_tb.sv
	$(call control_known,$(ECO4_FILES),$(ECO4_KNOWN)/run.log,control known ECO 4,judge)
	$(call known_eco4,0)
	$(call known_eco4,1000)
	$(call known_eco4,2000)
	$(call known_eco4,3000)

check-control-known-taps3-eco4: $(TAPS3_ECO4_FILES) $(SRAM_MODELS) checks/control_known_tb.sv
	$(call control_known,$(TAPS3_ECO4_FILES),$(TAPS3_ECO4_KNOWN)/run.log,control known release 3.2,judge)
	$(call known_taps3_eco4,0)
	$(call known_taps3_eco4,1000)
	$(call known_taps3_eco4,2000)
	$(call known_taps3_eco4,3000)

# MUTANT PROOFS
# Each line of the list names a mutant's RTL patch under tests/mutants and the verdict that the
# equivalence checker must reach against the unchanged RTL: equivalent (exit 0) or different
# (exit 1 with a NOT-EQUIVALENT verdict). The patched copy is synthesized as the design is, and
# both are compared at every port and SRAM pin from the reset of both domains. Registers are
# free, because a mutant that only a power-up state or an unused register shows is the point.
MUTANT_PROOFS   := build/mutant_proofs
MUTANT_LIST     ?= tests/mutants/proofs.txt
MUTANT_JOB      := tools/eqcheck/mutant_job.yaml.in
MUTANT_BUDGET_S ?= 900
MUTANT_REF      := $(MUTANT_PROOFS)/reference

.PHONY: check-mutant-proofs

$(MUTANT_REF)/reference.v: rtl/files.f $(RTL_FILES)
	@mkdir -p $(@D)
	$(EQ_REFERENCE) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) -G TAPS=$(TAPS) \
		--findings $(@D)/reference.findings -o $@ $(RTL_FILES) > $(@D)/reference.log 2>&1 \
		|| { tail -n 40 $(@D)/reference.log; rm -f $@; exit 1; }

check-mutant-proofs: $(MUTANT_REF)/reference.v $(MUTANT_LIST) $(MUTANT_JOB)
	@failed=0; while read -r patch verdict; do \
		dir=$(MUTANT_PROOFS)/$${patch%.patch}; rm -rf $$dir && mkdir -p $$dir/eq/in && cp -r rtl $$dir/; \
		( cd $$dir && patch -s -p1 < $(CURDIR)/tests/mutants/$$patch ) || { echo "FAIL $$patch does not apply"; failed=1; continue; }; \
		sed "s|^rtl/|$$dir/rtl/|" rtl/files.f > $$dir/files.f; \
		$(MAKE) --no-print-directory synth SYNTH=$$dir/synth RTL_LIST=$$dir/files.f THREADS=$(THREADS) \
			< /dev/null > $$dir/synth.log 2>&1 || { echo "FAIL $$patch: synthesis failed, see $$dir/synth.log"; failed=1; continue; }; \
		cp $(MUTANT_REF)/reference.v $(MUTANT_REF)/reference.v.boxes $$dir/eq/in/; \
		cp $$dir/synth/$(TOP).v $$dir/eq/in/mutant.v && cp -r $$dir/synth/stages $$dir/eq/in/stages; \
		sed -e 's|@TOP@|$(TOP)|g' -e 's|@BUDGET@|$(MUTANT_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' \
			-e "s|@LIBERTY@|$(EQ_LIBERTY)|" $(MUTANT_JOB) > $$dir/eq/job.yaml; \
		status=0; ( cd $$dir/eq && cd "$$(pwd -P)" && $(EQ_RUN) job.yaml < /dev/null ) > $$dir/eq/run.log 2>&1 || status=$$?; \
		result=$$(grep -o 'Verdict: [A-Z-]*' $$dir/eq/run.log | tail -n 1); \
		if [ "$$verdict" = equivalent ] && [ $$status -eq 0 ]; then echo "proved: $$patch ($$result)"; \
		elif [ "$$verdict" = different ] && [ $$status -eq 1 ] && [ "$$result" = "Verdict: NOT-EQUIVALENT" ]; then \
			echo "caught: $$patch ($$result)"; \
		else echo "FAIL $$patch: exit $$status, $${result:-no verdict}, $$verdict expected, see $$dir/eq/run.log"; failed=1; fi; \
	done < $(MUTANT_LIST); exit $$failed

FORCE:

.DEFAULT_GOAL := $(checks_default_goal)
