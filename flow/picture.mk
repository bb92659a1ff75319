# Placement picture by unit, from the final database

.PHONY: unit-picture

unit-picture: $(BUILD)/units.png

# final.def comes with final.odb. The cell count of each unit is in the log.
$(BUILD)/units.png: $(BUILD)/final.odb flow/scripts/unit_picture.py
	$(call run_stage,unit_picture,$(KLAYOUT) -zz -rd def_file=$(BUILD)/final.def -rd png_file=$@ \
		-rd lef_files="$(LEF_FILES)" -r flow/scripts/unit_picture.py)
	@sed -n '/^class/,/^other:/p' $(BUILD)/unit_picture.log
