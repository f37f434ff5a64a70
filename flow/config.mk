export DESIGN_NAME = tulear_sfu
export DESIGN_NICKNAME = tulear_sfu
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tulear_sfu_func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# Map at the slow corner, LVT first so that flops and clock buffers are LVT.
# The stock adder map and Yosys's own ABC pass give logic too slow for 1.25 ns.
# -nofsm keeps the RTL's state encodings, so that sign-off can match every
# register (the FSM pass had made the lanes' kind_q13 one-hot).
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SKIP_REPORT_METRICS = 1

# The lanes' coefficient tables are read-only and map to logic; at 128
# segments a lane's table reaches 72 kbit.
export SYNTH_MEMORY_MAX_BITS = 81920
