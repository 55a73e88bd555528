# Gate-level simulations of the netlist

NETLIST ?= build/flow/6_final.v
SIM_BUILD ?= build/sim
SIM_OPENROAD := openroad -no_init -threads 4 -exit
SIM_SRAM_MODEL := $(SIM_BUILD)/sram_model.v
SIM_SRAM_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: scan-sim scan-sim-self-test xprop-sim xprop-sim-self-test

# SRAM model for Icarus
# The copy prints nothing on each access, and declares its memory ahead of
# use, which Icarus needs.
$(SIM_SRAM_MODEL): $(SIM_SRAM_SOURCE)
	@mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
	    -e 's/if (!csb0 && !web0 && !csb1/if (VERBOSE \&\& !csb0 \&\& !web0 \&\& !csb1/' \
	    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	    -e '/^ *reg  csb0_reg;/i\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
	    $< > $@
	@grep -q '^  reg \[DATA_WIDTH-1:0\] mem' $@ || { echo "sram model: memory declaration not moved"; exit 1; }

# Shift a pattern through every chain
scan-sim: $(NETLIST) $(SIM_SRAM_MODEL)
	sim/scan_sim.sh $(NETLIST) $(SIM_SRAM_MODEL) $(SIM_BUILD)/scan

# The same check on a copy with the scan inputs of two registers swapped
# between chains 1 and 2 must fail in the trace and in the simulation
scan-sim-self-test: $(NETLIST) $(SIM_SRAM_MODEL)
	@mkdir -p $(SIM_BUILD)/scan_self_test
	@echo "scan-sim-self-test: tracing $(NETLIST)"
	@NETLIST=$(NETLIST) SCAN_DIR=$(SIM_BUILD)/scan_self_test/good $(SIM_OPENROAD) sim/scan_chains.tcl \
	  > $(SIM_BUILD)/scan_self_test/good.log 2>&1 \
	  || { tail -n 20 $(SIM_BUILD)/scan_self_test/good.log; echo "scan-sim-self-test: FAIL, the good netlist did not trace"; exit 1; }
	@NETLIST=$(NETLIST) FAULT=scan CHAINS=$(SIM_BUILD)/scan_self_test/good/chains.txt \
	  BROKEN_NETLIST=$(SIM_BUILD)/scan_self_test/broken.v $(SIM_OPENROAD) sim/break_netlist.tcl \
	  > $(SIM_BUILD)/scan_self_test/break.log 2>&1 \
	  || { tail -n 20 $(SIM_BUILD)/scan_self_test/break.log; echo "scan-sim-self-test: FAIL, no broken copy"; exit 1; }
	@grep '^break_netlist' $(SIM_BUILD)/scan_self_test/break.log
	@if sim/scan_sim.sh $(SIM_BUILD)/scan_self_test/broken.v $(SIM_SRAM_MODEL) $(SIM_BUILD)/scan_self_test/run; then \
	  echo "scan-sim-self-test: FAIL, the broken netlist passed"; exit 1; fi
	@grep -q '^scan_chains: FAULT' $(SIM_BUILD)/scan_self_test/run/scan_chains.log \
	  || { echo "scan-sim-self-test: FAIL, the trace found no fault"; exit 1; }
	@grep -q '^scan_shift: FAIL' $(SIM_BUILD)/scan_self_test/run/scan_shift.log \
	  || { echo "scan-sim-self-test: FAIL, the simulation did not fail"; exit 1; }
	@echo "scan-sim-self-test: PASS, the broken netlist failed in the trace and in the simulation"

# No output unknown after reset in functional mode
xprop-sim: $(NETLIST) $(SIM_SRAM_MODEL)
	sim/xprop_sim.sh $(NETLIST) $(SIM_SRAM_MODEL) $(SIM_BUILD)/xprop

# The same check on a copy with the APB request register's reset held
# inactive must fail
xprop-sim-self-test: $(NETLIST) $(SIM_SRAM_MODEL)
	@mkdir -p $(SIM_BUILD)/xprop_self_test
	@NETLIST=$(NETLIST) FAULT=reset BROKEN_NETLIST=$(SIM_BUILD)/xprop_self_test/broken.v \
	  $(SIM_OPENROAD) sim/break_netlist.tcl > $(SIM_BUILD)/xprop_self_test/break.log 2>&1 \
	  || { tail -n 20 $(SIM_BUILD)/xprop_self_test/break.log; echo "xprop-sim-self-test: FAIL, no broken copy"; exit 1; }
	@grep '^break_netlist' $(SIM_BUILD)/xprop_self_test/break.log
	@if sim/xprop_sim.sh $(SIM_BUILD)/xprop_self_test/broken.v $(SIM_SRAM_MODEL) $(SIM_BUILD)/xprop_self_test/run; then \
	  echo "xprop-sim-self-test: FAIL, the broken netlist passed"; exit 1; fi
	@grep -q '^xprop: FAIL' $(SIM_BUILD)/xprop_self_test/run/xprop.log \
	  || { echo "xprop-sim-self-test: FAIL, the simulation did not fail"; exit 1; }
	@echo "xprop-sim-self-test: PASS, the broken netlist failed"
