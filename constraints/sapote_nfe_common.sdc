# Shared by the three mode files of sapote_nfe
source /opt/signoff/sdc.tcl

set ::sram_cell sky130_sram_2kbyte_1rw1r_32x512_8

# Clock at its port
proc define_clock {name period} {
    create_clock -name $name -period $period [get_ports $name]
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $name]
    set_clock_uncertainty -hold 0.05 [get_clocks $name]
}

proc propagate_after_tree {} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Clock muxes of the two clock controllers, found by name
proc clock_controller_muxes {} {
    return [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2_*" *occ*]
}

# Drivers, loads and derates
proc set_environment {} {
    set_load 0.010 [all_outputs]
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]

    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05

    # The SRAM has a typical view only, so it gets twice the derate of the kit cells.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$::sram_cell]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$::sram_cell]

    # The flow reads a copy of the SRAM Liberty without the 0.04 ns limit on its address and
    # mask pins, which no kit cell can drive. This limit takes its place there and holds elsewhere.
    set_max_transition 0.5 [current_design]
}

# Port delays of one interface, against the mean clock arrival at its registers
proc constrain_interface {clock input_delay output_delay inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $input_delay $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $output_delay $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

proc interface_inputs {pattern} {
    return [get_ports -filter "direction == input" $pattern]
}

proc interface_outputs {pattern} {
    return [get_ports -filter "direction == output" $pattern]
}

# Crossings between asynchronous clocks
proc bound_crossings {clocks} {
    foreach from $clocks {
        foreach to $clocks {
            if {$from eq $to} continue
            # Every crossing is a synchroniser, a handshake or a Gray-coded FIFO. The bound keeps
            # the bits of a pointer within one period of the faster clock, skew included.
            set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
            # Hold between asynchronous clocks has no meaning, the synchroniser takes the risk.
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}

# Asynchronous reset pins
proc constrain_resets {clock_of_reset} {
    dict for {reset clock} $clock_of_reset {
        set_input_delay -clock $clock 0.0 [get_ports $reset]
        # Resets are asserted asynchronously and released through a synchroniser in each domain,
        # so only a bound on their spread is needed.
        set_max_delay 10.0 -ignore_clock_latency -from [get_ports $reset]
        # Release is synchronised in each domain, so removal at the port has no meaning.
        set_false_path -hold -from [get_ports $reset]
    }
}
