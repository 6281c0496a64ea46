# ==============================================================================
# Makefile
# Build of the ALMACH-CSW slice
# ==============================================================================

.DEFAULT_GOAL := place

include tools/flow.mk
-include tools/verify.mk
-include tools/handoff.mk
-include tools/mutants.mk
-include tools/b.mk
-include tools/c.mk
-include tools/c_verify.mk
-include tools/c_gates.mk
-include tools/grade.mk
-include tools/grade_ring.mk
-include tools/paths.mk
-include tools/mtbf.mk
-include tools/d.mk
-include tools/d_verify.mk
-include tools/d_plan.mk
-include tools/d_gates.mk
-include tools/d_floorplan.mk
-include tools/e.mk
-include tools/e_verify.mk
-include tools/e_gates.mk
-include tools/e_floorplan.mk
-include tools/levels_reset.mk
-include tools/e_reset.mk
-include tools/realign.mk
-include tools/mend.mk
-include tools/counters.mk

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

.PHONY: model

model:
	$(MAKE) -C model/murphi

# ------------------------------------------------------------------------------
# Pictures of the placed and the routed layout
# ------------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
IMAGE_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

.PHONY: image image-routed image-routed-1g image-routed-d image-routed-e

image: doc/images/almach_csw_placed.png

image-routed: doc/images/almach_csw_routed.png

doc/images/almach_csw_placed.png: $(PLACE_DIR)/place.done scripts/layout_image.py
	@mkdir -p $(@D)
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(PLACE_DIR)/almach_csw.def IMAGE_PNG=$@ \
	    klayout -zz -r scripts/layout_image.py > $(PLACE_DIR)/image.log 2>&1 \
	    || { grep -v "No mapping" $(PLACE_DIR)/image.log | tail -20; exit 1; }

doc/images/almach_csw_routed.png: $(FINAL_DIR)/final.done scripts/layout_image.py
	@mkdir -p $(@D)
	IMAGE_ROUTED=1 IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(FINAL_DIR)/almach_csw.def IMAGE_PNG=$@ \
	    klayout -zz -r scripts/layout_image.py > $(FINAL_DIR)/image.log 2>&1 \
	    || { grep -v "No mapping" $(FINAL_DIR)/image.log | tail -20; exit 1; }

image-routed-1g: doc/images/almach_csw_1g_routed.png

doc/images/almach_csw_1g_routed.png: build/1g/final/final.done scripts/layout_image.py
	@mkdir -p $(@D)
	IMAGE_ROUTED=1 IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=build/1g/final/almach_csw.def IMAGE_PNG=$@ \
	    klayout -zz -r scripts/layout_image.py > build/1g/final/image.log 2>&1 \
	    || { grep -v "No mapping" build/1g/final/image.log | tail -20; exit 1; }

image-routed-d: doc/images/almach_csw_d_routed.png

doc/images/almach_csw_d_routed.png: build/d/final/final.done scripts/layout_image.py
	@mkdir -p $(@D)
	IMAGE_ROUTED=1 IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=build/d/final/almach_csw.def IMAGE_PNG=$@ \
	    klayout -zz -r scripts/layout_image.py > build/d/final/image.log 2>&1 \
	    || { grep -v "No mapping" build/d/final/image.log | tail -20; exit 1; }

image-routed-e: doc/images/almach_csw_e_routed.png

doc/images/almach_csw_e_routed.png: build/e/final/final.done scripts/layout_image.py
	@mkdir -p $(@D)
	IMAGE_ROUTED=1 IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=build/e/final/almach_csw.def IMAGE_PNG=$@ \
	    klayout -zz -r scripts/layout_image.py > build/e/final/image.log 2>&1 \
	    || { grep -v "No mapping" build/e/final/image.log | tail -20; exit 1; }
