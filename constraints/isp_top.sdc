source /opt/signoff/sdc.tcl

# MODE
# The flow reads this file alone and leaves scan_en free, so that it closes
# functional and shift paths at once. The mode files set sdc_mode first: func
# and shift for sign-off and synthesis, views for the timing models.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# CLOCK
# The 1.6 GHz grade. The 1.5 GHz grade's hand-off constraints set clock_period to 667
if {![info exists clock_period]} {
    set clock_period 625
}
if {$sdc_mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period $clock_period [get_ports clk]
}
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
if {$sdc_mode eq "func"} {
    # Functional mode: scan shift is off, so the scan muxes pass the data path
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: every scan mux passes its scan input
    set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The line-buffer SRAM has a typical view only, so its arcs carry 10%. Its setup and
# hold times each grow by 10%, since a check takes the late derate for setup and the
# early one for hold.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
# The SoC's drivers and loads. Timing views leave both out, because a model would
# count them into every arc.
if {$sdc_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
    set_load 4 [all_outputs]
}

set outside [at_mean_arrival clk]

# STREAM INPUTS
set stream_inputs [get_ports -filter "direction == input" s_axis*]
set_input_delay {*}$outside -max 270 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 270 [get_ports s_axis*_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis*_tready]

# STREAM OUTPUTS
set stream_outputs [get_ports -filter "direction == output" {m_axis* err_*}]
set_output_delay {*}$outside -max 300 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_input_delay {*}$outside -max 300 [get_ports m_axis*_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis*_tready]

# RESET
set_input_delay {*}$outside -max 270 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$outside -max 270 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 270 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

if {$sdc_mode eq "flow"} {
    # scan_en is held in functional mode and switches only around a shift,
    # which runs at 10 ns. Fourteen cycles of either grade stay inside one
    # shift period, and hold is still checked at the launching edge.
    set_multicycle_path -setup 14 -from [get_ports scan_en]
    set_multicycle_path -hold 13 -from [get_ports scan_en]
}
