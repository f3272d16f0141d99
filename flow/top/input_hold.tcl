# hold at the input ports against an earlier outside edge
# the flat check counts the port budgets from the mean clock arrival over every register of the chip, the slices'
# included, whose early edge lies before that of the top's own registers, so repair keeps more hold at the inputs
proc keep_input_hold {clock} {
  set_input_delay {*}[at_mean_arrival $clock] -min -$::env(INPUT_HOLD_MARGIN) [get_ports $::env(INPUT_HOLD_PORTS)]
}
