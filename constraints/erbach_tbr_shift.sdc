# ----------------------------------------------------------------------------
# erbach_tbr_shift.sdc  Scan-shift constraints of erbach_tbr
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# Both clock ports carry the 25 MHz shift clock from one tester source, so the
# two clocks keep their functional names and are timed together.
create_clock -name clk        -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name s_axi_aclk -period 40.0 -waveform {0 20.0} [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Pin-to-pin skew between the two clock ports, as in functional mode
set pin_skew 0.15
foreach {launch capture} {clk s_axi_aclk s_axi_aclk clk} {
    set_clock_uncertainty -from $launch -to $capture -setup [expr {0.26 + $pin_skew}]
    set_clock_uncertainty -from $launch -to $capture -hold  [expr {0.05 + $pin_skew}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clear-to-output arcs are timed, as in functional mode. Both resets are
# held inactive in shift, so no clear path starts here.
set sta_preset_clear_arcs_enabled 1

# ============================================================================
# Variation, drivers and loads
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ============================================================================
# Mode
# ============================================================================

# Shift mode: scan enabled, clock gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# Both reset pins are held inactive in shift, because with test_mode high
# they reach the flip-flops' clears directly.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports s_axi_aresetn]

# ============================================================================
# Ports on clk
# ============================================================================

# Budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc port_budget {clock_words outside patterns} {
    set inputs  {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    if {[llength $inputs]} {
        set_input_delay  {*}$clock_words -max $outside $inputs
        set_input_delay  {*}$clock_words -min 0.0      $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock_words -max $outside $outputs
        set_output_delay {*}$clock_words -min 0.0      $outputs
    }
}

# Scan chains 0 to 6
port_budget $core 10.0 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                        scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}

# Functional ports of the core
port_budget $core 10.0 {dmp0_* dmp1_* scch0_* scch1_* dec0_* dec1_* fetch_* sb0_* sb1_* mac_* fb_* ce_*}

# ============================================================================
# Ports on s_axi_aclk
# ============================================================================

set bus [at_mean_arrival s_axi_aclk]

# Scan chain 7
port_budget $bus 10.0 {scan_in[7] scan_out[7]}

# AXI4-Lite
port_budget $bus 10.0 {s_axi_aw* s_axi_w* s_axi_b* s_axi_r*
                       s_axi_arvalid s_axi_arready s_axi_araddr* s_axi_arprot*}
