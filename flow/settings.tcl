# PLATFORM
set PLATFORM_DIR $::env(PLATFORM_DIR)
set DESIGN_NAME bobwhite_cdr
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set PLACE_SITE asap7sc7p5t
set TABLE_MASTER [expr {$::env(TAPS) == 3 ? "fakeram7_64x21" : "fakeram7_64x28"}]
set MACRO_MASTERS [list $TABLE_MASTER fakeregfile_128x64 fakeram7_256x32]
set MACRO_LEF_FILES [lmap master $MACRO_MASTERS {file join $PLATFORM_DIR lef $master.lef}]
# The kit has typical views only for these macros, so they serve the slow corner too.
set MACRO_LIB_FILES [lmap master $MACRO_MASTERS {file join $PLATFORM_DIR lib NLDM $master.lib}]

# Cell flavors are the suffixes of the kit's names (R, L, SL); each stage takes those
# that the netlist uses.
proc cell_lef_file {flavor} {
    return [file join $::PLATFORM_DIR lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}

# The kit ships SIMPLE_RVT_FF twice, in two files of one library name and equal content,
# so only the first file of each library kind is taken.
proc cell_liberty_files {flavor corner} {
    set dir [file join $::PLATFORM_DIR lib NLDM]
    set files [glob -directory $dir asap7sc7p5t_*_${flavor}VT_${corner}_nldm_*.lib*]
    set kinds {}
    set taken {}
    foreach file [lsort [lsearch -all -inline -not -regexp $files {DFFHQN.*FAKE}]] {
        regexp {asap7sc7p5t_(\w+?)_nldm} [file tail $file] -> kind
        if {$kind ni $kinds} {
            lappend kinds $kind
            lappend taken $file
        }
    }
    return $taken
}

# Flavors whose cell LEFs the database holds, as the floorplan read them
proc flavors_in_use {} {
    set flavors {}
    foreach lib [[ord::get_db] getLibs] {
        if {[regexp {_28_(SL|L|R)_} [$lib getName] -> flavor]} {
            lappend flavors $flavor
        }
    }
    return $flavors
}

# Cell Liberty of one corner for the flavors in use
proc corner_cell_liberty_files {corner} {
    set files {}
    foreach flavor [flavors_in_use] {
        lappend files {*}[cell_liberty_files $flavor $corner]
    }
    return $files
}

# LIBRARIES
set SETUP_CORNER SS
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# GRADE
# Release 2.3 is the grade's second base-layer revision, b, laid out from a netlist mapped
# for less area. Release 1.4 takes revision b at the 1.0 GHz grade, because its netlist
# needs the same mapping to fit release 1.2's outline and then misses the same cones.
# Release 3.1 is the derivative's revision b, which changes only its global route. Release
# 2.5 is the grade's revision c, which is revision b with the derivative's global route.
set GRADE 1g0
if {[info exists ::env(GRADE)]} {
    set GRADE $::env(GRADE)
}
set REVISION a
if {[info exists ::env(LAYOUT_REVISION)] && $::env(LAYOUT_REVISION) ne ""} {
    set REVISION $::env(LAYOUT_REVISION)
}
set AREA_RECOVERY [expr {$REVISION in {b c} && $::env(TAPS) == 4}]
# The 1.1 GHz grade, the three-tap derivative and revision b read the SLVT cells too, and
# put them only on their setup-critical cones after the tree, so repair may not choose them.
set SLVT_CONES [expr {$GRADE eq "1g1" || $::env(TAPS) == 3 || $AREA_RECOVERY}]
if {$SLVT_CONES} {
    lappend DONT_USE_CELLS *_ASAP7_75t_SL
}
# Its setup-critical cones take SLVT after the tree and before its timing repair too.
set SLVT_BEFORE_REPAIR $AREA_RECOVERY

# FLOORPLAN
# The outline is frozen. It came from 54% utilization at aspect 1.5 at the first
# synthesis, and a later netlist changes only the utilization. The three-tap derivative
# has an outline of its own, from its own first synthesis.
if {$::env(TAPS) == 3} {
    set DIE_AREA {0 0 133.758 90.720}
    set CORE_AREA {2.16 2.16 131.598 88.560}
} else {
    set DIE_AREA {0 0 140.184 95.040}
    set CORE_AREA {2.16 2.16 138.024 92.880}
}
# The 64x21 table row is about 36 um shorter than the 64x28 row, so at three taps the
# jitter table stands at the core centre and the table pairs share out the west half.
set JITTER_AT_CENTRE [expr {$::env(TAPS) == 3}]
set TABLE_CHANNEL 6.0
# The jitter table's lowest pins leave through this gap beside the south table row. At
# 1.08 um the rails in front of the jitter table end under an M5 strap and lose their vias.
set JITTER_GAP 1.5
# Two facing banks put 13 pins on each micron of a pin channel, and a 3.24 um channel
# overflowed in the trial route.
set DELAY_PIN_CHANNEL 4.32
set DELAY_LOGIC_CHANNEL 4.32
set DELAY_SPINE 3.24
set OUTPUT_STRIP 4.32
set MACRO_ROWS_HALO_X 1.08
set MACRO_ROWS_HALO_Y 0.54
set TAPCELL_DISTANCE 25

# PINS
set IO_PLACER_H M4
set IO_PLACER_V M5
set WEST_PIN_SPAN 40.0
set PIN_CORNER_AVOIDANCE 3.0

# SCAN
set SCAN_CHAINS 8
set SCAN_SWAP {DFFHQN SDFH DFFLQN SDFL}
# Root gates and clock ports that name each functional domain
set SCAN_DOMAIN_GATES {sclk u_gate_sclk hclk u_gate_hclk qclk u_gate_qclk register u_cfg_mux}
set SCAN_DOMAIN_PORTS {sclk sclk cfg_clk register}
set SYNC_FIRST_STAGE_PATTERN {*stage1*}

# POWER GRID
set PDN_RAIL_WIDTH 0.018
# Layer, width, spacing, pitch and offset
set PDN_STRAPS {
    M5 0.12  0.072 5.4  0.300
    M6 0.288 0.096 5.4  0.513
    M7 0.544 0.192 10.8 1.000
    M8 2.0   1.0   6.0  1.200
    M9 2.0   1.0   6.0  1.200
}
# Coefficient table straps: layer, width, spacing, pitch and offset
set PDN_TABLE_STRAPS {
    M5 0.12  0.072 1.08  0.300
    M6 0.288 0.096 1.536 0.384
    M7 0.544 0.192 2.16  0.300
}
# The chip's bump grid feeds the block: a square grid of 30 um pitch, VDD and VSS in a
# checkerboard, each bump a 16 um pad. The block is fed at the M9 mesh points under the
# pads, so each rail has a feed every 42 um (diagonal) rather than on every strap.
set PDN_BUMP_PITCH 30.0
set PDN_BUMP_SIZE 16.0
set PDN_BUMP_OFFSET 15.0
# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set PDN_LAYER_RESISTANCE {M8 8.4e-3 M9 8.9e-3}

# PLACEMENT
set PLACE_DENSITY 0.62
set ROOT_GATES {u_clock.u_gate_sclk.u_icg u_clock.u_gate_hclk.u_icg u_clock.u_gate_qclk.u_icg}
# The distribution's setup gate clocks the offset registers that start the base recursion.
# Placed by its sinks, it made them 28 ps late at the derivative's base registers, so there
# and in release 2.3 it is fixed beside the root gates and its branch starts at the root.
set ROOT_SIDE_GATES [expr {$::env(TAPS) == 3 || $AREA_RECOVERY ? {u_samples.u_distribution.u_setup_gate.u_icg} : {}}]
set PORT_BUFFER BUFx2_ASAP7_75t_R
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4
set POWER_MESH_LAYERS {M8 M9}
set ROUTING_LAYER_ADJUSTMENT 0.25

# CLOCK TREE
set HOLD_CORNER FF
set CLOCK_WIRE_LAYER M5
set CTS_ROOT_BUFFER BUFx12f_ASAP7_75t_L
set CTS_BUFFERS {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_MAX_SKEW 50
# A drop-in for release 1.2 keeps the sample registers within 10 ps of release 1.2's
# insertion, and the tree builder takes no target for one group. Release 2.4's tree reached
# them 10.1 ps early at SS, and one BUFx12f in front of a leaf's sample registers delays
# them about 23 ps there, so with SAMPLE_DELAY six of their eight leaf nets, in name order,
# take one.
set SAMPLE_DELAY [expr {[info exists ::env(SAMPLE_DELAY)] && $::env(SAMPLE_DELAY) eq "1"}]
set SAMPLE_REGISTERS u_samples.u_input.*
set SAMPLE_DELAY_BUFFER BUFx12f_ASAP7_75t_R
set SAMPLE_DELAY_NETS 6
set SETUP_MARGIN 10
set HOLD_MARGIN 15

# ROUTING
set ROUTER_SEED 0
set UPPER_ROUTING_LAYERS M6-M7
set UPPER_LAYER_ADJUSTMENT 0.15
# The grade's netlist left one track of overflow in the delay-line spine at the placement's
# 0.25, and the derivative two at the pin edges of banks 0 and 1, so their global route
# holds back less on M2 to M7. The derivative's revision b, release 3.1, still left one
# track at the pin edge of bank 4 at 0.2, and the grade's revision c, release 2.5, one track
# on M3 at the mouth of the pin channel of tables 6 and 7.
set GLOBAL_ROUTE_ADJUSTMENT [expr {$GRADE eq "1g1" || $::env(TAPS) == 3 ? 0.2 : $ROUTING_LAYER_ADJUSTMENT}]
if {($::env(TAPS) == 3 && $REVISION eq "b") || $REVISION eq "c"} {
    set GLOBAL_ROUTE_ADJUSTMENT 0.15
}
set ROUTED_SETUP_MARGIN 10
set ROUTED_HOLD_MARGIN 10
# A path whose setup slack on the routed wires is under this share of its budget, and the
# extra slack in ps that the routed repair needs, takes SLVT, unless a path at the hold
# corner holds by less than the last figure through the cell.
set SLVT_KEEP_PERCENT 5
set SLVT_EXTRA_SLACK 20
set SLVT_HOLD_SLACK 25
# Release 2.3 starts its routed step with most worst paths already in SLVT, so the step
# looks again for the next path to each endpoint, up to this many times.
set SLVT_ROUNDS [expr {$AREA_RECOVERY ? 4 : 1}]

# FINISH
set FILL_CELLS {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
# The kit has no layout for these macros, so they stay empty cells in the GDS.
set GDS_EMPTY_MACROS {fakeram7_* fakeregfile_*}
set LAYER_TECHNOLOGY $PLATFORM_DIR/KLayout/asap7.lyt

proc cell_gds_file {flavor} {
    return [file join $::PLATFORM_DIR gds asap7sc7p5t_28_${flavor}_220121a.gds]
}
