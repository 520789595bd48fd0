# Pictures of the floorplan and of the ECO, drawn from final DEFs

PICTURE_BUILD ?= build/pictures
PICTURE_RESOLUTION ?= 0.3
PICTURE_LIMIT := 300000
PICTURE_PYTHON ?= python3

FLOORPLAN_PICTURE_DEF ?= $(TSU_BUILD)/final/$(TSU_TOP).def
FLOORPLAN_PICTURE ?= $(TSU_BUILD)/reports/floorplan.png
FLOORPLAN_PICTURE_PREFIX ?=
ECO_PICTURE_DEF ?= build/tsu_eco/final/tsu.def
ECO_PICTURE_LIST ?= build/checks_eco/eco_changed.txt
ECO_PICTURE ?= build/tsu_eco/reports/eco.png

# Highlights and labels need the viewer's window, which the offscreen platform
# gives without a display. A script that stops with the window open would
# wait for input, so every run has a time limit.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -gui -no_init -no_splash -exit -threads 4

# $(call draw_picture,NAME,SCRIPT,INPUTS,ENVIRONMENT) draws the floorplan and
# routing images of a picture, blends them into the picture, and holds it to
# the size limit
define draw_picture
	@for input in $(3); do test -s $$input || { echo "pictures: no $$input"; exit 1; }; done
	@mkdir -p $(PICTURE_BUILD)/logs $(@D)
	@rm -f $@
	@echo "pictures: $(1)"
	@$(4) PICTURE_LAYERS=$(PICTURE_BUILD)/layers/$(1) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) $(PICTURE_RUN) $(2) \
		> $(PICTURE_BUILD)/logs/$(1).log 2>&1 || { tail -n 20 $(PICTURE_BUILD)/logs/$(1).log; exit 1; }
	@$(PICTURE_PYTHON) flow/picture_blend.py $(PICTURE_BUILD)/layers/$(1) $@ \
		>> $(PICTURE_BUILD)/logs/$(1).log 2>&1 || { tail -n 5 $(PICTURE_BUILD)/logs/$(1).log; exit 1; }
	@rm -rf $(PICTURE_BUILD)/layers/$(1)
	@test -s $@ || { echo "pictures: no $@ written"; exit 1; }
	@test $$(stat -c %s $@) -lt $(PICTURE_LIMIT) || { echo "pictures: $@ is 300 kB or more"; exit 1; }
endef

.PHONY: floorplan-picture eco-picture pictures-bad

# floorplan of the frozen design
$(PICTURE_BUILD)/sums/floorplan: flow-sums-always
	$(call content_sum,$(FLOORPLAN_PICTURE_DEF) flow/picture_floorplan.tcl flow/picture_blend.py,$(OPENROAD) $(PICTURE_PYTHON) $(PICTURE_RESOLUTION) $(FLOORPLAN_PICTURE) $(FLOORPLAN_PICTURE_PREFIX))

$(FLOORPLAN_PICTURE): $(PICTURE_BUILD)/sums/floorplan
	$(call draw_picture,floorplan,flow/picture_floorplan.tcl,$(FLOORPLAN_PICTURE_DEF),PICTURE_DEF=$(FLOORPLAN_PICTURE_DEF) \
		PICTURE_INSTANCE_PREFIX=$(FLOORPLAN_PICTURE_PREFIX))

floorplan-picture: $(FLOORPLAN_PICTURE)

# the ECO's layout with its changed cells marked
ECO_PICTURE_INPUTS = $(ECO_PICTURE_DEF) $(ECO_PICTURE_LIST)
ECO_PICTURE_ENV = PICTURE_DEF=$(ECO_PICTURE_DEF) PICTURE_LIST=$(ECO_PICTURE_LIST)

$(PICTURE_BUILD)/sums/eco: flow-sums-always
	$(call content_sum,$(ECO_PICTURE_INPUTS) flow/picture_floorplan.tcl flow/picture_eco.tcl flow/picture_blend.py,$(OPENROAD) $(PICTURE_PYTHON) $(PICTURE_RESOLUTION) $(ECO_PICTURE))

$(ECO_PICTURE): $(PICTURE_BUILD)/sums/eco
	$(call draw_picture,eco,flow/picture_eco.tcl,$(ECO_PICTURE_INPUTS),$(ECO_PICTURE_ENV))

eco-picture: $(ECO_PICTURE)

# Both pictures must fail on a bad input: a list that names an instance the
# DEF lacks, a resolution so fine that the picture passes the limit, a top
# instance that the block's macros are not under, and a routing image cut
# short before the blend.
pictures-bad:
	@mkdir -p $(PICTURE_BUILD)/bad
	@printf '%s\n' '# no such cell in any DEF' 'no_such_instance resized' > $(PICTURE_BUILD)/bad/changed_cells.txt
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-picture PICTURE_BUILD=$(PICTURE_BUILD)/bad \
		ECO_PICTURE_DEF=$(FLOORPLAN_PICTURE_DEF) ECO_PICTURE_LIST=$(PICTURE_BUILD)/bad/changed_cells.txt \
		ECO_PICTURE=$(PICTURE_BUILD)/bad/eco.png > $(PICTURE_BUILD)/bad/eco.log 2>&1; then \
		echo "pictures: the ECO picture passed a list with an unknown instance"; exit 1; fi
	@grep -q 'no instance no_such_instance' $(PICTURE_BUILD)/bad/eco.log
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) floorplan-picture PICTURE_BUILD=$(PICTURE_BUILD)/bad \
		PICTURE_RESOLUTION=0.1 FLOORPLAN_PICTURE=$(PICTURE_BUILD)/bad/floorplan.png \
		> $(PICTURE_BUILD)/bad/floorplan.log 2>&1; then \
		echo "pictures: the floorplan picture passed at 300 kB or more"; exit 1; fi
	@grep -q 'is 300 kB or more' $(PICTURE_BUILD)/bad/floorplan.log
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) floorplan-picture PICTURE_BUILD=$(PICTURE_BUILD)/bad \
		FLOORPLAN_PICTURE_PREFIX=u_tsu. FLOORPLAN_PICTURE=$(PICTURE_BUILD)/bad/prefix.png \
		> $(PICTURE_BUILD)/bad/prefix.log 2>&1; then \
		echo "pictures: the floorplan picture passed macros outside the named top instance"; exit 1; fi
	@grep -q 'is not under u_tsu\.' $(PICTURE_BUILD)/bad/prefix.log
	@mkdir -p $(PICTURE_BUILD)/bad/cut_layers
	@for image in floorplan blank M2 M3 M4 M5 M6 M7; do \
		{ printf 'P6\n4 2\n255\n'; head -c 24 /dev/zero; } > $(PICTURE_BUILD)/bad/cut_layers/$$image.ppm; done
	@truncate -s 20 $(PICTURE_BUILD)/bad/cut_layers/M6.ppm
	@if $(PICTURE_PYTHON) flow/picture_blend.py $(PICTURE_BUILD)/bad/cut_layers $(PICTURE_BUILD)/bad/cut.png \
		> $(PICTURE_BUILD)/bad/blend.log 2>&1; then \
		echo "pictures: the blend passed a routing image cut short"; exit 1; fi
	@grep -q 'M6.ppm holds 9 bytes of pixels' $(PICTURE_BUILD)/bad/blend.log
	@grep -h 'no instance no_such_instance\|is 300 kB or more\|is not under u_tsu\.\|bytes of pixels' $(PICTURE_BUILD)/bad/eco.log \
		$(PICTURE_BUILD)/bad/floorplan.log $(PICTURE_BUILD)/bad/prefix.log $(PICTURE_BUILD)/bad/blend.log

# the 1.6 GHz grade's final layout, drawn as the floorplan picture
.PHONY: grade-picture meco-picture
grade-picture: grade
	$(MAKE) floorplan-picture PICTURE_BUILD=build/pictures/grade \
		FLOORPLAN_PICTURE_DEF=$(TSU_1600_BUILD)/final/$(TSU_TOP).def FLOORPLAN_PICTURE=$(TSU_1600_BUILD)/reports/floorplan.png

# the metal change on the grade, with the rewired spare and tie cells marked
meco-picture: meco
	$(MAKE) eco-picture PICTURE_BUILD=build/pictures/meco ECO_PICTURE_DEF=$(TSU_MECO_BUILD)/final/$(TSU_TOP).def \
		ECO_PICTURE_LIST=$(TSU_MECO_BUILD)/reports/meco_changed_cells.txt ECO_PICTURE=$(TSU_MECO_BUILD)/reports/meco.png

# The two-table derivative's final layout, drawn as the floorplan picture,
# with its two macro rows. Its block sits under the top as u_tsu.
.PHONY: h2-picture
h2-picture: h2
	$(MAKE) floorplan-picture PICTURE_BUILD=build/pictures/h2 FLOORPLAN_PICTURE_DEF=$(TSU_H2_BUILD)/final/$(H2_TOP).def \
		FLOORPLAN_PICTURE=$(TSU_H2_BUILD)/reports/floorplan.png FLOORPLAN_PICTURE_PREFIX=u_tsu.
