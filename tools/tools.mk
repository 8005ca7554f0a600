# SYNTHESIS
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SYNTH_THREADS = 4
SYNTH_CLOCK_GATE = sg13g2_slgcp_1

# Pads would serve as buffers, scan flops come from the scan step, and the
# plain clock gate has no test enable. Delay, antenna, fill and decap cells are
# left to layout, which also bars sighold and dfrbp_2.
SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                 sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

SYNTH_CMD = gatesyn tools/synth.tcl -top $(DESIGN_TOP) -sdc $(SDC) -lef $(SYNTH_TECH_LEF) \
            -threads $(SYNTH_THREADS) -clock_gate "$(SYNTH_CLOCK_GATE)" \
            $(foreach lib,$(SYNTH_LIBS),-lib $(lib)) -dont_use "$(SYNTH_DONT_USE)" \
            -rtl "$(RTL_FILES)"

# LAYOUT
export OPENROAD_EXE = /usr/local/bin/laypnr

# PICTURES AND DATABASES
# OpenROAD itself draws layouts and writes the database that sign-off reads.
export OPENROAD_OPEN_EXE = openroad
