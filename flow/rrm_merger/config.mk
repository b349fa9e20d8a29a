export PLATFORM = asap7
export DESIGN_NAME = rrm_merger
export DESIGN_NICKNAME = rrm_merger

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export MERGER_RTL_DIR ?= $(PROJECT_ROOT)/rtl

# SOURCES
export VERILOG_FILES = $(addprefix $(MERGER_RTL_DIR)/, \
  rrm_merger.v \
  rrm_ingress_fifo.v \
  rrm_bank_sched.v \
  rrm_rmw_pipe.v \
  rrm_llr_add.v \
  rrm_drain.v \
  rrm_release_fifo.v \
  rrm_slot_state.v \
  rrm_sram.v \
  rrm_clock_gate.v)
export SDC_FILE = $(PROJECT_ROOT)/constraints/rrm_merger_func.sdc

# SRAM VIEWS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LIBRARIES
# Map at the slow corner, where the clock is closed. LVT comes first, so flops and clock
# buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
# No stock adder map (FAx1, HAxp5) and no generic ABC pass inside synth, so the one
# timing-driven ABC pass maps all the arithmetic against the 1000 ps clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flat, since the units are small and share wide buses. The SRAMs and clock gates are
# instantiated in their wrappers and keep their hierarchical instance names.
export SYNTH_HIERARCHICAL = 0
