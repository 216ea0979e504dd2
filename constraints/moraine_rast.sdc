# Moraine-RAST constraints, in ps and fF

# Sign-off names the mode in SIGNOFF_MODE (func, shift or capture). The flow
# leaves it unset and gets the functional clock with the scan controls free,
# so that shift paths also see hold repair.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set test_clock [expr {$mode in {shift capture}}]

# Clock
if {$test_clock} {
    set period 5000
} else {
    set period 943
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Mode selection
if {$mode eq "func"} {
    # Functional operation holds the scan controls low (interface description, Scan).
    set_case_analysis 0 [get_ports test_mode]
    # Scan enable is low in functional operation, so the scan muxes select D.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift runs with test mode asserted.
    set_case_analysis 1 [get_ports test_mode]
    # Shift holds scan enable high, so every flip-flop takes SI and every
    # clock gate is open. The case value goes on the flip-flops' SE pins and
    # not on the port, because OpenSTA passes no clock edge through an ICG
    # whose SE is held at 1, and every register behind a gate would go untimed.
    set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "direction == input && name == SE"]
    if {[llength $scan_enables] == 0} {
        error "shift mode: no scan flip-flop in the design"
    }
    set_case_analysis 1 $scan_enables
} elseif {$mode eq "capture"} {
    # Capture runs with test mode asserted.
    set_case_analysis 1 [get_ports test_mode]
    # Capture takes one functional edge, so scan enable is low.
    set_case_analysis 0 [get_ports scan_en]
}

# Ports by interface
set west_inputs [get_ports {tiler_valid tiler_data[*] l2_ready}]
set west_outputs [get_ports {tiler_ready l2_valid l2_data[*] l2_addr[*] l2_last}]
set east_inputs [get_ports {quad_ready color_valid color_data[*] chain_in[*]}]
set east_outputs [get_ports {quad_valid quad_data[*] color_ready chain_out[*]}]
set control_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set control_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
if {$test_clock} {
    set_load 10 [all_outputs]
} else {
    set_load 10 [concat $west_outputs $control_outputs]
    set_load 4 $east_outputs
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$test_clock} {
    set_input_delay {*}$outside -max 2500 [concat $west_inputs $east_inputs $control_inputs]
    set_input_delay {*}$outside -min 0 [concat $west_inputs $east_inputs $control_inputs]
    set_output_delay {*}$outside -max 2500 [concat $west_outputs $east_outputs $control_outputs]
    set_output_delay {*}$outside -min 0 [concat $west_outputs $east_outputs $control_outputs]
} else {
    set_input_delay {*}$outside -max 470 $west_inputs
    set_input_delay {*}$outside -min 0 $west_inputs
    set_output_delay {*}$outside -max 470 $west_outputs
    set_output_delay {*}$outside -min 0 $west_outputs

    set_input_delay {*}$outside -max 330 $east_inputs
    set_input_delay {*}$outside -min 0 $east_inputs
    set_output_delay {*}$outside -max 330 $east_outputs
    set_output_delay {*}$outside -min 0 $east_outputs

    set_input_delay {*}$outside -max 470 $control_inputs
    set_input_delay {*}$outside -min 0 $control_inputs
    if {$mode eq "flow"} {
        # The flow times the free scan controls only so that shift paths get
        # hold repair. Their real budget is half the 5 ns scan period, so the
        # enable's tree is not held to the west edge's 470 ps here.
        set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
    }
    set_output_delay {*}$outside -max 470 $control_outputs
    set_output_delay {*}$outside -min 0 $control_outputs
}

# Reset input
# rst_n is asynchronous to clk and feeds only the first stage of the reset
# synchronizer. Its path is bounded to one period, the outside delay included,
# instead of being timed against a clock edge.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
# The synchronizer resolves a late or early rst_n edge, so there is no hold check from it.
set_false_path -hold -from [get_ports rst_n]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register-file macro has a typical view only, so it gets twice the
# margin. Its setup and hold checks both grow by 10%, which takes the late
# factor for setup and an early factor above 1 for hold.
set_timing_derate -cell_delay -early 0.9 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.1 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -early 1.1 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late 1.1 [get_lib_cells */fakeregfile_128x64]
