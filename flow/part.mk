PART       := build/fec_part
PART_FLOW  := flow/fec_part
PART_THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

# the platform file sets DONT_USE_CELLS, so the whole list goes on make's
# command line. DFFHQx4 has no scan twin, which leaves DFFHQN for the swap.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# one job: ORFS run in parallel writes its synthesis files twice at once
# (mem_dump.py read an empty mem.json under make -j2)
PART_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(PART_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(PART)/orfs \
  NUM_CORES=$(PART_THREADS) \
  DONT_USE_CELLS='$(PART_DONT_USE)'
PART_RESULTS = $(PART)/orfs/results/asap7/fec_part/base

PART_RTL = $(sort $(wildcard rtl/common/*.sv rtl/part/*.sv))
PART_COMMON = flow/common/load.tcl flow/sdc/fec_part.sdc

PART_OPENROAD = openroad -exit -no_init -no_splash -threads $(PART_THREADS)

# A stage runs again only when the content of its inputs changes. The stamp
# holds their hash and is rewritten only when that hash moves.
define part_stamp
@mkdir -p $(PART)/logs
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define part_stage
@echo "fec_part: $(1)"
@start=$$(date +%s); \
env PART_IN=$(2) PART_OUT=$(PART)/$(1).odb PART_SDC=flow/sdc/fec_part.sdc \
    PART_DONT_USE="$(PART_DONT_USE)" PART_REPORTS=$(PART)/reports \
  $(PART_OPENROAD) $(PART_FLOW)/$(1).tcl > $(PART)/logs/$(1).log 2>&1 \
  || { tail -n 30 $(PART)/logs/$(1).log; exit 1; }; \
echo "$(1) $$(($$(date +%s) - start)) s" | tee $(PART)/logs/$(1).time
endef

.PHONY: part-synth part-floorplan part-pdn part-scan part-place part-abstract part-check
.PHONY: part-cts part-grt part-route part-final part-gds
.PHONY: part-clean part-force

part-synth: $(PART)/synth.odb
part-floorplan: $(PART)/floorplan.odb
part-pdn: $(PART)/pdn.odb
part-scan: $(PART)/scan.odb
part-place: $(PART)/place.odb
part-abstract: $(PART)/fec_part.lef
part-cts: $(PART)/cts.odb
part-grt: $(PART)/grt.odb
part-route: $(PART)/route.odb
part-final: $(PART)/final.odb
part-gds: $(PART)/final.gds

part-force:

# synthesis
$(PART)/synth.stamp: part-force
	$(call part_stamp,$@,$(PART_RTL) $(PART_FLOW)/config.mk,$(PART_DONT_USE))

$(PART)/synth.odb: $(PART)/synth.stamp
	@echo "fec_part: synth"
	@$(PART_ORFS) clean_synth > /dev/null
	@start=$$(date +%s); \
	$(PART_ORFS) synth > $(PART)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(PART)/logs/synth.log; exit 1; }; \
	echo "synth $$(($$(date +%s) - start)) s" | tee $(PART)/logs/synth.time
	@mkdir -p $(PART)/reports
	cp $(PART_RESULTS)/1_2_yosys.v $(PART)/synth.v
	cp $(PART)/orfs/reports/asap7/fec_part/base/synth_stat.txt $(PART)/reports/synth_stat.txt
	cp $(PART_RESULTS)/1_synth.odb $@

# floorplan, macros, pins, taps and the scan flop swap
$(PART)/floorplan.stamp: $(PART)/synth.odb part-force
	$(call part_stamp,$@,$< $(PART_FLOW)/floorplan.tcl flow/common/scan_swap.tcl $(PART_COMMON),)

$(PART)/floorplan.odb: $(PART)/floorplan.stamp
	$(call part_stage,floorplan,$(PART)/synth.odb)

# power grid
$(PART)/pdn.stamp: $(PART)/floorplan.odb part-force
	$(call part_stamp,$@,$< $(PART_FLOW)/pdn.tcl $(PART_COMMON),)

$(PART)/pdn.odb: $(PART)/pdn.stamp
	$(call part_stage,pdn,$(PART)/floorplan.odb)

# first global placement and chain stitching
$(PART)/scan.stamp: $(PART)/pdn.odb part-force
	$(call part_stamp,$@,$< $(PART_FLOW)/scan.tcl flow/common/scan_stitch.tcl $(PART_COMMON),)

$(PART)/scan.odb: $(PART)/scan.stamp
	$(call part_stage,scan,$(PART)/pdn.odb)

# timing-driven placement, repair and legalisation
$(PART)/place.stamp: $(PART)/scan.odb part-force
	$(call part_stamp,$@,$< $(PART_FLOW)/place.tcl flow/common/report.tcl $(PART_COMMON),)

$(PART)/place.odb: $(PART)/place.stamp
	$(call part_stage,place,$(PART)/scan.odb)

# clock tree, SRAM clock pins on the register tree, repair with the tree
$(PART)/cts.stamp: $(PART)/place.odb part-force
	$(call part_stamp,$@,$< $(PART_FLOW)/cts.tcl flow/common/report.tcl $(PART_COMMON),)

$(PART)/cts.odb: $(PART)/cts.stamp
	$(call part_stage,cts,$(PART)/place.odb)

# global route and repair on its parasitics
$(PART)/grt.stamp: $(PART)/cts.odb part-force
	$(call part_stamp,$@,$< $(PART_FLOW)/grt.tcl flow/common/report.tcl $(PART_COMMON),)

$(PART)/grt.odb: $(PART)/grt.stamp
	$(call part_stage,grt,$(PART)/cts.odb)

# detailed route
$(PART)/route.stamp: $(PART)/grt.odb part-force
	$(call part_stamp,$@,$< $(PART_FLOW)/route.tcl $(PART_COMMON),)

$(PART)/route.odb: $(PART)/route.stamp
	$(call part_stage,route,$(PART)/grt.odb)

# fill, final database, DEF and netlist
$(PART)/final.stamp: $(PART)/route.odb part-force
	$(call part_stamp,$@,$< $(PART_FLOW)/final.tcl $(PART_COMMON),)

$(PART)/final.odb: $(PART)/final.stamp
	$(call part_stage,final,$(PART)/route.odb)

# GDS: the cells' layouts merged into the DEF by KLayout. It is written
# again only when the final database's content changes, never for a newer
# date: KLayout dates each file, so a GDS written again is not the one that
# a sign-off run judged.
$(PART)/gds.stamp: $(PART)/final.odb part-force
	$(call part_stamp,$@,$< $(PART)/final.def flow/common/gds.sh,)

$(PART)/final.gds: $(PART)/gds.stamp
	flow/common/gds.sh fec_part $(PART) > $(PART)/logs/gds.log 2>&1 || { tail -n 30 $(PART)/logs/gds.log; exit 1; }

# Abstract for the top: LEF and one timing view per corner. CI takes it
# from the placed database; the sign-off build from the routed one, with
# the sign-off run's extraction of that very database, since the flow's
# own leaves out via resistance (partition run 7: clock-to-output 36 to
# 68 ps short at SS).
PART_ABSTRACT_SOURCE ?= place
PART_ABSTRACT_SPEF ?=
PART_ABSTRACT_SPEF_FILES = $(if $(PART_ABSTRACT_SPEF),$(addprefix $(PART_ABSTRACT_SPEF)/,SS.spef TT.spef FF.spef))

# Clock slew at the partition pins by corner, for the routed views: the
# mean of the eight pins on top run 10's routed trunk and sign-off's
# extraction, with the 3.09 fF pin of the clock entry buffer (63 to 88 ps
# at SS). The 10.74 fF pin before it gave 111 to 154 ps.
PART_CLOCK_SLEWS ?= ss:77.9 tt:71.8 ff:69.2

$(PART)/abstract.stamp: $(PART)/$(PART_ABSTRACT_SOURCE).odb part-force
	@if [ -n "$(PART_ABSTRACT_SPEF)" ]; then \
	  $(PYTHON) flow/handoff/manifest.py extraction fec_part $(PART) $(dir $(PART_ABSTRACT_SPEF:/=)) || exit 1; \
	fi
	$(call part_stamp,$@,$< $(PART_FLOW)/abstract.tcl $(PART_COMMON) $(PART_ABSTRACT_SPEF_FILES),$(PART_ABSTRACT_SOURCE) $(PART_CLOCK_SLEWS))

$(PART)/fec_part.lef: $(PART)/abstract.stamp
	@mkdir -p $(PART)/views
	@pids=""; for corner in ss tt ff; do \
	  echo "fec_part: abstract $$corner"; \
	  { env PART_IN=$(PART)/$(PART_ABSTRACT_SOURCE).odb PART_SDC=flow/sdc/fec_part.sdc PART_VIEWS=1 \
	      PART_CORNERS=$$corner PART_VIEW_DIR=$(PART)/views PART_REPORTS=$(PART)/reports \
	      PART_SPEF=$(if $(PART_ABSTRACT_SPEF),$(PART_ABSTRACT_SPEF)/$$(echo $$corner | tr a-z A-Z).spef) \
	      PART_CLOCK_SLEW=$$(echo "$(PART_CLOCK_SLEWS)" | tr ' ' '\n' | sed -n "s/^$$corner://p") \
	      PART_DONT_USE="$(PART_DONT_USE)" \
	    $(PART_OPENROAD) $(PART_FLOW)/abstract.tcl > $(PART)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -n 30 $(PART)/logs/abstract_$$corner.log; exit 1; }; } & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	cp $(PART)/views/fec_part.lef $@

part-check: $(PART)/place.odb
	PART_CHECK_DB=$(PART)/place.odb openroad -exit -no_init -no_splash flow/common/check_floorplan.tcl

part-clean:
	rm -rf $(PART)
