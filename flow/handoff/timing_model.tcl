# Liberty models of one level at one corner in one mode, from the sign-off
# netlists and parasitics: sta -no_init -exit flow/handoff/timing_model.tcl
# with LEVEL (ctt_chan or ctt_top), MODE, CORNER, VIEWS_SDC, SEQ_LIBS,
# CHAN_OUT, TOP_OUT, FLOW_HOME, MAX_MODEL and MIN_MODEL (the hand-off pair,
# with the constraints' derates inside), NOMINAL_MAX_MODEL and
# NOMINAL_MIN_MODEL (the same pair without derates) in the environment

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set chan_out $::env(CHAN_OUT)
set top_out $::env(TOP_OUT)

if {$level ni {ctt_chan ctt_top} || $mode ni {func shift} || $corner ni {SS TT FF}} {
  error "LEVEL must be ctt_chan or ctt_top, MODE func or shift, CORNER SS, TT or FF"
}

# Libraries of the one corner
# The SEQ files are the run-time copies of scripts/icg_liberty.sh, so a
# clock gate held open by test_mode passes its rising edge.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  read_liberty $::env(SEQ_LIBS)/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Netlists and parasitics
read_verilog $chan_out/layout/final.v
if {$level eq "ctt_top"} {
  read_verilog $top_out/layout/final.v
}
link_design $level
if {$level eq "ctt_top"} {
  read_spef $top_out/parasitics/$corner.spef
  foreach partition [get_cells -filter "ref_name == ctt_chan" *] {
    read_spef -path [get_full_name $partition] $chan_out/parasitics/$corner.spef
  }
} else {
  read_spef $chan_out/parasitics/$corner.spef
}

# Constraints of the mode without drivers and loads, which the model would
# count into every arc, and without port delays
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The model relates every arc to its clock port, so the generated clocks go
# and clk_root reaches their registers through the gates. A port whose
# registers sit on clk_half then has clk_root arcs, and the level above must
# allow it two clk_root cycles.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
set_clock_latency -source 0 [all_clocks]

# Nominal model
# write_timing_model sets the constraints' derates aside while it writes,
# and keeps one clock-to-output arc per output, the latest path's. Both are
# put in below from port figures of this session.
set written [file rootname $::env(NOMINAL_MAX_MODEL)].written
file mkdir [file dirname $written]
write_timing_model -library_name ${level}_${mode}_${corner} $written
set file [open $written]
set written_text [read $file]
close $file
file delete $written

# Port figures
# Each is in ps from the clk_root edge, with 0 ps port delays and no
# uncertainty: setup and hold at the inputs (a clk_root period less the
# slack, and the negative hold slack), and the latest and earliest output
# edge. Every register is on clk_root here, so a setup check spans exactly
# one period. A port at exactly 0 ps or infinite slack reaches no check.
set period [get_property [get_clocks clk_root] period]
set_clock_uncertainty 0 [all_clocks]
set held_inputs {clk_root test_mode scan_en}
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] "^([join $held_inputs |])\$"]
set data_outputs [lmap port [all_outputs] {get_name $port}]
set_input_delay 0 -clock clk_root [get_ports $data_inputs]
set_output_delay 0 -clock clk_root [get_ports $data_outputs]

proc port_slack {port property} {
  set slack [get_property [get_ports $port] $property]
  if {![string is double -strict $slack] || $slack == 0.0 || abs($slack) > 1e9} {
    return ""
  }
  return $slack
}

proc port_figures {} {
  global data_inputs data_outputs period
  set figures [dict create]
  foreach rf {rise fall} {
    foreach port $data_inputs {
      set slack [port_slack $port slack_max_$rf]
      if {$slack ne ""} {
        dict set figures $port setup $rf [expr {$period - $slack}]
      }
      set slack [port_slack $port slack_min_$rf]
      if {$slack ne ""} {
        dict set figures $port hold $rf [expr {-$slack}]
      }
    }
    foreach port $data_outputs {
      set slack [port_slack $port slack_max_$rf]
      if {$slack ne ""} {
        dict set figures $port output_max $rf [expr {$period - $slack}]
      }
      set slack [port_slack $port slack_min_$rf]
      if {$slack ne ""} {
        dict set figures $port output_min $rf $slack
      }
    }
  }
  return $figures
}

# Earliest and latest clk_root latency at the registers, rise and fall
proc clock_tree_figures {} {
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks clk_root] -digits 3
  set report [sta::redirect_string_end]
  set figures [dict create]
  foreach rf {rise fall} {
    if {![regexp "\n$rf -> $rf\n.*?\n *(-?\[0-9.\]+) +(-?\[0-9.\]+) latency\n" $report -> earliest latest]} {
      error "no $rf latency of clk_root in report_clock_latency:\n$report"
    }
    dict set figures clk_root tree_min $rf $earliest
    dict set figures clk_root tree_max $rf $latest
  }
  return $figures
}

# The output figures are taken once more with a load on every output, so
# that the clock-to-output tables also carry the derate of the output
# driver's delay into the load (5% of it is 6.8 ps at 46 fF at SS).
set load_step 46.08

proc condition_figures {} {
  global load_step
  set figures [dict merge [port_figures] [clock_tree_figures]]
  set_load $load_step [all_outputs]
  dict for {port kinds} [port_figures] {
    dict for {kind edges} $kinds {
      if {$kind in {output_max output_min}} {
        dict set figures $port ${kind}_loaded $edges
      }
    }
  }
  set_load 0 [all_outputs]
  return $figures
}

# The constraints' own derates first, then none
set start [clock seconds]
set derated [condition_figures]
puts "derated figures in [expr {[clock seconds] - $start}] s"
unset_timing_derate
set start [clock seconds]
set nominal [condition_figures]
puts "nominal figures in [expr {[clock seconds] - $start}] s"
if {$derated eq $nominal} {
  error "the constraints in $::env(VIEWS_SDC) set no derate"
}

# Offsets to the written model, per port, arc kind and edge, at no load and
# at the load step. The written arcs are the nominal setup, hold and latest
# output, so each offset is the target figure less the nominal one. The
# earliest output arc is the latest one moved to the earliest edge: both
# leave through the same output driver.
proc offsets {target output_kind} {
  global nominal
  set result [dict create]
  dict for {port kinds} $nominal {
    dict for {kind edges} $kinds {
      if {$kind in {output_min output_max_loaded output_min_loaded}} continue
      set target_kind [expr {$kind eq "output_max" ? $output_kind : $kind}]
      dict for {rf value} $edges {
        if {![dict exists $target $port $target_kind $rf]} {
          error "$port has a nominal $kind figure ($rf) but no $target_kind one"
        }
        set offset [expr {[dict get $target $port $target_kind $rf] - $value}]
        set loaded_offset $offset
        if {$kind eq "output_max"} {
          if {![dict exists $target $port ${target_kind}_loaded $rf] || ![dict exists $nominal $port output_max_loaded $rf]} {
            error "$port has no $target_kind figure ($rf) at the load step"
          }
          set loaded_offset [expr {[dict get $target $port ${target_kind}_loaded $rf] - [dict get $nominal $port output_max_loaded $rf]}]
        }
        dict set result $port $kind $rf [list $offset $loaded_offset]
      }
    }
  }
  return $result
}

# The model with each table moved by its offset, which a load table takes in
# proportion to its load between the two figures. Every setup, hold,
# clock-to-output and clock tree table must have one, and every other
# timing group stops the run.
proc moved_model {text offsets} {
  global load_step
  set kinds {setup_rising setup setup_falling setup hold_rising hold hold_falling hold
    rising_edge output_max falling_edge output_max min_clock_tree_path tree_min max_clock_tree_path tree_max}
  set tables {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall}
  set lines {}
  set pin ""
  set kind ""
  set table ""
  set loads {}
  set moved 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set kind ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type]} {
      if {![dict exists $kinds $type]} {
        error "pin $pin has a $type arc, which the model writer does not handle"
      }
      set kind [dict get $kinds $type]
    } elseif {[regexp {^\s*(\w+)\s*\(\w*\)\s*\{} $line -> group]} {
      set table $group
      set loads {}
      if {$group eq "timing"} {
        set kind ""
      }
    } elseif {[regexp {^\s*index_1\("([-0-9.e, ]+)"\);\s*$} $line -> numbers] && [dict exists $tables $table]} {
      set loads [lmap number [split $numbers ,] {string trim $number}]
    } elseif {[regexp {^(\s*)values\((.*)\);\s*$} $line -> indent values] && [dict exists $tables $table]} {
      set rf [dict get $tables $table]
      if {$kind eq ""} {
        error "pin $pin has an arc without a timing type, which the model writer does not handle"
      }
      if {![dict exists $offsets $pin $kind $rf]} {
        error "no $rf offset for the $kind arc of pin $pin"
      }
      if {![regexp {^"([-0-9.e, ]+)"$} $values -> numbers]} {
        error "pin $pin: values of $table not read: $values"
      }
      set numbers [lmap number [split $numbers ,] {string trim $number}]
      lassign [dict get $offsets $pin $kind $rf] offset loaded_offset
      if {[llength $loads] == 0 && [llength $numbers] == 1} {
        set numbers [list [format %.5f [expr {[lindex $numbers 0] + $offset}]]]
      } elseif {[llength $loads] == [llength $numbers]} {
        set numbers [lmap number $numbers load $loads {
          format %.5f [expr {$number + $offset + ($loaded_offset - $offset) * $load / $load_step}]
        }]
      } else {
        error "pin $pin: $table has [llength $numbers] values for [llength $loads] loads"
      }
      set line "${indent}values(\"[join $numbers ,]\");"
      incr moved
    } elseif {[regexp {^\s*(index_\d|values)\(} $line]} {
      if {[dict exists $tables $table]} {
        error "pin $pin: $table not read: $line"
      }
    }
    lappend lines $line
  }
  if {!$moved} {
    error "no table of the written model was moved"
  }
  return [join $lines \n]
}

# Library name, comment and supply pins
# The model has no supply pins of its own; the LEF abstract has VDD and VSS.
proc write_model {path library text note} {
  global level mode corner
  if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "no nominal voltage in the written model"
  }
  set header "comment : \"$level $mode $corner, generated from the sign-off netlists and SPEF by flow/handoff/timing_model.tcl (write_timing_model, its tables then moved to the port figures of the same session). $note Arcs whose paths start or end at an SRAM macro rest on its typical-only view and are estimates.\";\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"
  set supplies "is_macro_cell : true;\n    pg_pin (VDD) {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }\n    pg_pin (VSS) {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }"
  if {![regsub "^library \\(${level}_${mode}_${corner}\\)" $text "library ($library)" text]
      || ![regsub {comment\s*:\s*"";} $text $header text] || ![regsub {is_macro_cell : true;} $text $supplies text]} {
    error "no library name, comment or macro cell line in the written model"
  }
  file mkdir [file dirname $path]
  set file [open $path.tmp w]
  puts -nonewline $file $text
  close $file
  file rename -force $path.tmp $path
  puts "model $path"
}

set name ${level}_${mode}_${corner}
set derated_note "The constraints' on-chip variation is inside: every setup arc has the late data path and the early clock, every hold arc the early data path and the late clock, the clock-to-output arc is the late path in the max library and the early path in the min library, and the clock tree arcs are the early earliest and the late latest latency."
set nominal_note "No on-chip variation is inside. This is the view check's reference for the model writer, not a hand-off file."
write_model $::env(MAX_MODEL) ${name}_max [moved_model $written_text [offsets $derated output_max]] \
  "$derated_note Read this file with read_liberty -max, the min library with -min, and put no derate on the instance."
write_model $::env(MIN_MODEL) ${name}_min [moved_model $written_text [offsets $derated output_min]] \
  "$derated_note Read this file with read_liberty -min, the max library with -max, and put no derate on the instance."
write_model $::env(NOMINAL_MAX_MODEL) ${name}_nominal_max [moved_model $written_text [offsets $nominal output_max]] $nominal_note
write_model $::env(NOMINAL_MIN_MODEL) ${name}_nominal_min [moved_model $written_text [offsets $nominal output_min]] $nominal_note
