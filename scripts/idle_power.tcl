# Power of a partition database with activity from an RTL run of partition 0
# Run by openroad -no_init -exit with ODB, VCD, FROM_NS, TO_NS, OUT, RUN and
# CORNER (typical or slow)

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set code [dict get {slow SS typical TT} $corner]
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
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(ODB)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Activity of the registers, gates and ports that the netlist names as the RTL does
set out $::env(OUT)
set run $::env(RUN)
write_verilog $out/$run.netlist.v
puts [exec python3 [file dirname [info script]]/idle_power.py $::env(VCD) --scope ctt_power_tb.bench.dut.u_chan0 \
  --from-ns $::env(FROM_NS) --to-ns $::env(TO_NS) --netlist $out/$run.netlist.v --tcl $out/$run.activity.tcl]

# Only the root clock is a clock here. The gated clocks take the activity of
# the RTL run at their gate outputs, since a stopped gate is what idle means.
create_clock -name clk_root -period 1176.5 [get_ports clk_root]

# The activity file gives transitions per ps, the kit's time unit
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  error "the time unit is not 1 ps"
}
source $out/$run.activity.tcl

set report $out/$run.power.rpt
report_power > $report

# Nets by where their activity comes from: set from the run at their driver,
# or propagated by the timer through the logic
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr nets
}
set annotated [expr {$annotated_registers + $annotated_gates + $annotated_inputs + 1}]
set file [open $report a]
puts $file "nets $nets"
puts $file "annotated_nets $annotated"
puts $file "annotated_registers $annotated_registers"
puts $file "netlist_registers $netlist_registers"
puts $file "toggling_registers $toggling_registers"
puts $file "annotated_gates $annotated_gates"
puts $file "annotated_inputs $annotated_inputs"
puts $file "window_ns $window_ns"
close $file
