# Reads a level's constraints in a fresh session on its sign-off netlist and
# SPEF, as a chip team would: sta -no_init -exit flow/handoff/sdc_check.tcl
# with LEVEL, MODE, CHAN_OUT, TOP_OUT, CHAN_VIEW (the partition's model, for
# the top), FLOW_HOME, OUT and RESOLVED in the environment. Every warning is
# a failure.
set level $::env(LEVEL)
set mode $::env(MODE)
set out $::env(OUT)
set project_root [file normalize [file dirname [info script]]/../..]
set sdc $project_root/constraints/$level.$mode.sdc
file mkdir $out
set result $out/sdc_$level.$mode.txt

proc fail {reason} {
  global result
  set file [open $result w]
  puts $file "FAIL $reason"
  close $file
  puts "FAIL $reason"
  exit 1
}

# Libraries at the slow corner, and the partition by its model at the top
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach flavor {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "ctt_top"} {
  read_liberty $::env(CHAN_VIEW)
  set signoff $::env(TOP_OUT)
} else {
  set signoff $::env(CHAN_OUT)
}
read_verilog $signoff/layout/final.v
link_design $level
read_spef $signoff/parasitics/SS.spef

# The constraints, after the tree: port budgets count from the registers'
# mean clock arrival
set log_path $out/sdc_$level.$mode.log
log_begin $log_path
set ::clock_tree_built 1
set read_error [catch {read_sdc $sdc} message]
log_end
if {$read_error} {
  fail "$sdc not read: [lindex [split $message \n] 0]"
}
set log [open $log_path]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} [read $log]]
close $log

# An exception on a partition pin that the partition never reads (an unread
# descriptor bit) finds no endpoint in the partition's model. Those are
# listed; every other warning fails.
set unread {}
set other {}
foreach warning $warnings {
  if {[regexp {'(u_chan\d/[^']+)' is not a valid endpoint} $warning -> name]
      && [llength [set pin [get_pins -quiet $name]]]
      && ![llength [get_timing_edges -from [get_pins [file dirname $name]/clk_root] -to $pin]]} {
    dict incr unread [regsub {\[\d+\]$} [file tail $name] {[*]}]
  } else {
    lappend other $warning
  }
}
set warnings $other
if {[llength $warnings]} {
  puts [join [lrange $warnings 0 19] \n]
  fail "[llength $warnings] warnings while reading $sdc (see $log_path)"
}

# A copy that needs no sign-off script: every port budget with the register
# that at_mean_arrival chose as its reference pin
write_sdc -no_timestamp $::env(RESOLVED)

# What the constraints leave open, for the notes
sta::redirect_file_begin $out/check_setup_$level.$mode.txt
check_setup -verbose
sta::redirect_file_end
set file [open $out/check_setup_$level.$mode.txt]
set open_items [string trim [read $file]]
close $file

set file [open $result w]
puts $file "pass $level.$mode.sdc read without a warning of its own on the sign-off netlist and SPEF of $level[expr {$level eq "ctt_top" ? ", the partitions by [file tail $::env(CHAN_VIEW)]" : ""}]"
puts $file "clocks: [lmap clock [all_clocks] {get_name $clock}]"
dict for {name count} $unread {
  puts $file "note: $count warnings name partition pins $name without an arc in the partition's model, bits the partition never reads"
}
if {$open_items ne ""} {
  puts $file "check_setup:\n$open_items"
} else {
  puts $file "check_setup: nothing to report"
}
close $file
puts "pass $level $mode"
