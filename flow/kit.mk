# ASAP7 VIEWS
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef

# Synthesis and repair choose between LVT and RVT by slack and leakage. SLVT
# is left out, which keeps it far below the 32% cap. RVT also carries the
# clock gate that the RTL instantiates. A speed grade adds the flavours that
# its ECO stage may take (flow/grade.mk).
VT_FLAVOURS := LVT RVT $(GRADE_FLAVOURS)
vt_libs = $(call vt_libs_of,$(VT_FLAVOURS),$(1))
vt_libs_of = $(foreach vt,$(1),\
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz)

CELL_LIBS_SLOW := $(call vt_libs,SS)
CELL_LIBS_FAST := $(call vt_libs,FF)
CELL_LIBS_ss := $(CELL_LIBS_SLOW)
CELL_LIBS_tt := $(call vt_libs,TT)
CELL_LIBS_ff := $(CELL_LIBS_FAST)
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
GRADE_CELL_LEFS := $(foreach flavour,$(GRADE_CELL_FLAVOURS),$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_LEFS := $(strip $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(GRADE_CELL_LEFS))

# Flops with a Q output have no scan twin, and the x1p and xp sizes crowd
# the pins, so synthesis and repair leave them alone. Synthesis also leaves
# out the scan flops, which the layout swaps in.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE) SDF*
