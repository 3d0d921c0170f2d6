# PERIODS
# The grade's sclk period, which GRADE selects
source [file join [file dirname [info script]] .. constraints grades.tcl]

# SETUP KEEP
# Setup slack that every path of a class keeps, in percent of its own budget, as the plan
# sets it (Bobwhite-CDR plan, Timing). A share rather than picoseconds, so that the keep
# follows the grade's period.
set setup_keep_percent 5

# PHASE ENDPOINTS
# Brackets in a pattern are part of the name.
set recursion_ends {
    u_samples.u_distribution.hclk_edge* u_samples.u_distribution.step[*
    u_samples.u_distribution.base[* u_samples.u_distribution.edge_base[*
    u_samples.u_distribution.base_slip*
}
set table_ends {u_samples.u_interp_*.sram_address[* u_samples.u_interp_*.select[*}
set phase_ends [concat $recursion_ends $table_ends]

# GROUPS OF REGISTERS
set sample_starts {u_samples.* u_records.u_detector.* port:smp_* port:div_sync}
set sample_ends {u_samples.* u_records.u_detector.* u_records.u_votes.* u_records.u_packer.*}
set qclk_registers {u_records.u_crossing.* u_records.u_delay.* u_records.u_output.*}
set data_clock_names {sclk hclk qclk}

# CLASSES
# Each class has a period in ps and groups of launch clock, capture clock, checks, start
# patterns, end patterns and an optional flag. Patterns name register and SRAM instances,
# or ports after port:, and one that starts with ! takes names out again. Every group must
# find a path unless it is flagged optional. The distribution's paths to the phase
# endpoints belong to the phase class only.
set risk_classes [list \
    sample [dict create period $sclk_period title "sclk sample path" groups [list \
        [list sclk sclk {setup hold} [concat $sample_starts !u_samples.u_distribution.*] $sample_ends] \
        [list sclk sclk {setup hold} u_samples.u_distribution.* \
            [concat $sample_ends [lmap end $phase_ends {string cat ! $end}]]]]] \
    phase [dict create period $sclk_period title "phase word and its fanout" groups [list \
        [list hclk sclk {setup hold} u_loop.* u_samples.*] \
        [list sclk sclk {setup hold} u_samples.u_distribution.* $recursion_ends] \
        [list sclk sclk {setup hold} u_samples.u_distribution.* $table_ends]]] \
    votes [dict create period $sclk_period title "votes, sclk to hclk" groups [list \
        [list sclk hclk {setup hold} u_records.u_votes.* u_loop.*]]] \
    record [dict create period $sclk_period title "record, sclk to qclk" groups [list \
        [list sclk qclk {setup hold} u_records.u_packer.* u_records.u_crossing.*]]] \
    delay [dict create period [expr {4 * $sclk_period}] title "qclk delay line and rec_* outputs" groups [list \
        [list qclk qclk {setup hold} $qclk_registers [concat $qclk_registers port:rec_*]]]] \
    register [dict create period 10000 title "register port and cfg_clk" groups [concat \
        [list [list cfg_clk cfg_clk {setup hold} {* port:cfg_*} {* port:cfg_*}]] \
        [lmap clock $data_clock_names {list cfg_clk $clock setup * * optional}] \
        [lmap clock $data_clock_names {list $clock cfg_clk setup * {* port:cfg_*} optional}]]] \
]
