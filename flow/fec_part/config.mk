export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME     = fec_part
export DESIGN_NICKNAME = fec_part
export PLATFORM        = asap7

# the macro models in rtl/macros are simulation views, so they stay out
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/fec_pkg.sv \
                        $(filter-out %/fec_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/fec_part.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis
export SYNTH_HDL_FRONTEND      = slang
# the syndrome tables come from constant functions with long loops
export SYNTH_SLANG_ARGS        = --unroll-limit=1000000
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export OPENROAD_HIERARCHICAL   = 0
export CORNER                  = WC

# the position-to-syndrome table (512 x 30) is a constant ROM that maps to
# logic, not a register array
export SYNTH_MEMORY_MAX_BITS   = 16384

# The first flavour gives the flops, clock buffers and ties, and LVT keeps
# them fast without the leakage of SLVT. SLVT comes last, so that ABC takes
# it only where the others are too slow, which keeps it under the 35% cap.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) is slow at this clock, so adders are left
# to ABC and its speed script. The area script also maps for delay and pushes
# more cells to SLVT.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

export SKIP_REPORT_METRICS = 1
