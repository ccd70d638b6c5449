# aragats_sdm, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

set clk_period 740.7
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
# Functional use holds scan_en and test_mode low: the clock gates then follow
# their enables and the reset pins go through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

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

# Tone port (clk)
set clk_budget [at_mean_arrival clk]
set tone_inputs [get_ports {tone_valid tone_sof tone_data[*]}]
set_input_delay {*}$clk_budget -max 330 $tone_inputs
set_input_delay {*}$clk_budget -min 0 $tone_inputs
set_output_delay {*}$clk_budget -max 330 [get_ports tone_ready]
set_output_delay {*}$clk_budget -min 0 [get_ports tone_ready]

# Weight write port (clk)
set wgt_inputs [get_ports {wgt_valid wgt_addr[*] wgt_data[*]}]
set wgt_outputs [get_ports {wgt_ready wgt_swap}]
set_input_delay {*}$clk_budget -max 260 $wgt_inputs
set_input_delay {*}$clk_budget -min 0 $wgt_inputs
set_output_delay {*}$clk_budget -max 260 $wgt_outputs
set_output_delay {*}$clk_budget -min 0 $wgt_outputs

# LLR port (clk)
set llr_outputs [get_ports {llr_valid llr_sof llr_data[*]}]
set_input_delay {*}$clk_budget -max 400 [get_ports llr_ready]
set_input_delay {*}$clk_budget -min 0 [get_ports llr_ready]
set_output_delay {*}$clk_budget -max 400 $llr_outputs
set_output_delay {*}$clk_budget -min 0 $llr_outputs

# APB (pclk)
set pclk_budget [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_budget -max 4000 $apb_inputs
set_input_delay {*}$pclk_budget -min 0 $apb_inputs
set_output_delay {*}$pclk_budget -max 4000 $apb_outputs
set_output_delay {*}$pclk_budget -min 0 $apb_outputs

# Scan ports (clk, pclk)
# Chains 0 to 30 run on clk and chain 31 on pclk, with the shift budgets of 4 ns.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set_input_delay {*}$clk_budget -max 4000 $clk_scan_in
set_input_delay {*}$clk_budget -min 0 $clk_scan_in
set_output_delay {*}$clk_budget -max 4000 $clk_scan_out
set_output_delay {*}$clk_budget -min 0 $clk_scan_out

set pclk_scan_in [get_ports {scan_in[31]}]
set pclk_scan_out [get_ports {scan_out[31]}]
set_input_delay {*}$pclk_budget -max 4000 $pclk_scan_in
set_input_delay {*}$pclk_budget -min 0 $pclk_scan_in
set_output_delay {*}$pclk_budget -max 4000 $pclk_scan_out
set_output_delay {*}$pclk_budget -min 0 $pclk_scan_out

# With scan_en low the chain heads do not capture scan_in and nothing samples
# scan_out, so the shift budgets are not timed for setup here. Hold stays.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}] ;# as for scan_in

# Asynchronous reset pins
# rst_n and presetn only clear the first two stages of their synchronizers,
# which take an input at any time. The wire from each pin is bounded by one clk
# period, and its hold check, which means nothing for such an input, is dropped.
set clk_reset_stages [registers {u_clk_reset.stage1_q* u_clk_reset.stage2_q*}]
# rst_n to its synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $clk_reset_stages
set_false_path -hold -from [get_ports rst_n] -to $clk_reset_stages ;# asynchronous pin

set pclk_reset_stages [registers {u_pclk_reset.stage1_q* u_pclk_reset.stage2_q*}]
# presetn to its synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_ports presetn] -to $pclk_reset_stages
set_false_path -hold -from [get_ports presetn] -to $pclk_reset_stages ;# asynchronous pin

# Crossings
# clk and pclk are asynchronous. Each crossing is bounded by one clk period with
# clock latency ignored, so a new value reaches the far side within a cycle, and
# its hold check is dropped, as no edge relation holds between the clocks.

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
