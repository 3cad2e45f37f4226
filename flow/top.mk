TOP       := build/fec_top
TOP_FLOW  := flow/fec_top
TOP_THREADS ?= 4

# The partition's abstract and slow timing view, the very files that
# sign-off reads. Their content is part of every stage's stamp, so that the
# top is rebuilt whenever they change (second routed top: built on an older
# abstract than sign-off read, and the macros check failed).
TOP_PART_LEF := build/fec_part/fec_part.lef
TOP_PART_LIB := $(wildcard build/fec_part/views/fec_part_ss.lib)

# the platform file sets DONT_USE_CELLS, so the whole list goes on make's
# command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP)/orfs \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  PART_LEF=$(abspath $(TOP_PART_LEF)) \
  PART_PORTS=$(CURDIR)/$(TOP)/fec_part_ports.sv
TOP_RESULTS = $(TOP)/orfs/results/asap7/fec_top/base

TOP_RTL = $(sort $(wildcard rtl/common/*.sv rtl/macros/*.sv rtl/top/*.sv)) $(TOP)/fec_part_ports.sv
TOP_COMMON = $(TOP_FLOW)/load.tcl flow/sdc/fec_top.sdc $(TOP_PART_LEF) $(TOP_PART_LIB)

TOP_OPENROAD = openroad -exit -no_init -no_splash -threads $(TOP_THREADS)

# A stage runs again only when the content of its inputs changes. The stamp
# holds their hash and is rewritten only when that hash moves.
define top_stamp
@mkdir -p $(TOP)/logs
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define top_stage
@echo "fec_top: $(1)"
@start=$$(date +%s); \
env TOP_IN=$(2) TOP_OUT=$(TOP)/$(1).odb TOP_SDC=flow/sdc/fec_top.sdc $(3) \
    TOP_REPORTS=$(TOP)/reports TOP_THREADS=$(TOP_THREADS) \
    TOP_PART_LIB='$(TOP_PART_LIB)' \
  $(TOP_OPENROAD) $(TOP_FLOW)/$(1).tcl > $(TOP)/logs/$(1).log 2>&1 \
  || { tail -n 30 $(TOP)/logs/$(1).log; rm -f $(TOP)/$(1).odb; exit 1; }; \
echo "$(1) $$(($$(date +%s) - start)) s" | tee $(TOP)/logs/$(1).time
endef

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-check top-early
.PHONY: top-cts top-grt top-skew top-setup top-hold top-route top-final top-gds top-eco top-vt
.PHONY: top-clean top-force

top-synth: $(TOP)/synth.odb
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-scan: $(TOP)/scan.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-skew: $(TOP)/skew.odb
top-setup: $(TOP)/setup.odb
top-hold: $(TOP)/hold.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-vt: $(TOP)/vt.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

# from the clock tree on, the fast corner joins for hold
TOP_LATE_COMMON = $(TOP_COMMON) $(TOP_FLOW)/report.tcl $(TOP_FLOW)/rows.tcl $(TOP_FLOW)/trunk.tcl $(TOP_PART_LIB:_ss.lib=_ff.lib)
TOP_SLOW_ENV = TOP_CORNERS=ss
TOP_FAST_ENV = TOP_CORNERS=ff
TOP_BOTH_ENV = TOP_CORNERS='ss ff'

top-force:

# the partition's port list, up to the close of its header
$(TOP)/fec_part_ports.sv: rtl/part/fec_part.sv
	@mkdir -p $(TOP)
	awk '/^module fec_part/ {keep = 1} keep {print} keep && /^\);/ {print "endmodule"; exit}' $< > $@
	@grep -q '^endmodule' $@ || { echo "fec_top: no port list found in $<"; rm $@; exit 1; }

# synthesis, with the partition as a black box
$(TOP)/synth.stamp: $(TOP)/fec_part_ports.sv top-force
	@test -f $(TOP_PART_LEF) || { echo "fec_top: no partition abstract $(TOP_PART_LEF)"; exit 1; }
	$(call top_stamp,$@,$(TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/canonicalize.tcl $(TOP_PART_LEF),$(TOP_DONT_USE))

$(TOP)/synth.odb: $(TOP)/synth.stamp
	@echo "fec_top: synth"
	@$(TOP_ORFS) clean_synth > /dev/null
	@start=$$(date +%s); \
	$(TOP_ORFS) synth > $(TOP)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(TOP)/logs/synth.log; exit 1; }; \
	echo "synth $$(($$(date +%s) - start)) s" | tee $(TOP)/logs/synth.time
	@mkdir -p $(TOP)/reports
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP)/synth.v
	cp $(TOP)/orfs/reports/asap7/fec_top/base/synth_stat.txt $(TOP)/reports/synth_stat.txt
	cp $(TOP_RESULTS)/1_synth.odb $@

# die, partitions, pins, rows, taps and the scan flop swap
$(TOP)/floorplan.stamp: $(TOP)/synth.odb top-force
	$(call top_stamp,$@,$< $(TOP_FLOW)/floorplan.tcl flow/common/scan_swap.tcl $(TOP_COMMON),)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call top_stage,floorplan,$(TOP)/synth.odb)

# power grid and bump sites
$(TOP)/pdn.stamp: $(TOP)/floorplan.odb top-force
	$(call top_stamp,$@,$< $(TOP_FLOW)/pdn.tcl $(TOP_COMMON),)

$(TOP)/pdn.odb: $(TOP)/pdn.stamp
	$(call top_stage,pdn,$(TOP)/floorplan.odb)

# first global placement and chain stitching
$(TOP)/scan.stamp: $(TOP)/pdn.odb top-force
	$(call top_stamp,$@,$< $(TOP_FLOW)/scan.tcl $(TOP_COMMON),)

$(TOP)/scan.odb: $(TOP)/scan.stamp
	$(call top_stage,scan,$(TOP)/pdn.odb)

# placement, repair and legalisation
$(TOP)/place.stamp: $(TOP)/scan.odb top-force
	$(call top_stamp,$@,$< $(TOP_FLOW)/place.tcl $(TOP_FLOW)/rows.tcl $(TOP_COMMON),)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call top_stage,place,$(TOP)/scan.odb)

# clock trees and repair with them
$(TOP)/cts.stamp: $(TOP)/place.odb top-force
	$(call top_stamp,$@,$< $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/sinks.tcl $(TOP_LATE_COMMON),)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call top_stage,cts,$(TOP)/place.odb,$(TOP_SLOW_ENV))

# global route and repair on its parasitics
$(TOP)/grt.stamp: $(TOP)/cts.odb top-force
	$(call top_stamp,$@,$< $(TOP_FLOW)/grt.tcl $(TOP_FLOW)/crossing.tcl $(TOP_LATE_COMMON),)

$(TOP)/grt.odb: $(TOP)/grt.stamp
	$(call top_stage,grt,$(TOP)/cts.odb,$(TOP_SLOW_ENV))

# AXI clock balance on the global routes, slow corner
$(TOP)/skew.stamp: $(TOP)/grt.odb top-force
	$(call top_stamp,$@,$< $(TOP_FLOW)/skew.tcl $(TOP_LATE_COMMON),)

$(TOP)/skew.odb: $(TOP)/skew.stamp
	$(call top_stage,skew,$(TOP)/grt.odb,$(TOP_SLOW_ENV))

# setup repair on the balanced clocks, slow corner
$(TOP)/setup.stamp: $(TOP)/skew.odb top-force
	$(call top_stamp,$@,$< $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/crossing.tcl $(TOP_LATE_COMMON),)

$(TOP)/setup.odb: $(TOP)/setup.stamp
	$(call top_stage,setup,$(TOP)/skew.odb,$(TOP_SLOW_ENV))

# hold repair on global routing, fast corner alone
$(TOP)/hold.stamp: $(TOP)/setup.odb top-force
	$(call top_stamp,$@,$< $(TOP_FLOW)/hold.tcl $(TOP_FLOW)/axil_source.tcl $(TOP_LATE_COMMON),)

$(TOP)/hold.odb: $(TOP)/hold.stamp
	$(call top_stage,hold,$(TOP)/setup.odb,$(TOP_FAST_ENV))

# detailed route
$(TOP)/route.stamp: $(TOP)/hold.odb top-force
	$(call top_stamp,$@,$< $(TOP_FLOW)/route.tcl $(TOP_LATE_COMMON),)

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call top_stage,route,$(TOP)/hold.odb,$(TOP_SLOW_ENV))

# Timing ECO on the routed database: slew and capacitance at SS, leaf
# buffers at register clock pins on long clock wires, the core balance and
# clock delay stages for early registers, setup at SS, hold at SS and FF,
# on the extraction of the routed layout, then detailed routing again
# from the guides (flow/fec_top/eco.tcl). On top run 8 it took setup from
# -51.9 to -4.6 ps and routed with no violation.
$(TOP)/eco.stamp: $(TOP)/route.odb top-force
	$(call top_stamp,$@,$< $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/axil_source.tcl $(TOP_FLOW)/stop_count.tcl $(TOP_LATE_COMMON),)

$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call top_stage,eco,$(TOP)/route.odb,)

# Threshold-voltage swaps on the ECO's database, no wire moved: data cells
# of the setup paths still under 5 ps at SS, the launching register and its
# own skew stages where those are all SLVT, and the clock gates of port
# registers near the port skew limit, then checks of slew, clock pin slew,
# setup, the port registers' clock arrival and hold in every mode at FF,
# SS and TT (flow/fec_top/vt.tcl). Top run 10 left -15.2 ps at SS and one port
# register 1.9 ps over its limit after the ECO.
# Input port paths keep the difference between the mean clock arrival over
# both levels and the top's own, for which the stage reads the routed
# partition and sign-off's extraction of it.
TOP_VT_PART_DB := build/fec_part/final.odb
TOP_VT_PART_SPEF := build/signoff/fec_part/parasitics/SS.spef
TOP_VT_PART_SLEW = $(patsubst ss:%,%,$(filter ss:%,$(PART_CLOCK_SLEWS)))
TOP_VT_ENV = TOP_VT_PART_DB=$(TOP_VT_PART_DB) TOP_VT_PART_SPEF=$(TOP_VT_PART_SPEF) \
  TOP_VT_PART_SLEW=$(TOP_VT_PART_SLEW) PART_DONT_USE='$(PART_DONT_USE)'

$(TOP)/vt.stamp: $(TOP)/eco.odb top-force
	$(call top_stamp,$@,$< $(TOP_FLOW)/vt.tcl $(TOP_FLOW)/axil_source.tcl $(TOP_LATE_COMMON) $(TOP_VT_PART_DB) $(TOP_VT_PART_SPEF) flow/sdc/fec_part.sdc flow/common/load.tcl,$(TOP_VT_PART_SLEW))

$(TOP)/vt.odb: $(TOP)/vt.stamp
	$(call top_stage,vt,$(TOP)/eco.odb,$(TOP_VT_ENV))

# fill, final database, DEF and netlist
$(TOP)/final.stamp: $(TOP)/vt.odb top-force
	$(call top_stamp,$@,$< $(TOP_FLOW)/final.tcl $(TOP_LATE_COMMON),)

$(TOP)/final.odb: $(TOP)/final.stamp
	$(call top_stage,final,$(TOP)/vt.odb,$(TOP_BOTH_ENV))

# GDS with the partition's layout merged in, written again only when the
# content of its inputs changes
$(TOP)/gds.stamp: $(TOP)/final.odb build/fec_part/final.gds top-force
	$(call top_stamp,$@,$< $(TOP)/final.def build/fec_part/final.gds $(TOP_PART_LEF) flow/common/gds.sh,)

$(TOP)/final.gds: $(TOP)/gds.stamp
	flow/common/gds.sh fec_top $(TOP) $(TOP_PART_LEF) build/fec_part/final.gds > $(TOP)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(TOP)/logs/gds.log; exit 1; }

top-check: $(TOP)/place.odb
	TOP_CHECK_ODB=$(TOP)/place.odb openroad -exit -no_init -no_splash flow/common/check_top_floorplan.tcl

top-early: $(TOP)/place.odb
	signoff run signoff/fec_top.toml --early $(TOP)/place.odb

top-clean:
	rm -rf $(TOP)/orfs $(TOP)/*.odb $(TOP)/*.stamp $(TOP)/logs $(TOP)/reports \
	  $(TOP)/synth.v $(TOP)/fec_part_ports.sv $(TOP)/bumps.toml
