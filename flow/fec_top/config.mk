export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

export DESIGN_NAME     = fec_top
export DESIGN_NICKNAME = fec_top
export PLATFORM        = asap7

# The partition is a black box, read from its port list alone so that the
# top does not depend on the state of its internals.
PART_PORTS ?= $(PROJECT_ROOT)/build/fec_top/fec_part_ports.sv
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/common/fec_pkg.sv \
                        $(filter-out %/fec_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/macros/*.sv)) \
                        $(PART_PORTS) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = fec_part
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/fec_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# Only the abstract of the placed partition comes in here. Its timing view
# stays out of synthesis, where it would replace the black box and reject
# the parameters on the instances.
PART_LEF ?= $(PROJECT_ROOT)/build/fec_part/fec_part.lef
export ADDITIONAL_LEFS = $(PART_LEF)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER              = WC

# same Vt order and adder mapping as the partition, so both levels close
# with the same cells
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/fec_top/canonicalize.tcl

export SKIP_REPORT_METRICS = 1
