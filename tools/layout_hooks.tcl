# Commands of the layout tool's own, behind the names that the layout scripts call.

proc load_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

proc finish_routing {} {
  return [finish_route]
}

proc count_wiring_faults {} {
  return [check_wiring]
}

# The layout tool times the inputs of a gate that carry one net as switching
# together (set_joint_inputs 1, its default). The sign-off timer takes each
# input alone, so timing views are written that way.
proc time_inputs_alone {} {
  set_joint_inputs 0
}
