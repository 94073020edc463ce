set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $thread_count

# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/$bank_master.lef

# CORNERS
# Every stage after placement times the slow and the fast corner together. A hand-off view
# sets corners to one of them, because a view written with both loaded takes the slow
# clock-to-output at the fast corner.
if {![info exists corners]} {
  set corners {slow fast}
}
set corner_process {slow SS fast FF}
define_corners {*}$corners
foreach corner $corners {
  set library_process [dict get $corner_process $corner]
  foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${library_process}_nldm_2*.lib.gz]
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${library_process}_nldm_2*.lib]
  }

  # The bank has a typical view only, which serves both corners under the derates of the SDC.
  read_liberty -corner $corner $lib_dir/$bank_master.lib
}

# DESIGN
read_db $design_input
if {![info exists mode_sdc]} {
  set mode_sdc sdc/func.sdc
}
read_sdc $mode_sdc
if {$mode_sdc eq "sdc/func.sdc"} {
  # The flow leaves scan_en free so that shift paths between scan flops get hold repair.
  unset_case_analysis [get_ports scan_en]
}

# PARASITICS
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
set_wire_rc -clock -layer M5

set_dont_use {*DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *x1p*_ASAP7* *xp*_ASAP7*}
