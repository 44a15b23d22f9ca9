# Tracker constraints for the layout flow

source [file join [file dirname [info script]] tracker_func.sdc]

# Budget the top side of the lane pins
# The lanes are timed by their Liberty views, which may be placeholders early in the flow. Hold the
# top side of every lane pin to the lane's setup budget as well: the lane keeps the period less the
# setup uncertainty less its budget for itself, and that share is set as a delay at the lane pin.
# The router then times setup at these pins against the budget in place of the view's own checks,
# which is why this file serves the layout flow only. Hold at the lane pins is left to the views.
source [file join [file dirname [info script]] lane_budgets.tcl]
set setup_uncertainty 0.25
foreach {interface direction ports delay reason} $lane_budgets {
    if {$interface in {scan reset}} continue
    set pins [get_pins [lmap port $ports { string cat u_lane*/ $port }]]
    set inside [expr {$period - $setup_uncertainty - $delay}]
    if {$direction eq "input"} {
        set_output_delay {*}$outside -max $inside $pins
    } else {
        set_input_delay {*}$outside -max $inside $pins
    }
}
