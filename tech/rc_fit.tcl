# FITTED WIRE RC, KOHM AND FF PER UM
# Written by make fit-rc from the final layouts, so it is not edited by hand.
set rc_fit_run {OC-1, commit c632502}

# msc_part: 1727 nets, capacitance error 10.1% fitted against 21.7%
set rc_fit(msc_part) {
  M2  {0.0266356 0.140815}
  M3  {0.0296652 0.132166}
  M4  {0.0183566 0.146805}
  M5  {0.0225476 0.139494}
  M6  {0.0132708 0.151072}
}

# msc_top: 7506 nets, capacitance error 12.2% fitted against 19.4%
set rc_fit(msc_top) {
  M2  {0.0186834 0.147805}
  M3  {0.0289792 0.135738}
  M4  {0.01809 0.147029}
  M5  {0.0180208 0.147414}
  M6  {0.016348 0.149556}
  M7  {0.0178825 0.144516}
}
