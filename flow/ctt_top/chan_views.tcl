# ctt_chan views for the top: the LEF abstract, and the Liberty model and
# clock arrivals of one corner in one mode
# Each corner's model is written in a session of its own. With both corners
# loaded, the fast model gets the slow clock-to-output, which hides hold misses
# at the top.
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set chan_db $::env(CHAN_DB)
set views [expr {[info exists ::env(CHAN_VIEWS)] ? $::env(CHAN_VIEWS) : "build/chan_views"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set code [dict get {slow SS typical TT fast FF} $corner]

source $platform_dir/liberty_suppressions.tcl

# One corner of the kit, and the partition's memories (typical only)
foreach vt {R L} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $chan_db
# The partition's own constraints with the port drivers left out, since the
# model would count the driving cell into every arc
read_sdc $views/ctt_chan.$mode.views.sdc
source $platform_dir/setRC.tcl

# In shift, test_mode is left free. Held at 1 it holds every clock gate open
# through its test enable, and OpenSTA, which reads the gate's falling arc as
# valid only when the gate is open, then passes no rising clock edge through
# it, so the model would lose every port behind a gate. Left free, it also
# gives the scan outputs, which the partition gates with test_mode, their
# clock-to-output arcs.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# The model can only relate arcs to its clock port, so it drops every port
# whose registers sit behind a generated clock. The gates' clocks go, and
# clk_root reaches those registers through the gates instead. A clk_half
# port then has clk_root arcs, and the top must allow it two clk_root cycles.
set gate_clocks [dict create]
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      dict set gate_clocks [get_full_name [get_cells -of_objects $source]] [get_property $clock name]
    }
    delete_generated_clock $clock
  }
}

# Mean arrival of each clock at its registers and memories, from the
# clk_root pin, for the top's clock tree: late at the slow and typical
# corners, early at the fast one. The sinks of a clock are those that its
# gate reaches through buffers alone.
proc write_clock_arrivals {file} {
  global gate_clocks corner
  set side [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
  sta::worst_slack_cmd max
  set sinks [dict create]
  set nets [list [list [[[ord::get_db_block] findBTerm clk_root] getNet] clk_root]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net clock
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $gate_clocks [$inst getName]]} {
        lappend nets [list [[$inst findITerm GCLK] getNet] [dict get $gate_clocks [$inst getName]]]
      } elseif {[string match BUF* $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $clock]
      } elseif {![string match ICG* $master]} {
        dict lappend sinks $clock [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $side]
      }
    }
  }
  set out [open $file w]
  dict for {clock arrivals} $sinks {
    puts $out [format "%s %.1f %d" $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  }
  close $out
}

# A model needs placed cells; a floorplan gives the abstract alone
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    set placed 0
    break
  }
}

# Clocks propagate once the partition has its tree. Before that each gate
# drives every register of its clock alone, and the timer, which keeps a
# gate's own delay on an ideal clock, puts those registers about 10 ns late,
# so the gates' clock arcs are set to zero.
regexp {^([0-9])_} [file tail $chan_db] -> stage
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
} else {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set gated [get_pins -of_objects $gate -filter "direction == output"]
    set_assigned_delay -cell -from [get_pins -of_objects $gate -filter "name == CLK"] -to $gated 0
    set_assigned_transition 0 $gated
  }
}

# Parasitics: a routed partition's own SPEF beside its database, else
# extracted here; placement estimates before routing
if {$placed} {
  set spef [file rootname $chan_db].spef
  if {$stage >= 5 && [file exists $spef]} {
    read_spef $spef
  } elseif {$stage >= 5} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  set view [expr {$mode eq "func" ? "ctt_chan_$corner" : "ctt_chan_${mode}_$corner"}]
  write_timing_model -library_name $view $views/$view.lib.tmp
  file rename -force $views/$view.lib.tmp $views/$view.lib
  # After the model, since timing the design first changes the model's pin
  # capacitances by the SDC's port loads
  if {$mode eq "func" && $stage >= 4} {
    write_clock_arrivals $views/ctt_chan_$corner.clocks
  }
} else {
  file delete $views/ctt_chan_$corner.lib $views/ctt_chan_shift_$corner.lib
}

if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/ctt_chan.lef.tmp
  file rename -force $views/ctt_chan.lef.tmp $views/ctt_chan.lef
}
