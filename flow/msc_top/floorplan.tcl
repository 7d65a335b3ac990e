source [file join [file dirname [info script]] setup.tcl]

set views $::env(PART_VIEWS)
read_lefs [list $views/$partition.lef]
read_libraries slow [list $views/${partition}_slow.lib]
read_verilog $::env(NETLIST)
link_design $level
read_constraints $::env(SDC)
source $::env(TECH)
tech_bar_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $macro_halo halo_x halo_y

set partitions [instances_of $partition]
set spills [instances_of $spill_macro]
if {[llength $partitions] != 4 || [llength $spills] != 2} {
  error "expected four $partition and two $spill_macro, found [llength $partitions] and [llength $spills]"
}

# OUTLINE
# Rows stack as south strip, partition band and north strip, and the width is
# five times the height.
set site [[$db findMaster $tap_cell] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set part_master [$db findMaster $partition]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]
set spill_master [$db findMaster $spill_macro]
set spill_width [expr {double([$spill_master getWidth]) / $dbu}]
set spill_height [expr {double([$spill_master getHeight]) / $dbu}]

set south_rows [expr {int(ceil($south_strip / $row_height))}]
set band_rows [expr {int(ceil($part_height / $row_height))}]
set north_rows [expr {int(ceil($north_strip / $row_height))}]
set rows [expr {$south_rows + $band_rows + $north_rows}]
set height [format %.3f [expr {$rows * $row_height}]]
set width [snap [expr {$aspect_ratio * $height}] $site_width]
set part_y [format %.3f [expr {$south_rows * $row_height}]]

initialize_floorplan -site [$site getName] -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $tech_signal_layers -clock $tech_clock_layers

# PARTITIONS
# Origins sit on 0.432 um, the least common multiple of the site width and the
# M5 pitch, so the pins of both R0 and MY copies fall on the top's tracks.
set part_grid 0.432
set part_x [list [snap $west_column $part_grid ceil]]
lappend part_x [snap [expr {[lindex $part_x 0] + $part_width + $channel}] $part_grid]
set east_x [snap [expr {$width - $halo_x - $part_width}] $part_grid floor]
lappend part_x [snap [expr {$east_x - $channel - $part_width}] $part_grid] $east_x

foreach inst $partitions x $part_x orient $partition_orients {
  place_macro -macro_name [$inst getName] -location "$x $part_y" -orientation $orient
  $inst setPlacementStatus FIRM
}
set centre_west [expr {[lindex $part_x 1] + $part_width}]
set centre_east [lindex $part_x 2]

# SPILL SRAMS
# Both stand at the sides of the centre, backs to P1 and P2, with their pins
# facing the arbiter between them and read data toward the south strip. Their
# origins are on the M4 pitch so that the pins sit on tracks.
set spill_y [snap [expr {$part_y + ($part_height - $spill_height) / 2}] 0.048]
set spill_west [snap [expr {$centre_west + $halo_x}] $site_width ceil]
set spill_east [snap [expr {$centre_east - $halo_x - $spill_width}] $site_width floor]
place_macro -macro_name [[lindex $spills 0] getName] -location "$spill_west $spill_y" -orientation MY
place_macro -macro_name [[lindex $spills 1] getName] -location "$spill_east $spill_y" -orientation R0
foreach inst $spills {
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
# The M5 straps of the grid reach the north and south edges of the die, so
# their places there are blocked while the pins are placed.
set strap_keepouts {}
set m5 [[$db getTech] findLayer M5]
lassign $m5_straps strap_width strap_spacing strap_pitch strap_offset
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  set from [expr {$x - $strap_width / 2 - $strap_clearance}]
  set to [expr {$x + 1.5 * $strap_width + $strap_spacing + $strap_clearance}]
  foreach {y0 y1} [list 0 $strap_clearance [expr {$height - $strap_clearance}] $height] {
    lappend strap_keepouts [odb::dbObstruction_create $block $m5 \
      {*}[lmap value [list $from $y0 $to $y1] {expr {round($value * $dbu)}}]]
  }
}
set inner_west [expr {$spill_west + $spill_width + $halo_x}]
set inner_east [expr {$spill_east - $halo_x}]
set middle [expr {($inner_west + $inner_east) / 2}]
set spans [dict create \
  north,centre "$inner_west $inner_east" \
  south,centre "$inner_west $inner_east" \
  west,band "$part_y [expr {$part_y + $part_height}]" \
  east,band "$part_y [expr {$part_y + $part_height}]"]
place_pin_groups $pin_groups $spans $middle $pin_layers
foreach obstruction $strap_keepouts {
  odb::dbObstruction_destroy $obstruction
}

# RESET SYNCHRONISERS
# Each reset synchroniser is held beside the reset pin of its clock's domain,
# because the gate it drives must reach the handshake outputs within the one
# cycle that the constraints allow from the pin.
set synchronisers {}
foreach inst [$block getInsts] {
  if {[string match $scan_exempt [[$inst getMaster] getName]]} {
    set clock [clock_port_of $inst]
    if {![dict exists $domain_resets $clock]} {
      error "reset flop [$inst getName] is clocked from '$clock'"
    }
    set module [join [lrange [split [$inst getName] .] 0 end-1] .]
    set pin [dict get $domain_resets $clock]
    if {![dict exists $synchronisers $pin] || $module ni [dict get $synchronisers $pin]} {
      dict lappend synchronisers $pin $module
    }
  }
}
dict for {pin modules} $synchronisers {
  lassign [box_of [$block findBTerm $pin]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set side [expr {$reset_region / 2}]
  set box [list [expr {max(0.0, $x - $side)}] [expr {max(0.0, $y - $side)}] \
                [expr {min($width, $x + $side)}] [expr {min($height, $y + $side)}]]
  set region [odb::dbRegion_create $block ${pin}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set members 0
  foreach cell [$block getInsts] {
    foreach module $modules {
      if {[string first $module. [$cell getName]] == 0} {
        $region addInst $cell
        incr members
      }
    }
  }
  puts "floorplan: [join $modules {, }] held beside $pin, $members cells"
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# POWER GRID
# The strips, channels and centre have their own M5 and M6 straps, with M5 as
# dense as in the partition for the row ends beside the macros. M7 runs over
# everything and lands on the partitions' M6 pins, at a pitch that leaves most
# of M7 to the north-south signals. M8 and M9 carry the current from the bumps,
# and at 6.48 um a 16 um pad covers two M9 straps of its net. The cut pitches
# keep the stacked vias of M6-M7 and M8-M9 within the kit's cut spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
lassign $m5_straps strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 1.44
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.64 -pitch 6.48 -offset 1.62
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.64 -pitch 6.48 -offset 1.62
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $spill_macro
add_pdn_connect -grid sram -layers {M4 M5}

# The partitions' pins are M5 stubs along their north and south edges, and
# M5 is their only way in. The strip straps would stand on the tracks that
# lead to them, so M5 is blocked over each span of pins while the grid is
# built and freed again after it.
set pin_keepouts {}
foreach inst $partitions {
  lassign [box_of $inst] left bottom right top
  set edges [dict create north {} south {}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [box_of $iterm] x0 y0 x1 y1
    if {abs($y1 - $top) < 0.1} {
      dict lappend edges north $x0 $x1
    } elseif {abs($y0 - $bottom) < 0.1} {
      dict lappend edges south $x0 $x1
    }
  }
  dict for {edge xs} $edges {
    if {![llength $xs]} {
      continue
    }
    lassign [expr {$edge eq "north" ? [list $top $height] : [list 0 $bottom]}] y0 y1
    set xs [lsort -real $xs]
    set from [lindex $xs 0]
    set to $from
    foreach x [concat $xs 1e9] {
      if {$x - $to > $pin_span_gap} {
        lappend pin_keepouts [odb::dbObstruction_create $block $m5 \
          {*}[lmap value [list [expr {$from - $pin_keepout}] $y0 [expr {$to + $pin_keepout}] $y1] {expr {round($value * $dbu)}}]]
        set from $x
      }
      set to $x
    }
  }
}
pdngen
foreach obstruction $pin_keepouts {
  odb::dbObstruction_destroy $obstruction
}
puts "floorplan: M5 straps kept off [llength $pin_keepouts] spans of partition pins"

# FEED POINTS
# Each bump feeds every M9 strap of its net that runs wholly under its pad, at
# the bump's height. Bumps alternate VDD and VSS along a row and swap between
# the two rows.
set bump_rows [list [expr {$height / 2 - $bump_row_spacing / 2}] [expr {$height / 2 + $bump_row_spacing / 2}]]
set columns [expr {int(floor(($width - $bump_size) / $bump_pitch)) + 1}]
set first_x [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set sources [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] [expr {[$wire getDX] / 2.0 / $dbu}]]
      }
    }
  }
  foreach y $bump_rows row {0 1} {
    for {set column 0} {$column < $columns} {incr column} {
      if {[lindex {VDD VSS} [expr {($column + $row) % 2}]] ne $net} {
        continue
      }
      set x [expr {$first_x + $column * $bump_pitch}]
      foreach strap $straps {
        lassign $strap centre half_width
        if {abs($centre - $x) + $half_width <= $bump_size / 2} {
          dict lappend sources $net [list M9 [format %.3f $centre] [format %.3f $y]]
        }
      }
    }
  }
}
set feed [open [file join $::env(LAYOUT_DIR) power_sources.toml] w]
puts $feed "\[power\]"
dict for {net points} $sources {
  set items {}
  foreach point $points {
    lassign $point layer x y
    lappend items "\[\"$layer\", $x, $y\]"
  }
  puts $feed "sources.$net = \[[join $items {, }]\]"
  puts "floorplan: $net fed at [llength $points] points on M9"
}
close $feed

# REPORT
set channels [list [expr {[lindex $part_x 1] - [lindex $part_x 0] - $part_width}] \
                   [expr {[lindex $part_x 3] - [lindex $part_x 2] - $part_width}]]
puts [format "floorplan: die %.3f x %.3f um, ratio %.3f" $width $height [expr {$width / $height}]]
puts [format "floorplan: partitions at x %s y %.3f, channels %.3f and %.3f um" [join $part_x {, }] $part_y {*}$channels]
puts "floorplan: centre [format %.3f [expr {$centre_east - $centre_west}]] um wide"

save_stage floorplan
