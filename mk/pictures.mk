# Floorplan pictures of the final databases and the drop map, copied to runs/img/ under the run's name

.PHONY: pictures floorplan-picture floorplan-picture-a1 b0-floorplan-picture drop-map

PICTURE_RUN ?= p9
PICTURE_DB ?= $(BUILD)/final/fre_final.odb
PICTURE_A1_DB ?= $(A1_DIR)/final/fre_final.odb
PICTURE_B0_DB ?= $(B0_DIR)/final/fre_final.odb
QT_KLAYOUT := QT_QPA_PLATFORM=offscreen klayout -z -nc -rx

# A picture names its database as a file, never as a prerequisite, because make would then walk the
# whole flow's stamps up to synthesis. A database that exists is taken as it is.
define picture_database
	@test -s $(1) || $(MAKE) --no-print-directory $(1)
endef

# Database dump, then the picture beside the database and its copy in runs/img/. The spares in use
# are marked from the spare-cell map (make spare-map) only when the map is newer than the database,
# to avoid marking those of an earlier ECO.
define floorplan_picture
	$(call picture_database,$(1))
	INPUT=$(1) OUTPUT=$(dir $(1))fre_final_cells.txt $(OPENROAD) flow/floorplan_picture.tcl \
	  > $(dir $(1))floorplan_picture.log 2>&1 || { tail -20 $(dir $(1))floorplan_picture.log; exit 1; }
	spares=$(dir $(1))fre_spare_map.txt; \
	  if [ $$spares -nt $(1) ]; then marks="-rd spare_map=$$spares"; else marks=""; echo "$$spares is missing or older than $(1), spares in use not marked"; fi; \
	  $(QT_KLAYOUT) -rd layout=$(dir $(1))fre_final_cells.txt -rd output=$(dir $(1))fre_final_floorplan.png \
	  -rd title='$(2)' $$marks -r flow/floorplan_picture.py
	cp $(dir $(1))fre_final_floorplan.png runs/img/$(3)
endef

floorplan-picture:
	$(call floorplan_picture,$(PICTURE_DB),Sorell-FRE A0 final database of run $(PICTURE_RUN),$(PICTURE_RUN)_floorplan.png)

floorplan-picture-a1:
	$(call floorplan_picture,$(PICTURE_A1_DB),Sorell-FRE A1 final database of run $(PICTURE_RUN),$(PICTURE_RUN)_a1_floorplan.png)

# B0's database has no rule of its own at the top level, so a missing one is built by make b0-final.
b0-floorplan-picture:
	@test -s $(PICTURE_B0_DB) || $(MAKE) --no-print-directory b0-final
	$(call floorplan_picture,$(PICTURE_B0_DB),Sorell-FRE B0 final database of run $(PICTURE_RUN),$(PICTURE_RUN)_b0_floorplan.png)

# The drop map is drawn from the grid analysis of the whole sign-off run (make signoff) by default.
# The voltage file of make ir-estimate can be given instead. Both analyses hold VDD at 0.7 V, so the
# percentages are of that voltage, as in the sign-off figure.
DROP_VOLTAGES ?= build/signoff/fre/ir/VDD.voltage.csv
DROP_SUPPLY := 0.7
DROP_SCALE_PCT := 1.5
DROP_MAP = $(patsubst %.voltage.csv,%_drop.png,$(DROP_VOLTAGES))
drop-map: floorplan-picture
	@test -s $(DROP_VOLTAGES) || { echo "$(DROP_VOLTAGES) is missing: it is written by make signoff or make ir-estimate"; exit 1; }
	$(QT_KLAYOUT) -rd voltages=$(DROP_VOLTAGES) -rd layout=$(dir $(PICTURE_DB))fre_final_cells.txt \
	  -rd supply=$(DROP_SUPPLY) -rd scale_pct=$(DROP_SCALE_PCT) -rd output=$(DROP_MAP) \
	  -rd title='Sorell-FRE A0 run $(PICTURE_RUN): VDD static drop, estimate (typical-only SRAM view plus $(SRAM_MW) mW per SRAM)' \
	  -r flow/drop_map.py
	cp $(DROP_MAP) runs/img/$(PICTURE_RUN)_drop_vdd.png

# routed view from flow/images.tcl beside the floorplan, at the width of the README's picture
pictures: floorplan-picture drop-map picture
