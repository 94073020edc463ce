set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $thread_count

# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/$bank_master.lef

# SLOW CORNER
foreach flavour {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_2*.lib]
}
read_liberty $lib_dir/$bank_master.lib

# DESIGN
if {[string match *.odb $design_input]} {
  read_db $design_input
} else {
  read_verilog $design_input
  link_design $design_name
}
read_sdc sdc/func.sdc

# The flow leaves scan_en free so that shift paths between scan flops get hold repair.
unset_case_analysis [get_ports scan_en]

# PARASITICS
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
set_wire_rc -clock -layer M5

set_dont_use {*DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}
