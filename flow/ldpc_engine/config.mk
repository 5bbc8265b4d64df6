# Engine synthesis settings

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = ldpc_engine
export DESIGN_NICKNAME = ldpc_engine

# sources and constraints
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/ldpc_engine.json'))['files']))"))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/ldpc_engine.func.sdc
export SYNTH_HDL_FRONTEND = slang

# The partition is a hard block, placed four times
export SYNTH_BLACKBOXES = ldpc_part
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_blackbox.tcl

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

# Keep every module, so cells carry their unit's name for the floorplan
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Memories. The partition's sources are read although it is a black box,
# so its register file must be known too.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
