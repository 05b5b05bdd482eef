# Timing constraints of tse

# Mode
# The layout flow runs func with scan_en left free (TSE_MODE=layout), so that
# its net gets a buffer tree and its paths are timed.
set mode func
if {[info exists ::env(TSE_MODE)] && $::env(TSE_MODE) ne ""} {
  set mode $::env(TSE_MODE)
}
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE ne ""} {
  set mode $::SIGNOFF_MODE
}

switch -- $mode {
  func - layout {
    set core_period 8.68
    set apb_period 20.0
    set scan_in_delay 3.5
    set scan_out_delay 3.9
    set scan_level 0
  }
  shift {
    set core_period 40.0
    set apb_period 40.0
    set scan_in_delay 10.0
    set scan_out_delay 10.0
    set scan_level 1
  }
  default {
    error "unknown timing mode '$mode', expected func, shift or layout"
  }
}

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Planned clock arrival at the SRAMs
# The tree clocks each SRAM at least 0.9 ns ahead of the registers at the
# slow corner, which covers their input hold of up to 0.93 ns without delay
# cells and gives their 6.7 ns clock-to-output path the same time back.
# Before the tree, the layout flow and the placement correlation time the
# advance that the tree gave on an earlier layout, as ideal latency from the
# table that TSE_CLOCK_LATENCY names. Sign-off times the built tree, and a pin
# latency would override it there. The table of tse_mac2 also holds the clock
# pins of the clock gates of synthesis, which the tree reaches ahead of their
# registers, so that placement times each gate's enable against that edge.
set sram_clock_advance 0.9
set sram_clock_pins [get_pins -quiet {*/A_CLK}]
set planned_latency [expr {$mode eq "layout" || [info exists ::env(TSE_PLANNED_LATENCY)]}]
if {$planned_latency && [llength $sram_clock_pins]} {
  if {$tree_built} {
    unset_clock_latency $sram_clock_pins
    set gate_clock_pins [get_pins -quiet {clockgate*/CLK}]
    if {[llength $gate_clock_pins]} {
      unset_clock_latency $gate_clock_pins
    }
  } else {
    if {![info exists ::env(TSE_CLOCK_LATENCY)] || ![file exists $::env(TSE_CLOCK_LATENCY)]} {
      error "planned clock latency: TSE_CLOCK_LATENCY names no table"
    }
    set latency_table [open $::env(TSE_CLOCK_LATENCY)]
    set latency_pins {}
    while {[gets $latency_table line] >= 0} {
      if {[string match #* $line] || [string match "pin\t*" $line]} {
        continue
      }
      lassign [split $line \t] latency_pin latency_clock latency_value
      set_clock_latency $latency_value [get_pins $latency_pin]
      if {[string match */A_CLK $latency_pin]} {
        lappend latency_pins $latency_pin
      }
    }
    close $latency_table
    if {[llength $latency_pins] != [llength $sram_clock_pins]} {
      error "planned clock latency: [llength $latency_pins] SRAM pins in the table, [llength $sram_clock_pins] SRAM clock pins"
    }
  }
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Both pins are static in each mode, 0 in func and 1 in shift. In shift,
# scan_mode also hands the flops' resets straight to rst_n and presetn.
if {$mode ne "layout"} {
  set_case_analysis $scan_level [get_ports scan_en]
}
set_case_analysis $scan_level [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk]
set apb_ref [at_mean_arrival pclk]

# Sample input
set sample_inputs [get_ports {in_valid in_ping in_data[*]}]
set_input_delay {*}$core_ref -max 3.5 $sample_inputs
set_input_delay {*}$core_ref -min 0.0 $sample_inputs

# Angle and target streams
set stream_outputs [get_ports {ang_valid ang_ping ang_data[*] tgt_valid tgt_last tgt_data[*]}]
set_output_delay {*}$core_ref -max 3.9 $stream_outputs
set_output_delay {*}$core_ref -min 0.0 $stream_outputs

set stream_readies [get_ports {ang_ready tgt_ready}]
set_input_delay {*}$core_ref -max 3.9 $stream_readies
set_input_delay {*}$core_ref -min 0.0 $stream_readies

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_ref -max 9.0 $apb_inputs
set_input_delay {*}$apb_ref -min 0.0 $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb_ref -max 9.0 $apb_outputs
set_output_delay {*}$apb_ref -min 0.0 $apb_outputs

# Scan chains
# Chains 0 to 6 run on clk and chain 7 on pclk. In func the chain ends are
# timed like the streams, so each chain must end at a register near its pin.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_ref -max $scan_in_delay $core_scan_in
set_input_delay {*}$core_ref -min 0.0 $core_scan_in
set_output_delay {*}$core_ref -max $scan_out_delay $core_scan_out
set_output_delay {*}$core_ref -min 0.0 $core_scan_out

set_input_delay {*}$apb_ref -max $scan_in_delay [get_ports {scan_in[7]}]
set_input_delay {*}$apb_ref -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_ref -max $scan_out_delay [get_ports {scan_out[7]}]
set_output_delay {*}$apb_ref -min 0.0 [get_ports {scan_out[7]}]

# Scan enable in the layout flow
# scan_en is static in func and shift. The layout flow times it against each
# chain's own clock, so that its tree is sized for the clk chains and the pclk
# chain alike. Timed against clk as a crossing into pclk, its budget would
# count the clk tree's latency against a bound that ignores pclk's.
if {$mode eq "layout"} {
  set_input_delay {*}$core_ref -max $scan_in_delay [get_ports scan_en]
  set_input_delay {*}$core_ref -min 0.0 [get_ports scan_en]
  set_input_delay {*}$apb_ref -max $scan_in_delay -add_delay [get_ports scan_en]
  set_input_delay {*}$apb_ref -min 0.0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
  set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# Asynchronous resets
# Each reset asserts at any time and is released through a two-stage
# synchronizer (bypassed in shift), so its paths get a bound but no hold check.
# The synthesis of tse_mac2 (TSE_TIMED_RESETS=1) times the reset inputs and
# scan_mode as inputs of their clocks instead: it turns an enable into a
# clock gate only where the registers' asynchronous clear is a timed reset,
# and the bypass in shift puts rst_n, presetn and scan_mode in front of
# every clear. Layout and sign-off keep the bound.
if {[info exists ::env(TSE_TIMED_RESETS)] && $::env(TSE_TIMED_RESETS) eq "1"} {
  if {$mode ne "func" || [info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    error "TSE_TIMED_RESETS serves the synthesis of tse_mac2 alone, not mode $mode or sign-off"
  }
  set_input_delay {*}$core_ref 0.0 [get_ports {rst_n scan_mode}]
  set_input_delay {*}$apb_ref 0.0 [get_ports presetn]
} else {
  set_max_delay 8.68 -ignore_clock_latency -from [get_ports {rst_n presetn}]
  set_false_path -hold -from [get_ports {rst_n presetn}]
}

# Clock domain crossings
# clk and pclk are asynchronous. Every crossing ends in a synchronizer or in
# a bank held stable by a synchronized handshake, so each path is bounded by
# the core period and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
