# Power of the partition's or the top's database with activity from an RTL run of the block
# Run by openroad -no_init -exit with LEVEL (ctt_chan or ctt_top), ODB, VCD,
# FROM_NS, TO_NS, OUT, RUN and CORNER (typical or slow)

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set code [dict get {slow SS typical TT} $corner]
set level $::env(LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl

foreach flavor {R L SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${code}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${code}_nldm_220123.lib
}
# The memories ship one typical view
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
# The partition's timing view gives the top the load of its pins. It carries
# no power, so the partitions count in the top's macro group at zero.
if {$level eq "ctt_top"} {
  read_liberty [file dirname [info script]]/../views/ctt_chan/ctt_chan_func_${code}_max.lib
}

read_db $::env(ODB)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Names of the registers, gates and ports, which the netlist keeps from the RTL
set out $::env(OUT)
set run $::env(RUN)
set netlist $out/$level.$run.netlist.v
write_verilog $netlist

# Outputs of the memories, and in the top those of the partitions
set pin_list $out/$level.$run.macro_pins.txt
set file [open $pin_list w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    puts $file "[$inst getName] [[$iterm getMTerm] getName]"
  }
}
close $file

set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
}

# Only the root clock is a clock here. The gated clocks take the activity of
# the RTL run at their gate outputs, since a stopped gate is what idle means.
create_clock -name clk_root -period 1176.5 [get_ports clk_root]

# The activity file gives transitions per ps, the kit's time unit
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  error "the time unit is not 1 ps"
}

# Lookups of the activity files. A name that finds nothing is an error, since
# get_pins only warns and the pin would keep the timer's activity.
proc activity_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no pin $name in the netlist"
  }
  return $pin
}

proc activity_port {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "no port $name in the netlist"
  }
  return $port
}

# One partition database stands for all four, each with its own instance's
# activity. Every instance annotates the same pins, so each file overrides
# the one before it in full.
set dut ctt_power_tb.bench.dut
set scopes [expr {$level eq "ctt_chan" ? {u_chan0 u_chan1 u_chan2 u_chan3} : {ctt_top}}]
foreach scope $scopes {
  set vcd_scope [expr {$level eq "ctt_chan" ? "$dut.$scope" : $dut}]
  set activity $out/$run.$scope.activity.tcl
  puts [exec python3 [file dirname [info script]]/idle_power.py $::env(VCD) --scope $vcd_scope \
    --from-ns $::env(FROM_NS) --to-ns $::env(TO_NS) --netlist $netlist --macro-pins $pin_list --tcl $activity]
  source $activity

  set report $out/$run.$scope.power.rpt
  report_power -digits 6 > $report

  # Nets by where their activity comes from: set from the run at their
  # driver, or propagated by the timer through the logic
  set annotated [expr {$annotated_registers + $annotated_gates + $annotated_macro_pins + $annotated_inputs + 1}]
  set file [open $report a]
  puts $file "nets $nets"
  puts $file "annotated_nets $annotated"
  puts $file "annotated_registers $annotated_registers"
  puts $file "netlist_registers $netlist_registers"
  puts $file "toggling_registers $toggling_registers"
  puts $file "annotated_gates $annotated_gates"
  puts $file "netlist_gates $netlist_gates"
  puts $file "annotated_macro_pins $annotated_macro_pins"
  puts $file "macro_pins $macro_pins"
  puts $file "annotated_inputs $annotated_inputs"
  puts $file "window_ns $window_ns"
  close $file
}
