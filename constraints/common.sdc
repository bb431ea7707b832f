source /opt/signoff/sdc.tcl

# Object queries that must find what they name. A pattern that matches nothing stops the read.
proc sdc_cells {pattern} {
    set cells [get_cells -hierarchical $pattern]
    if {![llength $cells]} {
        error "no cell matches $pattern"
    }
    return $cells
}
proc sdc_pins {pattern} {
    set pins [get_pins -hierarchical $pattern]
    if {![llength $pins]} {
        error "no pin matches $pattern"
    }
    return $pins
}

# CLOCKS
# Setup uncertainty is 3% of each period, hold uncertainty 8 ps. The core clock is a net behind the
# joining cell of the core mux and gets no clock of its own.
if {$sdc_mode eq "shift"} {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 300 [get_clocks scan_clk]
    set core_clock scan_clk
} else {
    create_clock -name clk_fast -period 1111 [get_ports clk_fast]
    create_clock -name clk_safe -period 2500 [get_ports clk_safe]
    create_clock -name clk_cap -period 6250 [get_ports clk_cap]
    create_clock -name pclk -period 10000 [get_ports pclk]
    # scan_clk is a clock port in every mode. Here test_mode holds its gate and its scan muxes
    # closed, so it clocks nothing, and it needs no input delay.
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    set_clock_uncertainty -setup 33.33 [get_clocks clk_fast]
    set_clock_uncertainty -setup 75 [get_clocks clk_safe]
    set_clock_uncertainty -setup 187.5 [get_clocks clk_cap]
    set_clock_uncertainty -setup 300 [get_clocks {pclk scan_clk}]
    set core_clock [expr {$sdc_mode eq "fast" ? "clk_fast" : "clk_safe"}]
}
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE SELECTION
# The joining cell of the core mux is an AO221 of the gated clk_fast (A1, mask A2), the gated
# clk_safe (B1, mask B2) and the gated scan_clk (C). Holding the masks selects the core clock, and
# the gate enables stay free, so the gates' own enable checks stay timed.
if {$sdc_mode eq "fast"} {
    set_case_analysis 0 [get_ports test_mode]               ;# functional clocks
    set_case_analysis 0 [get_ports scan_en]                 ;# functional data paths
    set_case_analysis 1 [sdc_pins *.core_join.ao221/A2]     ;# clk_fast passes
    set_case_analysis 0 [sdc_pins *.core_join.ao221/B2]     ;# clk_safe masked
} elseif {$sdc_mode eq "mon"} {
    set_case_analysis 0 [get_ports test_mode]               ;# functional clocks
    set_case_analysis 0 [get_ports scan_en]                 ;# functional data paths
    set_case_analysis 0 [sdc_pins *.core_join.ao221/A2]     ;# clk_fast masked
    set_case_analysis 1 [sdc_pins *.core_join.ao221/B2]     ;# clk_safe passes
} elseif {![info exists ::flow_free_test_pins] || !$::flow_free_test_pins} {
    set_case_analysis 1 [get_ports test_mode]               ;# every domain on scan_clk
    set_case_analysis 1 [get_ports scan_en]                 ;# scan path selected
} else {
    # OpenSTA passes no edge through an ICG whose enable is held at 1, so with test_mode and scan_en
    # held it leaves every flop behind the scan gate and the root gates untimed. The flow's own
    # shift sessions set flow_free_test_pins and time both pins free, which covers the shift paths
    # too. The clk_fast and clk_safe gates then get the closed enable that test_mode gives them.
    set_case_analysis 0 [sdc_pins *.fast_gate.icg/ENA]      ;# closed by test_mode
    set_case_analysis 0 [sdc_pins *.safe_gate.icg/ENA]      ;# closed by test_mode
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
# 5% on cells and nets, 10% on the SRAMs, whose views are typical only.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

if {$sdc_mode eq "shift"} {

    # SCAN PORTS
    # In shift every port is timed on scan_clk.
    set inputs [all_inputs -no_clocks]
    set scan_edge [at_mean_arrival scan_clk]
    set_input_delay {*}$scan_edge -max 4000 $inputs
    set_input_delay {*}$scan_edge -min 0 $inputs
    set_output_delay {*}$scan_edge -max 4500 [all_outputs]
    set_output_delay {*}$scan_edge -min 0 [all_outputs]

} else {

    # CAPTURE INTERFACE
    # The samples come with their forwarded clock, so they are timed against the clk_cap pin.
    set_input_delay -clock clk_cap -max 2800 [get_ports cap_*]
    set_input_delay -clock clk_cap -min 0 [get_ports cap_*]

    # RF CONTROL INTERFACE
    set rf_edge [at_mean_arrival $core_clock]
    set rf_delay [expr {$sdc_mode eq "fast" ? 500 : 1100}]
    set_output_delay {*}$rf_edge -max $rf_delay [get_ports {rf_* alarm}]
    set_output_delay {*}$rf_edge -min 0 [get_ports {rf_* alarm}]

    # APB INTERFACE
    set apb_edge [at_mean_arrival pclk]
    set_input_delay {*}$apb_edge -max 4000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_presetn}]
    set_input_delay {*}$apb_edge -min 0 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_presetn}]
    set_output_delay {*}$apb_edge -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
    set_output_delay {*}$apb_edge -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

    # ASYNCHRONOUS PORTS
    # Each crossing is bounded by one period of clk_fast, the fastest clock at either end of any of
    # them, counted from the launching clock pin to the data pin.
    set crossing_bound 1111

    # rst_n and mon_req get a zero input delay on clk_safe, the clock that runs after reset, only so
    # that their bounds have a start.
    set_input_delay -clock clk_safe 0 [get_ports {rst_n mon_req}]

    # rst_n reaches only the first stages of its reset synchronizers.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]        ;# asynchronous input

    # mon_req reaches only the first stage of its synchronizer in the clk_safe domain.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports mon_req]
    set_false_path -hold -from [get_ports mon_req]      ;# asynchronous input

    # mon_ack comes from a clk_safe flop and is read by no clock of this block.
    set_max_delay -ignore_clock_latency $crossing_bound -to [get_ports mon_ack]
    set_false_path -hold -to [get_ports mon_ack]        ;# asynchronous output

    # cap_rst_n and apb_presetn are timed as ports of their own domains. Into the core they reach
    # only the first stages of reset synchronizers, and the bound there adds the port's input delay.
    set cap_reset_stage [sdc_cells *cap_reset_core_sync.meta*]
    set_max_delay -ignore_clock_latency [expr {2800 + $crossing_bound}] -from [get_ports cap_rst_n] -to $cap_reset_stage
    set_false_path -hold -from [get_ports cap_rst_n] -to $cap_reset_stage  ;# asynchronous reset
    set apb_reset_stage [sdc_cells *apb_reset_core_sync.meta*]
    set_max_delay -ignore_clock_latency [expr {4000 + $crossing_bound}] -from [get_ports apb_presetn] -to $apb_reset_stage
    set_false_path -hold -from [get_ports apb_presetn] -to $apb_reset_stage  ;# asynchronous reset

    # SCAN INPUTS
    # The chains' inputs reach only scan data pins, which scan_en holds off in this mode. They keep
    # the shift budget on scan_clk, which is asynchronous to the functional clocks, and their paths
    # into functional flops are bounded like the other asynchronous inputs, counted from the port's
    # delay.
    # Before the scan stage the inputs drive nothing, and the bound is left out.
    set_input_delay -clock scan_clk -max 4000 [get_ports scan_in*]
    set_input_delay -clock scan_clk -min 0 [get_ports scan_in*]
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
        set_max_delay -ignore_clock_latency [expr {4000 + $crossing_bound}] -from [get_ports scan_in*]
        set_false_path -hold -from [get_ports scan_in*]
    }

    # CROSSINGS
    # Every level that crosses between clocks enters the first stage of a two-flop synchronizer
    # (the FIFO Gray pointers and event counts, the APB request and acknowledge toggles, the clock
    # monitors' divided clocks, enables and forces, the status flags). Paths from every other clock
    # into the first stages of each domain are bounded.
    # Each first stage belongs to the clock that reaches its clock pin in this mode.
    set stages [dict create]
    foreach cell [sdc_cells *_synchronizer.meta*] {
        foreach pin [get_pins -of_objects $cell] {
            foreach clock [get_property $pin clocks] {
                dict lappend stages [get_name $clock] $cell
            }
        }
    }
    dict for {clock cells} $stages {
        set others {}
        foreach other [all_clocks] {
            if {[get_name $other] ne $clock} {
                lappend others $other
            }
        }
        # First synchronizer stages of this clock, from every other clock.
        set_max_delay -ignore_clock_latency $crossing_bound -from $others -to $cells
        set_false_path -hold -from $others -to $cells  ;# crossing
    }

    # The FIFO entry at the read pointer has been stable for the two synchronizer cycles of its
    # write pointer before the core reads it.
    set_max_delay -ignore_clock_latency $crossing_bound -from [sdc_cells *.fifo.memory*] -to [get_clocks $core_clock]
    set_false_path -hold -from [sdc_cells *.fifo.memory*] -to [get_clocks $core_clock]  ;# crossing

    # The APB request fields are stable from the request toggle until the acknowledge, and the
    # response fields from the acknowledge toggle until the next request.
    set request_fields [sdc_cells {*apb.request_address* *apb.request_write* *apb.request_data*}]
    set_max_delay -ignore_clock_latency $crossing_bound -from $request_fields -to [get_clocks $core_clock]
    set_false_path -hold -from $request_fields -to [get_clocks $core_clock]  ;# crossing
    set response_fields [sdc_cells {*apb.core_read_data* *apb.core_error*}]
    set_max_delay -ignore_clock_latency $crossing_bound -from $response_fields -to [get_clocks pclk]
    set_false_path -hold -from $response_fields -to [get_clocks pclk]  ;# crossing

    # The loss forces of the clock monitors close the other source's gate without a clock of that
    # source, because the source may have stopped.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_safe] -to [sdc_pins *.fast_gate.icg/ENA]
    set_false_path -hold -from [get_clocks clk_safe] -to [sdc_pins *.fast_gate.icg/ENA]  ;# crossing
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_fast] -to [sdc_pins *.safe_gate.icg/ENA]
    set_false_path -hold -from [get_clocks clk_fast] -to [sdc_pins *.safe_gate.icg/ENA]  ;# crossing
}
