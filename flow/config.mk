# ORFS design configuration of sra_aligner, used for synthesis

export SRA_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SRA_RTL_DIR := $(abspath $(SRA_FLOW_DIR)/../rtl)

export DESIGN_NAME = sra_aligner
export PLATFORM = asap7

# The package goes first because every other file imports it.
export VERILOG_FILES = $(SRA_RTL_DIR)/sra_coeffs_pkg.sv \
  $(filter-out $(SRA_RTL_DIR)/sra_coeffs_pkg.sv,$(sort $(wildcard $(SRA_RTL_DIR)/*.sv)))
export SDC_FILE = $(SRA_FLOW_DIR)/sra_aligner.sdc

# ring SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# libraries
# LVT comes first, so it gives the flops, ties and clock buffers. RVT is only
# loaded for the clock gate cell of clock_gate and the port driver of the SDC,
# and the flow keeps it out of mapping through DONT_USE_CELLS.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT

# synthesis
# The stock adder map and the Yosys ABC pass give slow arithmetic at this size,
# so the adders are left to the ABC speed script of the flow.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
