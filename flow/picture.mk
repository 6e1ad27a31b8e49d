BUILD_DIR ?= build/qmv
OPENROAD ?= openroad
ECO_PICTURE_ODB ?= build/qmv-merge/8_final.odb
ECO_PICTURE_BASE_ODB ?= build/qmv/8_final.odb
ECO_PICTURE = $(basename $(ECO_PICTURE_ODB))_eco

.PHONY: unit-picture eco-picture routed-picture FORCE

unit-picture: $(BUILD_DIR)/8_final_units.png

eco-picture: $(ECO_PICTURE).png

routed-picture: $(BUILD_DIR)/8_final_routed.png

# UNIT PICTURE
# The picture only reads the final database, so a missing database stops here and
# never starts the flow.
$(BUILD_DIR)/8_final_units.inputs: FORCE
	@test -f $(BUILD_DIR)/8_final.odb || { echo "unit picture: $(BUILD_DIR)/8_final.odb is missing, run make final"; exit 1; }
	$(call stamp,$@,$(BUILD_DIR)/8_final.odb flow/unit_picture.py flow/font.py flow/png.py flow/wires.py,$(shell $(OPENROAD) -version))

$(BUILD_DIR)/8_final_units.png: $(BUILD_DIR)/8_final_units.inputs
	rm -f $@ $(BUILD_DIR)/8_final_units.txt
	$(OPENROAD) -python -exit flow/unit_picture.py $(BUILD_DIR)/8_final.odb $@ > $(BUILD_DIR)/8_final_units.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/8_final_units.log; exit 1; }
	@test -f $@
	@cat $(BUILD_DIR)/8_final_units.txt

# ECO PICTURE
# The second revision's new, resized and moved cells over the placement that it
# shares with the base. A revision that changes no cell, such as the metal-only
# fix (ECO_PICTURE_ODB=build/qmv-fix/8_final.odb ECO_PICTURE_BASE_ODB=build/qmv-merge/8_final.odb),
# gets its rewired cells and changed wires instead, 1600 pixels high with insets of
# the changed area and the used spare cluster.
$(ECO_PICTURE).inputs: FORCE
	@for database in $(ECO_PICTURE_ODB) $(ECO_PICTURE_BASE_ODB); do \
	  test -f $$database || { echo "eco picture: $$database is missing, run make final and the revision's final stage"; exit 1; }; \
	done
	$(call stamp,$@,$(ECO_PICTURE_ODB) $(ECO_PICTURE_BASE_ODB) flow/unit_picture.py flow/font.py flow/png.py flow/wires.py,$(shell $(OPENROAD) -version))

$(ECO_PICTURE).png: $(ECO_PICTURE).inputs
	rm -f $@ $(ECO_PICTURE).txt
	$(OPENROAD) -python -exit flow/unit_picture.py $(ECO_PICTURE_ODB) $@ --base $(ECO_PICTURE_BASE_ODB) > $(ECO_PICTURE).log 2>&1 \
	  || { tail -20 $(ECO_PICTURE).log; exit 1; }
	@test -f $@
	@cat $(ECO_PICTURE).txt

# ROUTED PICTURE
# The picture only reads the final database, so a missing database stops here and
# never starts the flow.
$(BUILD_DIR)/8_final_routed.inputs: FORCE
	@test -f $(BUILD_DIR)/8_final.odb || { echo "routed picture: $(BUILD_DIR)/8_final.odb is missing, run make final"; exit 1; }
	$(call stamp,$@,$(BUILD_DIR)/8_final.odb flow/routed_picture.py flow/font.py flow/png.py flow/wires.py,$(shell $(OPENROAD) -version))

$(BUILD_DIR)/8_final_routed.png: $(BUILD_DIR)/8_final_routed.inputs
	rm -f $@ $(BUILD_DIR)/8_final_routed.txt
	$(OPENROAD) -python -exit flow/routed_picture.py $(BUILD_DIR)/8_final.odb $@ > $(BUILD_DIR)/8_final_routed.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/8_final_routed.log; rm -f $@; exit 1; }
	@test -f $@
	@cat $(BUILD_DIR)/8_final_routed.txt
