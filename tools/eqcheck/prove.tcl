lassign $argv level netlist stages work_dir tech_dir threads budget
set sources [lrange $argv 7 end]
set root [pwd]
source $tech_dir/synthesis.tcl

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real folder and
# reads copies one folder below.
file mkdir $work_dir
set work_dir [exec realpath $work_dir]
file delete -force $work_dir/in $work_dir/report.json $work_dir/eqcheck.log
file mkdir $work_dir/in
file copy $stages $work_dir/in/stages

# Timing repair may have placed SLVT cells, which synthesis never uses.
set libs [concat $tech_synth_libs $tech_synth_macro_libs]
foreach path $tech_synth_libs {
    if {[string match *_RVT_* $path]} {
        lappend libs [string map {_RVT_ _SLVT_} $path]
    }
}

# REFERENCE
# The RTL ties the scan outputs low and the layout stitches the chains, so they leave both designs.
set ref [list gatesyn ref --top $level -o $work_dir/in/ref.v --findings $work_dir/in/ref.found --remove-port scan_out]
foreach lib $libs {
    lappend ref --lib $lib
}
exec {*}$ref {*}[lmap path $sources { file join $root $path }] 2>@stderr

# NETLIST WITHOUT SCAN OUTPUTS
set channel [open [file join $root $netlist]]
set text [read $channel]
close $channel
set header_end [string first ";" $text [string first "module $level" $text]]
set header [string range $text 0 $header_end]
set header [regsub -all {,\s*scan_out\M} $header ""]
set header [regsub -all {\(\s*scan_out\s*,} $header "("]
set text "$header[string range $text [expr {$header_end + 1}] end]"
set text [regsub {output\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out\s*;} $text {wire \1scan_out;}]
set channel [open $work_dir/in/net.v w]
puts -nonewline $channel $text
close $channel

# JOB
set clocks [dict get {msc_part {clk} msc_top {clk_core clk_reg}} $level]
set channel [open $root/tools/eqcheck/job.yaml]
set job [read $channel]
close $channel
set job [string map [list @TOP@ $level @LIBS@ [join [lmap lib $libs { format '%s' $lib }] ", "] \
    @CLOCKS@ [join [lmap clock $clocks { format '%s' $clock }] ", "] @THREADS@ $threads @BUDGET@ $budget] $job]
if {[llength $clocks] > 1} {
    append job "control_rule: off\n"
}
set channel [open $work_dir/job.yaml w]
puts -nonewline $channel $job
close $channel

# PROOF
# Only exit 0 is a proof; 1 is a difference and 2 no answer, both of which fail.
cd $work_dir
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message]} {
    puts stderr "equivalence of $netlist with the RTL of $level is not proved: $message"
    exit 1
}
puts "equivalence of $netlist with the RTL of $level proved"
