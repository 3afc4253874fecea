# pwg functional mode, in ps and fF

# Clocks
create_clock -name clk -period 1017.2 [get_ports clk]
create_clock -name cfg_clk -period 4069.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Clock pins may see at most 60 ps of slew at the typical corner. The tree is
# built and repaired at the slow corner, where the same buffers are about a
# quarter slower, so the bound here is 75 ps.
set_max_transition -clock_path 75 [all_clocks]

# Scan enable
if {![info exists ::pwg_scan_en_free]} {
  # scan_en is held low in functional mode, since shift is timed in its own mode.
  # The flow's SDC sets pwg_scan_en_free to leave it switching, so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The hand-off timing views are written without the driving cell, because the
# timing model would count it into every arc.
if {![info exists ::pwg_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so it takes 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets, counted from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# West edge, snapshot input
set snapshot_inputs [get_ports {snapshot_valid snapshot_data[*] snapshot_context[*]}]
set_input_delay {*}$core_arrival -max 450 $snapshot_inputs
set_input_delay {*}$core_arrival -min 0 $snapshot_inputs
set_output_delay {*}$core_arrival -max 450 [get_ports snapshot_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports snapshot_ready]

# West edge, Type II input
set type2_inputs [get_ports {type2_valid type2_data[*] type2_context[*] type2_layer[*]}]
set_input_delay {*}$core_arrival -max 400 $type2_inputs
set_input_delay {*}$core_arrival -min 0 $type2_inputs
set_output_delay {*}$core_arrival -max 400 [get_ports type2_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports type2_ready]

# East edge, weight output
set weight_outputs [get_ports {weight_valid weight_data[*] weight_context[*] weight_layer[*]}]
set_output_delay {*}$core_arrival -max 500 $weight_outputs
set_output_delay {*}$core_arrival -min 0 $weight_outputs
set_input_delay {*}$core_arrival -max 500 [get_ports weight_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports weight_ready]

# North edge, register port and its reset
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_arrival -max 1600 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs
set_output_delay {*}$cfg_arrival -max 1600 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs

# North edge, core reset
set_input_delay {*}$core_arrival -max 500 [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_n]

# North edge, scan pins; chain 7 runs on cfg_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max 500 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 500 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$cfg_arrival -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_arrival -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[7]}]

# Clock domain crossings
# The register port crosses as a four-phase handshake. The request level passes
# a two-stage synchronizer into the core, and the address and write data it reads
# are held while the level is high, so one core period bounds every path.
set_max_delay 1017.2 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold across the crossing is meaningless, since the two clocks have no phase relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The acknowledge level passes a synchronizer back to cfg_clk, and the read data
# it reads is held while the level is high, so the same bound serves.
set_max_delay 1017.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Hold is cut for the same reason in this direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
