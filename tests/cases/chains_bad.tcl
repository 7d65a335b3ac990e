read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Take out the first lockup latch, so that its loads hang on its input net.
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    set input [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    break
  }
}

# Break a chain in its middle, which also leaves it short.
set flops [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
[[lindex $flops [expr {[llength $flops] / 2}]] findITerm SI] disconnect

write_db $::env(BAD_DB)
