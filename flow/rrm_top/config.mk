export PLATFORM = asap7
export DESIGN_NAME = rrm_top
export DESIGN_NICKNAME = rrm_top

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_RTL_DIR ?= $(PROJECT_ROOT)/rtl
export TOP_MERGER_VIEWS ?= $(PROJECT_ROOT)/build/rrm_merger/views

# SOURCES
# Every RTL file is read. rrm_merger and the SRAM below it are cells of the Liberty views, so
# the merger's own units are left unused and dropped.
export VERILOG_FILES = $(sort $(wildcard $(TOP_RTL_DIR)/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rrm_top_func.sdc

# PARTITION VIEWS
export ADDITIONAL_LEFS = $(TOP_MERGER_VIEWS)/rrm_merger.lef
export ADDITIONAL_LIBS = $(TOP_MERGER_VIEWS)/rrm_merger_ss.lib
export SYNTH_BLACKBOXES = rrm_merger

# LIBRARIES
# Mapped at the slow corner, where the clock is closed. LVT comes first, so flops and clock
# buffers are LVT. SLVT is left out: with it the map put 29% of the top's cells on SLVT, over
# the 25% limit, and grew the count from 30,000 to 40,500 for no path that needed it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# SYNTHESIS
# The stock half and full adder map gave slower counters than one timing-driven ABC pass.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 0
