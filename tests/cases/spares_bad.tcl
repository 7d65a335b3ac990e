source [file join [file dirname [info script]] .. .. flow $::env(CHECK_LEVEL) setup.tcl]
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  lassign [box_of $inst] left bottom right top
  list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
}

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]{2})_([0-9]{2}|tie)$} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {![dict size $groups]} {
  error "no spare groups in $::env(CHECK_DB)"
}

switch $::env(SPARE_BREAK) {
  group {
    # Take out the group that is alone in reach of the most logic cells.
    set centres {}
    dict for {group insts} $groups {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach inst $insts {
        if {![string match *_tie [$inst getName]]} {
          lassign [centre $inst] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      dict set centres $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set alone {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        continue
      }
      lassign [centre $inst] x y
      set near {}
      dict for {group centre} $centres {
        lassign $centre centre_x centre_y
        if {abs($x - $centre_x) + abs($y - $centre_y) <= $spare_reach} {
          lappend near $group
        }
      }
      if {[llength $near] == 1} {
        dict incr alone [lindex $near 0]
      }
    }
    if {![dict size $alone]} {
      error "every logic cell is in reach of two groups, so taking out one group breaks no reach"
    }
    set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $alone] 0]
    set low [$block findNet spare_${group}_low]
    $low setDoNotTouch 0
    foreach inst [dict get $groups $group] {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $low
    puts "spares_bad: group $group taken out, alone in reach of [dict get $alone $group] logic cells"
  }
  kept {
    # Move one spare by ten sites, resize another and free a third. The first
    # two are held again afterwards, so that only the move and the size differ.
    set members [lmap inst [dict get $groups 01] {expr {[string match *_tie [$inst getName]] ? [continue] : $inst}}]
    set moved [lindex $members 0]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$moved getLocation] x y
    $moved setPlacementStatus PLACED
    $moved setLocation [expr {$x + 10 * $site}] $y
    $moved setPlacementStatus LOCKED
    puts "spares_bad: [$moved getName] moved by [expr {10 * $site}] dbu"

    foreach inst $members {
      if {[[$inst getMaster] getName] eq "INVx2_ASAP7_75t_R"} {
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster INVx3_ASAP7_75t_R]
        $inst setDoNotTouch 1
        puts "spares_bad: [$inst getName] is now INVx3_ASAP7_75t_R"
        break
      }
    }

    set freed [lindex $members end]
    $freed setPlacementStatus PLACED
    puts "spares_bad: [$freed getName] is PLACED"
  }
  default {
    error "SPARE_BREAK is group or kept, not $::env(SPARE_BREAK)"
  }
}

write_db $::env(BAD_DB)
