PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# threshold flavours, regular first
VT_FLAVOURS := R L SL
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

SRAM_MACROS := fakeram_256x128 fakeram_256x64
SRAM_LIBS := $(foreach m,$(SRAM_MACROS),$(LIB_DIR)/$(m).lib)
SRAM_LEFS := $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
SRAM_MODELS := $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/verilog/$(m).v)

# the macros' libraries come last, since the first library sets the units
LIB_SLOW := $(call corner_libs,SS) $(SRAM_LIBS)
LIB_TYPICAL := $(call corner_libs,TT) $(SRAM_LIBS)
LIB_FAST := $(call corner_libs,FF) $(SRAM_LIBS)
LIB_SS := $(LIB_SLOW)
LIB_TT := $(LIB_TYPICAL)
LIB_FF := $(LIB_FAST)

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LEF_FILES := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)
RC_FILE := $(PLATFORM_DIR)/setRC.tcl

# layouts of the cells and the technology file for streaming out
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# fractional drives crowd the pins; flops without a scan twin, scan flops,
# clock gates and latches come only from the RTL's wrappers or the scan swap
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* ICG* DHL* DLL*

# logic and flops are low threshold, with super-low only where a path needs it;
# regular threshold serves taps and the port drivers of the constraints
DONT_USE += *_ASAP7_75t_R

# the layout's repairs add low threshold only, which keeps super-low well under its
# cap of 28% of the cells for the clock tree and routing to come
REPAIR_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

export LIB_SLOW LIB_TYPICAL LIB_FAST LEF_FILES RC_FILE DONT_USE REPAIR_DONT_USE PLATFORM_DIR
