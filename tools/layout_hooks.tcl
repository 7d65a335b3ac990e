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
