include = "signoff/bobwhite_cdr_taps3_eco4.limits.toml"
design = "build/taps3_eco4/design.json"

# Release 3.2: release 3.1 repaired (ECO 4). The design is the three-tap copy with ECO 4,
# laid out afresh by release 3.1's stages, with its own spare groups.
[vars]
layout = "build/taps3_eco4/spares/pnr"

[files]
synth = "build/taps3_eco4/synth/bobwhite_cdr.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# GOALS
# The repaired netlist, within 2% of release 3.1's 17,425 cells. The repair adds no flop,
# and the area mapping moves up to about 1.6% of the cells between copies that differ this
# little.
[[goal]]
figure = "synth_cells"
max = 17773

# MODES
# The 1.0 GHz grade's periods and the three-tap table, whatever the shell holds.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "1g0", TAPS = "3" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "1g0", TAPS = "3" }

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
# bench-taps3-eco4 runs them all with the probes.
[[extra_bench]]
top = "bobwhite_cdr_probed_tb"
files = ["models/fakeram7_64x21.sv", "models/fakeregfile_128x64.sv", "models/fakeram7_256x32.sv",
         "build/taps3_eco4/src/tb/cdr_model.sv", "build/taps3_eco4/src/tb/bobwhite_cdr_tb.sv", "build/taps3_eco4/src/tb/sram_probes.sv"]
plusargs = ["+test=workload", "+test=low_rate", "+test=div_sync", "+test=resets", "+test=delays",
            "+test=reset_phase", "+test=config_in_reset", "+test=table_after_run", "+test=restart_drain",
            "+test=short_runs", "+test=access_after_reset", "+test=reset_cut"]

# response_at_reset cuts table and status accesses by a data-path reset at every sclk edge up
# to the one that completes them.
[[extra_bench]]
top = "bobwhite_cdr_probed_tb"
files = ["models/fakeram7_64x21.sv", "models/fakeregfile_128x64.sv", "models/fakeram7_256x32.sv",
         "build/taps3_eco4/src/tb/cdr_model.sv", "build/taps3_eco4/src/tb/bobwhite_cdr_tb.sv", "build/taps3_eco4/src/tb/sram_probes.sv"]
plusargs = ["+test=invalid_samples", "+test=response_at_reset"]

# MACROS
[[macro]]
name = "fakeram7_64x21"
model = ["models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# POWER
# The chip's bumps sit on release 1.0's 30 um pitch with 16 um pads, VDD and VSS in a
# checkerboard, over the derivative's die. Each feed point is an M9 strap crossing under a
# bump of its net, copied from build/taps3_eco4/pnr/reports/power_sources.toml, which the
# power-grid stage writes; copy them again whenever the die or the mesh changes.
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
# The RTL faults patch rtl/, so their build makes the three-tap ECO 4 copy again.
[[fault]]
name = "divider_reset"
patch = "tests/faults/divider_reset.patch"
build = "make taps3-eco4-source"
fails = "bench"

[[fault]]
name = "record_capture_early"
patch = "tests/faults/record_capture_early.patch"
build = "make taps3-eco4-source"
fails = "bench"

[[fault]]
name = "table_write_while_run"
patch = "tests/faults/table_write_while_run.patch"
build = "make taps3-eco4-source"
fails = "bench"

# ECO 3's clearing of the response, the port's early clearing of its request toggle and
# ECO 1's reset terms back in the copy, which the probed testbench must catch
[[fault]]
name = "response_cleared_at_reset"
patch = "tests/faults/eco4_response_cleared.patch"
command = "make bench-taps3-eco4 THREADS=4"
says = "response changed at sclk edge"

[[fault]]
name = "toggle_cleared_at_once"
patch = "tests/faults/eco4_toggle_cleared.patch"
command = "make bench-taps3-eco4 THREADS=4"
says = "request toggle changed in the register reset"

[[fault]]
name = "eco2_reset_terms_back"
patch = "tests/faults/eco2_reset_terms_back.patch"
command = "make bench-taps3-eco4 THREADS=4"
says = "jitter table not read at hclk edge"

[[fault]]
name = "run_gate_closed_in_reset"
patch = "tests/faults/run_gate_closed_in_reset.patch"
build = "make taps3-eco4-source"
command = "make check-control-known-taps3-eco4 THREADS=4"
says = "unknown values after reset"

# The crossings check reads only the netlist, so these two are judged on the
# floorplan stage's DEF, before scan stitching and placement.
[[fault]]
name = "reset_synchronizer_bypass"
patch = "tests/faults/reset_synchronizer_bypass.patch"
build = "make taps3-eco4-floorplan && cp build/taps3_eco4/pnr/2_floorplan.def build/taps3_eco4/spares/pnr/6_final.def"
fails = "crossings:reset/rst_n"

[[fault]]
name = "run_synchronizer_one_stage"
patch = "tests/faults/run_synchronizer_one_stage.patch"
build = "make taps3-eco4-floorplan && cp build/taps3_eco4/pnr/2_floorplan.def build/taps3_eco4/spares/pnr/6_final.def"
fails = "crossings:synchroniser/u_registers.run"

[[fault]]
name = "step_word_multicycle"
patch = "tests/faults/step_word_multicycle.patch"
command = "make taps3-eco4-check-clock-relations"
says = "off their relation"
needs = ["build/taps3_eco4/spares/pnr/6_final.odb", "build/taps3_eco4/spares/pnr/6_final.spef"]
release = true

# A table pair that is no longer mirrored
[[fault]]
name = "table_unmirrored"
patch = "tests/faults/table_unmirrored.patch"
build = "make taps3-eco4-place"
command = "make taps3-eco4-check-targets"
says = "pins not facing"
release = true
