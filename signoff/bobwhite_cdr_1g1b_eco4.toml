include = "signoff/bobwhite_cdr_1g1b_eco4.limits.toml"
design = "build/1g1b_eco4/design.json"

# Release 2.5: release 2.4 repaired (ECO 4). The design is the ECO 4 copy at the grade's
# period, laid out afresh by release 2.4's stages, with its own spare groups. It drops in for
# release 2.4.
[vars]
layout = "build/1g1b_eco4/spares/pnr"

[files]
synth = "build/1g1b_eco4/synth/bobwhite_cdr.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# GOALS
# The repaired netlist, within 2% of release 2.4's 19,583 cells. The repair adds no flop,
# and the area mapping moves up to about 1.6% of the cells between copies that differ this
# little.
[[goal]]
figure = "synth_cells"
max = 19974

# The area that the stages add after the floorplan, without the spares, is held to release
# 2.1's by the own check (make 1g1b-eco4-checks). The sign-off's cell area counts the spares,
# whose number moves with the layout, so it is no goal here.

# MODES
# The grade selects its periods from constraints/grades.tcl.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1g1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "1g1" }

# PORTS
# The scan ports are sclk ports. In function they carry no data, and they get
# the budget of the other sclk inputs so that every port stays timed.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# EXTRA BENCH
# The testbench with pin probes on every SRAM and on the response's crossing, which check
# the enables against the SRAM rule and the response against the port's capture. It is kept
# apart from the testbench because that one must stay at the ports for the gate-level runs.
# A bench holds twelve runs at most, so the fourteen runs are split over two benches. make
# bench-eco4 runs them all with the probes.
[[extra_bench]]
top = "bobwhite_cdr_probed_tb"
files = ["models/fakeram7_64x28.sv", "models/fakeregfile_128x64.sv", "models/fakeram7_256x32.sv",
         "build/eco4/src/tb/cdr_model.sv", "build/eco4/src/tb/bobwhite_cdr_tb.sv", "build/eco4/src/tb/sram_probes.sv"]
plusargs = ["+test=workload", "+test=low_rate", "+test=div_sync", "+test=resets", "+test=delays",
            "+test=reset_phase", "+test=config_in_reset", "+test=table_after_run", "+test=restart_drain",
            "+test=short_runs", "+test=access_after_reset", "+test=reset_cut"]

# response_at_reset cuts table and status accesses by a data-path reset at every sclk edge up
# to the one that completes them.
[[extra_bench]]
top = "bobwhite_cdr_probed_tb"
files = ["models/fakeram7_64x28.sv", "models/fakeregfile_128x64.sv", "models/fakeram7_256x32.sv",
         "build/eco4/src/tb/cdr_model.sv", "build/eco4/src/tb/bobwhite_cdr_tb.sv", "build/eco4/src/tb/sram_probes.sv"]
plusargs = ["+test=invalid_samples", "+test=response_at_reset"]

# MACROS
[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# POWER
# The chip's bumps sit on a 30 um pitch with 16 um pads, VDD and VSS in a
# checkerboard. Each feed point is an M9 strap crossing under a bump of its
# net, copied from build/1g1b_eco4/pnr/reports/power_sources.toml, which the power-grid
# stage writes; copy them again whenever the die or the mesh changes.
[power]
sources.VDD = [
    ["M9", 12.360, 12.360], ["M9", 12.360, 18.360], ["M9", 18.360, 12.360],
    ["M9", 18.360, 18.360], ["M9", 12.360, 72.360], ["M9", 12.360, 78.360],
    ["M9", 18.360, 72.360], ["M9", 18.360, 78.360], ["M9", 42.360, 42.360],
    ["M9", 42.360, 48.360], ["M9", 48.360, 42.360], ["M9", 48.360, 48.360],
    ["M9", 72.360, 12.360], ["M9", 72.360, 18.360], ["M9", 78.360, 12.360],
    ["M9", 78.360, 18.360], ["M9", 72.360, 72.360], ["M9", 72.360, 78.360],
    ["M9", 78.360, 72.360], ["M9", 78.360, 78.360], ["M9", 102.360, 42.360],
    ["M9", 102.360, 48.360], ["M9", 108.360, 42.360], ["M9", 108.360, 48.360],
    ["M9", 132.360, 12.360], ["M9", 132.360, 18.360], ["M9", 132.360, 72.360],
    ["M9", 132.360, 78.360],
]
sources.VSS = [
    ["M9", 9.360, 39.360], ["M9", 9.360, 45.360], ["M9", 9.360, 51.360],
    ["M9", 15.360, 39.360], ["M9", 15.360, 45.360], ["M9", 15.360, 51.360],
    ["M9", 21.360, 39.360], ["M9", 21.360, 45.360], ["M9", 21.360, 51.360],
    ["M9", 39.360, 9.360], ["M9", 39.360, 15.360], ["M9", 39.360, 21.360],
    ["M9", 45.360, 9.360], ["M9", 45.360, 15.360], ["M9", 45.360, 21.360],
    ["M9", 51.360, 9.360], ["M9", 51.360, 15.360], ["M9", 51.360, 21.360],
    ["M9", 39.360, 69.360], ["M9", 39.360, 75.360], ["M9", 39.360, 81.360],
    ["M9", 45.360, 69.360], ["M9", 45.360, 75.360], ["M9", 45.360, 81.360],
    ["M9", 51.360, 69.360], ["M9", 51.360, 75.360], ["M9", 51.360, 81.360],
    ["M9", 69.360, 39.360], ["M9", 69.360, 45.360], ["M9", 69.360, 51.360],
    ["M9", 75.360, 39.360], ["M9", 75.360, 45.360], ["M9", 75.360, 51.360],
    ["M9", 81.360, 39.360], ["M9", 81.360, 45.360], ["M9", 81.360, 51.360],
    ["M9", 99.360, 9.360], ["M9", 99.360, 15.360], ["M9", 99.360, 21.360],
    ["M9", 105.360, 9.360], ["M9", 105.360, 15.360], ["M9", 105.360, 21.360],
    ["M9", 111.360, 9.360], ["M9", 111.360, 15.360], ["M9", 111.360, 21.360],
    ["M9", 99.360, 69.360], ["M9", 99.360, 75.360], ["M9", 99.360, 81.360],
    ["M9", 105.360, 69.360], ["M9", 105.360, 75.360], ["M9", 105.360, 81.360],
    ["M9", 111.360, 69.360], ["M9", 111.360, 75.360], ["M9", 111.360, 81.360],
    ["M9", 129.360, 39.360], ["M9", 129.360, 45.360], ["M9", 129.360, 51.360],
    ["M9", 135.360, 39.360], ["M9", 135.360, 45.360], ["M9", 135.360, 51.360],
]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["rec_data[244]", "rec_data[245]", "rec_data[246]", "rec_data[247]", "rec_data[248]", "rec_data[249]", "rec_data[250]", "rec_data[251]", "rec_data[252]", "rec_data[253]", "rec_data[254]", "rec_data[255]"]
reason = "record bits 255 to 244 are zero by the record format"

# CROSSINGS
# The register-domain chain ends at one of the scan outputs, which function mode
# times against sclk like the other scan ports. The port carries test data only.
[[crossing]]
scheme = "other"
from = ["u_registers.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the register-domain scan chain reaches its scan output, a test port that carries no data in function"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are outside pins that release through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode holds every synchronizer output inactive, so the resets reach no data register while the chains shift"

[[crossing]]
scheme = "reset"
from = ["u_clock.u_cfg_reset.stage2"]
reason = "the register-domain reset enters the sclk domain through a level synchronizer whose output only clears the data path's end of the table handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.run", "u_registers.request_toggle", "u_run.run_busy", "u_table_access.ack_toggle", "u_run.dp_ready", "u_registers.reset_seen"]
reason = "RUN and RUNNING are slow levels, the request and acknowledge toggles start and end each table or status access, and the data path's reset flag and the port's acknowledge of it form a four-phase handshake in which each level holds until the other end has taken it; the data path's hold after its reset clears the request synchronizer until the port has dropped its request, and the acknowledge toggle returns to 0 only once the port has taken DP_RESET"
gated_by = ["u_run.port_hold"]

[[crossing]]
scheme = "qualified"
from = ["u_registers.ui_period", "u_registers.record_delay", "u_registers.phase_start", "u_registers.loop_kp", "u_registers.loop_ki", "u_registers.loop_delay", "u_registers.jitter_step", "u_registers.jitter_enable", "u_registers.int_start"]
reason = "the data path loads its copy once, at the sclk edge at which it first sees RUN after its synchronizer, and the port refuses configuration writes while RUN or RUNNING is 1; a register reset clears RUN at the edge that clears these registers, so a run whose load that reset could reach sees RUN fall before its start and does not start"

[[crossing]]
scheme = "qualified"
from = ["u_registers.request_status", "u_registers.request_table", "u_registers.request_jitter", "u_registers.request_write", "u_registers.request_word", "u_registers.request_wdata"]
reason = "the request fields are held from before the request toggle until its acknowledge returns, and the data path reads them only after the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_table_access.response_data", "u_table_access.response_refused"]
reason = "the data path changes the response only at the sclk edge at which it acknowledges an open request, and neither reset changes it; the register port reads it only after that acknowledge is synchronized and before it raises its next request"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after the floorplan"


# FAULTS
# ECO 3's clearing of the response, the port's early clearing of its request toggle and
# ECO 1's reset terms back in the copy, which the probed testbench must catch, SLVT beyond
# the plan, pins placed afresh, the constraints falling back to the 1.0 GHz period and the
# netlist mapped without the recovery. A fault that lays the design out again names the
# large files of its copy.
[[fault]]
name = "response_cleared_at_reset"
patch = "tests/faults/eco4_response_cleared.patch"
command = "make bench-eco4 THREADS=4"
says = "response changed at sclk edge"

[[fault]]
name = "toggle_cleared_at_once"
patch = "tests/faults/eco4_toggle_cleared.patch"
command = "make bench-eco4 THREADS=4"
says = "request toggle changed in the register reset"

[[fault]]
name = "eco2_reset_terms_back"
patch = "tests/faults/eco2_reset_terms_back.patch"
command = "make bench-eco4 THREADS=4"
says = "jitter table not read at hclk edge"

[[fault]]
name = "grade_period_of_1g0"
patch = "tests/faults/grade_period_of_1g0.patch"
fails = "sdc"

[[fault]]
name = "slvt_beyond_plan"
patch = "tests/faults/slvt_beyond_plan.patch"
build = "make 1g1b-eco4-spares"
command = "make 1g1b-eco4-check-slvt"
says = "is over 20"
needs = ["build/spares/pnr/6_final.def", "build/1g1b_eco4/spares/pnr/6_final.def"]
release = true

[[fault]]
name = "pins_afresh"
patch = "tests/faults/eco4_pins_afresh.patch"
build = "make 1g1b-eco4-floorplan && cp build/1g1b_eco4/pnr/2_floorplan.def build/1g1b_eco4/spares/pnr/6_final.def"
fails = "frozen"
needs = ["build/spares/pnr/6_final.def"]
release = true

[[fault]]
name = "area_unrecovered"
patch = "tests/faults/eco4_area_unrecovered.patch"
build = "make 1g1b-eco4-place"
command = "make 1g1b-eco4-check-targets"
says = "of the fixed core against at most 54.0%"
needs = ["build/spares/pnr/6_final.def", "build/1g1b_eco4/synth/bobwhite_cdr.v", "build/1g1b_eco4/pnr/2_floorplan.odb",
         "build/1g1b_eco4/pnr/2_floorplan.def", "build/1g1b_eco4/pnr/3_pdn.odb", "build/1g1b_eco4/pnr/4_place.odb",
         "build/1g1b_eco4/pnr/4_place.def"]
release = true
