lassign $argv work_dir reference netlist stages
set libs [lrange $argv 4 end]

# eqcheck refuses links in its paths and inputs in its own folder, so it runs in
# the resolved folder with copies of its inputs one level below.
set work_dir [file normalize $work_dir]
file delete -force $work_dir
file mkdir $work_dir/in
file copy $reference $work_dir/in/ref.v
file copy $reference.boxes $work_dir/in/ref.v.boxes
file copy $stages $work_dir/in/stages

# The scan outputs are rewired by stitching and carry nothing in functional mode,
# so the netlist copy drops them as the reference does.
set text [read [set channel [open $netlist]]]
close $channel
regsub -all {,\s*scan_out\s*\)} $text ")" text
regsub -all {scan_out\s*,\s*} $text "" text
regsub -all {\n\s*output\s*\[15:0\]\s*scan_out;} $text "\n  wire \[15:0\] scan_out;" text
set channel [open $work_dir/in/net.v w]
puts -nonewline $channel $text
close $channel

set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'projector'"
puts $job "verilog_design2_top: 'projector'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'cfg_clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: 1800"
puts $job "threads: 4"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

cd $work_dir
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$status} {
  puts stderr "equivalence: eqcheck did not prove the netlist ($result)"
  exit 1
}
puts "equivalence: netlist proved equal to the RTL"
