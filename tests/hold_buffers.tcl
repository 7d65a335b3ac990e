set level $::env(HOLD_LEVEL)
set path $::env(HOLD_DB)
set least [expr {[info exists ::env(HOLD_MIN)] ? $::env(HOLD_MIN) : 1}]
source [file join [file dirname [info script]] hold_cells.tcl]

proc verdict {ok text} {
  puts "hold_buffers: $text"
  puts "hold_buffers: [expr {$ok ? "PASS" : "FAIL"}]"
  exit [expr {!$ok}]
}

if {![file exists $path]} {
  verdict 0 "$level: no database $path"
}
read_db $path
set block [ord::get_db_block]

# ENDPOINTS
# A hold buffer is judged by the pins that its output reaches through any
# further buffers. Scan inputs of flops, scan inputs of blocks, lockup latches
# and scan output ports end shift paths, every other pin ends a functional one.
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [string match SDF* $master]} {
    return shift
  }
  if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
    return shift
  }
  if {$pin eq "D" && [string match DLL* $master]} {
    return shift
  }
  return functional
}

proc reached_classes {inst} {
  set classes {}
  set pending [list $inst]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        dict set classes [expr {[string match scan_out* [$bterm getName]] ? "shift" : "functional"}] 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$load getMaster] getName]] && ![[$load getMaster] isBlock]} {
          lappend pending $load
        } else {
          dict set classes [endpoint_class $iterm] 1
        }
      }
    }
  }
  return [dict keys $classes]
}

# COUNT
set count 0
set shift 0
set functional 0
set both 0
set loose {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr count
  set classes [reached_classes $inst]
  if {![llength $classes]} {
    lappend loose [$inst getName]
  } elseif {$classes eq "shift"} {
    incr shift
  } else {
    incr functional
    if {"shift" in $classes} {
      incr both
    }
  }
}

puts [format "hold_buffers: %s %s: %d hold buffers, %d on scan shift paths, %d on functional paths (%d of them on both)" \
  $level [file tail $path] $count $shift $functional $both]
if {[llength $loose]} {
  verdict 0 "[llength $loose] hold buffers reach no pin [lrange $loose 0 4]"
}
if {$count < $least} {
  verdict 0 "$count hold buffers, fewer than the $least expected"
}
verdict 1 "$count classified"
