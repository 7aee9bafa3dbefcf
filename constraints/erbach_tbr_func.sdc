# ----------------------------------------------------------------------------
# erbach_tbr_func.sdc  Functional-mode constraints of erbach_tbr
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# s_axi_aclk is divided by two from the core clock's source outside the block
# and rises with every second clk edge, so both share the zero edge and every
# path between them is timed.
create_clock -name clk        -period  8.695 -waveform {0 4.3475} [get_ports clk]
create_clock -name s_axi_aclk -period 17.390 -waveform {0 8.695}  [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The two clock pins are fed by separate branches of the chip's tree. Up to
# 150 ps of skew between the pins is reserved on every crossing, in both
# directions, and the integration notes hold the chip to that figure.
set pin_skew 0.15
foreach {launch capture} {clk s_axi_aclk s_axi_aclk clk} {
    set_clock_uncertainty -from $launch -to $capture -setup [expr {0.26 + $pin_skew}]
    set_clock_uncertainty -from $launch -to $capture -hold  [expr {0.05 + $pin_skew}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clear-to-output arcs are timed, so that a register cleared by a reset
# changes at its ports, SRAM pins and other-domain readers like data.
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

# Functional mode: test controls off
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_paths_timed] || !$::scan_paths_timed} {
    # The flow sets ::scan_paths_timed and leaves scan_en free, so that the
    # stitched chains are timed and get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Ports on clk
# ============================================================================

# Budgets count from the mean arrival of clk at its registers.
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

# West: demapper and HS-SCCH fields
port_budget $core 3.1 {dmp0_* dmp1_* scch0_* scch1_*}

# East: decoder results and fetch
port_budget $core 3.5 {dec0_* dec1_* fetch_*}

# North: soft-buffer bank ports
port_budget $core 4.7 {sb0_* sb1_*}

# South: MAC-ehs, feedback, CQI and PCI
port_budget $core 4.3 {mac_* fb_* ce_*}

# Scan chains 0 to 6 and the test controls
port_budget $core 4.7 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                       scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                       scan_en test_mode}

if {[info exists ::scan_paths_timed] && $::scan_paths_timed} {
    # With scan_en free in the flow, it changes at the tester's shift rate
    # (40 ns, more than four core periods), so its setup to the scan flops
    # is given four core cycles and its hold stays at the launch edge.
    set_multicycle_path 4 -setup -from [get_ports scan_en] -to [get_clocks clk]
    set_multicycle_path 3 -hold  -from [get_ports scan_en] -to [get_clocks clk]
    # The same window counted in bus periods, since a multicycle counts
    # periods of the capturing clock. Four core cycles given to the
    # s_axi_aclk registers put their hold check 26 ns after the launch.
    set_multicycle_path 2 -setup -end -from [get_ports scan_en] -to [get_clocks s_axi_aclk]
    set_multicycle_path 1 -hold  -end -from [get_ports scan_en] -to [get_clocks s_axi_aclk]
}

# ============================================================================
# Ports on s_axi_aclk
# ============================================================================

set bus [at_mean_arrival s_axi_aclk]

# South: AXI4-Lite
port_budget $bus 7.8 {s_axi_aw* s_axi_w* s_axi_b* s_axi_r*
                      s_axi_arvalid s_axi_arready s_axi_araddr* s_axi_arprot*}

# Scan chain 7 holds the s_axi_aclk registers.
port_budget $bus 4.7 {scan_in[7] scan_out[7]}

# ============================================================================
# Resets
# ============================================================================

# Each reset pin also has its domain's budget, so that the first stage of
# its synchronizer is a clocked endpoint.
port_budget $core 4.7 {rst_n}
port_budget $bus  4.7 {s_axi_aresetn}

set resets [get_ports {rst_n s_axi_aresetn}]

# rst_n and s_axi_aresetn are asynchronous to both clocks and enter only the
# first stage of their reset synchronizers (the test-mode bypass is held off).
# The pin-to-flop delay is bounded to one core period so that the first stage
# sees a settled level within a cycle.
set_max_delay 8.695 -ignore_clock_latency -from $resets
# No hold check on the reset pins, because the synchronizer takes any arrival.
set_false_path -hold -from $resets

# A reset asserts just after an edge of its domain and stays asserted at the
# next edge, where every register it clears is held, since its clear has
# arrived within the period (the recovery check bounds that tree). Registers
# without a reset are written before they are read after any reset, as the
# four-state reset check shows, and a clock gate passes a clock only to such
# registers or to held ones. Clear paths that end in their own domain are
# therefore false. Those to ports, SRAM pins and the other domain are timed.
# The flow's reset_domains check shows on the placed and final databases
# that each domain's registers are cleared by its own synchronizer or by
# none.
proc domain_endpoints {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[get_property $pin lib_pin_name] in {D SCD SCE}} { lappend pins $pin }
    }
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp_1"] {
        set clocks [get_property [get_pins [get_full_name $gate]/CLK] clocks]
        if {[lsearch -exact [lmap c $clocks {get_name $c}] $clock] >= 0} {
            lappend pins [get_pins [get_full_name $gate]/GATE]
        }
    }
    return $pins
}

set clears [get_pins -hierarchical -filter "lib_pin_name == RESET_B"]

# Core reset clears to clk registers and clock gates
set_false_path -from [get_pins {core_reset_sync.stage2*/CLK}] -through $clears -to [domain_endpoints clk]

# Bus reset clears to s_axi_aclk registers and clock gates
set_false_path -from [get_pins {axi_reset_sync.*stage3*/CLK}] -through $clears -to [domain_endpoints s_axi_aclk]
