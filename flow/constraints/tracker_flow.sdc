# Tracker constraints for the layout flow

source [file join [file dirname [info script]] tracker_func.sdc]

# Budget the top side of the lane pins
# The lanes are timed by their Liberty views, which may be placeholders early in the flow. Hold the
# top side of every lane pin to the lane's setup budget as well: the lane keeps the period less the
# setup uncertainty less its budget for itself, and that share is set as a delay at the lane pin.
# The router then times setup at these pins against the budget in place of the view's own checks,
# which is why this file serves the layout flow only.
source [file join [file dirname [info script]] lane_budgets.tcl]
set setup_uncertainty 0.25
foreach {interface direction ports latest earliest shift_latest shift_earliest reason} $lane_budgets {
    if {$interface eq "reset"} continue
    # Skip the scan enable and test mode, which are held constant in func mode
    set ports [lsearch -all -inline -not -regexp $ports {^(scan_en|test_mode)$}]
    set pins [get_pins [lmap port $ports { string cat u_lane*/ $port }]]
    set inside [expr {$period - $setup_uncertainty - $latest}]
    if {$direction eq "input"} {
        set_output_delay {*}$outside -max $inside $pins
    } else {
        set_input_delay {*}$outside -max $inside $pins
        # Hold the strip's side of the command, result and status outputs to the lane's earliest
        # The lane is signed off against that earliest, and hold repair against the views' later
        # clock-to-output alone can leave the strip taking the data sooner. The tone outputs feed the
        # next lane across a channel with no strip cell between, and scan outputs are unused in func mode.
        if {$interface in {command result status}} {
            set_input_delay {*}$outside -min $earliest $pins
        }
    }
}

# Hold the tone outputs with margin
# Lane 3's tone_out budget counts from lane 3's own mean arrival, which lies up to 0.07 ns after the
# tracker's at the fast corner, so the port buffers are held 0.15 ns beyond the port's minimum.
set_output_delay {*}$outside -min -0.15 [get_ports tone_out*]
