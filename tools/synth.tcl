set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# LIBRARIES
# LVT comes first, so it sets the units and gives the flops and clock gates.
foreach flavour {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_2*.lib]
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Every flop must have a scan twin (DFFHQN to SDFH), scan cells come later, and the
# small xp cells crowd the pins of their rows.
set_dont_use {*DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count 4

# DESIGN
read_rtl -top projector {*}$rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/synth.v
