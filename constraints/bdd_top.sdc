set mode ""
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE must be func or shift, not '$mode'"
}

# clocks
set period [dict get {func 941.2 shift 10000} $mode]
set apb_period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The grant SRAM has only a typical view, so its own delays get twice the derate.
set sram [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set decoder [get_ports {fec*_valid fec*_start fec*_sym[*]}]
if {$mode eq "func"} {
  set_load 4 $decoder
}

# Scan enable and scan mode are held low in functional use, so func times no path
# through them; the scan paths are timed in shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# At a delimiter length of 24 the tile holds bit 41 of its hit word at 0, so its timing model has
# no clock arc for that pin; the constant is stated here, in both modes, for the registers that take it.
set_case_analysis 0 [get_pins {u_tile*/hit_data[41]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# apb, both modes
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan chain 8 holds the pclk flops, 40% of its period in both modes
set_input_delay {*}$apb -max [expr {0.4 * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max [expr {0.4 * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

set core_scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set equalizer [get_ports {eq*_valid eq*_sym[*]}]
set mac_inputs [get_ports {mac_frame_start mac_frame_number[*] mac_gnt_valid mac_gnt_data[*] mac_rpt_ready}]
set mac_outputs [get_ports {mac_gnt_ready mac_rpt_valid mac_rpt_data[*]}]

if {$mode eq "func"} {
  # equalizer
  set_input_delay {*}$core -max 380 $equalizer
  set_input_delay {*}$core -min 0 $equalizer

  # fec decoder
  set_output_delay {*}$core -max 420 $decoder
  set_output_delay {*}$core -min 0 $decoder

  # mac grant and report streams
  set_input_delay {*}$core -max 510 $mac_inputs
  set_input_delay {*}$core -min 0 $mac_inputs
  set_output_delay {*}$core -max 510 $mac_outputs
  set_output_delay {*}$core -min 0 $mac_outputs

  # scan, 40% of the period
  set_input_delay {*}$core -max [expr {0.4 * $period}] $core_scan_in
  set_input_delay {*}$core -min 0 $core_scan_in
  set_output_delay {*}$core -max [expr {0.4 * $period}] $core_scan_out
  set_output_delay {*}$core -min 0 $core_scan_out

  # Chains 0 to 7 end on the lock-up latches of tile 7, which open on the falling edge.
  # The tester reads scan_out only while scan_en is high, in the shift mode, so nothing
  # captures these outputs in func.
  set_false_path -setup -to $core_scan_out
} else {
  # every port but apb, 4.0 ns
  set_input_delay {*}$core -max 4000 [concat $equalizer $mac_inputs $core_scan_in]
  set_input_delay {*}$core -min 0 [concat $equalizer $mac_inputs $core_scan_in]
  set_output_delay {*}$core -max 4000 [concat $decoder $mac_outputs $core_scan_out]
  set_output_delay {*}$core -min 0 [concat $decoder $mac_outputs $core_scan_out]
}

# asynchronous resets
# Each reset enters through two-stage synchronizers in both domains, so only its delay to the
# first stages is bounded, to one core period, and it has no hold check.
set resets [get_ports {rst_n presetn}]
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from $resets $period
set_false_path -hold -from $resets

# clock crossings
# The bridge's request and acknowledge pass two-stage synchronizers. Address and data are loaded
# with the rising request and held until the acknowledge returns, and the response is loaded with
# the rising acknowledge and, having no reset, held until the next access, a core reset included.
# Each is stable for two synchronizer stages before the other clock loads it, so every path between
# the clocks is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
