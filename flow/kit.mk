PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# slow corner, lvt first
SLOW_LVT_LIBS := $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
SLOW_SLVT_LIBS := $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
LIB_FILES := $(SLOW_LVT_LIBS) $(SLOW_SLVT_LIBS)
SLOW_LIB_FILES := $(LIB_FILES)

# fast and typical corners, the same families
FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))
TYPICAL_LIB_FILES := $(subst _SS_,_TT_,$(LIB_FILES))

# cell layouts
SC_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# macros
REGFILE_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
REGFILE_LIB := $(LIB_DIR)/fakeregfile_64x64.lib
RAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
RAM_LIB := $(LIB_DIR)/fakeram_256x64.lib

export PLATFORM_DIR TECH_LEF SC_LEF LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES
