# Router DRC over the whole die of each level's final database

DRC_COUNT_LEVELS ?= tsu tsu_eco
DRC_COUNT_THREADS := 4
DRC_COUNT_TARGETS = $(addprefix drc-count-,$(DRC_COUNT_LEVELS))
DRC_COUNT_BAD := build/drc_count_bad

# A level whose top has a name of its own sets DRC_COUNT_TOP_<level>.
DRC_COUNT_TOP = $(or $(DRC_COUNT_TOP_$*),$(TSU_TOP))

.PHONY: drc-count drc-count-bad $(DRC_COUNT_TARGETS)

drc-count: $(DRC_COUNT_TARGETS)

$(DRC_COUNT_TARGETS) drc-count-bad: TOOL_THREADS := $(DRC_COUNT_THREADS)

# The count reads the database as it was built and builds nothing, so a
# missing database fails here instead of starting the flow.
$(DRC_COUNT_TARGETS): drc-count-%:
	@test -s build/$*/final/$(DRC_COUNT_TOP).odb \
		|| { echo "drc count: no database build/$*/final/$(DRC_COUNT_TOP).odb"; exit 1; }
	@mkdir -p build/$*/reports build/$*/logs
	@DRC_DB=build/$*/final/$(DRC_COUNT_TOP).odb DRC_REPORT=build/$*/reports/drc_count.rpt \
		DRC_COUNT=build/$*/reports/drc_count.txt $(PNR) flow/drc_count.tcl > build/$*/logs/drc_count.log 2>&1 \
		|| { tail -n 20 build/$*/logs/drc_count.log; exit 1; }
	@cat build/$*/reports/drc_count.txt

# The count must fail on the placed database, which has no wires, and must
# find the markers of a routed copy with one wire laid across others.
drc-count-bad:
	@mkdir -p $(DRC_COUNT_BAD)
	@if DRC_DB=$(TSU_BUILD)/place/$(TSU_TOP).odb DRC_REPORT=$(DRC_COUNT_BAD)/placed.rpt \
		DRC_COUNT=$(DRC_COUNT_BAD)/placed.txt $(PNR) flow/drc_count.tcl > $(DRC_COUNT_BAD)/placed.log 2>&1; then \
		echo "drc count passed a database without wires"; exit 1; fi
	@grep 'has no routed nets' $(DRC_COUNT_BAD)/placed.log || { tail -n 20 $(DRC_COUNT_BAD)/placed.log; exit 1; }
	@GOOD_DB=$(TSU_BUILD)/final/$(TSU_TOP).odb BAD_DB=$(DRC_COUNT_BAD)/spoiled.odb \
		$(PNR) tests/cases/drc_count_bad.tcl > $(DRC_COUNT_BAD)/spoiled.log 2>&1 \
		|| { tail -n 20 $(DRC_COUNT_BAD)/spoiled.log; exit 1; }
	@DRC_DB=$(DRC_COUNT_BAD)/spoiled.odb DRC_REPORT=$(DRC_COUNT_BAD)/spoiled.rpt \
		DRC_COUNT=$(DRC_COUNT_BAD)/spoiled.txt $(PNR) flow/drc_count.tcl >> $(DRC_COUNT_BAD)/spoiled.log 2>&1 \
		|| { tail -n 20 $(DRC_COUNT_BAD)/spoiled.log; exit 1; }
	@grep -q -P '^Metal Spacing\tM3\t[1-9]' $(DRC_COUNT_BAD)/spoiled.txt \
		|| { echo "drc count missed the spacing markers of the spoiled copy"; cat $(DRC_COUNT_BAD)/spoiled.txt; exit 1; }
	@grep '^total' $(DRC_COUNT_BAD)/spoiled.txt
