source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_libraries slow
read_verilog $::env(NETLIST)
link_design $level
read_constraints $::env(SDC)
source $::env(TECH)
tech_bar_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $macro_halo halo_x halo_y

# AREA
# Flops are counted at the size of their scan twins, which replace them next.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core's height is the slot SRAM and its halos, the width follows from the
# area.
set site [[$db findMaster $tap_cell] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set slot [$db findMaster $slot_macro]
set slot_width [expr {double([$slot getWidth]) / $dbu}]
set slot_height [expr {double([$slot getHeight]) / $dbu}]
set scratch [$db findMaster $scratch_macro]
set scratch_width [expr {double([$scratch getWidth]) / $dbu}]
set scratch_height [expr {double([$scratch getHeight]) / $dbu}]

set rows [expr {int(ceil(($slot_height + 2 * $halo_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {$cell_area / $utilisation + $macro_area}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]

# A row of 8k+4 sites is an odd number of half M5 pitches wide, so a mirrored
# copy keeps its pins on the top's M5 tracks.
set sites [expr {$sites + (12 - $sites % 8) % 8}]

# The outline that the die-area goal and the top's floorplan hold caps the
# width, and the utilisation then rises above the setting.
if {$sites > $max_sites} {
  puts [format "floorplan: %d sites at %.0f%% utilisation, held to %d" $sites [expr {100 * $utilisation}] $max_sites]
  set sites $max_sites
}
set width [format %.3f [expr {$sites * $site_width}]]

# An empty row at the north and south edges keeps the rails' vias inside the
# outline, where they would otherwise cover the approach to the pins.
set core_bottom [format %.3f [expr {$edge_rows * $row_height}]]
set core_top [format %.3f [expr {$core_bottom + $core_height}]]
set height [format %.3f [expr {$core_top + $core_bottom}]]
initialize_floorplan -site [$site getName] -die_area "0 0 $width $height" -core_area "0 $core_bottom $width $core_top"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

# MACROS
# Slot SRAMs stand at the west and east edges with their pins facing inward,
# address and control toward the north edge where requests arrive and read
# data toward the south edge where translations leave. The scratch SRAMs sit
# back to back at the north middle, their pins facing west and east into the
# rows where the engines are placed. Origins are on the M4 pitch so that the
# pins sit on tracks.
set pin_grid 0.048
set slots [instances_of $slot_macro]
set scratches [instances_of $scratch_macro]
if {[llength $slots] != 2 || [llength $scratches] != 2} {
  error "expected two $slot_macro and two $scratch_macro, found [llength $slots] and [llength $scratches]"
}

set slot_y [snap [expr {($height - $slot_height) / 2}] $pin_grid]
place_macro -macro_name [[lindex $slots 0] getName] -location "0 $slot_y" -orientation MY
place_macro -macro_name [[lindex $slots 1] getName] -location "[expr {$width - $slot_width}] $slot_y" -orientation R0

set middle [expr {$width / 2}]
set scratch_y [snap [expr {$core_top - $halo_y - $scratch_height}] $pin_grid floor]
set scratch_west [snap [expr {$middle - $halo_x / 2 - $scratch_width}] $site_width floor]
set scratch_east [snap [expr {$middle + $halo_x / 2}] $site_width ceil]
place_macro -macro_name [[lindex $scratches 0] getName] -location "$scratch_west $scratch_y" -orientation R0
place_macro -macro_name [[lindex $scratches 1] getName] -location "$scratch_east $scratch_y" -orientation MY

foreach inst [concat $slots $scratches] {
  $inst setPlacementStatus FIRM
}

# The halo keeps global placement off the macro edges as well as the rows.
set halo_dbu [list [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst {*}$halo_dbu {*}$halo_dbu
  }
}

# PINS
# Requests and scan inputs enter west of the scratch SRAMs, responses, events
# and scan outputs leave east of them. On the south edge the spill channel, the
# widest bus, takes the east side, which faces the centre in an unmirrored copy.
set inner_west [expr {$slot_width + $halo_x}]
set inner_east [expr {$width - $slot_width - $halo_x}]
set spans [dict create \
  north,west "$inner_west [expr {$scratch_west - $halo_x}]" \
  north,east "[expr {$scratch_east + $scratch_width + $halo_x}] $inner_east" \
  south,west "$inner_west [expr {$middle - 1.0}]" \
  south,east "[expr {$middle + 1.0}] $inner_east"]
place_pin_groups $pin_groups $spans $middle $pin_layers

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# POWER GRID
# M5 straps cross the SRAMs and pick up their M4 supply pins. At a 4.32 um
# pitch the estimated drop at the row ends beside the scratch SRAMs was over
# the partition's 0.75% share, so the pitch is 2.16 um. The M6 straps are the
# partition's supply pins, which the top reaches from M7.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins [lindex $tech_supply_layers end]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 1.44
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $slot_macro $scratch_macro]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# REPORT
set free_area [expr {$width * $core_height - $macro_area}]
puts "floorplan: die $width x $height um, $rows rows of $sites sites"
puts [format "floorplan: cells %.1f um2 with scan flops, macros %.1f um2, utilisation %.1f%%" \
  $cell_area $macro_area [expr {100.0 * $cell_area / $free_area}]]

save_stage floorplan
