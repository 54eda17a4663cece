# avg_top settings

# design
set top_module avg_top
set sdc_files {constraints/avg_top_func.sdc constraints/avg_top_shift.sdc}

# lanes and SRAMs, the SRAM with its typical view standing in at every corner
set fakeram_dir $::env(FLOW_HOME)/platforms/asap7
set macro_lefs [list build/avg_lane/views/avg_lane.lef $fakeram_dir/lef/fakeram_256x64.lef]
set macro_libs_slow [list build/avg_lane/views/avg_lane_slow.lib $fakeram_dir/lib/NLDM/fakeram_256x64.lib]
set macro_libs_typical [list build/avg_lane/views/avg_lane_typical.lib $fakeram_dir/lib/NLDM/fakeram_256x64.lib]
set macro_libs_fast [list build/avg_lane/views/avg_lane_fast.lib $fakeram_dir/lib/NLDM/fakeram_256x64.lib]

# floorplan
set tap_cell TAPCELL_ASAP7_75t_L

# placement and routing
set min_route_layer M2
set max_route_layer M7
set place_density 0.60
set threads 4

# Registers copied per bank or per lane on purpose, by cell name
set synth_unmerged_registers {*u_bank.* *u_sched.* *lane_rst_n*}
