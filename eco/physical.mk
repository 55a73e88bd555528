# ECO revisions: synthesis and layout

ECO_LIB := $(PLATFORM_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
ECO_DONT_USE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
ECO_BOXES := $(REPORTS)/6_eco_boxes.txt

# The revisions run on their own thread count. THREADS is part of every base
# stage's stamp, so changing it on the command line would rebuild the base.
ECO_THREADS ?= 4
ECO_OPENROAD := openroad -no_init -threads $(ECO_THREADS) -exit

.PHONY: eco1 eco2 eco3

# The final stage records the ECO boxes beside its database
$(ECO_BOXES): $(FLOW_DIR)/6_final.odb
	@test -s $@

# Synthesis of a patched copy in ORFS
# The copy's configuration is the base one with the patched sources, so that
# the netlist for the equivalence check comes from the same settings.
define eco_synth
	@mkdir -p build/$(1)/logs
	@printf '%s\n' 'include $(CURDIR)/flow/config.mk' \
	  'export VERILOG_FILES = $(CURDIR)/build/$(1)/src/rtl/pfb_pkg.sv $$(filter-out %/pfb_pkg.sv,$$(sort $$(wildcard $(CURDIR)/build/$(1)/src/rtl/*.sv)))' \
	  > build/$(1)/config.mk
	@echo "$(1)_synth: running ORFS synthesis of build/$(1)/src"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/build/$(1)/config.mk \
	  WORK_HOME=$(CURDIR)/build/$(1)/orfs BUILD_DIR=$(CURDIR)/$(FLOW_DIR) NUM_CORES=$(ECO_THREADS) \
	  clean_synth $(CURDIR)/build/$(1)/orfs/results/sky130hd/salp_pfb/base/1_2_yosys.v > build/$(1)/logs/synth.log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/synth.log; echo "$(1)_synth: FAILED, see build/$(1)/logs/synth.log"; exit 1; }; \
	echo "$(1)_synth: done in $$(( $$(date +%s) - start )) s"
	cp build/$(1)/orfs/results/sky130hd/salp_pfb/base/1_2_yosys.v $@
endef

# Mapping of one patched module alone
# Yosys and ABC map it to the kit's cells without the flow's dont_use cells,
# and the module's single-bit internal wires are kept, so that their RTL
# names reach the layout. The layout script places and sizes the result.
define eco_patch
	@mkdir -p build/$(1)/logs
	yosys -q -l build/$(1)/logs/$(2).log -p 'read_slang build/$(1)/src/rtl/$(2).sv; hierarchy -top $(2); setattr -set keep 1 w:* s:1 %i x:* %d; synth -flatten -top $(2); abc -D 1500 -liberty $(ECO_LIB) $(foreach cell,$(ECO_DONT_USE),-dont_use $(cell)); opt_clean -purge; stat -liberty $(ECO_LIB); write_blif -impltf $@'
endef

# Layout script of a revision, with its log beside the base's
define eco_layout
	@mkdir -p build/$(1)
	@echo "$(1): running flow/$(1).tcl"
	@start=$$(date +%s); \
	THREADS=$(ECO_THREADS) $(2) $(ECO_OPENROAD) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(1).log; echo "$(1): FAILED, see $(LOGS)/$(1).log"; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
	@grep '^$(1): final:' $(LOGS)/$(1).log
endef

# KLayout's technology file for the revision's own folder
build/eco%/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_VIEWS)/lef/$(SRAM).lef \
	  --reference-dir $(CURDIR)/$(@D) --map-files $(wildcard $(PLATFORM_DIR)/*map)

# GDS of a revision, by the base's recipe
define eco_gds
	@mkdir -p build/$(1)/logs
	@echo "$(1)_gds: streaming $@"
	@start=$$(date +%s); \
	klayout -zz -rd design_name=salp_pfb -rd in_def=build/$(1)/6_final.def \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(SRAM_VIEWS)/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=build/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/gds.log; echo "$(1)_gds: FAILED, see build/$(1)/logs/gds.log"; exit 1; }; \
	if grep -qi "warning" build/$(1)/logs/gds.log; then grep -i warning build/$(1)/logs/gds.log | head; fi; \
	echo "$(1)_gds: done in $$(( $$(date +%s) - start )) s"
endef

# ---------------------------------------------------------------------------
# Revision 1: FFT output rounding and saturation
# ---------------------------------------------------------------------------

$(eval $(call stamp,eco1_synth,build/eco1/src.sha256 flow/config.mk $(SRAM_FLOW_LIB)))
build/eco1/1_synth.v: $(STAMPS)/eco1_synth.sha256 build/eco1/src/design.json $(SRAM_FLOW_LIB)
	$(call eco_synth,eco1)

$(eval $(call stamp,eco1_patch,build/eco1/src.sha256 $(ECO_LIB)))
build/eco1/pfb_fft_scale.blif: $(STAMPS)/eco1_patch.sha256 build/eco1/src/design.json
	$(call eco_patch,eco1,pfb_fft_scale)

# The layout script on the base's final database
$(eval $(call stamp,eco1_layout,$(FLOW_DIR)/6_final.odb $(ECO_BOXES) build/eco1/pfb_fft_scale.blif flow/eco1.tcl flow/detail_route_retry.tcl flow/eco_antenna.tcl flow/eco_low_route.tcl flow/eco_finish.tcl flow/check_routes.py flow/corners.tcl $(SRAM_FLOW_LIB) $(SRAM_FLOW_LIB_FAST) $(CONSTRAINTS),eco_threads=$(ECO_THREADS)))
build/eco1/6_final.odb: $(STAMPS)/eco1_layout.sha256 $(SRAM_FLOW_LIB) $(SRAM_FLOW_LIB_FAST)
	$(call eco_layout,eco1,ECO_START_DB=$(FLOW_DIR)/6_final.odb ECO_BOXES=$(ECO_BOXES) ECO_PATCH=build/eco1/pfb_fft_scale.blif ECO_DIR=build/eco1)

build/eco1/6_final.def build/eco1/6_final.v: build/eco1/6_final.odb
	@test -s $@

$(eval $(call stamp,eco1_gds,build/eco1/6_final.odb $(PLATFORM_DIR)/sky130hd.lyt))
build/eco1/6_final.gds: $(STAMPS)/eco1_gds.sha256 build/eco1/6_final.def build/eco1/klayout.lyt
	$(call eco_gds,eco1)

eco1: build/eco1/1_synth.v build/eco1/6_final.odb build/eco1/6_final.def build/eco1/6_final.v build/eco1/6_final.gds

# ---------------------------------------------------------------------------
# Revision 2: sticky saturation flags, on top of revision 1
# ---------------------------------------------------------------------------

$(eval $(call stamp,eco2_synth,build/eco2/src.sha256 flow/config.mk $(SRAM_FLOW_LIB)))
build/eco2/1_synth.v: $(STAMPS)/eco2_synth.sha256 build/eco2/src/design.json $(SRAM_FLOW_LIB)
	$(call eco_synth,eco2)

# The revision's netlist, flattened with hierarchical names, for the layout
# script to copy the changed cones from
$(eval $(call stamp,eco2_flat,build/eco2/1_synth.v $(ECO_LIB) $(SRAM_FLOW_LIB)))
build/eco2/1_synth_flat.blif: $(STAMPS)/eco2_flat.sha256 build/eco2/1_synth.v
	@mkdir -p build/eco2/logs
	yosys -q -l build/eco2/logs/flatten.log -p 'read_liberty -lib $(ECO_LIB); read_liberty -lib $(SRAM_FLOW_LIB); read_verilog build/eco2/1_synth.v; hierarchy -top salp_pfb; setattr -mod -unset keep_hierarchy A:keep_hierarchy; flatten; write_blif -impltf -cname $@'

# The layout script on revision 1's final database
$(eval $(call stamp,eco2_layout,build/eco1/6_final.odb $(ECO_BOXES) build/eco2/1_synth_flat.blif flow/eco2.tcl flow/detail_route_retry.tcl flow/eco_antenna.tcl flow/eco_low_route.tcl flow/eco_finish.tcl flow/check_routes.py flow/corners.tcl $(SRAM_FLOW_LIB) $(SRAM_FLOW_LIB_FAST) $(CONSTRAINTS),eco_threads=$(ECO_THREADS)))
build/eco2/6_final.odb: $(STAMPS)/eco2_layout.sha256 $(SRAM_FLOW_LIB) $(SRAM_FLOW_LIB_FAST)
	$(call eco_layout,eco2,ECO_START_DB=build/eco1/6_final.odb ECO_BOXES=$(ECO_BOXES) ECO_NETLIST=build/eco2/1_synth_flat.blif ECO_LIBERTY=$(ECO_LIB) ECO_DIR=build/eco2)

build/eco2/6_final.def build/eco2/6_final.v: build/eco2/6_final.odb
	@test -s $@

$(eval $(call stamp,eco2_gds,build/eco2/6_final.odb $(PLATFORM_DIR)/sky130hd.lyt))
build/eco2/6_final.gds: $(STAMPS)/eco2_gds.sha256 build/eco2/6_final.def build/eco2/klayout.lyt
	$(call eco_gds,eco2)

eco2: build/eco2/1_synth.v build/eco2/6_final.odb build/eco2/6_final.def build/eco2/6_final.v build/eco2/6_final.gds

# ---------------------------------------------------------------------------
# Revision 3: truncation select, in metal only on spare cells
# ---------------------------------------------------------------------------

$(eval $(call stamp,eco3_synth,build/eco3/src.sha256 flow/config.mk $(SRAM_FLOW_LIB)))
build/eco3/1_synth.v: $(STAMPS)/eco3_synth.sha256 build/eco3/src/design.json $(SRAM_FLOW_LIB)
	$(call eco_synth,eco3)

# The layout script on revision 2's final database, with the base's spare
# list
SPARE_LIST := $(REPORTS)/3_spare_cells.txt
$(SPARE_LIST): $(FLOW_DIR)/3_place_spares.odb
	@test -s $@

$(eval $(call stamp,eco3_layout,build/eco2/6_final.odb $(SPARE_LIST) flow/eco3.tcl flow/eco3_hold.tcl flow/eco3_finish.tcl flow/extract.tcl flow/detail_route_retry.tcl flow/check_routes.py $(SRAM_ANTENNA_LEF) $(SRAM_FLOW_LIB) $(SRAM_FLOW_LIB_FAST) constraints/func.sdc,eco_threads=$(ECO_THREADS)))
build/eco3/6_final.odb: $(STAMPS)/eco3_layout.sha256 $(SRAM_ANTENNA_LEF)
	$(call eco_layout,eco3,ECO_START_DB=build/eco2/6_final.odb SPARE_LIST=$(SPARE_LIST) ECO_DIR=build/eco3)

build/eco3/6_final.def build/eco3/6_final.v: build/eco3/6_final.odb
	@test -s $@

$(eval $(call stamp,eco3_gds,build/eco3/6_final.odb $(PLATFORM_DIR)/sky130hd.lyt))
build/eco3/6_final.gds: $(STAMPS)/eco3_gds.sha256 build/eco3/6_final.def build/eco3/klayout.lyt
	$(call eco_gds,eco3)

eco3: build/eco3/1_synth.v build/eco3/6_final.odb build/eco3/6_final.def build/eco3/6_final.v build/eco3/6_final.gds

# Slack of the new paths at both corners, on the revision's extraction
.PHONY: eco3-paths eco3-layers eco3-layers-self-test eco3-scale-eval eco3-scale-eval-self-test eco3-anchors-self-test

# ECO 3's script on ECO 2's database with one anchor changed in memory: a
# renamed select net, the bit 21 inverter fed from bit 20, bit 15's a31oi fed
# from bit 19, and the select mux2i's A0 fed from bit 19. Each must stop the
# script with its own message, and the unchanged database must give every
# anchor.
ECO3_ANCHOR_CASES := saturated_name inverter_input msb_input select_input
eco3-anchors-self-test: build/eco2/6_final.odb $(SPARE_LIST)
	@mkdir -p build/eco3/anchor_test
	@status=0; for case in none $(ECO3_ANCHOR_CASES); do \
	  log=build/eco3/anchor_test/$$case.log; \
	  ECO3_ANCHOR_TEST=$$case THREADS=$(ECO_THREADS) ECO_START_DB=build/eco2/6_final.odb SPARE_LIST=$(SPARE_LIST) \
	    ECO_DIR=build/eco3/anchor_test $(ECO_OPENROAD) flow/eco3.tcl > $$log 2>&1; rc=$$?; \
	  if [ $$case = none ]; then \
	    if [ $$rc -eq 0 ] && grep -q 'every anchor found' $$log; then echo "eco3-anchors-self-test: none: every anchor found"; \
	    else echo "eco3-anchors-self-test: none: FAILED, see $$log"; status=1; fi; \
	  elif [ $$rc -ne 0 ] && grep -q '^Error: .*eco3: ' $$log && ! grep -q 'every anchor found' $$log; then \
	    echo "eco3-anchors-self-test: $$case: stopped, $$(grep -m1 '^Error: ' $$log)"; \
	  else echo "eco3-anchors-self-test: $$case: FAILED, the script went on (see $$log)"; status=1; fi; \
	done; exit $$status

# Both scaling steps of ECO 3's final netlist on all 2^22 inputs with trunc at
# 0 and 1, against ECO 3's RTL function (a development aid beside sign-off's
# equiv); the self-test reads ECO 2's netlist, which has no trunc, and must fail
eco3-scale-eval: build/eco3/6_final.v
	python3 eco/eco3_scale_eval.py build/eco3/6_final.v i layout
	python3 eco/eco3_scale_eval.py build/eco3/6_final.v q layout

eco3-scale-eval-self-test: build/eco2/6_final.v
	@if python3 eco/eco3_scale_eval.py build/eco2/6_final.v q layout; then \
	  echo "eco3-scale-eval-self-test: FAILED, ECO 2's netlist passed"; exit 1; \
	else echo "eco3-scale-eval-self-test: passed, ECO 2's netlist fails under trunc"; fi

eco3-paths: build/eco3/extract_slow.spef build/eco3/extract_fast.spef
	@for corner in slow fast; do \
	  REPORT_DB=build/eco3/6_final.odb REPORT_SPEF=build/eco3/extract_$$corner.spef REPORT_CORNER=$$corner \
	    $(ECO_OPENROAD) flow/eco3_paths.tcl > build/eco3/logs/paths_$$corner.log 2>&1 \
	    || { tail -n 30 build/eco3/logs/paths_$$corner.log; exit 1; }; \
	  grep '^eco3_paths:' build/eco3/logs/paths_$$corner.log; \
	done > build/eco3/eco3_paths.rpt; status=$$?; cat build/eco3/eco3_paths.rpt; exit $$status

# GDS layers against revision 2's: met4, met5, via3, via4 and every
# placement must be as they were. The self-test adds a box on each held
# layer of the revision's GDS in turn, in memory, and each must be named,
# while a box on met3 alone must pass.
eco3-layers: build/eco3/6_final.gds build/eco2/6_final.gds
	$(PYTHON_EXE) flow/gds_layers.py build/eco2/6_final.gds build/eco3/6_final.gds > build/eco3/eco3_layers.rpt; \
	  status=$$?; cat build/eco3/eco3_layers.rpt; exit $$status

eco3-layers-self-test: build/eco3/6_final.gds build/eco2/6_final.gds
	$(PYTHON_EXE) flow/gds_layers.py build/eco2/6_final.gds build/eco3/6_final.gds --self-test

# ---------------------------------------------------------------------------
# Extraction, own checks and hand-off views of each revision
# ---------------------------------------------------------------------------

# Extraction of the revision's routed database at both corners, by the
# closure stage's script, for the own timing checks
define eco_extract
$$(eval $$(call stamp,$(1)_extract,build/$(1)/6_final.odb flow/extract.tcl))
build/$(1)/extract_slow.spef build/$(1)/extract_fast.spef &: $$(STAMPS)/$(1)_extract.sha256
	$$(call run_script,$(1)_extract,extract,EXTRACT_DB=build/$(1)/6_final.odb EXTRACT_SPEF=build/$(1)/extract_CORNER.spef)
endef
$(eval $(call eco_extract,eco1))
$(eval $(call eco_extract,eco2))
$(eval $(call eco_extract,eco3))

# The own checks of one revision, with the revision's database, netlist,
# extraction and simulation folder; make eco1-check-port-skew runs
# check-port-skew on revision 1, and so on. Run one make at a time on a
# build folder: makes side by side would build the same files at once.
ECO_CHECKS := scan-sim scan-sim-self-test xprop-sim xprop-sim-self-test check-outline check-outline-self-test \
  check-port-skew check-port-skew-self-test check-sram-clock check-sram-clock-self-test \
  check-corridor check-corridor-self-test check-spares check-spares-self-test
ECO_CHECK_VARS = NETLIST=build/$(1)/6_final.v SIM_BUILD=build/$(1)/sim CHECK_DB=build/$(1)/6_final.odb \
  CHECK_SPEF=build/$(1)/extract_CORNER.spef HANDOFF_DB=build/$(1)/6_final.odb HANDOFF_GDS=build/$(1)/6_final.gds \
  HANDOFF_DIR=build/$(1)/handoff
define eco_checks
.PHONY: $(addprefix $(1)-,$(ECO_CHECKS))
$(addprefix $(1)-,$(ECO_CHECKS)): $(1)-%: $(1) build/$(1)/extract_slow.spef build/$(1)/extract_fast.spef
	$$(MAKE) --no-print-directory $$* $(call ECO_CHECK_VARS,$(1))

# The revision's hand-off views, by the base's recipes
.PHONY: $(1)-handoff
$(1)-handoff: $(1)
	$$(MAKE) --no-print-directory handoff-base $(call ECO_CHECK_VARS,$(1))
endef
$(eval $(call eco_checks,eco1))
$(eval $(call eco_checks,eco2))
$(eval $(call eco_checks,eco3))
