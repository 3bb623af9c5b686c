PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# threshold flavours, flops and clock buffers from the first
VT_FLAVOURS := LVT RVT SLVT
VT_TAGS := L R SL

# $(call corner_libs,SS|TT|FF)
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$1_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$1_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib)

LIBS_SS := $(call corner_libs,SS)
LIBS_TT := $(call corner_libs,TT)
LIBS_FF := $(call corner_libs,FF)

# the SRAM views are typical only, and go last because their unit is ns
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeram7_128x64.lef

CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# the kit's SRAMs come as abstract views only
GDS_ALLOW_EMPTY := fakeram

SET_RC := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

export CELL_GDS LAYOUT_TECH GDS_ALLOW_EMPTY PLATFORM_DIR LIBS_SS LIBS_TT LIBS_FF MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS SET_RC RCX_RULES TRACKS

# synthesis leaves out sub-unit drives, Q-output flops (no scan twin), asynchronous and negative-edge
# flops, latches, scan flops (swapped in after the floorplan) and flops of the other flavours.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* \
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL

# the layout keeps to scan flops of the first flavour, and the lockup latches that the scan script places
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DFFHQN* SDFL* DHL* DLL* \
  SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL
export LAYOUT_DONT_USE
