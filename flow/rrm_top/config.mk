export PLATFORM = asap7
export DESIGN_NAME = rrm_top
export DESIGN_NICKNAME = rrm_top

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_RTL_DIR ?= $(PROJECT_ROOT)/rtl
export TOP_MERGER_VIEWS ?= $(PROJECT_ROOT)/build/rrm_merger/views

# SOURCES
# Every RTL file is read. rrm_merger is a cell of its Liberty view, which is read ahead of the
# RTL, so the merger's own units are left unused and dropped.
export VERILOG_FILES = $(sort $(wildcard $(TOP_RTL_DIR)/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rrm_top_func.sdc

# PARTITION VIEWS
export ADDITIONAL_LEFS = $(TOP_MERGER_VIEWS)/rrm_merger.lef
export ADDITIONAL_LIBS = $(TOP_MERGER_VIEWS)/rrm_merger_ss.lib

# LIBRARIES
# Mapped at the slow corner, where the clock is closed. LVT comes first, so flops and clock
# buffers are LVT. SLVT is left out of the map because with it 29% of the top's cells came out
# SLVT, over the 25% limit, and the count grew from 30,000 to 40,500. Timing repair in the
# OpenROAD stages may still swap critical cells to SLVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# SYNTHESIS
# As the kit's notes advise for large ASAP7 designs, the adder map is empty and -noabc leaves
# one timing-driven ABC pass to map the whole netlist.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 0
