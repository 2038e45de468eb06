# Liberty model of one level at one corner in one mode, from the sign-off
# netlists and parasitics: sta -no_init -exit flow/handoff/timing_model.tcl
# with LEVEL (ctt_chan or ctt_top), MODE, CORNER, VIEWS_SDC, SEQ_LIBS,
# CHAN_OUT, TOP_OUT, FLOW_HOME and MODEL in the environment

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set model $::env(MODEL)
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

# Constraints of the mode without the port drivers, since the model would
# count the driving cell into every arc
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

write_timing_model -library_name ${level}_${mode}_${corner} $model.tmp

# Supply pins and the caveat in the library header
# The model has no supply pins of its own; the LEF abstract has VDD and VSS.
set memory_note "Arcs whose paths start or end at an SRAM macro rest on its typical-only view and are estimates. No on-chip variation is inside: the model writer leaves the constraints' derates out."
set file [open $model.tmp]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "no nominal voltage in the written model"
}
set header "comment : \"$level $mode $corner from the sign-off netlists and SPEF. $memory_note\";\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"
set supplies "is_macro_cell : true;\n    pg_pin (VDD) {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }\n    pg_pin (VSS) {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }"
if {![regsub {comment\s*:\s*"";} $text $header text] || ![regsub {is_macro_cell : true;} $text $supplies text]} {
  error "no comment or macro cell line in the written model"
}
set file [open $model w]
puts -nonewline $file $text
close $file
file delete $model.tmp
puts "model $model"
