# GDS of a routed level by flow/scripts/write_gds.py, from its final DEF, the
# kit's cell layouts and the layouts of its hardened blocks:
# $(call write_gds,DEF,DESIGN,MORE_LEFS,BLOCKS,OUT), BLOCKS as NAME=GDS

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
gds_platform = $(FLOW_HOME)/platforms/asap7
gds_lefs = $(gds_platform)/lef/asap7_tech_1x_201209.lef \
  $(gds_platform)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(gds_platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef
gds_kit = $(gds_platform)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(gds_platform)/gds/asap7sc7p5t_28_L_220121a.gds

# The fakeram macros have no layout and stay empty cells
write_gds = $(PYTHON_EXE) flow/scripts/write_gds.py \
  --tech $(gds_platform)/KLayout/asap7.lyt --def $(1) --top $(2) \
  --lef $(gds_lefs) $(3) --gds $(gds_kit) $(foreach block,$(4),--block $(block)) \
  --allow-empty 'fake.*' --out $(5)
