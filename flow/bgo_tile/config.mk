export PLATFORM = asap7
export DESIGN_NAME = bgo_tile
export DESIGN_NICKNAME = bgo_tile

export VERILOG_FILES = $(addprefix rtl/, \
  bgo_pkg.sv \
  bgo_tile.sv \
  bgo_lane.sv \
  bgo_regfile.sv \
  bgo_fma.sv \
  bgo_csa.sv \
  bgo_compound_add.sv \
  bgo_lzc.sv \
  bgo_clock_gate.sv)
export SDC_FILE = flow/constraints/bgo_tile.sdc

# synthesis
# The slang frontend reads the generate-scope references in bgo_lzc, where read_verilog stops.
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# the stock full and half adder map is slower than abc's own mapping at this period
export ADDER_MAP_FILE =
