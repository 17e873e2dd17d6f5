# Timing set-up of every stage from the clock tree on

# The scan enable stays free from here on, so that hold repair also sees the
# shift paths. Sign-off times each mode with its own constants.
unset_case_analysis [get_ports $scan_enable_port]

set_propagated_clock [all_clocks]

# Inputs that scan shift holds with no least delay
# The functional budget allows for a least delay that shift mode does not,
# so hold repair takes the shift value for these inputs.
if {[info exists shift_hold_inputs]} {
  dict for {clock patterns} $shift_hold_inputs {
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $patterns]
  }
}
# Sign-off times the clock gates' designs with the kit's tables and the SDC's
# derates alone, so the aim's default share of 1.15 on data only costs area.
# The port budgets are fixed times, not shares of the period.
set_signoff_aim -share 1.03 -ports 0
