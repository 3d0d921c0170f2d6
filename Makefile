include tools/tools.mk
include tools/checks.mk

TOP     := bobwhite_cdr
TAPS    ?= 4
THREADS ?= 8
PYTHON  ?= python3
# The GDS merge needs a Python with KLayout's module
export PYTHON_EXE ?= $(PYTHON)

SYNTH := build/synth
PNR   := build/pnr
EQ    := build/equivalence

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_LIST     ?= rtl/files.f
RTL_FILES    := $(shell sed -e 's/#.*//' $(RTL_LIST))

# The grade names the clock periods in constraints/grades.tcl. Releases 1.0 to 1.2 are the
# 1.0 GHz grade, 1g0. Only make's command line sets another, so that a GRADE left in the
# shell can't rebuild a release at the grade's periods.
ifneq ($(origin GRADE),command line)
GRADE := 1g0
endif
export GRADE

# LIBRARIES
# Synthesis maps at the slow corner. SLVT stays out, which holds its share
# under the 32% limit whatever the later steps swap in.
LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
SYNTH_VT ?= LVT RVT
vt_libs = $(foreach vt,$(1), \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_LIBS := $(call vt_libs,$(SYNTH_VT))
# The equivalence checker reads every flavor that the layout may hold
EQ_VT ?= $(SYNTH_VT)
COEF_TABLE := $(if $(filter 3,$(TAPS)),fakeram7_64x21,fakeram7_64x28)
MACROS     := $(COEF_TABLE) fakeregfile_128x64 fakeram7_256x32
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)

# STAGE ENVIRONMENT
export TOP TAPS THREADS PLATFORM_DIR
export FLOW_BUILD := $(PNR)
export NETLIST    := $(SYNTH)/$(TOP).v
export SDC_FUNC   := constraints/func.sdc
export SDC_SHIFT  := constraints/shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/grades.tcl

.PHONY: all synth unit-counts floorplan pdn place cts route finish route-trial views check-views check-views-cases picture counts equivalence equivalence-synth \
	early check-targets design-files tools-check signoff-quick-eco1 eco1-source eco1-synth eco1 eco1-equivalence eco1-equivalence-case eco1-checks eco1-check-cases eco1-power eco1-picture eco1-views eco2-source eco2 eco2-plan eco2-synth eco2-equivalence eco2-equivalence-case eco2-checks eco2-check-cases eco2-views eco2-picture spares spare-plan spares-equivalence spares-equivalence-case spares-picture spares-views spares-checks spares-check-cases \
	signoff-quick-spares 1g1-source signoff-quick-1g1 signoff-quick-eco2 signoff-quick-1g1-eco2 1g1-spares-equivalence 1g1-views 1g1-checks 1g1-check-cases 1g1-check-drop-in 1g1-check-drop-in-case 1g1-check-slvt 1g1-eco2 1g1-eco2-plan 1g1-eco2-source 1g1-eco2-synth 1g1-eco2-equivalence 1g1-eco2-equivalence-case 1g1-eco2-checks 1g1-eco2-check-cases 1g1-eco2-views 1g1-eco2-picture \
	taps3-source signoff-quick-taps3 $(addprefix taps3-,$(TAPS3_STAGES)) $(addprefix 1g1b-,$(GRADE_1G1B_STAGES)) \
	signoff-quick signoff-quick-all signoff test clean FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stamp is rewritten only when the digest of its inputs or settings
# changes, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# SYNTHESIS
SYNTH_INPUTS := $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_FILES) $(CELL_LIBS) $(MACRO_LIBS)

# SYNTH_OPTIONS, empty for every release but 2.3, replaces the tool's effort and goal.
SYNTH_OPTIONS ?=

$(SYNTH)/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) TAPS=$(TAPS) VT=$(SYNTH_VT) GRADE=$(GRADE)$(if \
		$(SYNTH_OPTIONS), OPTIONS=$(SYNTH_OPTIONS)))

$(NETLIST): $(SYNTH)/inputs.sha
	SYNTH_DIR=$(SYNTH) RTL_LIST=$(RTL_LIST) CELL_LIBS='$(CELL_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' \
		SYNTH_OPTIONS='$(SYNTH_OPTIONS)' $(SYNTH_RUN) > $(SYNTH)/synth.log 2>&1 || { tail -n 40 $(SYNTH)/synth.log; exit 1; }

synth: $(NETLIST)

# Cell counts at both tap counts, each in a folder of its own
counts:
	$(MAKE) --no-print-directory synth TAPS=4 SYNTH=$(SYNTH)/taps4
	$(MAKE) --no-print-directory synth TAPS=3 SYNTH=$(SYNTH)/taps3
	cat $(SYNTH)/taps4/cell_counts.txt $(SYNTH)/taps3/cell_counts.txt > $(SYNTH)/counts.txt
	@cat $(SYNTH)/counts.txt

# Cells of each unit. Keeping every module as a level costs about 1% over the
# flat netlist, and the table in the plan comes from this count.
unit-counts: $(SYNTH)/inputs.sha
	@mkdir -p $(SYNTH)/units
	SYNTH_DIR=$(SYNTH)/units RTL_LIST=$(RTL_LIST) CELL_LIBS='$(CELL_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' \
		$(SYNTH_UNITS_RUN) > $(SYNTH)/units/synth.log 2>&1 || { tail -n 40 $(SYNTH)/units/synth.log; exit 1; }
	$(PYTHON) flow/unit_counts.py $(SYNTH)/units/cells_by_module.rpt > $(SYNTH)/units/unit_counts.txt
	cat $(SYNTH)/units/unit_counts.txt

# LAYOUT STAGES
# Each stage reads the previous database and writes NAME.odb and NAME.def.
STAGE_SCRIPTS := $(foreach name,floorplan pdn place cts route finish,flow/$(name).tcl)
FLOW_COMMON    = $(filter-out $(STAGE_SCRIPTS) flow/picture.tcl flow/views.tcl flow/route_trial.tcl, \
	$(wildcard flow/*.tcl)) flow/merge_gds.py

define layout_stage
$(PNR)/$(2).sha: $(3) FORCE
	$$(call stamp,flow/$(1).tcl $(3) $$(FLOW_COMMON) $(SDC_FILES) $(PNR_FILES),$$(PNR_VERSION) THREADS=$(THREADS) GRADE=$(GRADE)$$(if \
		$$(LAYOUT_REVISION), REVISION=$$(LAYOUT_REVISION))$$(if $$(SAMPLE_DELAY), SAMPLE_DELAY=$$(SAMPLE_DELAY)))

$(PNR)/$(2).odb: $(PNR)/$(2).sha
	@mkdir -p $(PNR)/logs
	$$(PNR_RUN) flow/$(1).tcl > $(PNR)/logs/$(2).log 2>&1 || { tail -n 40 $(PNR)/logs/$(2).log; exit 1; }

$(1): $(PNR)/$(2).odb
endef

# Release 2.3 is layout revision b of the grade and release 2.5 revision c; every other
# release leaves it empty.
export LAYOUT_REVISION ?=
# 1 delays the sample registers' clock by one buffer after the tree (release 2.4)
export SAMPLE_DELAY ?=
# A grade that drops in for another release copies its pins from that release's DEF.
export PIN_SOURCE_DEF ?=
# The derivative places its pins from a table of release 1.0's pins, by edge and in order.
export PIN_TABLE ?=
$(eval $(call layout_stage,floorplan,2_floorplan,$(NETLIST) $(PIN_SOURCE_DEF) $(PIN_TABLE)))
$(eval $(call layout_stage,pdn,3_pdn,$(PNR)/2_floorplan.odb))
$(eval $(call layout_stage,place,4_place,$(PNR)/3_pdn.odb))
$(eval $(call layout_stage,cts,5_cts,$(PNR)/4_place.odb))
$(eval $(call layout_stage,route,6_route,$(PNR)/5_cts.odb))
$(eval $(call layout_stage,finish,6_final,$(PNR)/6_route.odb))

# Global route of the placed layout alone, to judge a floorplan before the clock tree
route-trial: $(PNR)/4_place.odb
	$(PNR_RUN) flow/route_trial.tcl > $(PNR)/logs/route_trial.log 2>&1 || { tail -n 40 $(PNR)/logs/route_trial.log; exit 1; }

# HAND-OFF VIEWS
# The routed database and its GDS, netlist, SPEF and DEF, a copy of the database that
# OpenROAD reads, the constraints of both modes with every figure written out, an
# abstract LEF and a Liberty model for each corner.
VIEWS      := build/views
VIEWS_WORK := build/views_work
VIEW_CORNERS := SS FF

# Takes the layout folder, the views folder and a work folder
define write_views
	rm -rf $(2) $(3) && mkdir -p $(2)/source $(3)
	sed -e '/^set_driving_cell/d' $(SDC_FUNC) > $(3)/model.sdc
	cp constraints/grades.tcl $(3)/
	for part in constraints $(VIEW_CORNERS); do \
		FLOW_BUILD=$(1) VIEWS_DIR=$(2) VIEW_PART=$$part VIEW_SDC=$(3)/model.sdc \
			$(PNR_RUN) flow/views.tcl > $(3)/$$part.log 2>&1 \
			|| { tail -n 20 $(3)/$$part.log; exit 1; }; \
	done
	FLOW_BUILD=$(1) VIEWS_DIR=$(2) VIEW_PART=database openroad -no_init -no_splash -threads $(THREADS) -exit \
		flow/views.tcl > $(3)/database.log 2>&1 || { tail -n 20 $(3)/database.log; exit 1; }
	for kind in odb gds v spef def; do cp $(1)/6_final.$$kind $(2)/$(TOP).$$kind; done
	for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
		sed 's/^set coefficient_table fakeram7_64x28$$/set coefficient_table $(COEF_TABLE)/' $$sdc > $(2)/source/$$(basename $$sdc); \
	done
	sed 's/^set grade 1g0$$/set grade $(GRADE)/' constraints/grades.tcl > $(2)/source/grades.tcl
endef

# Release 1.0 in build/views, release 1.1 in build/eco1/views, release 1.2 in
# build/spares/views and release 2.0 in build/1g1/spares/views. Release 3.0's views are
# written by taps3-views, after the other sign-offs, so that their project copies stay
# under the size at which the sign-off leaves out large built files.
views: $(PNR)/6_final.odb
	$(call write_views,$(PNR),$(VIEWS),$(VIEWS_WORK))
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory eco1-views
	$(MAKE) --no-print-directory spares-views
	$(MAKE) --no-print-directory 1g1-views

# VIEW CHECKS
# Each SDC is read back at each corner into the netlist, and with the SPEF it must give
# the slack of the layout's own report. The resets are bounded by a maximum delay instead
# of an input delay, and in shift cfg_clk only reaches the closed leg of the register
# clock mux, so these inputs may go without one.
VIEW_FREE_INPUTS_func  := rst_n cfg_rst_n
VIEW_FREE_INPUTS_shift := rst_n cfg_rst_n cfg_clk
VIEW_SOURCE_func       := $(SDC_FUNC)
VIEW_SOURCE_shift      := $(SDC_SHIFT)

# Case analysis holds scan_en and scan_mode in func, the record's top 12 bits are tied to
# 0, and the resets have no hold relation, so the Liberty check leaves those arcs out.
VIEW_CONSTANT   := scan_en scan_mode rec_data[255:244]
VIEW_SETUP_ONLY := rst_n cfg_rst_n

view_sdc_check = env NETLIST=$(1) SDC=$(2) CORNER=$(3) $(4) $(PNR_RUN) checks/view_sdc.tcl
view_lef_check = $(PYTHON) checks/view_lef.py $(1) --cell $(TOP) --netlist $(VIEWS)/$(TOP).v
view_lib_check = $(PYTHON) checks/view_liberty.py $(1) --cell $(TOP) \
	--constant $(VIEW_CONSTANT) --setup-only $(VIEW_SETUP_ONLY)

check-views:
	@failed=0; \
	$(foreach mode,func shift,for corner in $(VIEW_CORNERS); do \
		{ $(call judge,$(VIEWS_WORK)/sdc_$(mode)_$$corner.log,view SDC $(mode) $$corner,\
			$(call view_sdc_check,$(VIEWS)/$(TOP).v,$(VIEWS)/$(TOP)_$(mode).sdc,$$corner,\
			MODE=$(mode) SOURCE=$(VIEW_SOURCE_$(mode)) SPEF=$(VIEWS)/$(TOP).spef \
			SLACK_REPORT=$(PNR)/reports/6_final_slack.txt FREE_INPUTS='$(VIEW_FREE_INPUTS_$(mode))')); } || failed=1; \
	done;) \
	{ $(call judge,$(VIEWS_WORK)/lef.log,view LEF,$(call view_lef_check,$(VIEWS)/$(TOP).lef)); } || failed=1; \
	for corner in $(VIEW_CORNERS); do \
		lower=$$(echo $$corner | tr A-Z a-z); \
		{ $(call judge,$(VIEWS_WORK)/lib_$$corner.log,view Liberty $$corner,\
			$(call view_lib_check,$(VIEWS)/$(TOP)_$$lower.lib)); } || failed=1; \
	done; \
	{ $(call judge,$(VIEWS_WORK)/database_check.log,view OpenROAD database,\
		env DATABASE=$(VIEWS)/$(TOP)_openroad.odb DEF=$(VIEWS)/$(TOP).def \
		openroad -no_init -no_splash -exit checks/view_database.tcl); } || failed=1; \
	cmp $(PNR)/6_final.odb $(VIEWS)/$(TOP).odb || failed=1; \
	exit $$failed

# Each bad case must fail, and for the reasons that its FAIL lines name.
expect_named = { $(call expect_fail,$(1),$(2),$(3)); } && \
	for reason in $(4); do \
		grep '^FAIL' $(1) | grep -q -- "$$reason" || { echo "FAIL $(2): no FAIL line names $$reason"; exit 1; }; \
	done

check-views-cases:
	@echo "view SDC with tests/cases/views/open_port.sdc"
	@$(call expect_named,$(CASES)/views/sdc.log,view SDC open port,\
		$(call view_sdc_check,$(VIEWS)/$(TOP).v,tests/cases/views/open_port.sdc,SS,\
		MODE=func SOURCE=$(SDC_FUNC) SPEF=$(VIEWS)/$(TOP).spef SLACK_REPORT=$(PNR)/reports/6_final_slack.txt \
		FREE_INPUTS='$(VIEW_FREE_INPUTS_func)'),rec_ready rec_valid 'no set_load' "the layout's report")
	@echo "view LEF tests/cases/views/open_supply.lef"
	@$(call expect_named,$(CASES)/views/lef.log,view LEF open supply,\
		$(PYTHON) checks/view_lef.py tests/cases/views/open_supply.lef --cell $(TOP),'VDD has no shape on M8' 'on M7')
	@echo "view Liberty tests/cases/views/missing_arcs.lib"
	@$(call expect_named,$(CASES)/views/lib.log,view Liberty missing arcs,\
		$(PYTHON) checks/view_liberty.py tests/cases/views/missing_arcs.lib --cell $(TOP),\
		'smp_valid has no hold' 'rec_valid has no clock-to-output')

# The README's layout picture: macros and standard cells coloured by unit, without the
# routing. The router draws no pictures, so OpenROAD's viewer draws the final DEF.
picture: $(PNR)/6_final.odb
	@mkdir -p $(PNR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR)/6_final.def PICTURE_FILE=doc/images/layout.png \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(PNR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(PNR)/logs/picture.log; exit 1; }
	@sed -n '/^[a-z][a-z ]* [0-9]* cells$$/p' $(PNR)/logs/picture.log

# EQUIVALENCE
# The checker refuses linked paths and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
comma := ,
space := $() $()
EQ_REFERENCE_ARGS = $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) -G TAPS=$(TAPS) \
	--findings $(EQ)/in/reference.findings -o $(EQ)/in/reference.v
EQ_LIBERTY = '$(subst $(space),'$(comma) ',$(strip $(call vt_libs,$(EQ_VT)) $(MACRO_LIBS)))'

define run_equivalence
	cp -r $(SYNTH)/stages $(EQ)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@NETLIST@|in/$(1)|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' \
		-e 's|@THREADS@|$(THREADS)|' -e "s|@LIBERTY@|$(EQ_LIBERTY)|" $(EQ_JOB) > $(EQ)/job.yaml
	cd $(EQ) && cd "$$(pwd -P)" && $(EQ_RUN) job.yaml
endef

# Placed netlist, scan chains stitched. The scan outputs leave both sides
# and the job holds scan_en and scan_mode at 0.
equivalence: $(PNR)/4_place.odb $(NETLIST)
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	$(EQ_REFERENCE) $(EQ_REFERENCE_ARGS) --remove-port scan_out $(RTL_FILES) \
		> $(EQ)/reference.log 2>&1 || { tail -n 40 $(EQ)/reference.log; exit 1; }
	ODB=$(PNR)/4_place.odb OUT=$(EQ)/in/placed.v DROP_PORTS='scan_out*' \
		$(PNR_EXPORT) > $(EQ)/export.log 2>&1 || { tail -n 40 $(EQ)/export.log; exit 1; }
	$(call run_equivalence,placed.v)

# Synthesized netlist, before scan
equivalence-synth: $(NETLIST)
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	$(EQ_REFERENCE) $(EQ_REFERENCE_ARGS) $(RTL_FILES) \
		> $(EQ)/reference.log 2>&1 || { tail -n 40 $(EQ)/reference.log; exit 1; }
	cp $(NETLIST) $(EQ)/in/synth.v
	$(call run_equivalence,synth.v)

# ECO 1
# The release 1.0 sources stay as they are. The patches of eco/ are applied to copies in
# the build folder, which hold the RTL and the testbench of release 1.1.
ECO1       := build/eco1
ECO1_SRC   := $(ECO1)/src
ECO1_LIST  := $(ECO1_SRC)/files.f
ECO1_TB    := $(ECO1_SRC)/tb

# Takes the folder and its patch
define apply_patch
	rm -rf $(ECO1_SRC)/$(1) && mkdir -p $(ECO1_SRC) && cp -r $(1) $(ECO1_SRC)/
	cd $(ECO1_SRC) && patch -s -p1 < $(CURDIR)/$(2)
endef

$(ECO1_SRC)/rtl.sha: FORCE
	$(call stamp,eco/rtl.patch rtl/files.f $(RTL_FILES),)

$(ECO1_SRC)/tb.sha: FORCE
	$(call stamp,eco/tb.patch $(wildcard tb/*),)

$(ECO1_LIST): $(ECO1_SRC)/rtl.sha
	$(call apply_patch,rtl,eco/rtl.patch)
	sed 's|^rtl/|$(ECO1_SRC)/rtl/|' rtl/files.f > $@

$(ECO1_TB)/runs.txt: $(ECO1_SRC)/tb.sha
	$(call apply_patch,tb,eco/tb.patch)
	touch $@

eco1-source: $(ECO1_LIST) $(ECO1_TB)/runs.txt $(ECO1)/design.json

# The sign-off's description of the patched design names the copies
$(ECO1)/design.json: design.json $(ECO1_LIST)
	sed -e 's|"rtl/|"$(ECO1_SRC)/rtl/|' -e 's|"tb/|"$(ECO1_SRC)/tb/|' design.json > $@

# Synthesis of the patched RTL, which gives the new cones and the reference of the
# equivalence check
ECO1_SYNTH   := $(ECO1)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/$(TOP).v

$(ECO1_SYNTH)/inputs.sha: $(ECO1_LIST) FORCE
	$(call stamp,$(ECO1_LIST) $(shell sed -e 's/#.*//' $(ECO1_LIST) 2>/dev/null) $(SDC_FILES) $(SYNTH_FILES) \
		$(CELL_LIBS) $(MACRO_LIBS),$(SYNTH_VERSION) TAPS=$(TAPS) VT=$(SYNTH_VT) GRADE=$(GRADE))

$(ECO1_NETLIST): $(ECO1_SYNTH)/inputs.sha
	SYNTH_DIR=$(ECO1_SYNTH) RTL_LIST=$(ECO1_LIST) CELL_LIBS='$(CELL_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' \
		$(SYNTH_RUN) > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -n 40 $(ECO1_SYNTH)/synth.log; exit 1; }

eco1-synth: $(ECO1_NETLIST)

# The ECO stage on the release 1.0 database. The patch changes the cones of these SRAM
# and register pins and no other, which the equivalence check of the result proves.
ECO1_PNR       := $(ECO1)/pnr
ECO1_ENDPOINTS := 'u_records.u_delay.u_bank_*.u_sram/ren_in' 'u_loop.u_jitter_table.u_sram/ce_in' \
	'u_records.u_delay.fresh$$_DFF_P_/D' 'u_run.jitter_enable$$_DFFE_PP_/D'

$(ECO1_PNR)/inputs.sha: $(ECO1_NETLIST) $(PNR)/6_final.odb FORCE
	$(call stamp,eco/eco1.tcl eco/eco1_cones.py eco/eco1_fill_wires.py $(ECO1_NETLIST) $(PNR)/6_final.sha $(FLOW_COMMON) \
		$(SDC_FILES) $(PNR_FILES),$(PNR_VERSION) THREADS=$(THREADS) GRADE=$(GRADE) $(ECO1_ENDPOINTS))

$(ECO1_PNR)/6_final.odb: $(ECO1_PNR)/inputs.sha
	@mkdir -p $(ECO1_PNR)/logs
	$(PYTHON) eco/eco1_cones.py $(ECO1_NETLIST) $(ECO1_PNR)/cones.tcl $(ECO1_ENDPOINTS) > $(ECO1_PNR)/logs/cones.log
	$(PYTHON) eco/eco1_fill_wires.py $(PNR)/6_final.def $(ECO1_PNR)/covered.tcl > $(ECO1_PNR)/logs/covered.log
	BASE_BUILD=$(PNR) FLOW_BUILD=$(ECO1_PNR) ECO_CONES=$(ECO1_PNR)/cones.tcl ECO_COVERED=$(ECO1_PNR)/covered.tcl \
		$(PNR_RUN) eco/eco1.tcl \
		> $(ECO1_PNR)/logs/7_eco1.log 2>&1 || { tail -n 40 $(ECO1_PNR)/logs/7_eco1.log; exit 1; }
	@sed -n '/^[a-z ]*  *[0-9]*$$/p' $(ECO1_PNR)/reports/7_eco1.txt

eco1: $(ECO1_PNR)/6_final.odb

# The ECO layout against the synthesis of the patched RTL. The scan outputs are tied low in
# the synthesized netlist and stitched in the layout, so both sides leave them out.
ECO1_EQ        := $(ECO1)/equivalence
ECO1_EQ_LAYOUT := $(ECO1_PNR)/6_final.odb

eco1-equivalence: $(ECO1_EQ_LAYOUT) $(ECO1_NETLIST)
	rm -rf $(ECO1_EQ) && mkdir -p $(ECO1_EQ)/in
	sed -e 's/, scan_out);/);/' -e '/^  output \[7:0\] scan_out;/d' \
		-e 's/\.Y(scan_out\[\([0-7]\)\])/.Y(scan_out_unused_\1)/' $(ECO1_NETLIST) > $(ECO1_EQ)/in/golden.v
	ODB=$(ECO1_EQ_LAYOUT) OUT=$(ECO1_EQ)/in/eco.v DROP_PORTS='scan_out*' \
		$(PNR_EXPORT) > $(ECO1_EQ)/export.log 2>&1 || { tail -n 40 $(ECO1_EQ)/export.log; exit 1; }
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@GOLDEN@|in/golden.v|' -e 's|@CANDIDATE@|in/eco.v|' \
		-e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBERTY@|$(EQ_LIBERTY)|" \
		$(EQ_NETLISTS_JOB) > $(ECO1_EQ)/job.yaml
	cd $(ECO1_EQ) && cd "$$(pwd -P)" && $(EQ_RUN) job.yaml

# The release 1.0 layout against the same synthesis must differ
eco1-equivalence-case: $(PNR)/6_final.odb $(ECO1_NETLIST)
	@status=0; $(MAKE) --no-print-directory eco1-equivalence ECO1_EQ=$(ECO1)/equivalence_case \
		ECO1_EQ_LAYOUT=$(PNR)/6_final.odb > $(ECO1)/equivalence_case.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(ECO1)/equivalence_case.log; then \
		echo "caught: release 1.0 layout against the patched synthesis"; \
	else echo "FAIL equivalence case: the release 1.0 layout was not found different, see $(ECO1)/equivalence_case.log"; exit 1; fi

# The own checks and their failing cases on the ECO layout, in a folder of their own
ECO1_CHECK_VARS = CHECK_LAYOUT=$(ECO1_PNR)/6_final.odb CHECK_PARASITICS=$(ECO1_PNR)/6_final.spef \
	SCAN_NETLIST=$(ECO1_PNR)/6_final.v CHECKS=build/checks/eco1

eco1-checks: $(ECO1_PNR)/6_final.odb
	$(MAKE) --no-print-directory check-clock-tree check-clock-relations check-path-classes check-scan-shift \
		$(ECO1_CHECK_VARS)
	$(MAKE) --no-print-directory check-control-known-eco1
	$(PYTHON) checks/slvt_share.py $(ECO1_PNR)/6_final.def

eco1-check-cases: $(ECO1_PNR)/6_final.odb
	$(MAKE) --no-print-directory check-cases $(ECO1_CHECK_VARS) PNR=$(ECO1_PNR) VIEWS=$(ECO1)/views \
		VIEWS_WORK=$(ECO1)/views_work
	$(MAKE) --no-print-directory check-control-known-eco1-case eco1-equivalence-case

# Power of the workload run of the patched testbench on the release 1.0 layout, and of its
# idle stretch after the run (FIGURE idle_start_ns to idle_end_ns) on both layouts, each by
# the sign-off's power check.
ECO1_POWER := $(ECO1)/power

eco1-power: eco1-source $(ECO1_PNR)/6_final.odb $(PNR)/6_final.odb
	rm -rf $(ECO1_POWER) && mkdir -p $(ECO1_POWER)
	printf '%s\n' 'include = ["signoff/$(TOP)_eco1.toml"]' 'name = "$(TOP)_eco1"' '[power]' \
		'from_ns = "idle_start_ns"' 'to_ns = "idle_end_ns"' > $(ECO1_POWER)/idle.toml
	signoff run signoff/$(TOP)_eco1.toml --only power -D layout=$(PNR) --out $(ECO1_POWER)/workload_1_0 \
		> $(ECO1_POWER)/workload_1_0.log 2>&1 & \
	signoff run $(ECO1_POWER)/idle.toml --only power -D layout=$(PNR) --out $(ECO1_POWER)/idle_1_0 \
		> $(ECO1_POWER)/idle_1_0.log 2>&1 & \
	signoff run $(ECO1_POWER)/idle.toml --only power --out $(ECO1_POWER)/idle_eco1 \
		> $(ECO1_POWER)/idle_eco1.log 2>&1 & \
	wait
	@for run in workload_1_0 idle_1_0 idle_eco1; do \
		grep -q '^PASS  power' $(ECO1_POWER)/$$run.log || { echo "FAIL power $$run, see $(ECO1_POWER)/$$run.log"; exit 1; }; \
		echo "$$run $$(grep -o 'power_mw=[0-9.]*' $(ECO1_POWER)/$$run.log)"; \
	done

# Where the new cells stand, for the run record
eco1-picture: $(ECO1_PNR)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_PNR)/6_final.def PICTURE_FILE=doc/images/eco1.png \
		openroad -no_init -no_splash -exit eco/eco1_picture.tcl > $(ECO1_PNR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(ECO1_PNR)/logs/picture.log; exit 1; }

eco1-views: $(ECO1_PNR)/6_final.odb
	$(call write_views,$(ECO1_PNR),$(ECO1)/views,$(ECO1)/views_work)
	$(MAKE) --no-print-directory check-views PNR=$(ECO1_PNR) VIEWS=$(ECO1)/views VIEWS_WORK=$(ECO1)/views_work

# ECO 2
# Releases 1.3 and 2.2 take the reset term off two SRAM enables of ECO 1. The ECO 2 patches
# apply to copies on top of ECO 1's, and rtl/, tb/ and eco/rtl.patch stay as they are.
ECO2      := build/eco2
ECO2_SRC  := $(ECO2)/src
ECO2_LIST := $(ECO2_SRC)/files.f
ECO2_TB   := $(ECO2_SRC)/tb

# Takes the folder and its two patches
define apply_eco2_patches
	rm -rf $(ECO2_SRC)/$(1) && mkdir -p $(ECO2_SRC) && cp -r $(1) $(ECO2_SRC)/
	cd $(ECO2_SRC) && patch -s -p1 < $(CURDIR)/$(2) && patch -s -p1 < $(CURDIR)/$(3)
endef

$(ECO2_SRC)/rtl.sha: FORCE
	$(call stamp,eco/rtl.patch eco/eco2_rtl.patch rtl/files.f $(RTL_FILES),)

$(ECO2_SRC)/tb.sha: FORCE
	$(call stamp,eco/tb.patch eco/eco2_tb.patch $(wildcard tb/*),)

$(ECO2_LIST): $(ECO2_SRC)/rtl.sha
	$(call apply_eco2_patches,rtl,eco/rtl.patch,eco/eco2_rtl.patch)
	sed 's|^rtl/|$(ECO2_SRC)/rtl/|' rtl/files.f > $@

$(ECO2_TB)/runs.txt: $(ECO2_SRC)/tb.sha
	$(call apply_eco2_patches,tb,eco/tb.patch,eco/eco2_tb.patch)
	touch $@

$(ECO2)/design.json: design.json $(ECO2_LIST)
	sed -e 's|"rtl/|"$(ECO2_SRC)/rtl/|' -e 's|"tb/|"$(ECO2_SRC)/tb/|' design.json > $@

eco2-source: $(ECO2_LIST) $(ECO2_TB)/runs.txt $(ECO2)/design.json

# The ECO 2 stage reconnects pins of the routed database of release 1.2, or of the grade's
# release 2.1 with the 1g1- target, and reroutes only their nets. eco2-plan writes the
# pins, tie cells and nets that it would change, and stops.
ECO2_OUT  := $(ECO2)
ECO2_BASE := build/spares/pnr
ECO2_PNR  := $(ECO2_OUT)/pnr

$(ECO2_PNR)/inputs.sha: $(ECO2_BASE)/6_final.odb FORCE
	$(call stamp,eco/eco2.tcl $(ECO2_BASE)/inputs.sha $(FLOW_COMMON) $(SDC_FILES) $(PNR_FILES),$(PNR_VERSION) \
		THREADS=$(THREADS) GRADE=$(GRADE))

$(ECO2_PNR)/6_final.odb: $(ECO2_PNR)/inputs.sha
	@mkdir -p $(ECO2_PNR)/logs
	BASE_BUILD=$(ECO2_BASE) FLOW_BUILD=$(ECO2_PNR) $(PNR_RUN) eco/eco2.tcl \
		> $(ECO2_PNR)/logs/7_eco2.log 2>&1 || { tail -n 40 $(ECO2_PNR)/logs/7_eco2.log; exit 1; }
	@sed -n '/^[a-z ]*  *[0-9]*$$/p' $(ECO2_PNR)/reports/7_eco2.txt

eco2: $(ECO2_PNR)/6_final.odb

eco2-plan: $(ECO2_BASE)/6_final.odb
	@mkdir -p $(ECO2_OUT)/plan/logs
	BASE_BUILD=$(ECO2_BASE) FLOW_BUILD=$(ECO2_OUT)/plan ECO2_PLAN_ONLY=1 $(PNR_RUN) eco/eco2.tcl \
		> $(ECO2_OUT)/plan/logs/7_eco2_plan.log 2>&1 || { tail -n 40 $(ECO2_OUT)/plan/logs/7_eco2_plan.log; exit 1; }
	@cat $(ECO2_OUT)/plan/reports/7_eco2_plan.txt

# Synthesis of the ECO 2 RTL, the reference of the equivalence checks
ECO2_NETLIST = $(ECO2_OUT)/synth/$(TOP).v

eco2-synth: eco2-source
	$(MAKE) --no-print-directory synth RTL_LIST=$(ECO2_LIST) SYNTH=$(ECO2_OUT)/synth

# The ECO 2 layout against that synthesis, and the start against it, which must differ
ECO2_EQ        = $(ECO2_OUT)/equivalence
ECO2_EQ_LAYOUT = $(ECO2_PNR)/6_final.odb

eco2-equivalence: eco2-synth
	rm -rf $(ECO2_EQ) && mkdir -p $(ECO2_EQ)/in
	sed -e 's/, scan_out);/);/' -e '/^  output \[7:0\] scan_out;/d' \
		-e 's/\.Y(scan_out\[\([0-7]\)\])/.Y(scan_out_unused_\1)/' $(ECO2_NETLIST) > $(ECO2_EQ)/in/golden.v
	ODB=$(ECO2_EQ_LAYOUT) OUT=$(ECO2_EQ)/in/eco.v DROP_PORTS='scan_out*' \
		$(PNR_EXPORT) > $(ECO2_EQ)/export.log 2>&1 || { tail -n 40 $(ECO2_EQ)/export.log; exit 1; }
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@GOLDEN@|in/golden.v|' -e 's|@CANDIDATE@|in/eco.v|' \
		-e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBERTY@|$(EQ_LIBERTY)|" \
		$(EQ_NETLISTS_JOB) > $(ECO2_EQ)/job.yaml
	cd $(ECO2_EQ) && cd "$$(pwd -P)" && $(EQ_RUN) job.yaml

eco2-equivalence-case: eco2-synth
	@status=0; $(MAKE) --no-print-directory eco2-equivalence ECO2_EQ=$(ECO2_OUT)/equivalence_case \
		ECO2_EQ_LAYOUT=$(ECO2_BASE)/6_final.odb > $(ECO2_OUT)/equivalence_case.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(ECO2_OUT)/equivalence_case.log; then \
		echo "caught: the start $(ECO2_BASE) against the ECO 2 synthesis"; \
	else echo "FAIL equivalence case: $(ECO2_BASE) was not found different, see $(ECO2_OUT)/equivalence_case.log"; exit 1; fi

# The own checks on the ECO 2 layout. The spare check accepts the tie pins that the stage
# lists and holds every other spare to its rule.
ECO2_CHECK_VARS = CHECK_LAYOUT=$(ECO2_PNR)/6_final.odb CHECK_PARASITICS=$(ECO2_PNR)/6_final.spef \
	SCAN_NETLIST=$(ECO2_PNR)/6_final.v CHECKS=build/checks/eco2
ECO2_SPARE_VARS = CHECKS=build/checks/eco2 SPARES_DEF=$(ECO2_PNR)/6_final.def \
	SPARE_USED=$(ECO2_PNR)/reports/7_eco2_used.txt

eco2-checks: $(ECO2_PNR)/6_final.odb
	$(MAKE) --no-print-directory check-clock-tree check-clock-relations check-path-classes check-scan-shift \
		$(ECO2_CHECK_VARS)
	$(PYTHON) checks/slvt_share.py $(ECO2_PNR)/6_final.def
	$(MAKE) --no-print-directory check-spares $(ECO2_SPARE_VARS)
	$(MAKE) --no-print-directory check-control-known-eco2

eco2-check-cases: $(ECO2_PNR)/6_final.odb
	$(MAKE) --no-print-directory check-cases $(ECO2_CHECK_VARS) PNR=$(ECO2_PNR) VIEWS=$(ECO2_OUT)/views \
		VIEWS_WORK=$(ECO2_OUT)/views_work
	$(MAKE) --no-print-directory check-spares-cases check-spares-used-cases $(ECO2_SPARE_VARS)
	$(MAKE) --no-print-directory eco2-equivalence-case

eco2-views: $(ECO2_PNR)/6_final.odb
	$(call write_views,$(ECO2_PNR),$(ECO2_OUT)/views,$(ECO2_OUT)/views_work)
	$(MAKE) --no-print-directory check-views PNR=$(ECO2_PNR) VIEWS=$(ECO2_OUT)/views VIEWS_WORK=$(ECO2_OUT)/views_work

# The changed nets and the used tie cells marked on the layout, for the run record
ECO2_PICTURE ?= runs/14_eco2.png

eco2-picture: $(ECO2_PNR)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_PNR)/6_final.def PICTURE_FILE=$(ECO2_PICTURE) \
		PICTURE_USED=$(ECO2_PNR)/reports/7_eco2_used.txt PICTURE_NETS=$(ECO2_PNR)/reports/7_eco2.txt \
		openroad -no_init -no_splash -exit eco/eco2_picture.tcl > $(ECO2_PNR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(ECO2_PNR)/logs/picture.log; exit 1; }

# SPARE CELLS
# Release 1.2 is release 1.1 with spare groups on its routed database. The groups and the
# cells of one group come from eco/spare_plan.py, which read the release 1.1 DEF.
SPARES     := build/spares
SPARES_PNR := $(SPARES)/pnr
SPARE_GROUPS := eco/spare_groups.txt
SPARE_CELLS  := eco/spare_cells.txt
# Farthest that a spare may stand from its group's place
SPARE_SPREAD_UM := 5.5
# 1 places each group's widest cells first
SPARE_WIDEST_FIRST := 0
# The routed layout that takes the spares, and the stamp of its inputs
SPARE_BASE       := $(ECO1_PNR)
SPARE_BASE_STAMP := $(ECO1_PNR)/inputs.sha

$(SPARES_PNR)/inputs.sha: $(SPARE_BASE)/6_final.odb FORCE
	$(call stamp,eco/spares.tcl eco/eco1_fill_wires.py $(SPARE_GROUPS) $(SPARE_CELLS) $(SPARE_BASE_STAMP) \
		$(FLOW_COMMON) $(SDC_FILES) $(PNR_FILES),$(PNR_VERSION) THREADS=$(THREADS) SPREAD=$(SPARE_SPREAD_UM) WIDEST=$(SPARE_WIDEST_FIRST) GRADE=$(GRADE))

$(SPARES_PNR)/6_final.odb: $(SPARES_PNR)/inputs.sha
	@mkdir -p $(SPARES_PNR)/logs
	$(PYTHON) eco/eco1_fill_wires.py $(SPARE_BASE)/6_final.def $(SPARES_PNR)/covered.tcl > $(SPARES_PNR)/logs/covered.log
	BASE_BUILD=$(SPARE_BASE) FLOW_BUILD=$(SPARES_PNR) ECO_COVERED=$(SPARES_PNR)/covered.tcl \
		SPARE_GROUPS=$(SPARE_GROUPS) SPARE_CELLS=$(SPARE_CELLS) SPARE_SPREAD_UM=$(SPARE_SPREAD_UM) \
		SPARE_WIDEST_FIRST=$(SPARE_WIDEST_FIRST) $(PNR_RUN) eco/spares.tcl \
		> $(SPARES_PNR)/logs/7_spares.log 2>&1 || { tail -n 40 $(SPARES_PNR)/logs/7_spares.log; exit 1; }
	@sed -n '/^[a-z ]*  *[0-9]*$$/p' $(SPARES_PNR)/reports/7_spares.txt

spares: $(SPARES_PNR)/6_final.odb

# Cell and macro LEFs of every master in the layout, for pin directions and sizes
SPARE_LEFS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)

# The plan's table, written again from the release 1.1 DEF
spare-plan: $(SPARE_BASE)/6_final.odb
	@mkdir -p $(SPARES)
	$(PYTHON) eco/eco1_fill_wires.py $(SPARE_BASE)/6_final.def $(SPARES)/plan_covered.tcl
	$(PYTHON) eco/spare_plan.py $(SPARE_BASE)/6_final.def --table $(SPARE_GROUPS) --spread $(SPARE_SPREAD_UM) $(SPARE_PLAN_ARGS) \
		--covered $(SPARES)/plan_covered.tcl $(SPARE_LEFS)

# SPARE CHECK
# The groups, ties, open outputs, flop clocks and distances of the spare layout against the
# tables. Like the other checks it reads the layout as it stands and starts no stage.
SPARES_DEF   ?= $(SPARES_PNR)/6_final.def
SPARE_CHECKS := $(CHECKS)/spares

.PHONY: check-spares check-spares-cases check-spares-used-cases

# An ECO that uses spares passes the list that its stage wrote as SPARE_USED
SPARE_USED ?=
spare_check = $(PYTHON) checks/spares.py $(1) $(SPARE_LEFS) --groups $(or $(2),$(SPARE_GROUPS)) --cells $(SPARE_CELLS) \
	$(if $(or $(3),$(SPARE_USED)),--used $(or $(3),$(SPARE_USED)))

check-spares:
	@echo "spares of $(SPARES_DEF)"
	@$(call judge,$(SPARE_CHECKS)/spares.log,spares,$(call spare_check,$(SPARES_DEF)))

# Each case edits a copy of the DEF or of the group table with its script. A script that
# leaves its copy as it was fails too, since the case would then test nothing. Takes the
# case, the file to edit, the check of the copy and the texts its FAIL lines must hold.
# A layout of its own may take a case from SPARE_CASES, where the names of its clock nets
# differ from release 1.2's.
SPARE_CASES       ?= tests/cases/spares
SPARE_QCLK_LEAF   ?= clknet_leaf_1__05323_
SPARE_ROOT_NET    ?= clknet_0__05324_
SPARE_SHARED_LEAF ?= clknet_leaf_5__05323_
SPARE_REMOVED_GROUP ?= g27
spare_case_script = $(or $(wildcard $(SPARE_CASES)/$(1).sed),tests/cases/spares/$(1).sed)

define spare_case
	@echo "spares with $(call spare_case_script,$(1)) on $(2)"
	@mkdir -p $(SPARE_CHECKS)
	@sed -f $(call spare_case_script,$(1)) $(2) > $(SPARE_CHECKS)/$(1)$(suffix $(2))
	@! cmp -s $(2) $(SPARE_CHECKS)/$(1)$(suffix $(2)) || { echo "FAIL spares $(1): the script changed nothing"; exit 1; }
	@$(call expect_named,$(SPARE_CHECKS)/$(1).log,spares $(1),$(3),$(4))
endef

spare_def_case = $(call spare_case,$(1),$(SPARES_DEF),$(call spare_check,$(SPARE_CHECKS)/$(1).def),$(2))

check-spares-cases:
	$(call spare_def_case,open_input,'spare_g07_nand2: input B is open')
	$(call spare_def_case,group_removed,'group $(SPARE_REMOVED_GROUP): missing')
	$(call spare_def_case,output_on_functional_net,'spare_g18_buf: output Y drives net')
	$(call spare_def_case,functional_input_on_tie,'net spare_g18_low: carries u_run.ctl_active')
	$(call spare_def_case,flop_on_other_clock,'spare_g01_flop: clock pin CLK is on leaf net $(SPARE_QCLK_LEAF) of qclk')
	$(call spare_def_case,flop_off_leaf,'spare_g19_flop: clock pin CLK is on $(SPARE_ROOT_NET)$(comma) which is no leaf')
	$(call spare_def_case,flops_share_leaf,'net $(SPARE_SHARED_LEAF): leaf net of 2 spare flops')
	$(call spare_case,short_group_row,$(SPARE_GROUPS),\
		$(call spare_check,$(SPARES_DEF),$(SPARE_CHECKS)/short_group_row.txt),'4 columns where 5 are expected')

# ECO 2 uses tie pins of the spare groups. A case drops the first of them from the list,
# which the check must then name on its tie net, and another points a row at a pin that
# its net does not carry.
check-spares-used-cases:
	@mkdir -p $(SPARE_CHECKS)
	@sed '/^#/d' $(SPARE_USED) | sed -n 1p | awk '{ split($$3, pin, "/"); print "carries " pin[1] " " pin[2] }' \
		> $(SPARE_CHECKS)/used_not_listed.expected
	$(call spare_case,used_not_listed,$(SPARE_USED),\
		$(call spare_check,$(SPARES_DEF),,$(SPARE_CHECKS)/used_not_listed.txt),"$$(cat $(SPARE_CHECKS)/used_not_listed.expected)")
	$(call spare_case,used_pin_off_net,$(SPARE_USED),\
		$(call spare_check,$(SPARES_DEF),,$(SPARE_CHECKS)/used_pin_off_net.txt),'is not on spare_g')

# The spare layout against the release 1.1 layout, both with their scan chains
SPARES_EQ        := $(SPARES)/equivalence
SPARES_EQ_GOLDEN := $(ECO1_PNR)/6_final.odb

spares-equivalence: $(SPARES_PNR)/6_final.odb $(SPARES_EQ_GOLDEN)
	rm -rf $(SPARES_EQ) && mkdir -p $(SPARES_EQ)/in
	ODB=$(SPARES_EQ_GOLDEN) OUT=$(SPARES_EQ)/in/release_1_1.v DROP_PORTS='scan_out*' \
		$(PNR_EXPORT) > $(SPARES_EQ)/export_1_1.log 2>&1 || { tail -n 40 $(SPARES_EQ)/export_1_1.log; exit 1; }
	$(if $(SPARES_EQ_GOLDEN_EDIT),sed -f $(SPARES_EQ_GOLDEN_EDIT) $(SPARES_EQ)/in/release_1_1.v > $(SPARES_EQ)/edited.v \
		&& ! cmp -s $(SPARES_EQ)/in/release_1_1.v $(SPARES_EQ)/edited.v && mv $(SPARES_EQ)/edited.v $(SPARES_EQ)/in/release_1_1.v)
	ODB=$(SPARES_PNR)/6_final.odb OUT=$(SPARES_EQ)/in/spares.v DROP_PORTS='scan_out*' \
		$(PNR_EXPORT) > $(SPARES_EQ)/export.log 2>&1 || { tail -n 40 $(SPARES_EQ)/export.log; exit 1; }
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@GOLDEN@|in/release_1_1.v|' -e 's|@CANDIDATE@|in/spares.v|' \
		-e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBERTY@|$(EQ_LIBERTY)|" \
		$(EQ_NETLISTS_JOB) > $(SPARES_EQ)/job.yaml
	cd $(SPARES_EQ) && cd "$$(pwd -P)" && $(EQ_RUN) job.yaml

# The release 1.0 layout as the golden side must differ, since ECO 1 lies between them
spares-equivalence-case: $(SPARES_PNR)/6_final.odb build/pnr/6_final.odb
	@status=0; $(MAKE) --no-print-directory spares-equivalence SPARES_EQ=$(SPARES)/equivalence_case \
		SPARES_EQ_GOLDEN=build/pnr/6_final.odb > $(SPARES)/equivalence_case.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(SPARES)/equivalence_case.log; then \
		echo "caught: the spare layout against the release 1.0 layout"; \
	else echo "FAIL equivalence case: the release 1.0 layout was not found different, see $(SPARES)/equivalence_case.log"; exit 1; fi

# Where the groups stand, for the run record
spares-picture: $(SPARES_PNR)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARES_PNR)/6_final.def PICTURE_FILE=doc/images/spares.png \
		openroad -no_init -no_splash -exit eco/spares_picture.tcl > $(SPARES_PNR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(SPARES_PNR)/logs/picture.log; exit 1; }

spares-views: $(SPARES_PNR)/6_final.odb
	$(call write_views,$(SPARES_PNR),$(SPARES)/views,$(SPARES)/views_work)
	$(MAKE) --no-print-directory check-views PNR=$(SPARES_PNR) VIEWS=$(SPARES)/views VIEWS_WORK=$(SPARES)/views_work

# The own checks on the release 1.2 layout, in a folder of their own. The control check
# simulates the RTL, which release 1.2 does not change, so it is not run again here.
SPARES_CHECK_VARS = CHECK_LAYOUT=$(SPARES_PNR)/6_final.odb CHECK_PARASITICS=$(SPARES_PNR)/6_final.spef \
	SCAN_NETLIST=$(SPARES_PNR)/6_final.v CHECKS=build/checks/spares

spares-checks: $(SPARES_PNR)/6_final.odb
	$(MAKE) --no-print-directory check-clock-tree check-clock-relations check-path-classes check-scan-shift \
		$(SPARES_CHECK_VARS)
	$(PYTHON) checks/slvt_share.py $(SPARES_PNR)/6_final.def
	$(MAKE) --no-print-directory check-spares

spares-check-cases: $(SPARES_PNR)/6_final.odb
	$(MAKE) --no-print-directory check-cases $(SPARES_CHECK_VARS) PNR=$(SPARES_PNR) VIEWS=$(SPARES)/views \
		VIEWS_WORK=$(SPARES)/views_work
	$(MAKE) --no-print-directory check-spares-cases spares-equivalence-case

# The spare configuration on the patched copy
signoff-quick-spares: eco1-source
	signoff run signoff/$(TOP)_spares.toml --only lock,design,bench --out build/signoff/quick_spares

# 1.1 GHZ GRADE
# Release 2.0 is the function of release 1.2, the ECO 1 copy of the RTL, synthesized and
# laid out afresh at the grade's periods by the same stage scripts. Any target of the
# release 1.0 flow runs for the grade as 1g1-TARGET, for example make 1g1-route. The
# thread count is pinned, because the placer and router give another layout on another
# count.
GRADE_1G1      := build/1g1
GRADE_1G1_PNR  := $(GRADE_1G1)/pnr
GRADE_1G1_VARS  = GRADE=1g1 THREADS=8 RTL_LIST=$(ECO1_LIST) SYNTH=$(GRADE_1G1)/synth PNR=$(GRADE_1G1_PNR) \
	EQ=$(GRADE_1G1)/equivalence PIN_SOURCE_DEF=$(RELEASE_1_2_DEF) EQ_VT='LVT RVT SLVT'
RELEASE_1_2_DEF := build/spares/pnr/6_final.def
GRADE_1G1_STAGES := synth floorplan pdn place cts route finish route-trial equivalence early check-targets

$(addprefix 1g1-,$(GRADE_1G1_STAGES)): eco1-source $(SPARES_PNR)/6_final.odb
	$(MAKE) --no-print-directory $(patsubst 1g1-%,%,$@) $(GRADE_1G1_VARS)

# The sign-off's description of the grade: the patched copy, with the grade's sclk period as
# both the testbench's period and the target. The testbench steps in femtoseconds, so it
# draws the 454.5 ps half period exactly.
$(GRADE_1G1)/design.json: $(ECO1)/design.json constraints/grades.tcl
	@mkdir -p $(@D)
	$(PYTHON) -c "import json, re, sys; \
	period = int(re.search(r'1g1 (\d+)', open('constraints/grades.tcl').read()).group(1)) / 1000; \
	design = json.load(open('$<')); \
	[clock.update(period_ns=period, target_ns=period) for clock in design['clocks'] if clock['port'] == 'sclk']; \
	json.dump(design, open('$@', 'w'), indent=2)"

1g1-source: eco1-source $(GRADE_1G1)/design.json

signoff-quick-1g1: 1g1-source
	signoff run signoff/$(TOP)_1g1.toml --only lock,design,bench --out build/signoff/quick_1g1

# The ECO 2 configurations of releases 1.3 and 2.2 on their copies
signoff-quick-eco2: eco2-source
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench --out build/signoff/quick_eco2

signoff-quick-1g1-eco2: 1g1-eco2-source
	signoff run signoff/$(TOP)_1g1_eco2.toml --only lock,design,bench --out build/signoff/quick_1g1_eco2

# The spare layout against the grade's routed layout, both with their scan chains
1g1-spares-equivalence: eco1-source
	$(MAKE) --no-print-directory spares-equivalence $(GRADE_1G1_SPARE_VARS) \
		SPARES_EQ=$(GRADE_1G1_SPARES)/equivalence SPARES_EQ_GOLDEN=$(GRADE_1G1_PNR)/6_final.odb

1g1-views: eco1-source
	$(MAKE) --no-print-directory spares-views $(GRADE_1G1_SPARE_VARS)

# The own checks on the grade's spare layout. The chip top balances to release 1.2's
# insertion, so the clock-tree check compares the port registers with release 1.2's logs.
# The control check simulates the release 1.1 RTL, which the grade shares.
GRADE_1G1_CHECK_VARS = $(GRADE_1G1_SPARE_VARS) CHECK_LAYOUT=$(GRADE_1G1_SPARES)/pnr/6_final.odb \
	CHECK_PARASITICS=$(GRADE_1G1_SPARES)/pnr/6_final.spef SCAN_NETLIST=$(GRADE_1G1_SPARES)/pnr/6_final.v \
	CHECKS=build/checks/1g1 PORT_REFERENCE_DIR=build/checks/spares/clock_tree

1g1-checks: eco1-source $(SPARES_PNR)/6_final.odb
	$(MAKE) --no-print-directory check-clock-tree $(SPARES_CHECK_VARS)
	$(MAKE) --no-print-directory check-clock-tree check-clock-relations check-path-classes check-scan-shift \
		check-spares $(GRADE_1G1_CHECK_VARS) SPARES_DEF=$(GRADE_1G1_SPARES)/pnr/6_final.def
	$(MAKE) --no-print-directory check-control-known-eco1 1g1-check-drop-in 1g1-check-slvt

# The grade's plan allows 20% of SLVT cells against the specification's 32%.
1g1-check-slvt:
	$(PYTHON) checks/slvt_share.py $(GRADE_1G1_SPARES)/pnr/6_final.def 20

# The grade against release 1.2: die, pins and their order, macro places and orientations,
# power grid and feed points. A case moves a macro by one site and a pin by one row.
drop_in_check = $(PYTHON) checks/drop_in.py $(1) $(RELEASE_1_2_DEF) \
	--sources $(GRADE_1G1_PNR)/reports/power_sources.toml $(PNR)/reports/power_sources.toml
DROP_IN_CHECKS := build/checks/1g1/drop_in

1g1-check-drop-in:
	@echo "drop-in of $(GRADE_1G1_SPARES)/pnr/6_final.def against $(RELEASE_1_2_DEF)"
	@$(call judge,$(DROP_IN_CHECKS)/check.log,drop-in,$(call drop_in_check,$(GRADE_1G1_SPARES)/pnr/6_final.def))

1g1-check-drop-in-case:
	@echo "drop-in with tests/cases/drop_in/moved.sed"
	@mkdir -p $(DROP_IN_CHECKS)
	@sed -f tests/cases/drop_in/moved.sed $(GRADE_1G1_SPARES)/pnr/6_final.def > $(DROP_IN_CHECKS)/moved.def
	@! cmp -s $(GRADE_1G1_SPARES)/pnr/6_final.def $(DROP_IN_CHECKS)/moved.def \
		|| { echo "FAIL drop-in moved: the script changed nothing"; exit 1; }
	@$(call expect_named,$(DROP_IN_CHECKS)/moved.log,drop-in moved,$(call drop_in_check,$(DROP_IN_CHECKS)/moved.def),\
		'macro u_records.u_delay.u_bank_1.u_sram' 'pin rst_n')

1g1-check-cases: eco1-source
	$(MAKE) --no-print-directory check-cases $(GRADE_1G1_CHECK_VARS) PNR=$(GRADE_1G1_SPARES)/pnr \
		VIEWS=$(GRADE_1G1)/spares/views VIEWS_WORK=$(GRADE_1G1)/spares/views_work
	$(MAKE) --no-print-directory check-spares-cases $(GRADE_1G1_CHECK_VARS) SPARES_DEF=$(GRADE_1G1_SPARES)/pnr/6_final.def
	$(MAKE) --no-print-directory check-slvt-case 1g1-check-drop-in-case

# The grade's spare groups are planned from its own routed layout by the release 1.2 rule
# and added by the release 1.2 stage. Its delay-line logic channel is full, so a group that
# finds no place with room for three groups' cells within reach may take one with room
# for two, each group's widest cells are placed first, and a spare may stand 7 um from its
# group's place, which leaves 23 um of reach for the 30 um rule.
GRADE_1G1_SPARES := $(GRADE_1G1)/spares
GRADE_1G1_SPARE_VARS = $(GRADE_1G1_VARS) SPARES=$(GRADE_1G1_SPARES) SPARE_BASE=$(GRADE_1G1_PNR) \
	SPARE_BASE_STAMP=$(GRADE_1G1_PNR)/6_final.sha SPARE_GROUPS=eco/spare_groups_1g1.txt \
	SPARE_SPREAD_UM=7 SPARE_WIDEST_FIRST=1 \
	SPARE_PLAN_ARGS='--shared-room --room-centre --fallback-room 2 --release "release 2.0" --source "routed release 2.0"'

1g1-spare-plan 1g1-spares: eco1-source $(SPARES_PNR)/6_final.odb
	$(MAKE) --no-print-directory $(patsubst 1g1-%,%,$@) $(GRADE_1G1_SPARE_VARS)

# Release 2.2 is ECO 2 on the grade's release 2.1 database, at the grade's periods
GRADE_1G1_ECO2 := $(GRADE_1G1)/eco2
GRADE_1G1_ECO2_VARS = $(GRADE_1G1_VARS) ECO2_BASE=$(GRADE_1G1_SPARES)/pnr ECO2_OUT=$(GRADE_1G1_ECO2)

$(GRADE_1G1_ECO2)/design.json: $(ECO2)/design.json constraints/grades.tcl
	@mkdir -p $(@D)
	$(PYTHON) -c "import json, re, sys; \
	period = int(re.search(r'1g1 (\d+)', open('constraints/grades.tcl').read()).group(1)) / 1000; \
	design = json.load(open('$<')); \
	[clock.update(period_ns=period, target_ns=period) for clock in design['clocks'] if clock['port'] == 'sclk']; \
	json.dump(design, open('$@', 'w'), indent=2)"

1g1-eco2-source: eco2-source $(GRADE_1G1_ECO2)/design.json

1g1-eco2 1g1-eco2-plan 1g1-eco2-synth 1g1-eco2-equivalence 1g1-eco2-equivalence-case: eco1-source $(SPARES_PNR)/6_final.odb
	$(MAKE) --no-print-directory $(GRADE_1G1_SPARES)/pnr/6_final.odb $(GRADE_1G1_SPARE_VARS)
	$(MAKE) --no-print-directory $(patsubst 1g1-%,%,$@) $(GRADE_1G1_ECO2_VARS)

# The grade's own checks on release 2.2, as on release 2.1
GRADE_1G1_ECO2_CHECK_VARS = $(GRADE_1G1_SPARE_VARS) CHECK_LAYOUT=$(GRADE_1G1_ECO2)/pnr/6_final.odb \
	CHECK_PARASITICS=$(GRADE_1G1_ECO2)/pnr/6_final.spef SCAN_NETLIST=$(GRADE_1G1_ECO2)/pnr/6_final.v \
	CHECKS=build/checks/1g1_eco2 PORT_REFERENCE_DIR=build/checks/spares/clock_tree
GRADE_1G1_ECO2_SPARE_VARS = SPARES_DEF=$(GRADE_1G1_ECO2)/pnr/6_final.def \
	SPARE_USED=$(GRADE_1G1_ECO2)/pnr/reports/7_eco2_used.txt

1g1-eco2-checks: eco1-source $(SPARES_PNR)/6_final.odb
	$(MAKE) --no-print-directory check-clock-tree $(SPARES_CHECK_VARS)
	$(MAKE) --no-print-directory check-clock-tree check-clock-relations check-path-classes check-scan-shift \
		check-spares $(GRADE_1G1_ECO2_CHECK_VARS) $(GRADE_1G1_ECO2_SPARE_VARS)
	$(PYTHON) checks/slvt_share.py $(GRADE_1G1_ECO2)/pnr/6_final.def 20
	@echo "drop-in of $(GRADE_1G1_ECO2)/pnr/6_final.def against $(RELEASE_1_2_DEF)"
	@$(call judge,build/checks/1g1_eco2/drop_in/check.log,drop-in,$(call drop_in_check,$(GRADE_1G1_ECO2)/pnr/6_final.def))
	$(MAKE) --no-print-directory check-control-known-eco2

1g1-eco2-check-cases: eco1-source
	$(MAKE) --no-print-directory check-cases $(GRADE_1G1_ECO2_CHECK_VARS) PNR=$(GRADE_1G1_ECO2)/pnr \
		VIEWS=$(GRADE_1G1_ECO2)/views VIEWS_WORK=$(GRADE_1G1_ECO2)/views_work
	$(MAKE) --no-print-directory check-spares-cases check-spares-used-cases $(GRADE_1G1_ECO2_CHECK_VARS) \
		$(GRADE_1G1_ECO2_SPARE_VARS)
	$(MAKE) --no-print-directory 1g1-eco2-equivalence-case

1g1-eco2-views 1g1-eco2-picture: eco1-source
	$(MAKE) --no-print-directory $(patsubst 1g1-%,%,$@) $(GRADE_1G1_ECO2_VARS) ECO2_PICTURE=runs/14_eco2_1g1.png

# The grade's picture for its run record: cells by unit, with the SLVT cells and the spare
# groups marked. The README's picture stays release 1.0's.
1g1-picture: $(GRADE_1G1_SPARES)/pnr/6_final.odb
	@mkdir -p $(GRADE_1G1_SPARES)/pnr/logs
	QT_QPA_PLATFORM=offscreen PICTURE_MARKS=1 PICTURE_DEF=$(GRADE_1G1_SPARES)/pnr/6_final.def \
		PICTURE_FILE=runs/11_grade_1g1.png openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(GRADE_1G1_SPARES)/pnr/logs/picture.log 2>&1 || { tail -n 20 $(GRADE_1G1_SPARES)/pnr/logs/picture.log; exit 1; }
	@sed -n -e '/^[A-Za-z][A-Za-z ]* [0-9]* cells$$/p' -e '/^spare cells/p' $(GRADE_1G1_SPARES)/pnr/logs/picture.log

# GRADE AREA RECOVERY
# Release 2.3 is the grade laid out again from the ECO 2 copy of the RTL, mapped at the
# synthesis tool's higher effort so that its cells fill release 1.2's outline to at most 54%.
# It is layout revision b of the grade and drops in for release 2.2. Any stage runs as
# 1g1b-TARGET, for example make 1g1b-place. The floorplan copies release 1.2's pins, so
# release 1.2 is built first.
# A repaired release takes these settings under its own name, copy and folder (ECO 3).
GRADE_1G1B_NAME     ?= 1g1b
GRADE_1G1B_GRADE    ?= 1g1
GRADE_1G1B_SOURCE   ?= eco2-source
GRADE_1G1B_RTL      ?= $(ECO2_LIST)
GRADE_1G1B_DESIGN   ?= $(ECO2)/design.json
GRADE_1G1B_RELEASE  ?= release 2.3
GRADE_1G1B_CONTROL  ?= check-control-known-eco2
GRADE_1G1B_PICTURE  ?= runs/16_grade_area.png
GRADE_1G1B_SPARE_CASES ?= tests/cases/spares_1g1b
GRADE_1G1B_SHARED_LEAF ?= clknet_leaf_3__05323_
GRADE_1G1B_QCLK_LEAF   ?= clknet_leaf_1__05323_
GRADE_1G1B_ROOT_NET    ?= clknet_0__05324_
GRADE_1G1B_SPARE_SPREAD ?= 7
GRADE_1G1B_SAMPLE_DELAY ?=
GRADE_1G1B_REVISION ?= b
# 1 holds the area added after the floorplan to release 2.1's, the grade's recovery rule
GRADE_1G1B_AREA     ?= 1
GRADE_1G1B     := build/$(GRADE_1G1B_NAME)
GRADE_1G1B_PNR := $(GRADE_1G1B)/pnr
GRADE_1G1B_VARS = GRADE=$(GRADE_1G1B_GRADE) THREADS=8 LAYOUT_REVISION=$(GRADE_1G1B_REVISION) SAMPLE_DELAY=$(GRADE_1G1B_SAMPLE_DELAY) RTL_LIST=$(GRADE_1G1B_RTL) SYNTH=$(GRADE_1G1B)/synth \
	PNR=$(GRADE_1G1B_PNR) EQ=$(GRADE_1G1B)/equivalence PIN_SOURCE_DEF=$(RELEASE_1_2_DEF) EQ_VT='LVT RVT SLVT' \
	SYNTH_OPTIONS='$(SYNTH_AREA_OPTIONS)' SIGNOFF_CONFIG=signoff/$(TOP)_$(GRADE_1G1B_NAME).toml TARGET_ARGS=--drop-in
GRADE_1G1B_STAGES := synth floorplan pdn place cts route finish route-trial equivalence early check-targets

$(addprefix 1g1b-,$(GRADE_1G1B_STAGES)): $(GRADE_1G1B_SOURCE)
	$(MAKE) --no-print-directory $(patsubst 1g1b-%,%,$@) $(GRADE_1G1B_VARS)

$(GRADE_1G1B)/design.json: $(GRADE_1G1B_DESIGN) constraints/grades.tcl
	@mkdir -p $(@D)
	$(PYTHON) -c "import json, re, sys; \
	period = int(re.search(r'$(GRADE_1G1B_GRADE) (\d+)', open('constraints/grades.tcl').read()).group(1)) / 1000; \
	design = json.load(open('$<')); \
	[clock.update(period_ns=period, target_ns=period) for clock in design['clocks'] if clock['port'] == 'sclk']; \
	json.dump(design, open('$@', 'w'), indent=2)"

1g1b-source: $(GRADE_1G1B_SOURCE) $(GRADE_1G1B)/design.json

signoff-quick-1g1b: 1g1b-source
	signoff run signoff/$(TOP)_$(GRADE_1G1B_NAME).toml --only lock,design,bench --out build/signoff/quick_$(GRADE_1G1B_NAME)

# The early sign-off on the synthesized netlist, with both modes at the grade's periods
1g1b-early-synth: $(GRADE_1G1B_SOURCE)
	$(MAKE) --no-print-directory $(GRADE_1G1B)/synth/$(TOP).v $(GRADE_1G1B_VARS)
	signoff run signoff/$(TOP)_$(GRADE_1G1B_NAME).toml --early $(GRADE_1G1B)/synth/$(TOP).v

# Spare groups planned from release 2.3's routed layout by the grade's rule, and added by
# the release 1.2 stage
GRADE_1G1B_SPARES := $(GRADE_1G1B)/spares
GRADE_1G1B_FINAL  := $(GRADE_1G1B_SPARES)/pnr
GRADE_1G1B_SPARE_VARS = $(GRADE_1G1B_VARS) SPARES=$(GRADE_1G1B_SPARES) SPARE_BASE=$(GRADE_1G1B_PNR) \
	SPARE_BASE_STAMP=$(GRADE_1G1B_PNR)/6_final.sha SPARE_GROUPS=eco/spare_groups_$(GRADE_1G1B_NAME).txt \
	SPARE_SPREAD_UM=$(GRADE_1G1B_SPARE_SPREAD) SPARE_WIDEST_FIRST=1 \
	SPARE_PLAN_ARGS='--shared-room --room-centre --fallback-room 2 --release "$(GRADE_1G1B_RELEASE)" --source "routed $(GRADE_1G1B_RELEASE)"'
.PHONY: 1g1b-source signoff-quick-1g1b 1g1b-early-synth 1g1b-spare-plan 1g1b-spares 1g1b-spares-equivalence 1g1b-views 1g1b-checks \
	1g1b-check-cases 1g1b-spares-equivalence-case 1g1b-check-slvt 1g1b-check-drop-in-case 1g1b-check-added-area 1g1b-check-added-area-case 1g1b-check-endpoints \
	1g1b-check-endpoints-case 1g1b-check-utilization-case 1g1b-screen-place 1g1b-picture

1g1b-spare-plan 1g1b-spares: $(GRADE_1G1B_SOURCE)
	$(MAKE) --no-print-directory $(patsubst 1g1b-%,%,$@) $(GRADE_1G1B_SPARE_VARS)

1g1b-spares-equivalence: $(GRADE_1G1B_SOURCE)
	$(MAKE) --no-print-directory spares-equivalence $(GRADE_1G1B_SPARE_VARS) \
		SPARES_EQ=$(GRADE_1G1B_SPARES)/equivalence SPARES_EQ_GOLDEN=$(GRADE_1G1B_PNR)/6_final.odb

1g1b-views: $(GRADE_1G1B_SOURCE)
	$(MAKE) --no-print-directory spares-views $(GRADE_1G1B_SPARE_VARS)

# OWN CHECKS OF RELEASE 2.3
# As for the grade, the clock-tree check holds the port registers to release 1.2's logs.
GRADE_1G1B_CHECKS := build/checks/$(GRADE_1G1B_NAME)
GRADE_1G1B_CHECK_VARS = $(GRADE_1G1B_SPARE_VARS) CHECK_LAYOUT=$(GRADE_1G1B_FINAL)/6_final.odb \
	CHECK_PARASITICS=$(GRADE_1G1B_FINAL)/6_final.spef SCAN_NETLIST=$(GRADE_1G1B_FINAL)/6_final.v \
	CHECKS=$(GRADE_1G1B_CHECKS) PORT_REFERENCE_DIR=build/checks/spares/clock_tree \
	SPARES_DEF=$(GRADE_1G1B_FINAL)/6_final.def

# The drop-in check against release 1.2, with release 2.3's feed points
drop_in_check_1g1b = $(PYTHON) checks/drop_in.py $(1) $(RELEASE_1_2_DEF) \
	--sources $(GRADE_1G1B_PNR)/reports/power_sources.toml build/pnr/reports/power_sources.toml

# The area that the stages after the floorplan add, spares left out, against release 2.1's
added_area_check = $(PYTHON) checks/added_area.py $(GRADE_1G1B_PNR)/2_floorplan.def $(1) $(SPARE_LEFS) \
	--groups eco/spare_groups_$(GRADE_1G1B_NAME).txt --cells $(SPARE_CELLS) \
	--reference $(GRADE_1G1_PNR)/2_floorplan.def $(GRADE_1G1_SPARES)/pnr/6_final.def eco/spare_groups_1g1.txt

# The grade's plan allows 20% of SLVT cells against the specification's 32%.
1g1b-check-slvt:
	$(PYTHON) checks/slvt_share.py $(GRADE_1G1B_FINAL)/6_final.def 20

1g1b-check-added-area:
	@echo "added area of $(GRADE_1G1B_FINAL)/6_final.def against release 2.1"
	@$(call judge,$(GRADE_1G1B_CHECKS)/added_area/check.log,added area,\
		$(call added_area_check,$(GRADE_1G1B_FINAL)/6_final.def))

# Every endpoint of the final layout keeps 5% of its own budget at SS on the extracted wires.
1g1b-check-endpoints: $(GRADE_1G1B_SOURCE)
	$(MAKE) --no-print-directory check-endpoints $(GRADE_1G1B_CHECK_VARS) SCREEN_REQUIRE=1 \
		SCREEN_DIR=$(GRADE_1G1B_CHECKS)/endpoints

1g1b-checks: $(GRADE_1G1B_SOURCE) $(SPARES_PNR)/6_final.odb
	$(MAKE) --no-print-directory check-clock-tree $(SPARES_CHECK_VARS)
	$(MAKE) --no-print-directory check-clock-tree check-clock-relations check-path-classes check-scan-shift \
		check-spares $(GRADE_1G1B_CHECK_VARS)
	$(MAKE) --no-print-directory 1g1b-check-targets 1g1b-check-endpoints $(if $(filter 1,$(GRADE_1G1B_AREA)),1g1b-check-added-area)
	$(MAKE) --no-print-directory 1g1b-check-slvt
	@echo "drop-in of $(GRADE_1G1B_FINAL)/6_final.def against $(RELEASE_1_2_DEF)"
	@$(call judge,$(GRADE_1G1B_CHECKS)/drop_in/check.log,drop-in,$(call drop_in_check_1g1b,$(GRADE_1G1B_FINAL)/6_final.def))
	$(MAKE) --no-print-directory check-reset-reach RESET_REACH_DEF=$(GRADE_1G1B_FINAL)/6_final.def CHECKS=$(GRADE_1G1B_CHECKS)
	$(MAKE) --no-print-directory $(GRADE_1G1B_CONTROL)

# FAILING CASES OF RELEASE 2.3
# Release 1.2's spare cases serve, but for two flops on one leaf net, where group g03's
# flop joins the leaf of group g02's in release 2.3.
# The drop-in case moves a macro by one site and a pin by one row. The added-area case
# upsizes the final layout's BUFx2 cells. The endpoint case cuts one endpoint's slack to
# 2% of its budget. The utilization case gives release 2.1's floorplan, at 54.3%, to the
# drop-in rule.
1g1b-check-drop-in-case:
	@echo "drop-in with tests/cases/drop_in/moved.sed on $(GRADE_1G1B_RELEASE)"
	@mkdir -p $(GRADE_1G1B_CHECKS)/drop_in
	@sed -f tests/cases/drop_in/moved.sed $(GRADE_1G1B_FINAL)/6_final.def > $(GRADE_1G1B_CHECKS)/drop_in/moved.def
	@! cmp -s $(GRADE_1G1B_FINAL)/6_final.def $(GRADE_1G1B_CHECKS)/drop_in/moved.def \
		|| { echo "FAIL drop-in moved: the script changed nothing"; exit 1; }
	@$(call expect_named,$(GRADE_1G1B_CHECKS)/drop_in/moved.log,drop-in moved,\
		$(call drop_in_check_1g1b,$(GRADE_1G1B_CHECKS)/drop_in/moved.def),'macro u_records.u_delay.u_bank_1.u_sram' 'pin rst_n')

1g1b-check-added-area-case:
	@echo "added area with tests/cases/added_area/upsized.sed on $(GRADE_1G1B_RELEASE)"
	@mkdir -p $(GRADE_1G1B_CHECKS)/added_area
	@sed -f tests/cases/added_area/upsized.sed $(GRADE_1G1B_FINAL)/6_final.def > $(GRADE_1G1B_CHECKS)/added_area/upsized.def
	@! cmp -s $(GRADE_1G1B_FINAL)/6_final.def $(GRADE_1G1B_CHECKS)/added_area/upsized.def \
		|| { echo "FAIL added area upsized: the script changed nothing"; exit 1; }
	@$(call expect_named,$(GRADE_1G1B_CHECKS)/added_area/upsized.log,added area upsized,\
		$(call added_area_check,$(GRADE_1G1B_CHECKS)/added_area/upsized.def),"more than the reference")

1g1b-check-endpoints-case:
	@echo "endpoint screen with tests/cases/endpoints/short.sed on $(GRADE_1G1B_RELEASE)"
	@sed -f tests/cases/endpoints/short.sed $(GRADE_1G1B_CHECKS)/endpoints/screen.txt > $(GRADE_1G1B_CHECKS)/endpoints/short.txt
	@! cmp -s $(GRADE_1G1B_CHECKS)/endpoints/screen.txt $(GRADE_1G1B_CHECKS)/endpoints/short.txt \
		|| { echo "FAIL endpoint screen short: the script changed nothing"; exit 1; }
	@$(call expect_named,$(GRADE_1G1B_CHECKS)/endpoints/short.log,endpoint screen short,\
		$(PYTHON) checks/endpoint_screen.py $(GRADE_1G1B_CHECKS)/endpoints/short.txt --require-keep,"is under 5% of its budget")

1g1b-check-utilization-case:
	@echo "utilization of $(GRADE_1G1_PNR)/2_floorplan.def under the drop-in rule"
	@$(call expect_named,$(GRADE_1G1B_CHECKS)/utilization_case.log,utilization release 2.1,\
		$(PYTHON) flow/check_targets.py --drop-in --only outline --cases none --floorplan $(GRADE_1G1_PNR)/2_floorplan.def,\
		"utilization 54.3")

1g1b-check-cases: $(GRADE_1G1B_SOURCE)
	$(MAKE) --no-print-directory check-cases $(GRADE_1G1B_CHECK_VARS) PNR=$(GRADE_1G1B_FINAL) \
		VIEWS=$(GRADE_1G1B_SPARES)/views VIEWS_WORK=$(GRADE_1G1B_SPARES)/views_work
	$(MAKE) --no-print-directory check-spares-cases $(GRADE_1G1B_CHECK_VARS) SPARE_CASES=$(GRADE_1G1B_SPARE_CASES) \
		SPARE_SHARED_LEAF=$(GRADE_1G1B_SHARED_LEAF) SPARE_QCLK_LEAF=$(GRADE_1G1B_QCLK_LEAF) SPARE_ROOT_NET=$(GRADE_1G1B_ROOT_NET)
	$(MAKE) --no-print-directory 1g1b-check-drop-in-case $(if $(filter 1,$(GRADE_1G1B_AREA)),1g1b-check-added-area-case) 1g1b-check-endpoints-case \
		1g1b-check-utilization-case
	$(MAKE) --no-print-directory 1g1b-spares-equivalence-case

# The routed layout with its first AND2 made an OR2 must differ from the spare layout
GRADE_1G1B_EQ_CASE := $(GRADE_1G1B_SPARES)/equivalence_case

1g1b-spares-equivalence-case: $(GRADE_1G1B_SOURCE)
	@status=0; $(MAKE) --no-print-directory spares-equivalence $(GRADE_1G1B_SPARE_VARS) SPARES_EQ=$(GRADE_1G1B_EQ_CASE) \
		SPARES_EQ_GOLDEN=$(GRADE_1G1B_PNR)/6_final.odb SPARES_EQ_GOLDEN_EDIT=tests/cases/equivalence/and_to_or.sed \
		> $(GRADE_1G1B_EQ_CASE).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(GRADE_1G1B_EQ_CASE).log; then \
		echo "caught: the spare layout against the routed layout with one gate changed"; \
	else echo "FAIL equivalence case: the changed routed layout was not found different, see $(GRADE_1G1B_EQ_CASE).log"; exit 1; fi

# Every endpoint at the first placement, with ideal clocks, against release 2.1's placement
SCREEN_PLACE_VARS = CHECK_PARASITICS=placement CHECK_CLOCKS=ideal

1g1b-screen-place: $(GRADE_1G1B_SOURCE)
	$(MAKE) --no-print-directory check-endpoints $(GRADE_1G1B_VARS) $(SCREEN_PLACE_VARS) \
		CHECK_LAYOUT=$(GRADE_1G1_PNR)/4_place.odb SCREEN_DIR=$(GRADE_1G1B_CHECKS)/place/release_2_1
	$(MAKE) --no-print-directory check-endpoints $(GRADE_1G1B_VARS) $(SCREEN_PLACE_VARS) \
		CHECK_LAYOUT=$(GRADE_1G1B_PNR)/4_place.odb SCREEN_DIR=$(GRADE_1G1B_CHECKS)/place \
		SCREEN_REFERENCE=$(GRADE_1G1B_CHECKS)/place/release_2_1/screen.txt

# Release 2.3's picture for its run record, with SLVT cells and spare groups marked
1g1b-picture: $(GRADE_1G1B_SOURCE)
	@mkdir -p $(GRADE_1G1B_FINAL)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_MARKS=1 PICTURE_DEF=$(GRADE_1G1B_FINAL)/6_final.def \
		PICTURE_FILE=$(GRADE_1G1B_PICTURE) openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(GRADE_1G1B_FINAL)/logs/picture.log 2>&1 || { tail -n 20 $(GRADE_1G1B_FINAL)/logs/picture.log; exit 1; }
	@sed -n -e '/^[A-Za-z][A-Za-z ]* [0-9]* cells$$/p' -e '/^spare cells/p' $(GRADE_1G1B_FINAL)/logs/picture.log

# THREE-TAP DERIVATIVE
# Release 3.0 is the function of release 1.3 (the RTL with ECO 1 and ECO 2) at three taps,
# laid out afresh on an outline of its own by the same stage scripts, which select the table
# macro and the outline by TAPS. The testbench cannot set a parameter, so the copy's top
# carries TAPS = 3 as its default. Any stage runs as taps3-TARGET, for example make
# taps3-place. The thread count is pinned, as for the grade.
# A repaired release takes these settings under its own name, patches and folder (ECO 3).
TAPS3_NAME        ?= taps3
TAPS3_RELEASE     ?= release 3.0
TAPS3_RTL_PATCHES ?= eco/rtl.patch eco/eco2_rtl.patch eco/taps3_rtl.patch
TAPS3_TB_PATCHES  ?= eco/tb.patch eco/eco2_tb.patch eco/taps3_tb.patch
TAPS3_CONTROL     ?= check-control-known-taps3
TAPS3_PICTURE     ?= runs/15_taps3.png
TAPS3_SPARE_CASES ?= tests/cases/spares_taps3
TAPS3_QCLK_LEAF   ?= clknet_leaf_1__04956_
TAPS3_ROOT_NET    ?= clknet_0__04956_
TAPS3_SHARED_LEAF ?= clknet_leaf_3__04956_
# A release on release 3.0's frozen outline holds its utilization from above only
TAPS3_TARGET_ARGS ?=
TAPS3      := build/$(TAPS3_NAME)
TAPS3_SRC  := $(TAPS3)/src
TAPS3_LIST := $(TAPS3_SRC)/files.f
TAPS3_TB   := $(TAPS3_SRC)/tb
BASE_RTL_FILES := $(shell sed -e 's/\#.*//' rtl/files.f)

# Takes the folder and its patches in order
define apply_taps3_patches
	rm -rf $(TAPS3_SRC)/$(1) && mkdir -p $(TAPS3_SRC) && cp -r $(1) $(TAPS3_SRC)/
	cd $(TAPS3_SRC) && $(foreach patch_file,$(2),patch -s -p1 < $(CURDIR)/$(patch_file) &&) true
endef

$(TAPS3_SRC)/rtl.sha: FORCE
	$(call stamp,$(TAPS3_RTL_PATCHES) rtl/files.f $(BASE_RTL_FILES),)

$(TAPS3_SRC)/tb.sha: FORCE
	$(call stamp,$(TAPS3_TB_PATCHES) $(wildcard tb/*),)

$(TAPS3_LIST): $(TAPS3_SRC)/rtl.sha
	$(call apply_taps3_patches,rtl,$(TAPS3_RTL_PATCHES))
	sed 's|^rtl/|$(TAPS3_SRC)/rtl/|' rtl/files.f > $@

$(TAPS3_TB)/runs.txt: $(TAPS3_SRC)/tb.sha
	$(call apply_taps3_patches,tb,$(TAPS3_TB_PATCHES))
	touch $@

# The sign-off's description names the copies and the 64x21 table
$(TAPS3)/design.json: design.json $(TAPS3_LIST)
	sed -e 's|"rtl/|"$(TAPS3_SRC)/rtl/|' -e 's|"tb/|"$(TAPS3_SRC)/tb/|' -e 's|fakeram7_64x28|fakeram7_64x21|g' design.json > $@

taps3-source: $(TAPS3_LIST) $(TAPS3_TB)/runs.txt $(TAPS3)/design.json

TAPS3_PNR  := $(TAPS3)/pnr
TAPS3_VARS  = TAPS=3 GRADE=1g0 THREADS=8 RTL_LIST=$(TAPS3_LIST) SYNTH=$(TAPS3)/synth PNR=$(TAPS3_PNR) \
	EQ=$(TAPS3)/equivalence EQ_VT='LVT RVT SLVT' SIGNOFF_CONFIG=signoff/$(TOP)_$(TAPS3_NAME).toml \
	TARGET_CASES=tests/cases/floorplan_taps3 PIN_TABLE=$(TAPS3_PIN_TABLE) TARGET_ARGS=$(TAPS3_TARGET_ARGS)
# Release 1.0's pins by edge and in order, which make pin-table writes from its final DEF
TAPS3_PIN_TABLE := flow/release_1_0_pins.txt
TAPS3_STAGES := synth floorplan pdn place cts route finish route-trial equivalence equivalence-synth early check-targets

$(addprefix taps3-,$(TAPS3_STAGES)): $(TAPS3_LIST)
	$(MAKE) --no-print-directory $(patsubst taps3-%,%,$@) $(TAPS3_VARS)

signoff-quick-taps3: taps3-source
	signoff run signoff/$(TOP)_$(TAPS3_NAME).toml --only lock,design,bench --out build/signoff/quick_$(TAPS3_NAME)

# The derivative carries spare groups of its own, planned from its routed layout by the
# release 1.2 rule and added by the release 1.2 stage. Its final layout is build/taps3/spares/pnr.
# Its delay-line logic channel is as full as the grade's, so the plan takes the grade's
# options for room.
TAPS3_SPARES := $(TAPS3)/spares
TAPS3_FINAL  := $(TAPS3_SPARES)/pnr
TAPS3_SPARE_SPREAD ?= 7
TAPS3_SPARE_VARS = $(TAPS3_VARS) SPARES=$(TAPS3_SPARES) SPARE_BASE=$(TAPS3_PNR) \
	SPARE_BASE_STAMP=$(TAPS3_PNR)/6_final.sha SPARE_GROUPS=eco/spare_groups_$(TAPS3_NAME).txt \
	SPARE_SPREAD_UM=$(TAPS3_SPARE_SPREAD) SPARE_WIDEST_FIRST=1 \
	SPARE_PLAN_ARGS='--shared-room --room-centre --fallback-room 2 --release "$(TAPS3_RELEASE)" --source "routed $(TAPS3_RELEASE)"'

taps3-spare-plan taps3-spares taps3-spares-picture: $(TAPS3_LIST)
	$(MAKE) --no-print-directory $(patsubst taps3-%,%,$@) $(TAPS3_SPARE_VARS)

# The spare layout against the routed layout, both with their scan chains, and the release
# 1.0 layout in place of the routed one, which must differ
taps3-spares-equivalence: $(TAPS3_LIST)
	$(MAKE) --no-print-directory spares-equivalence $(TAPS3_SPARE_VARS) SPARES_EQ_GOLDEN=$(TAPS3_PNR)/6_final.odb

# The routed layout with its first AND2 made an OR2 must differ from the spare layout
TAPS3_EQ_CASE := $(TAPS3_SPARES)/equivalence_case

taps3-spares-equivalence-case: $(TAPS3_LIST)
	@status=0; $(MAKE) --no-print-directory spares-equivalence $(TAPS3_SPARE_VARS) SPARES_EQ=$(TAPS3_EQ_CASE) \
		SPARES_EQ_GOLDEN=$(TAPS3_PNR)/6_final.odb SPARES_EQ_GOLDEN_EDIT=tests/cases/equivalence/and_to_or.sed \
		> $(TAPS3_EQ_CASE).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(TAPS3_EQ_CASE).log; then \
		echo "caught: the spare layout against the routed layout with one gate changed"; \
	else echo "FAIL equivalence case: the changed routed layout was not found different, see $(TAPS3_EQ_CASE).log"; exit 1; fi

taps3-views: $(TAPS3_LIST)
	$(MAKE) --no-print-directory spares-views $(TAPS3_SPARE_VARS)

# The own checks on the final layout. The target check reads its floorplan and placement.
TAPS3_CHECK_VARS = $(TAPS3_SPARE_VARS) CHECK_LAYOUT=$(TAPS3_FINAL)/6_final.odb \
	CHECK_PARASITICS=$(TAPS3_FINAL)/6_final.spef SCAN_NETLIST=$(TAPS3_FINAL)/6_final.v \
	CHECKS=build/checks/$(TAPS3_NAME) SPARES_DEF=$(TAPS3_FINAL)/6_final.def
TAPS3_CHECKS := clock-tree clock-relations path-classes scan-shift spares
.PHONY: taps3-spare-plan taps3-spares taps3-spares-picture taps3-spares-equivalence taps3-spares-equivalence-case \
	taps3-views taps3-checks taps3-check-cases taps3-picture taps3-classes-place taps3-early-synth $(addprefix taps3-check-,$(TAPS3_CHECKS))

$(addprefix taps3-check-,$(TAPS3_CHECKS)): $(TAPS3_LIST)
	$(MAKE) --no-print-directory $(patsubst taps3-%,%,$@) $(TAPS3_CHECK_VARS)

# PINS
# The derivative's pins take release 1.0's edges and order from the table, moved with
# their edges. The check holds its final layout to the table, and the table to release
# 1.0's DEF. The case swaps two west pins.
PIN_ORDER_CHECKS := build/checks/$(TAPS3_NAME)/pin_order
pin_order_check = $(PYTHON) checks/pin_order.py $(TAPS3_PIN_TABLE) $(1)

.PHONY: pin-table check-pin-order check-pin-order-case

pin-table: $(PNR)/6_final.odb
	$(PYTHON) flow/pin_table.py $(PNR)/6_final.def $(TAPS3_PIN_TABLE)

check-pin-order:
	@echo "pin order of $(TAPS3_FINAL)/6_final.def and $(PNR)/6_final.def against $(TAPS3_PIN_TABLE)"
	@failed=0; \
	{ $(call judge,$(PIN_ORDER_CHECKS)/release_3_0.log,pin order $(TAPS3_RELEASE),$(call pin_order_check,$(TAPS3_FINAL)/6_final.def)); } || failed=1; \
	{ $(call judge,$(PIN_ORDER_CHECKS)/release_1_0.log,pin order release 1.0,$(call pin_order_check,$(PNR)/6_final.def)); } || failed=1; \
	exit $$failed

check-pin-order-case:
	@echo "pin order with tests/cases/pin_order/swapped.sed on $(TAPS3_FINAL)/6_final.def"
	@mkdir -p $(PIN_ORDER_CHECKS)
	@sed -f tests/cases/pin_order/swapped.sed $(TAPS3_FINAL)/6_final.def > $(PIN_ORDER_CHECKS)/swapped.def
	@! cmp -s $(TAPS3_FINAL)/6_final.def $(PIN_ORDER_CHECKS)/swapped.def \
		|| { echo "FAIL pin order swapped: the script changed nothing"; exit 1; }
	@$(call expect_named,$(PIN_ORDER_CHECKS)/swapped.log,pin order swapped,\
		$(call pin_order_check,$(PIN_ORDER_CHECKS)/swapped.def),'west edge: pin 1 is smp_data\[19\]')

taps3-checks: taps3-source
	$(MAKE) --no-print-directory $(addprefix check-,$(TAPS3_CHECKS)) $(TAPS3_CHECK_VARS)
	$(MAKE) --no-print-directory check-targets $(TAPS3_VARS)
	$(MAKE) --no-print-directory check-pin-order
	$(PYTHON) checks/slvt_share.py $(TAPS3_FINAL)/6_final.def
	$(MAKE) --no-print-directory check-reset-reach TAPS=3 RESET_REACH_DEF=$(TAPS3_FINAL)/6_final.def CHECKS=build/checks/$(TAPS3_NAME)
	$(MAKE) --no-print-directory $(TAPS3_CONTROL)

taps3-check-cases: taps3-source
	$(MAKE) --no-print-directory check-cases $(TAPS3_CHECK_VARS) PNR=$(TAPS3_FINAL) VIEWS=$(TAPS3_SPARES)/views \
		VIEWS_WORK=$(TAPS3_SPARES)/views_work
	$(MAKE) --no-print-directory check-spares-cases $(TAPS3_CHECK_VARS) SPARE_CASES=$(TAPS3_SPARE_CASES) \
		SPARE_QCLK_LEAF=$(TAPS3_QCLK_LEAF) SPARE_ROOT_NET=$(TAPS3_ROOT_NET) SPARE_SHARED_LEAF=$(TAPS3_SHARED_LEAF)
	$(MAKE) --no-print-directory check-slvt-case taps3-spares-equivalence-case check-pin-order-case

# The early sign-off on the synthesized netlist, which holds both SDC files to the
# derivative's macros in every mode and corner
taps3-early-synth: $(TAPS3_LIST)
	$(MAKE) --no-print-directory $(TAPS3)/synth/$(TOP).v $(TAPS3_VARS)
	signoff run signoff/$(TOP)_$(TAPS3_NAME).toml --early $(TAPS3)/synth/$(TOP).v

# Risk classes at the first placement, before the tree, with ideal clocks and the
# placement's wire estimates
taps3-classes-place: $(TAPS3_LIST)
	$(MAKE) --no-print-directory check-path-classes $(TAPS3_VARS) CHECK_LAYOUT=$(TAPS3_PNR)/4_place.odb \
		CHECK_PARASITICS=placement CHECK_CLOCKS=ideal PATH_CLASS_RUNS=SS:setup CHECKS=build/checks/$(TAPS3_NAME)/place

# The derivative's picture for its run record, with SLVT cells and spare groups marked
taps3-picture: $(TAPS3_LIST)
	$(MAKE) --no-print-directory $(TAPS3_FINAL)/6_final.odb $(TAPS3_SPARE_VARS)
	@mkdir -p $(TAPS3_FINAL)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_MARKS=1 PICTURE_DEF=$(TAPS3_FINAL)/6_final.def \
		PICTURE_FILE=$(TAPS3_PICTURE) TAPS=3 openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(TAPS3_FINAL)/logs/picture.log 2>&1 || { tail -n 20 $(TAPS3_FINAL)/logs/picture.log; exit 1; }
	@sed -n -e '/^[A-Za-z][A-Za-z ]* [0-9]* cells$$/p' -e '/^spare cells/p' $(TAPS3_FINAL)/logs/picture.log

# ECO 3
# The repair of both resets: the data-path reset flag is acknowledged by the register port,
# and the run's configuration is loaded once as the arming begins. The RTL and testbench
# patches apply after ECO 2's to copies, and each repaired release is laid out afresh from
# its copy by the settings of the release that it replaces, with spare groups planned from
# its own routed layout. Release 1.4 replaces release 1.3 and takes release 2.3's settings
# at the 1.0 GHz grade, release 2.4 replaces release 2.3 and release 3.1 release 3.0. Any
# stage runs as eco3-TARGET, 1g1b-eco3-TARGET or taps3-eco3-TARGET.
ECO3      := build/eco3
ECO3_SRC  := $(ECO3)/src
ECO3_LIST := $(ECO3_SRC)/files.f
ECO3_TB   := $(ECO3_SRC)/tb
ECO3_RTL_PATCHES := eco/rtl.patch eco/eco2_rtl.patch eco/eco3_rtl.patch
ECO3_TB_PATCHES  := eco/tb.patch eco/eco2_tb.patch eco/eco3_tb.patch

define apply_eco3_patches
	rm -rf $(ECO3_SRC)/$(1) && mkdir -p $(ECO3_SRC) && cp -r $(1) $(ECO3_SRC)/
	cd $(ECO3_SRC) && $(foreach patch_file,$(2),patch -s -p1 < $(CURDIR)/$(patch_file) &&) true
endef

$(ECO3_SRC)/rtl.sha: FORCE
	$(call stamp,$(ECO3_RTL_PATCHES) rtl/files.f $(BASE_RTL_FILES),)

$(ECO3_SRC)/tb.sha: FORCE
	$(call stamp,$(ECO3_TB_PATCHES) $(wildcard tb/*),)

$(ECO3_LIST): $(ECO3_SRC)/rtl.sha
	$(call apply_eco3_patches,rtl,$(ECO3_RTL_PATCHES))
	sed 's|^rtl/|$(ECO3_SRC)/rtl/|' rtl/files.f > $@

$(ECO3_TB)/runs.txt: $(ECO3_SRC)/tb.sha
	$(call apply_eco3_patches,tb,$(ECO3_TB_PATCHES))
	touch $@

# The description of the four-tap copy at 1.0 GHz. The layouts' descriptions take their
# periods and tables from it.
$(ECO3_SRC)/design.json: design.json $(ECO3_LIST) $(ECO3_TB)/runs.txt
	sed -e 's|"rtl/|"$(ECO3_SRC)/rtl/|' -e 's|"tb/|"$(ECO3_SRC)/tb/|' design.json > $@

eco3-source: $(ECO3_LIST) $(ECO3_TB)/runs.txt $(ECO3_SRC)/design.json

# Release 1.4: release 2.3's stages at the 1.0 GHz grade, without its area rule against
# release 2.1. Its delay-line channel is fuller than release 2.3's, and the spares of a group
# placed there stand up to 9 um from its place.
ECO3_1G0_VARS = GRADE_1G1B_NAME=eco3 GRADE_1G1B_GRADE=1g0 GRADE_1G1B_SOURCE=eco3-source \
	GRADE_1G1B_RTL=$(ECO3_LIST) GRADE_1G1B_DESIGN=$(ECO3_SRC)/design.json GRADE_1G1B_RELEASE='release 1.4' \
	GRADE_1G1B_CONTROL=check-control-known-eco3 GRADE_1G1B_PICTURE=runs/17_eco3.png GRADE_1G1B_AREA=0 \
	GRADE_1G1B_SPARE_CASES=tests/cases/spares_eco3 GRADE_1G1B_SHARED_LEAF=$(ECO3_SHARED_LEAF) \
	GRADE_1G1B_QCLK_LEAF=$(ECO3_QCLK_LEAF) GRADE_1G1B_ROOT_NET=$(ECO3_ROOT_NET) GRADE_1G1B_SPARE_SPREAD=9

# Release 2.4: release 2.3's stages on the repaired copy. Its tree reached the sample
# registers 10.1 ps before release 1.2's at SS, so their leaves take one buffer.
ECO3_1G1B_VARS = GRADE_1G1B_NAME=1g1b_eco3 GRADE_1G1B_SOURCE=eco3-source GRADE_1G1B_RTL=$(ECO3_LIST) \
	GRADE_1G1B_DESIGN=$(ECO3_SRC)/design.json GRADE_1G1B_RELEASE='release 2.4' \
	GRADE_1G1B_CONTROL=check-control-known-eco3 GRADE_1G1B_PICTURE=runs/17_eco3_1g1b.png \
	GRADE_1G1B_SPARE_CASES=tests/cases/spares_1g1b_eco3 GRADE_1G1B_SHARED_LEAF=$(ECO3_1G1B_SHARED_LEAF) GRADE_1G1B_SAMPLE_DELAY=1 \
	GRADE_1G1B_QCLK_LEAF=$(ECO3_1G1B_QCLK_LEAF) GRADE_1G1B_ROOT_NET=$(ECO3_1G1B_ROOT_NET)

# Release 3.1: release 3.0's stages on the repaired three-tap copy
ECO3_TAPS3_VARS = TAPS3_NAME=taps3_eco3 TAPS3_RELEASE='release 3.1' LAYOUT_REVISION=b \
	TAPS3_RTL_PATCHES='eco/rtl.patch eco/eco2_rtl.patch eco/taps3_rtl.patch eco/eco3_rtl.patch' \
	TAPS3_TB_PATCHES='eco/tb.patch eco/eco2_tb.patch eco/taps3_tb.patch eco/eco3_tb.patch' \
	TAPS3_CONTROL=check-control-known-taps3-eco3 TAPS3_PICTURE=runs/17_eco3_taps3.png \
	TAPS3_SPARE_CASES=tests/cases/spares_taps3_eco3 TAPS3_QCLK_LEAF=$(ECO3_TAPS3_QCLK_LEAF) \
	TAPS3_ROOT_NET=$(ECO3_TAPS3_ROOT_NET) TAPS3_SHARED_LEAF=$(ECO3_TAPS3_SHARED_LEAF) SPARE_REMOVED_GROUP=g26 \
	TAPS3_TARGET_ARGS=--drop-in

# Clock nets that the spare cases name in each repaired layout. Release 3.1 has 26 groups,
# so its removed group is g26.
ECO3_QCLK_LEAF         := clknet_leaf_1__05328_
ECO3_ROOT_NET          := clknet_0__05328_
ECO3_SHARED_LEAF       := clknet_leaf_15__05328_
ECO3_1G1B_QCLK_LEAF    := clknet_leaf_1__05330_
ECO3_1G1B_ROOT_NET     := clknet_0__05330_
ECO3_1G1B_SHARED_LEAF  := clknet_leaf_4__05330_
ECO3_TAPS3_QCLK_LEAF   := clknet_leaf_1__04963_
ECO3_TAPS3_ROOT_NET    := clknet_0__04963_
ECO3_TAPS3_SHARED_LEAF := clknet_leaf_3__04963_

eco3-%: eco3-source
	$(MAKE) --no-print-directory 1g1b-$* $(ECO3_1G0_VARS)

1g1b-eco3-%: eco3-source
	$(MAKE) --no-print-directory 1g1b-$* $(ECO3_1G1B_VARS)

taps3-eco3-%:
	$(MAKE) --no-print-directory taps3-$* $(ECO3_TAPS3_VARS)

.PHONY: eco3-source

# ECO 4
# The register port takes the data path's response without a synchronizer, so a data-path
# reset leaves a finished response and its acknowledge as they are until the port has taken
# DP_RESET. The patches apply after ECO 3's, and each repaired release is laid out afresh by
# the settings of the release that it replaces, with spare groups planned from its own routed
# layout. Release 1.5 replaces release 1.4, release 2.5 release 2.4 and release 3.2 release
# 3.1. Any stage runs as eco4-TARGET, 1g1b-eco4-TARGET or taps3-eco4-TARGET.
ECO4      := build/eco4
ECO4_SRC  := $(ECO4)/src
ECO4_LIST := $(ECO4_SRC)/files.f
ECO4_TB   := $(ECO4_SRC)/tb
ECO4_RTL_PATCHES := $(ECO3_RTL_PATCHES) eco/eco4_rtl.patch
ECO4_TB_PATCHES  := $(ECO3_TB_PATCHES) eco/eco4_tb.patch

define apply_eco4_patches
	rm -rf $(ECO4_SRC)/$(1) && mkdir -p $(ECO4_SRC) && cp -r $(1) $(ECO4_SRC)/
	cd $(ECO4_SRC) && $(foreach patch_file,$(2),patch -s -p1 < $(CURDIR)/$(patch_file) &&) true
endef

$(ECO4_SRC)/rtl.sha: FORCE
	$(call stamp,$(ECO4_RTL_PATCHES) rtl/files.f $(BASE_RTL_FILES),)

$(ECO4_SRC)/tb.sha: FORCE
	$(call stamp,$(ECO4_TB_PATCHES) $(wildcard tb/*),)

$(ECO4_LIST): $(ECO4_SRC)/rtl.sha
	$(call apply_eco4_patches,rtl,$(ECO4_RTL_PATCHES))
	sed 's|^rtl/|$(ECO4_SRC)/rtl/|' rtl/files.f > $@

$(ECO4_TB)/runs.txt: $(ECO4_SRC)/tb.sha
	$(call apply_eco4_patches,tb,$(ECO4_TB_PATCHES))
	touch $@

$(ECO4_SRC)/design.json: design.json $(ECO4_LIST) $(ECO4_TB)/runs.txt
	sed -e 's|"rtl/|"$(ECO4_SRC)/rtl/|' -e 's|"tb/|"$(ECO4_SRC)/tb/|' design.json > $@

eco4-source: $(ECO4_LIST) $(ECO4_TB)/runs.txt $(ECO4_SRC)/design.json

# Release 1.5: release 1.4's settings on the ECO 4 copy
ECO4_1G0_VARS = GRADE_1G1B_NAME=eco4 GRADE_1G1B_GRADE=1g0 GRADE_1G1B_SOURCE=eco4-source \
	GRADE_1G1B_RTL=$(ECO4_LIST) GRADE_1G1B_DESIGN=$(ECO4_SRC)/design.json GRADE_1G1B_RELEASE='release 1.5' \
	GRADE_1G1B_CONTROL=check-control-known-eco4 GRADE_1G1B_PICTURE=runs/18_eco4.png GRADE_1G1B_AREA=0 \
	GRADE_1G1B_SPARE_CASES=tests/cases/spares_eco4 GRADE_1G1B_SHARED_LEAF=$(ECO4_SHARED_LEAF) \
	GRADE_1G1B_QCLK_LEAF=$(ECO4_QCLK_LEAF) GRADE_1G1B_ROOT_NET=$(ECO4_ROOT_NET) GRADE_1G1B_SPARE_SPREAD=9

# Release 2.5: release 2.4's settings on the ECO 4 copy, but for two. Its global route left
# one track of overflow at release 2.4's adjustment, so it is revision c, which holds back
# less. Its tree reaches the sample registers within 2 ps of release 1.2's unaided, so they
# take no delay.
ECO4_1G1B_VARS = GRADE_1G1B_NAME=1g1b_eco4 GRADE_1G1B_REVISION=c GRADE_1G1B_SOURCE=eco4-source GRADE_1G1B_RTL=$(ECO4_LIST) \
	GRADE_1G1B_DESIGN=$(ECO4_SRC)/design.json GRADE_1G1B_RELEASE='release 2.5' \
	GRADE_1G1B_CONTROL=check-control-known-eco4 GRADE_1G1B_PICTURE=runs/18_eco4_1g1b.png \
	GRADE_1G1B_SPARE_CASES=tests/cases/spares_1g1b_eco4 GRADE_1G1B_SHARED_LEAF=$(ECO4_1G1B_SHARED_LEAF) \
	GRADE_1G1B_QCLK_LEAF=$(ECO4_1G1B_QCLK_LEAF) GRADE_1G1B_ROOT_NET=$(ECO4_1G1B_ROOT_NET)

# Release 3.2: release 3.1's settings on the three-tap ECO 4 copy. A control group in its
# delay-line half could not place its buffer within 7 um, so its spares may stand 9 um from
# their group's place, as release 1.4's.
ECO4_TAPS3_VARS = TAPS3_NAME=taps3_eco4 TAPS3_RELEASE='release 3.2' LAYOUT_REVISION=b TAPS3_SPARE_SPREAD=9 \
	TAPS3_RTL_PATCHES='eco/rtl.patch eco/eco2_rtl.patch eco/taps3_rtl.patch eco/eco3_rtl.patch eco/eco4_rtl.patch' \
	TAPS3_TB_PATCHES='eco/tb.patch eco/eco2_tb.patch eco/taps3_tb.patch eco/eco3_tb.patch eco/eco4_tb.patch' \
	TAPS3_CONTROL=check-control-known-taps3-eco4 TAPS3_PICTURE=runs/18_eco4_taps3.png \
	TAPS3_SPARE_CASES=tests/cases/spares_taps3_eco4 TAPS3_QCLK_LEAF=$(ECO4_TAPS3_QCLK_LEAF) \
	TAPS3_ROOT_NET=$(ECO4_TAPS3_ROOT_NET) TAPS3_SHARED_LEAF=$(ECO4_TAPS3_SHARED_LEAF) SPARE_REMOVED_GROUP=g26 \
	TAPS3_TARGET_ARGS=--drop-in

# Clock nets that the spare cases name in each repaired layout
ECO4_QCLK_LEAF         := clknet_leaf_1__05330_
ECO4_ROOT_NET          := clknet_0__05330_
ECO4_SHARED_LEAF       := clknet_leaf_5__05330_
ECO4_1G1B_QCLK_LEAF    := clknet_leaf_1__05330_
ECO4_1G1B_ROOT_NET     := clknet_0__05330_
ECO4_1G1B_SHARED_LEAF  := clknet_leaf_4__05330_
ECO4_TAPS3_QCLK_LEAF   := clknet_leaf_1__04963_
ECO4_TAPS3_ROOT_NET    := clknet_0__04963_
ECO4_TAPS3_SHARED_LEAF := clknet_leaf_3__04963_

eco4-%: eco4-source
	$(MAKE) --no-print-directory 1g1b-$* $(ECO4_1G0_VARS)

1g1b-eco4-%: eco4-source
	$(MAKE) --no-print-directory 1g1b-$* $(ECO4_1G1B_VARS)

taps3-eco4-%:
	$(MAKE) --no-print-directory taps3-$* $(ECO4_TAPS3_VARS)

.PHONY: eco4-source

# RESET REACH
# Every SRAM input is walked back through logic, clock gates and the asynchronous sets and
# clears of registers. An input that rst_n or cfg_rst_n reaches this way can change without
# a clock. ECO 1 gated the jitter table's enable and the read enables of the eight
# delay-line banks with the data-path reset, so releases 1.1, 1.2 and 2.1 fail on exactly
# these nine pins, and ECO 2 takes the term off for releases 1.3 and 2.2.
RELEASE_1_0_DEF := build/pnr/6_final.def
RELEASE_1_1_DEF := build/eco1/pnr/6_final.def
RELEASE_1_3_DEF := build/eco2/pnr/6_final.def
RELEASE_2_1_DEF := build/1g1/spares/pnr/6_final.def
RELEASE_2_2_DEF := build/1g1/eco2/pnr/6_final.def
RESET_REACH_DEF ?= $(PNR)/6_final.def
RESET_REACH_CHECKS := $(CHECKS)/reset_reach
ECO1_RESET_PINS   := u_loop.u_jitter_table.u_sram/ce_in $(foreach bank,0 1 2 3 4 5 6 7,u_records.u_delay.u_bank_$(bank).u_sram/ren_in)
ECO1_RESET_PATTERN := u_loop\.u_jitter_table\.u_sram/ce_in|u_records\.u_delay\.u_bank_[0-7]\.u_sram/ren_in

.PHONY: check-reset-reach check-reset-reach-releases check-reset-reach-case

reset_reach_check = $(PYTHON) checks/reset_reach.py $(1) $(SPARE_LEFS)
reset_reach_log = $(RESET_REACH_CHECKS)/release_$(subst .,_,$(1)).log

# Shell text that is true when log $(1) has exactly $(2) FAIL lines, each on a macro pin
# that matches $(3). Takes the label as $(4).
reset_reach_only = lines=$$(grep -c '^FAIL' $(1)); others=$$(grep '^FAIL' $(1) | grep -cvE '^FAIL ($(3)): reaches '); \
	grep '^FIGURE' $(1); \
	if [ $$lines -eq $(2) ] && [ $$others -eq 0 ]; then echo "$(strip $(4)): the expected pins and no other"; \
	else echo "FAIL $(strip $(4)): $$lines FAIL lines where $(2) are expected, $$others on other pins, see $(1)"; false; fi

# A release that must pass, and a release of ECO 1 that must fail on its nine pins only
reset_reach_clean = echo "reset reach of release $(1), $(2)"; \
	$(call judge,$(call reset_reach_log,$(1)),reset reach release $(1),$(call reset_reach_check,$(2)))
reset_reach_eco1 = echo "reset reach of release $(1), $(2)"; \
	$(call expect_named,$(call reset_reach_log,$(1)),reset reach release $(1),$(call reset_reach_check,$(2)),$(ECO1_RESET_PINS)) \
	&& { $(call reset_reach_only,$(call reset_reach_log,$(1)),9,$(ECO1_RESET_PATTERN),reset reach release $(1)); }

check-reset-reach: checks/reset_reach.py checks/layout_netlist.py
	@echo "reset reach of $(RESET_REACH_DEF)"
	@$(call judge,$(RESET_REACH_CHECKS)/reset_reach.log,reset reach,$(call reset_reach_check,$(RESET_REACH_DEF)))

# Every release is checked, and a release that fails does not stop the rest.
check-reset-reach-releases: checks/reset_reach.py checks/layout_netlist.py
	@failed=0; \
	( $(call reset_reach_clean,1.0,$(RELEASE_1_0_DEF)) ) || failed=1; \
	( $(call reset_reach_eco1,1.1,$(RELEASE_1_1_DEF)) ) || failed=1; \
	( $(call reset_reach_eco1,1.2,$(RELEASE_1_2_DEF)) ) || failed=1; \
	( $(call reset_reach_eco1,2.1,$(RELEASE_2_1_DEF)) ) || failed=1; \
	( $(call reset_reach_clean,1.3,$(RELEASE_1_3_DEF)) ) || failed=1; \
	( $(call reset_reach_clean,2.2,$(RELEASE_2_2_DEF)) ) || failed=1; \
	exit $$failed

# The release 1.0 layout with one write enable of a delay-line bank moved onto the net
# that sets u_clock.h_rst, which the sclk reset synchronizer drives from rst_n
RESET_REACH_CASE := write_enable_on_reset

check-reset-reach-case: checks/reset_reach.py checks/layout_netlist.py tests/cases/reset_reach/$(RESET_REACH_CASE).sed
	@echo "reset reach with tests/cases/reset_reach/$(RESET_REACH_CASE).sed on $(RELEASE_1_0_DEF)"
	@mkdir -p $(RESET_REACH_CHECKS)
	@sed -f tests/cases/reset_reach/$(RESET_REACH_CASE).sed $(RELEASE_1_0_DEF) > $(RESET_REACH_CHECKS)/$(RESET_REACH_CASE).def
	@! cmp -s $(RELEASE_1_0_DEF) $(RESET_REACH_CHECKS)/$(RESET_REACH_CASE).def \
		|| { echo "FAIL reset reach $(RESET_REACH_CASE): the script changed nothing"; exit 1; }
	@$(call expect_named,$(RESET_REACH_CHECKS)/$(RESET_REACH_CASE).log,reset reach $(RESET_REACH_CASE),\
		$(call reset_reach_check,$(RESET_REACH_CHECKS)/$(RESET_REACH_CASE).def),\
		'u_records.u_delay.u_bank_3.u_sram/wen_in: reaches rst_n' 'RESETN of u_clock.u_sclk_reset.stage2')
	@$(call reset_reach_only,$(RESET_REACH_CHECKS)/$(RESET_REACH_CASE).log,1,u_records\.u_delay\.u_bank_3\.u_sram/wen_in,\
		reset reach $(RESET_REACH_CASE))

# ENDPOINT SCREEN
# The worst setup path of every endpoint at SS, against a keep of its own budget and, where
# SCREEN_REFERENCE names another screen, endpoint by endpoint against that layout. With
# SCREEN_REQUIRE=1 every endpoint under the keep fails.
SCREEN_DIR       ?= $(CHECKS)/endpoints
SCREEN_KEEP      ?= 5
SCREEN_REFERENCE ?=
SCREEN_REQUIRE   ?=
.PHONY: check-endpoints

check-endpoints: $(TIMING_INPUTS) checks/endpoint_screen.tcl checks/endpoint_screen.py
	@echo "endpoint screen of $(CHECK_LAYOUT), parasitics $(CHECK_PARASITICS), clocks $(CHECK_CLOCKS)"
	@mkdir -p $(SCREEN_DIR)
	@env $(TIMING_ENV) CORNER=SS SDC=$(SDC_FUNC) SCREEN=$(SCREEN_DIR)/screen.txt timeout $(CHECK_TIMEOUT) \
		$(CHECK_TIMER) checks/endpoint_screen.tcl > $(SCREEN_DIR)/timing.log 2>&1 \
		|| { tail -n 20 $(SCREEN_DIR)/timing.log; echo "FAIL endpoint screen: no timing, see $(SCREEN_DIR)/timing.log"; exit 1; }
	@$(call judge,$(SCREEN_DIR)/screen.log,endpoint screen,$(PYTHON) checks/endpoint_screen.py $(SCREEN_DIR)/screen.txt \
		--keep $(SCREEN_KEEP) $(if $(SCREEN_REFERENCE),--reference $(SCREEN_REFERENCE)) $(if $(SCREEN_REQUIRE),--require-keep))
	@sed -n '/^capture/,/^$$/{/^FIGURE/!p;}' $(SCREEN_DIR)/screen.log

# SIGN-OFF
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
TARGET_CASES   ?= tests/cases/floorplan

early: $(PNR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR)/4_place.def

TARGET_ARGS ?=

check-targets: $(PNR)/4_place.odb
	$(PYTHON) flow/check_targets.py --cases $(TARGET_CASES) $(TARGET_ARGS)

# design.json lists the RTL for sign-off and must follow rtl/files.f
design-files:
	@$(PYTHON) -c "import json, sys; \
	listed = [line.split('#')[0].strip() for line in open('rtl/files.f')]; \
	named = json.load(open('design.json'))['files']; \
	sys.exit(0 if named == [name for name in listed if name] else 'design.json files differ from rtl/files.f')"

signoff-quick: design-files
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out build/signoff/quick

# The ECO's configuration on the patched copy
signoff-quick-eco1: eco1-source
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench --out build/signoff/quick_eco1

# SLVT share of the final layout, and the check on its bad case
check-slvt: $(PNR)/6_final.odb
	$(PYTHON) checks/slvt_share.py $(PNR)/6_final.def

check-slvt-case:
	! $(PYTHON) checks/slvt_share.py tests/cases/slvt/over_limit.def

checks: check-slvt
check-cases: check-slvt-case check-views-cases

# The whole sign-off of the current releases, 1.5, 2.5 and 3.2, each with the project's own
# checks on the same layout. Releases 1.2, 1.3, 2.1, 2.3 and 3.0 are built first, because the
# repaired releases take release 1.2's pins and hold the area added after the floorplan to
# release 2.1's, and then releases 1.4, 2.4 and 3.1, against which the repaired releases are
# frozen. A release passes SIGNOFF_ARGS=--release, which also plants the faults that need a
# layout. The record is written in a run of its own (SIGNOFF_ARGS=--record). The faults stay
# out of CI's quick run, because some of them are judged by the crossings check, which needs
# a layout on the clean copy too.
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory eco2 1g1-spares 1g1b-spares taps3-spares
	$(MAKE) --no-print-directory eco3-spares
	$(MAKE) --no-print-directory 1g1b-eco3-spares
	$(MAKE) --no-print-directory taps3-eco3-spares
	$(MAKE) --no-print-directory 1g1b-source $(ECO4_1G0_VARS)
	$(MAKE) --no-print-directory eco4-spares eco4-views eco4-spares-equivalence eco4-equivalence \
		eco4-checks eco4-check-cases bench-eco4 check-bench-cases-eco4
	signoff run signoff/$(TOP)_eco4.toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory 1g1b-eco4-source 1g1b-eco4-spares 1g1b-eco4-views 1g1b-eco4-spares-equivalence \
		1g1b-eco4-equivalence 1g1b-eco4-checks 1g1b-eco4-check-cases
	signoff run signoff/$(TOP)_1g1b_eco4.toml $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory taps3-eco4-source taps3-eco4-spares taps3-eco4-views taps3-eco4-spares-equivalence \
		taps3-eco4-checks taps3-eco4-check-cases bench-taps3-eco4 check-bench-cases-taps3-eco4
	signoff run signoff/$(TOP)_taps3_eco4.toml $(SIGNOFF_ARGS)

# Releases 1.0 to 3.0 were signed off at commit 58e28d5 (run release_2_3), and releases 1.4,
# 2.4 and 3.1 at commit cbbeabd (runs eco3_record, 1g1b_eco3_record and taps3_eco3_record).
# Their layouts still build here; their sign-offs and the faults that patch this file run at
# those commits.

# Every installed program that the flow calls
tools-check:
	@for tool in $(TOOL_COMMANDS) signoff; do \
		command -v $$tool > /dev/null || { echo "not installed: $$tool"; exit 1; }; \
	done

# CI checks the current releases: their testbenches and failing cases, their quick
# sign-offs, the early sign-off on each synthesized netlist, and release 1.5's flow through
# placement with its equivalence, early sign-off and target check. Release 1.5 takes
# release 1.2's pins, so release 1.2 is built first.
test: tools-check bench-eco4 check-bench-cases-eco4 check-bench-cases-taps3-eco4 signoff-quick-all \
	eco4-early-synth 1g1b-eco4-early-synth taps3-eco4-early-synth spares eco4-place eco4-equivalence \
	eco4-early eco4-check-targets

# Each quick check simulates on about one core in up to 6 GB, so three run side by side.
# The copies and descriptions are made first, one after another, because the three share
# the ECO 4 copy. Every check writes its own folder, and output is kept together by target.
signoff-quick-all:
	$(MAKE) --no-print-directory 1g1b-source $(ECO4_1G0_VARS)
	$(MAKE) --no-print-directory 1g1b-source $(ECO4_1G1B_VARS)
	$(MAKE) --no-print-directory taps3-source $(ECO4_TAPS3_VARS)
	$(MAKE) --no-print-directory -j3 -Otarget signoff-quick-eco4 signoff-quick-1g1b-eco4 signoff-quick-taps3-eco4

$(addprefix signoff-quick-,eco4 1g1b-eco4 taps3-eco4):
	signoff run signoff/$(TOP)_$(subst -,_,$(patsubst signoff-quick-%,%,$@)).toml --only lock,design,bench \
		--out build/signoff/quick_$(subst -,_,$(patsubst signoff-quick-%,%,$@))

.PHONY: signoff-quick-eco4 signoff-quick-1g1b-eco4 signoff-quick-taps3-eco4

clean:
	rm -rf $(SYNTH) $(PNR) $(EQ) $(ECO1) $(ECO2) $(SPARES) $(GRADE_1G1) $(TAPS3) $(GRADE_1G1B) $(ECO3) build/1g1b_eco3 build/taps3_eco3 \
		$(ECO4) build/1g1b_eco4 build/taps3_eco4
