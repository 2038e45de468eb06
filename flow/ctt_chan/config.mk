# ctt_chan synthesis with OpenROAD-flow-scripts; the back end is in flow/ctt_chan
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(PROJECT_ROOT)/rtl

export PLATFORM = asap7
export DESIGN_NAME = ctt_chan
export DESIGN_NICKNAME = ctt_chan

# Sources
export VERILOG_FILES = \
  $(RTL_DIR)/ctt_pkg.sv \
  $(RTL_DIR)/ctt_clock_gate.sv \
  $(RTL_DIR)/ctt_sync.sv \
  $(RTL_DIR)/ctt_ram_256x64.sv \
  $(RTL_DIR)/ctt_wheel_ram.sv \
  $(RTL_DIR)/ctt_clock_ctrl.sv \
  $(RTL_DIR)/ctt_free_list.sv \
  $(RTL_DIR)/ctt_tag_state.sv \
  $(RTL_DIR)/ctt_allocator.sv \
  $(RTL_DIR)/ctt_wheel.sv \
  $(RTL_DIR)/ctt_matcher.sv \
  $(RTL_DIR)/ctt_record_pipe.sv \
  $(RTL_DIR)/ctt_event_queue.sv \
  $(RTL_DIR)/ctt_chan.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/ctt_chan.func.sdc

# Memories from the kit
export ADDITIONAL_LEFS = \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Map at the slow corner. RVT comes first, so flops and clock cells are RVT,
# and LVT is left for timing repair.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# Mapping at the core period. The kit's adder map (FAx1, HAxp5) gives slow
# ripple chains, so adders go through ABC like other logic. The flow's "area"
# script maps for delay with buffering and sizing; on this netlist it placed
# 7 ps faster than the "speed" script, with 2% less cell area and in 70% of
# the synthesis time.
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flat netlist. Flops keep their RTL register names (the flow renames them
# after their output wires), which the equivalence proof matches on.
# synth_names.tcl keeps the rest of them: it maps the arrays that synthesis
# would join into wide words one element at a time, and keeps the duplicate
# record field.
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/ctt_chan/synth_names.tcl

# The clock gates are kit cells instanced in ctt_clock_gate, so synthesis keeps
# them while ICG* stays barred from mapping. The buffers that ABC leaves are
# removed by our floorplan stage: REMOVE_ABC_BUFFERS acts only in the stock
# floorplan, which this flow doesn't run.
