# FITTED PLACEMENT AND CLOCK-TREE ESTIMATE, FF PER UM
# Written by make fit-estimate (tests/fit_estimate.tcl) from the final layouts of the run named below, so it is
# not edited by hand. Signal: each layer's direction, capacitance per um of estimated length, and estimated um
# that weigh it into its direction's value. Clock: each clock layer's capacitance per um of estimated length.
# Fitted resistances do not agree between the levels to within 10%.
set estimate_fit_run {SO-8 layouts, rebuilt from commit 8eff049}

# msc_part: 14961 signal nets, mean |error| 15.3% fitted against 20.0% with the rules' values
set estimate_fit(msc_part) {
  signal {
    M2 {h 0.178013 20566}
    M3 {v 0.147513 38502}
    M4 {h 0.157897 21260}
    M5 {v 0.15252 17713}
    M6 {h 0.159528 12688}
  }
  clock {M4 0.144838 M5 0.144838 M6 0.144838}
}

# msc_top: 26675 signal nets, mean |error| 17.3% fitted against 25.8% with the rules' values
set estimate_fit(msc_top) {
  signal {
    M2 {h 0.176351 97448}
    M3 {v 0.136962 56606}
    M4 {h 0.151423 149867}
    M5 {v 0.111352 23115}
    M6 {h 0.204472 90361}
  }
  clock {M4 0.15701 M5 0.15701 M6 0.15701 M7 0.15701}
}
