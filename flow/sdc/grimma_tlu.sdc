# Grimma-TLU constraints for modes func and shift (ps, fF)

# Mode: sign-off sets SIGNOFF_MODE, the implementation flow runs func with scan_en free
set mode func
set signoff 1
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set signoff 0
}
if {$mode ni {func shift}} {
  error "grimma_tlu.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "func"} {
  set clk_period 1250
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 250 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

if {$mode eq "shift"} {
  # Scan shift holds the scan enable high, which selects SI on every scan flop and opens the clock gates
  set_case_analysis 1 [get_ports scan_en]
} elseif {$signoff} {
  # Functional operation holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
}

# Port groups
set req_inputs [get_ports {req_valid req_index[*] req_mask[*] req_tag[*]}]
set req_outputs [get_ports req_ready]
set rsp_outputs [get_ports {rsp_valid rsp_tag[*] rsp_data[*]}]
set fill_inputs [get_ports {fill_tvalid fill_tdata[*] fill_tlast}]
set fill_outputs [get_ports fill_tready]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set clock_ports [get_ports {clk pclk}]
set reset_ports [get_ports {rst_n presetn}]

# Drivers and loads. The timing views are written without drivers (views_no_driver), which the top supplies.
if {![info exists ::views_no_driver]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $req_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $fill_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $apb_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_ports
}
set_load 5 $req_outputs
set_load 5 $rsp_outputs
set_load 10 $fill_outputs
set_load 10 $apb_outputs
set_load 10 $scan_outputs

# On-chip variation; the SRAM has only a typical view, so it takes twice the margin
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

# Gather request from the load-store unit
set_input_delay {*}$clk_reference -max 560 $req_inputs
set_input_delay {*}$clk_reference -min 0 $req_inputs
set_output_delay {*}$clk_reference -max 625 $req_outputs
set_output_delay {*}$clk_reference -min 0 $req_outputs

# Response toward the vector register file
set_output_delay {*}$clk_reference -max 625 $rsp_outputs
set_output_delay {*}$clk_reference -min 0 $rsp_outputs

# Fill stream from the DMA
set_input_delay {*}$clk_reference -max 680 $fill_inputs
set_input_delay {*}$clk_reference -min 0 $fill_inputs
set_output_delay {*}$clk_reference -max 680 $fill_outputs
set_output_delay {*}$clk_reference -min 0 $fill_outputs

# APB port
set_input_delay {*}$pclk_reference -max 4000 $apb_inputs
set_input_delay {*}$pclk_reference -min 0 $apb_inputs
set_output_delay {*}$pclk_reference -max 4000 $apb_outputs
set_output_delay {*}$pclk_reference -min 0 $apb_outputs

# Scan ports, 40% of the core period
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_reference -max $scan_budget $scan_inputs
set_input_delay {*}$clk_reference -min 0 $scan_inputs
set_output_delay {*}$clk_reference -max $scan_budget $scan_outputs
set_output_delay {*}$clk_reference -min 0 $scan_outputs
if {!$signoff} {
  # The flow leaves scan_en free so that shift paths get hold repair. It changes only at the shift rate, so
  # its setup is bounded by the shift period, not by the core period.
  set_max_delay $pclk_period -from [get_ports scan_en]
}

# The lockup latch on pclk carries only scan chain 0 into its first core flop, and the chain shifts in mode
# shift alone, where both clocks run at 10 ns and this hop is timed as it runs. In func the two clocks have no
# phase relation, so the hop is bounded like the other crossings and has no hold check.
if {$mode eq "func"} {
  set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
  if {[llength $lockup_outputs] > 0} {
    set_max_delay 1250 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
  }
}

# Reset pins, asynchronous; the input delay only anchors the path that the crossing bound below covers
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Crossings between clk and pclk. Scan inputs (SI) are not covered, so a chain that passes between the
# domains keeps its hold check. Each of these exceptions names its launch clock, because the flow removes
# them by clock and reads this file again after the scan flops replace the registers.

# Synchroniser first stages (tlu_sync and tlu_reset_sync), fed only from the other domain or a reset pin
set first_stages [get_pins {*sync*.stage1*/D}]
# Asynchronous capture, so the wire is bounded by one core period from the launch pin, without clock latency
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {clk pclk}] -to $first_stages
# The launching clock or reset pin has no phase relation to the capture clock, so there is no hold to check
set_false_path -hold -from [get_clocks {clk pclk}] -to $first_stages

# MODE, FILL_BASE and the counter select, captured by the core on a synchronised request
set core_held [get_pins {config_cdc.core_copies*/D config_cdc.core_base*/D read_cdc.read_data*/D}]
# The APB side holds these from before the request until after the acknowledge, so one core period bounds them
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to $core_held
# Held data is sampled long after it settles, and the clocks have no phase relation, so there is no hold to check
set_false_path -hold -from [get_clocks pclk] -to $core_held

# Core register read word, captured by the APB side once the acknowledge is synchronised
set apb_held [get_pins {apb_regs.apb_prdata*/D}]
# The core holds the word until the next request, so one core period bounds it
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $apb_held
# Held data is sampled long after it settles, and the clocks have no phase relation, so there is no hold to check
set_false_path -hold -from [get_clocks clk] -to $apb_held
