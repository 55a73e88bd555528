# Unit and congestion pictures

.PHONY: unit-image congestion-image

# Draw the final standard cells coloured by unit
# The final stage removes the ECO boxes from the database, so they come from
# its list of them.
UNIT_IMAGE_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
$(eval $(call stamp,6_final_units,$(FLOW_DIR)/6_final.def flow/unit_image.py $(UNIT_IMAGE_LEFS)))
$(REPORTS)/6_final_units.png: $(STAMPS)/6_final_units.sha256
	@echo "unit_image: drawing $@"
	@$(PYTHON_EXE) flow/unit_image.py $(FLOW_DIR)/6_final.def $@ --eco-boxes $(REPORTS)/6_eco_boxes.txt \
	  $(addprefix --lef ,$(UNIT_IMAGE_LEFS)) > $(LOGS)/unit_image.log 2>&1 \
	  || { tail -n 30 $(LOGS)/unit_image.log; exit 1; }

unit-image: $(REPORTS)/6_final_units.png

# Draw the global route's usage per gcell
# The usage comes from the router's grid as the stage wrote it with the
# database, and the overflow boxes of the report from the stage's first route.
$(eval $(call stamp,5_grt_congestion_image,$(FLOW_DIR)/5_1_grt.odb flow/congestion_image.py))
$(REPORTS)/5_grt_congestion.png: $(STAMPS)/5_grt_congestion_image.sha256
	@echo "congestion_image: drawing $@"
	@openroad -python -no_init -exit flow/congestion_image.py dump $(FLOW_DIR)/5_1_grt.odb $(REPORTS)/5_grt_gcells.csv \
	  > $(LOGS)/congestion_image.log 2>&1 \
	  && $(PYTHON_EXE) flow/congestion_image.py draw $(REPORTS)/5_grt_gcells.csv $(REPORTS)/5_grt_congestion.rpt $@ \
	  >> $(LOGS)/congestion_image.log 2>&1 \
	  || { tail -n 30 $(LOGS)/congestion_image.log; exit 1; }

congestion-image: $(REPORTS)/5_grt_congestion.png

# Draw the signal wires of the soft-decision corridor by layer
# The whole corridor and a 200 um window around the second repeater column
# (met1 red, met2 green, met3 blue, met4 yellow)
.PHONY: corridor-image
$(eval $(call stamp,6_final_corridor,$(FLOW_DIR)/6_final.def flow/corridor_image.py))
$(REPORTS)/6_final_corridor.png: $(STAMPS)/6_final_corridor.sha256 $(FLOW_DIR)/6_final.def
	@echo "corridor_image: drawing $@"
	@set -- $$(sed -n 's/^floorplan: corridor y \([0-9.]*\) to \([0-9.]*\)$$/\1 \2/p' $(LOGS)/floorplan.log); \
	test -n "$$2" || { echo "corridor_image: no corridor in $(LOGS)/floorplan.log"; exit 1; }; \
	for window in "0 3151.68 3200 $@" "1000 1200 1000 $(REPORTS)/6_final_corridor_zoom.png"; do \
	  set -- $$1 $$2 $$window; \
	  klayout -zz -rd def_file=$(FLOW_DIR)/6_final.def -rd png_file=$$6 -rd corridor_y0=$$1 -rd corridor_y1=$$2 \
	    -rd window_x0=$$3 -rd window_x1=$$4 -rd width_px=$$5 -r flow/corridor_image.py >> $(LOGS)/corridor_image.log 2>&1 \
	    || { tail -n 30 $(LOGS)/corridor_image.log; exit 1; }; \
	done

corridor-image: $(REPORTS)/6_final_corridor.png

# Draw the spare cells over the final placement
.PHONY: spare-image
$(eval $(call stamp,6_final_spares,$(FLOW_DIR)/6_final.def flow/spare_image.py $(UNIT_IMAGE_LEFS)))
$(REPORTS)/6_final_spares.png: $(STAMPS)/6_final_spares.sha256
	@echo "spare_image: drawing $@"
	@$(PYTHON_EXE) flow/spare_image.py $(FLOW_DIR)/6_final.def $@ $(addprefix --lef ,$(UNIT_IMAGE_LEFS)) \
	  > $(LOGS)/spare_image.log 2>&1 || { tail -n 30 $(LOGS)/spare_image.log; exit 1; }

spare-image: $(REPORTS)/6_final_spares.png

# The same picture of another placed DEF of the flow, for example
# make build/flow/reports/3_place_dp_spares.png
$(REPORTS)/%_spares.png: $(FLOW_DIR)/%.def flow/spare_image.py
	@echo "spare_image: drawing $@"
	@$(PYTHON_EXE) flow/spare_image.py $< $@ $(addprefix --lef ,$(UNIT_IMAGE_LEFS)) \
	  > $(LOGS)/spare_image_$*.log 2>&1 || { tail -n 30 $(LOGS)/spare_image_$*.log; exit 1; }
