# aragats_sdm, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

set clk_period 10000
set pclk_period 10000

# Registers by RTL path
# Synthesis keeps the units as levels and names them with unit_separator ("/");
# the flat netlist of the layout joins the levels of the same path with ".".
proc registers {paths} {
  if {[info exists ::unit_separator]} {
    set paths [string map [list . $::unit_separator] $paths]
  }
  return [get_cells $paths]
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 250 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# The flow sets clock_tree_built and sources this file again after clock tree
# synthesis: from then on the clocks are propagated and every port budget below
# counts from the mean arrival at its clock's registers.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# Test pins
# Shift holds scan_en high: every flop takes its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode high takes the reset synchronizers out of the path, so the tester
# drives reset directly.
set_case_analysis 1 [get_ports test_mode]

# Asynchronous reset pins
# rst_n and presetn clear the first two stages of their synchronizers at any
# time in this mode too, and those stages' outputs go unread while test_mode
# is high. Their removal check, which means nothing for such an input, is
# dropped as in the functional mode. The tester's reset reaches the delay
# stages through the bypass and is timed there as any clk or pclk input.
set clk_reset_stages [registers {u_clk_reset.stage1_q* u_clk_reset.stage2_q*}]
set_false_path -hold -from [get_ports rst_n] -to $clk_reset_stages ;# asynchronous pin
set pclk_reset_stages [registers {u_pclk_reset.stage1_q* u_pclk_reset.stage2_q*}]
set_false_path -hold -from [get_ports presetn] -to $pclk_reset_stages ;# asynchronous pin

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs take these derates like every cell: their slow and fast views
# carry the corners (doc/plan.rst, Memories).

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {llr_valid llr_sof llr_data[*]}]

# Every port has 4 ns on either side of its clock in shift.
set budget 4000

# clk ports
set clk_budget [at_mean_arrival clk]
set clk_inputs {rst_n tone_valid tone_sof tone_data[*] wgt_valid wgt_addr[*] wgt_data[*] llr_ready}
set clk_outputs {tone_ready wgt_ready wgt_swap llr_valid llr_sof llr_data[*]}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend clk_inputs "scan_in\[$chain\]"
  lappend clk_outputs "scan_out\[$chain\]"
}
set clk_inputs [get_ports $clk_inputs]
set clk_outputs [get_ports $clk_outputs]
set_input_delay {*}$clk_budget -max $budget $clk_inputs
set_input_delay {*}$clk_budget -min 0 $clk_inputs
set_output_delay {*}$clk_budget -max $budget $clk_outputs
set_output_delay {*}$clk_budget -min 0 $clk_outputs

# pclk ports
set pclk_budget [at_mean_arrival pclk]
set pclk_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] scan_in[31]}]
set pclk_outputs [get_ports {prdata[*] pready pslverr scan_out[31]}]
set_input_delay {*}$pclk_budget -max $budget $pclk_inputs
set_input_delay {*}$pclk_budget -min 0 $pclk_inputs
set_output_delay {*}$pclk_budget -max $budget $pclk_outputs
set_output_delay {*}$pclk_budget -min 0 $pclk_outputs

# Test pins reach both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_budget -max $budget $test_inputs
set_input_delay {*}$clk_budget -min 0 $test_inputs
set_input_delay {*}$pclk_budget -max $budget -add_delay $test_inputs
set_input_delay {*}$pclk_budget -min 0 -add_delay $test_inputs

# Crossings
# clk and pclk stay asynchronous in shift, and the functional crossings keep
# their bound of one clk period with clock latency ignored. Their hold check is
# dropped, as no edge relation holds between the clocks. The chains never cross.

# pclk to clk
set enable_from [registers u_regs.enable_q*]
set enable_to [registers u_regs.u_cfg_sync.u_enable_sync.stage1_q*]
# CTRL.ENABLE into its two-flop synchronizer
set_max_delay $clk_period -ignore_clock_latency -from $enable_from -to $enable_to
set_false_path -hold -from $enable_from -to $enable_to ;# asynchronous clocks

set request_from [registers u_regs.req_q*]
set request_to [registers u_regs.u_cfg_sync.u_req_sync.stage1_q*]
# APB request into its two-flop synchronizer
set_max_delay $clk_period -ignore_clock_latency -from $request_from -to $request_to
set_false_path -hold -from $request_from -to $request_to ;# asynchronous clocks

set command_from [registers {u_regs.hold_addr_q* u_regs.hold_write_q* u_regs.hold_wdata_q*}]
set command_to [registers {u_regs.u_cfg_sync.cmd_addr_q* u_regs.u_cfg_sync.cmd_write_q* u_regs.u_cfg_sync.cmd_wdata_q*}]
# Held command of an APB access. The clk side copies it only once the
# synchronized request is up, two or more clk edges after it settled.
set_max_delay $clk_period -ignore_clock_latency -from $command_from -to $command_to
set_false_path -hold -from $command_from -to $command_to ;# asynchronous clocks

# clk to pclk
set ack_from [registers u_regs.u_cfg_sync.ack_q*]
set ack_to [registers u_regs.u_ack_sync.stage1_q*]
# Acknowledge into its two-flop synchronizer
set_max_delay $clk_period -ignore_clock_latency -from $ack_from -to $ack_to
set_false_path -hold -from $ack_from -to $ack_to ;# asynchronous clocks

set abort_from [registers u_regs.u_cfg_sync.abort_q*]
set abort_to [registers u_regs.u_abort_sync.stage1_q*]
# Abort flag, which carries the clk domain's reset state, into its synchronizer
set_max_delay $clk_period -ignore_clock_latency -from $abort_from -to $abort_to
set_false_path -hold -from $abort_from -to $abort_to ;# asynchronous clocks

set response_from [registers {u_regs.u_cfg_sync.resp_err_q* u_regs.u_cfg_sync.resp_rdata_q*}]
set response_to [registers {u_regs.pslverr_q* u_regs.prdata_q*}]
# Held response. The pclk side takes it only once the synchronized
# acknowledge is up, two or more pclk edges after it settled.
set_max_delay $clk_period -ignore_clock_latency -from $response_from -to $response_to
set_false_path -hold -from $response_from -to $response_to ;# asynchronous clocks
