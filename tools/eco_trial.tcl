# the router's trials, by which the metal-only ECO stage times a spare assignment and takes it back
# (flow/lib/spare_eco.tcl): begin_trial opens one, end_trial -undo returns the design, its wiring,
# parasitics and constraints to what they were. A pin that joins an extracted net has its wires estimated
# anew (STA-3192 in the log).
proc eco_trial_begin {} {
    begin_trial
}
proc eco_trial_undo {} {
    end_trial -undo
}
