# ctt_top synthesis with OpenROAD-flow-scripts; the back end is flow/ctt_top
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_DIR ?= $(PROJECT_ROOT)/rtl
CHAN_VIEWS ?= $(PROJECT_ROOT)/build/chan_views

export PLATFORM = asap7
export DESIGN_NAME = ctt_top
export DESIGN_NICKNAME = ctt_top

# Sources. The partition is a hardened block: synthesis reads only its ports,
# cut from its RTL into build/chan_views, and leaves it a black box that the
# floorplan binds to the partition's abstract.
export VERILOG_FILES = \
  $(RTL_DIR)/ctt_pkg.sv \
  $(RTL_DIR)/ctt_clock_gate.sv \
  $(RTL_DIR)/ctt_sync.sv \
  $(RTL_DIR)/ctt_ram_256x64.sv \
  $(RTL_DIR)/ctt_ram_256x32.sv \
  $(RTL_DIR)/ctt_top_clock.sv \
  $(RTL_DIR)/ctt_regs.sv \
  $(RTL_DIR)/ctt_function_replica.sv \
  $(RTL_DIR)/ctt_function_table.sv \
  $(RTL_DIR)/ctt_event_buffer.sv \
  $(RTL_DIR)/ctt_event_log.sv \
  $(CHAN_VIEWS)/ctt_chan_ports.sv \
  $(RTL_DIR)/ctt_top.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = ctt_chan
export SDC_FILE = $(PROJECT_ROOT)/constraints/ctt_top.func.sdc

# Memories from the kit
export ADDITIONAL_LEFS = \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Map at the slow corner with the partition's cell choices: RVT flops and
# clock cells, LVT for repair, adders through ABC
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Flat netlist with RTL register names; the partitions stay instances
export SYNTH_HIERARCHICAL = 0
