# Timing views at the slow and fast corners

set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow fast
read_liberty -corner slow $kit_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $kit_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib

# The SRAM has a typical view only, so both corners read it
read_liberty -corner slow $::env(SRAM_FLOW_LIB)
read_liberty -corner fast $::env(SRAM_FLOW_LIB_FAST)
