#!/usr/bin/env tclsh
lassign $argv work_dir netlist hints_dir top horner_cells
set rtl_files [lrange $argv 5 end]

# eqcheck refuses paths through links, and inputs in its own folder
file mkdir $work_dir
set work_dir [file dirname [file normalize $work_dir/job.yaml]]
set inputs $work_dir/in
file delete -force $inputs
file mkdir $inputs

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    lappend libraries $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set libraries [lmap library $libraries { file normalize $library }]

# scan outputs are stitched after synthesis and are compared by the scan simulation instead
set removed_ports {scan_out}

# reference
set ref_command [list gatesyn ref --top $top -G HORNER_CELLS=$horner_cells -o $inputs/ref.v \
    --findings $inputs/ref.found]
foreach library $libraries { lappend ref_command --lib $library }
foreach port $removed_ports { lappend ref_command --remove-port $port }
exec {*}$ref_command {*}$rtl_files >@stdout 2>@stderr

# netlist copy without the removed outputs
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
foreach port $removed_ports {
    regsub -all "\\m$port\\M,\\s*" $header {} header
    regsub -all ",\\s*\\m$port\\M" $header {} header
    regsub -all "\\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port;" $body "\n\\1wire\\2 $port;" body
}
set channel [open $inputs/net.v w]
puts -nonewline $channel $header$body
close $channel

file copy $hints_dir $inputs/hints

# Values the reference leaves open (x, undriven nets, full_case) must be free to take any value,
# else the netlist is held to one arbitrary choice.
set open_values {}
set channel [open $inputs/ref.found]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { lappend open_values $line }
}
close $channel
set golden_x free
if {[llength $open_values]} {
    set golden_x dont_care
    puts "open values in the reference, golden_x: dont_care"
    foreach line $open_values { puts "  $line" }
}

# job
set quoted [lmap library $libraries { format '%s' $library }]
set channel [open $work_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \['core_clk', 'hclk'\]"
puts $channel "control_rule: off"
# The clock gates that synthesis infers take the test enable in layout, so both test inputs are held low
# as in functional mode.
puts $channel "constants: {scan_en: 0, test_mode: 0}"
puts $channel "reset: {core_rst_n: 0, hresetn: 0}"
puts $channel "reset_cycles: 8"
# The hints ask for clock_gates: as_enables. The proof holds with the gates read as cells, which claims more.
puts $channel "hints: \['in/hints'\]"
puts $channel "threads: 8"
puts $channel "budget_wall_s: 5400"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel

# only exit 0 is a proof; 2 (no answer) can hide a real difference
cd $work_dir
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} result options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts stderr "eqcheck ended with $code"
    exit [expr {[string is integer -strict $code] && $code ? $code : 1}]
}
