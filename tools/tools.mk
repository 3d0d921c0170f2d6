# SYNTHESIS
SYNTH_TOOL    := gatesyn
SYNTH_RUN      = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_VERSION  = $(shell $(SYNTH_TOOL) --version)

# Release 2.3 maps the grade at high effort, which searches longer on the sized cells
# and keeps the smaller of its high and medium builds.
SYNTH_AREA_OPTIONS := -effort high

# Cells by module, with every module kept as a level
SYNTH_UNITS_RUN = $(SYNTH_TOOL) tools/unit_counts.tcl

# Word-level reference of the RTL for the equivalence check
EQ_REFERENCE   = $(SYNTH_TOOL) ref --top $(TOP) --threads $(THREADS)

# LAYOUT
PNR_TOOL      := laypnr
PNR_RUN        = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION    = $(shell $(PNR_TOOL) --version)

# Netlist of a layout database, with taps and fill left out
PNR_EXPORT     = $(PNR_RUN) tools/export_netlist.tcl

# Timing repair on the routed layout, sourced by the route stage
export ROUTED_REPAIR := tools/routed_repair.tcl

# SIMULATION
SIM_TOOL      := poppy
SIM_RUN        = $(SIM_TOOL) sim --threads $(THREADS)

# EQUIVALENCE
EQ_TOOL       := eqcheck
EQ_RUN         = $(EQ_TOOL) --config
EQ_JOB         = tools/eqcheck/job.yaml.in
# Two netlists, such as an ECO's layout against the synthesis of its patched RTL
EQ_NETLISTS_JOB = tools/eqcheck/netlists_job.yaml.in
EQ_BUDGET_S   := 1800

TOOL_COMMANDS := $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQ_TOOL)

# Files whose content changes what synthesis and layout produce
SYNTH_FILES   := tools/tools.mk tools/synth.tcl
PNR_FILES     := tools/tools.mk $(ROUTED_REPAIR)
