# Written by flow/msc_top/floorplan.tcl (build/msc_top/power_sources.toml): the M9 feed points under the bumps.
[power]
sources.VDD = [["M9", 11.340, 34.535], ["M9", 4.860, 34.535], ["M9", 63.180, 34.535], ["M9", 56.700, 34.535], ["M9", 115.020, 34.535], ["M9", 108.540, 34.535], ["M9", 166.860, 34.535], ["M9", 160.380, 34.535], ["M9", 153.900, 34.535], ["M9", 212.220, 34.535], ["M9", 205.740, 34.535], ["M9", 264.060, 34.535], ["M9", 257.580, 34.535], ["M9", 315.900, 34.535], ["M9", 309.420, 34.535], ["M9", 361.260, 34.535], ["M9", 354.780, 34.535], ["M9", 413.100, 34.535], ["M9", 406.620, 34.535], ["M9", 464.940, 34.535], ["M9", 458.460, 34.535], ["M9", 516.780, 34.535], ["M9", 510.300, 34.535], ["M9", 503.820, 34.535], ["M9", 562.140, 34.535], ["M9", 555.660, 34.535], ["M9", 37.260, 84.535], ["M9", 30.780, 84.535], ["M9", 89.100, 84.535], ["M9", 82.620, 84.535], ["M9", 140.940, 84.535], ["M9", 134.460, 84.535], ["M9", 127.980, 84.535], ["M9", 186.300, 84.535], ["M9", 179.820, 84.535], ["M9", 238.140, 84.535], ["M9", 231.660, 84.535], ["M9", 289.980, 84.535], ["M9", 283.500, 84.535], ["M9", 341.820, 84.535], ["M9", 335.340, 84.535], ["M9", 328.860, 84.535], ["M9", 387.180, 84.535], ["M9", 380.700, 84.535], ["M9", 439.020, 84.535], ["M9", 432.540, 84.535], ["M9", 490.860, 84.535], ["M9", 484.380, 84.535], ["M9", 536.220, 84.535], ["M9", 529.740, 84.535], ["M9", 588.060, 84.535], ["M9", 581.580, 84.535]]
sources.VSS = [["M9", 40.500, 34.535], ["M9", 34.020, 34.535], ["M9", 92.340, 34.535], ["M9", 85.860, 34.535], ["M9", 79.380, 34.535], ["M9", 137.700, 34.535], ["M9", 131.220, 34.535], ["M9", 189.540, 34.535], ["M9", 183.060, 34.535], ["M9", 241.380, 34.535], ["M9", 234.900, 34.535], ["M9", 228.420, 34.535], ["M9", 286.740, 34.535], ["M9", 280.260, 34.535], ["M9", 338.580, 34.535], ["M9", 332.100, 34.535], ["M9", 390.420, 34.535], ["M9", 383.940, 34.535], ["M9", 442.260, 34.535], ["M9", 435.780, 34.535], ["M9", 429.300, 34.535], ["M9", 487.620, 34.535], ["M9", 481.140, 34.535], ["M9", 539.460, 34.535], ["M9", 532.980, 34.535], ["M9", 591.300, 34.535], ["M9", 584.820, 34.535], ["M9", 578.340, 34.535], ["M9", 14.580, 84.535], ["M9", 8.100, 84.535], ["M9", 66.420, 84.535], ["M9", 59.940, 84.535], ["M9", 53.460, 84.535], ["M9", 111.780, 84.535], ["M9", 105.300, 84.535], ["M9", 163.620, 84.535], ["M9", 157.140, 84.535], ["M9", 215.460, 84.535], ["M9", 208.980, 84.535], ["M9", 267.300, 84.535], ["M9", 260.820, 84.535], ["M9", 254.340, 84.535], ["M9", 312.660, 84.535], ["M9", 306.180, 84.535], ["M9", 364.500, 84.535], ["M9", 358.020, 84.535], ["M9", 416.340, 84.535], ["M9", 409.860, 84.535], ["M9", 403.380, 84.535], ["M9", 461.700, 84.535], ["M9", 455.220, 84.535], ["M9", 513.540, 84.535], ["M9", 507.060, 84.535], ["M9", 565.380, 84.535], ["M9", 558.900, 84.535]]
