# SYNTHESIS (OpenROAD-flow-scripts, make synth only)
export DESIGN_NAME = btrx
export DESIGN_NICKNAME = btrx
export PLATFORM = sky130hd

export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang

# Hierarchy is kept for per-unit reports and readable names, and so that
# equal pipeline registers of the two lanes are not merged into one.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The kit's adder map gives ripple chains of fa cells that ABC cannot
# restructure (fft80 missed by 13.5 ns). Without it, the speed script gives
# half the cells of the area script (61,489 against 118,662) with every unit
# inside 12.5 ns before placement; see runs/ on synthesis settings.
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 12500

# Arrays that yosys takes for memories are register files and the
# coefficient ROM (10,112 bits), meant as flops and logic.
export SYNTH_MEMORY_MAX_BITS = 16384

# Constant tables in lane_update, kept out of the ROM passes
export SYNTH_CANONICALIZE_TCL = $(dir $(DESIGN_CONFIG))synth_tables.tcl

# SRAM macros are black boxes with the run-time LEF and Liberty copies
export ADDITIONAL_LEFS = $(FLOW_PLATFORM)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(FLOW_PLATFORM)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(FLOW_PLATFORM)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                         $(FLOW_PLATFORM)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

export NUM_CORES = 8

# ABC otherwise picks the low-power isolation cells as plain gates.
export DONT_USE_CELLS += sky130_fd_sc_hd__lpflow_inputiso0n_1 sky130_fd_sc_hd__lpflow_inputiso0p_1 \
                         sky130_fd_sc_hd__lpflow_inputiso1n_1 sky130_fd_sc_hd__lpflow_inputiso1p_1 \
                         sky130_fd_sc_hd__lpflow_inputisolatch_1 sky130_fd_sc_hd__lpflow_isobufsrc_1 \
                         sky130_fd_sc_hd__lpflow_isobufsrc_2 sky130_fd_sc_hd__lpflow_isobufsrc_4 \
                         sky130_fd_sc_hd__lpflow_isobufsrc_8 sky130_fd_sc_hd__lpflow_isobufsrc_16 \
                         sky130_fd_sc_hd__lpflow_isobufsrckapwr_16
