# Partition synthesis settings

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = ldpc_part
export DESIGN_NICKNAME = ldpc_part

# sources and constraints
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/ldpc_part.json'))['files']))"))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ldpc_part.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Map for the slow corner. The platform maps for the fast one unless told.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 889

# LVT comes first, so flops and clock buffers are LVT. SLVT is left to ABC
# for the critical paths and is held under a third of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The stock adder map (FAx1, HAxp5) is slow at the slow corner
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep every module, so cells carry their unit's name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
