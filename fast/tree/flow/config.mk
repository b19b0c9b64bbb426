# Synthesis settings for dmu_fast, the faster grade at 833 ps

export DESIGN_NAME     = dmu
export DESIGN_NICKNAME = dmu
export PLATFORM        = asap7

# read the source list from design.json
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/dmu_func.sdc

export ABC_CLOCK_PERIOD_IN_PS = 833

# slow corner, with flops and clock buffers in LVT
export CORNER        = WC
export ASAP7_USE_VT  = LVT RVT SLVT

# macros by their kit views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Map adders and arithmetic with ABC's delay script instead of the kit's
# full-adder cells, which were 160 ps slower at this size.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang
