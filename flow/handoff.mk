HANDOFF          ?= build/handoff
HANDOFF_PART     ?= build/fec_part
HANDOFF_TOP      ?= build/fec_top
HANDOFF_PART_RUN ?= partition run 8
HANDOFF_TOP_RUN  ?=
HANDOFF_THREADS  ?= 2
HANDOFF_CORNERS  := ss tt ff
HANDOFF_MODES    := func shift capture

HANDOFF_LIBRARIES = $(HANDOFF)/work/lib
HANDOFF_OPENROAD = env HANDOFF_LIBRARIES=$(HANDOFF_LIBRARIES) openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# $(1) level, $(2) script, $(3) log name, $(4) environment
define handoff_session
@echo "$(1): $(3)"
@env HANDOFF_LEVEL=$(1) $(4) $(HANDOFF_OPENROAD) flow/handoff/$(2).tcl > $(HANDOFF)/logs/$(1)_$(3).log 2>&1 \
  || { tail -n 30 $(HANDOFF)/logs/$(1)_$(3).log; exit 1; }
endef

# Every input must be there before anything is written; the flow's own
# targets are not prerequisites, so a hand-off never starts a layout run.
# $(1) level, $(2) files
define handoff_inputs
@missing=0; for file in $(2); do \
  [ -s $$file ] || { echo "$(1): missing input $$file"; missing=1; }; \
done; exit $$missing
endef

# The register libraries lose the condition on the clock gate's clock arc
# (flow/handoff/load.tcl). A kit whose libraries no longer carry it stops
# the hand-off, since the test modes would then be timed differently.
define handoff_libraries
@mkdir -p $(HANDOFF_LIBRARIES)
@for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_{SS,TT,FF}_nldm_220123.lib; do \
  copy=$(HANDOFF_LIBRARIES)/$$(basename $$file); \
  sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $$file > $$copy || exit 1; \
  [ $$(diff $$file $$copy | grep -c '^< *when') -gt 0 ] || { echo "no clock gate condition in $$file"; exit 1; }; \
done
endef

# The sign-off run's extraction is used when that run read this database,
# signed off or not, else the flow's own. $(1) level, $(2) level folder;
# sets spef_ss and so on.
define handoff_spef
if $(PYTHON) flow/handoff/manifest.py extraction $(1) $(2) build/signoff/$(1) > $(HANDOFF)/logs/$(1)_run.log \
   && [ -s build/signoff/$(1)/parasitics/SS.spef ]; then \
  spef_ss=build/signoff/$(1)/parasitics/SS.spef; spef_tt=build/signoff/$(1)/parasitics/TT.spef; \
  spef_ff=build/signoff/$(1)/parasitics/FF.spef; \
else \
  echo "note: $$(cat $(HANDOFF)/logs/$(1)_run.log), so the flow's own extraction is handed off"; \
  spef_ss=$(2)/final.spef; spef_tt=$(2)/final.spef; spef_ff=$(2)/final.spef; \
fi
endef

# GDS, netlist, SPEF per corner, Liberty per corner and SDC per mode of one
# level. The timing views are written from a copy of the SDC without its
# driver, which write_timing_model would count into every arc.
# $(1) level, $(2) level folder, $(3) output folder, $(4) extra environment
define handoff_views
@rm -rf $(3) && mkdir -p $(3) $(HANDOFF)/logs $(HANDOFF)/work
$(call handoff_libraries)
@: > $(HANDOFF)/work/$(1).sources
cp $(2)/final.gds $(3)/$(1).gds
echo "GDS $(1).gds $(2)/final.gds" >> $(HANDOFF)/work/$(1).sources
cp $(2)/final.v $(3)/$(1).v
echo "netlist $(1).v $(2)/final.v" >> $(HANDOFF)/work/$(1).sources
@$(call handoff_spef,$(1),$(2)); \
for corner in $(HANDOFF_CORNERS); do \
  eval source=\$$spef_$$corner; \
  cp $$source $(3)/$(1)_$$corner.spef || exit 1; \
  echo "SPEF_$$corner $(1)_$$corner.spef $$source" >> $(HANDOFF)/work/$(1).sources; \
done
@if cmp -s $(3)/$(1)_ss.spef $(3)/$(1)_ff.spef; then \
  echo "note: the SS, TT and FF parasitics of $(1) are one extraction (the kit has one RC rule file)"; fi
grep -v set_driving_cell flow/sdc/$(1).sdc > $(HANDOFF)/work/$(1)_views.sdc
! grep -q set_driving_cell $(HANDOFF)/work/$(1)_views.sdc
@for corner in $(HANDOFF_CORNERS); do \
  process=$$(echo $$corner | tr a-z A-Z); \
  echo "$(1): timing model $$corner"; \
  env HANDOFF_LEVEL=$(1) HANDOFF_CORNERS=$$corner HANDOFF_NETLIST=$(3)/$(1).v \
      HANDOFF_SPEF_$$process=$(3)/$(1)_$$corner.spef HANDOFF_SDC=$(HANDOFF)/work/$(1)_views.sdc \
      HANDOFF_OUT=$(3)/$(1)_$$corner.lib $(4) \
    $(HANDOFF_OPENROAD) flow/handoff/model.tcl > $(HANDOFF)/logs/$(1)_model_$$corner.log 2>&1 \
    || { tail -n 30 $(HANDOFF)/logs/$(1)_model_$$corner.log; exit 1; }; \
  echo "Liberty_$$corner $(1)_$$corner.lib $(1).v, $(1)_$$corner.spef and flow/sdc/$(1).sdc without set_driving_cell (flow/handoff/model.tcl)" \
    >> $(HANDOFF)/work/$(1).sources; \
done
$(PYTHON) flow/handoff/check.py liberty $(3)/$(1)_ss.lib $(3)/$(1)_tt.lib $(3)/$(1)_ff.lib
@for mode in $(HANDOFF_MODES); do \
  echo "$(1): SDC $$mode"; \
  env HANDOFF_LEVEL=$(1) HANDOFF_CORNERS='$(HANDOFF_CORNERS)' HANDOFF_NETLIST=$(3)/$(1).v \
      HANDOFF_SPEF_SS=$(3)/$(1)_ss.spef HANDOFF_SPEF_TT=$(3)/$(1)_tt.spef HANDOFF_SPEF_FF=$(3)/$(1)_ff.spef \
      HANDOFF_SDC=flow/sdc/$(1).sdc SIGNOFF_MODE=$$mode HANDOFF_OUT=$(3)/$(1)_$$mode.sdc $(4) \
    $(HANDOFF_OPENROAD) flow/handoff/mode.tcl > $(HANDOFF)/logs/$(1)_sdc_$$mode.log 2>&1 \
    || { tail -n 30 $(HANDOFF)/logs/$(1)_sdc_$$mode.log; exit 1; }; \
  $(PYTHON) flow/handoff/check.py sdc $$mode $(3)/$(1)_$$mode.sdc || exit 1; \
  echo "SDC_$$mode $(1)_$$mode.sdc flow/sdc/$(1).sdc with SIGNOFF_MODE=$$mode (flow/handoff/mode.tcl)" >> $(HANDOFF)/work/$(1).sources; \
done
endef

.PHONY: handoff handoff-part handoff-top handoff-top-run handoff-negative

handoff: handoff-part handoff-top

handoff-part:
	$(call handoff_inputs,fec_part,$(addprefix $(HANDOFF_PART)/,final.gds final.odb final.v final.spef) \
	  flow/sdc/fec_part.sdc runs/signoff.csv)
	$(call handoff_views,fec_part,$(HANDOFF_PART),$(HANDOFF)/fec_part,)
	$(call handoff_session,fec_part,abstract,abstract,HANDOFF_ODB=$(HANDOFF_PART)/final.odb HANDOFF_OUT=$(HANDOFF)/fec_part/fec_part.lef)
	$(PYTHON) flow/handoff/check.py lef $(HANDOFF)/fec_part/fec_part.lef $(HANDOFF)/fec_part/fec_part_ss.lib M6
	@cmp -s $(HANDOFF)/fec_part/fec_part.lef $(HANDOFF_PART)/fec_part.lef \
	  || echo "note: fec_part.lef differs from the flow's $(HANDOFF_PART)/fec_part.lef"
	echo "LEF fec_part.lef $(HANDOFF_PART)/final.odb (flow/handoff/abstract.tcl)" >> $(HANDOFF)/work/fec_part.sources
	$(PYTHON) flow/handoff/manifest.py write fec_part $(HANDOFF_PART) build/signoff/fec_part \
	  $(HANDOFF)/work/fec_part.sources $(HANDOFF)/fec_part/MANIFEST "$(HANDOFF_PART_RUN)"
	@cat $(HANDOFF)/fec_part/MANIFEST

# the tile on the partition's hand-off views
handoff-top-run:
	@[ -n "$(HANDOFF_TOP_RUN)" ] || { echo "fec_top: name the layout run, for example HANDOFF_TOP_RUN='top run 3'"; exit 1; }

handoff-top: handoff-top-run handoff-part
	$(call handoff_inputs,fec_top,$(addprefix $(HANDOFF_TOP)/,final.gds final.odb final.v final.spef) \
	  flow/sdc/fec_top.sdc runs/signoff.csv)
	$(call handoff_views,fec_top,$(HANDOFF_TOP),$(HANDOFF)/fec_top,\
	  HANDOFF_PART_LEF=$(HANDOFF)/fec_part/fec_part.lef HANDOFF_PART_VIEWS=$(HANDOFF)/fec_part)
	$(call handoff_session,fec_top,abstract,abstract,HANDOFF_ODB=$(HANDOFF_TOP)/final.odb HANDOFF_OUT=$(HANDOFF)/fec_top/fec_top.lef)
	$(PYTHON) flow/handoff/check.py lef $(HANDOFF)/fec_top/fec_top.lef $(HANDOFF)/fec_top/fec_top_ss.lib M9
	@for corner in ss ff; do \
	  process=$$(echo $$corner | tr a-z A-Z); \
	  echo "fec_top: clock window $$corner"; \
	  env HANDOFF_LEVEL=fec_top HANDOFF_CORNERS=$$corner HANDOFF_NETLIST=$(HANDOFF)/fec_top/fec_top.v \
	      HANDOFF_SPEF_$$process=$(HANDOFF)/fec_top/fec_top_$$corner.spef HANDOFF_SDC=flow/sdc/fec_top.sdc SIGNOFF_MODE=func \
	      HANDOFF_PART_LEF=$(HANDOFF)/fec_part/fec_part.lef HANDOFF_PART_VIEWS=$(HANDOFF)/fec_part \
	      HANDOFF_OUT=$(HANDOFF)/work/fec_top_window_$$corner.txt \
	    $(HANDOFF_OPENROAD) flow/handoff/window.tcl > $(HANDOFF)/logs/fec_top_window_$$corner.log 2>&1 \
	    || { tail -n 30 $(HANDOFF)/logs/fec_top_window_$$corner.log; exit 1; }; \
	done
	{ head -n 1 $(HANDOFF)/work/fec_top_window_ss.txt; tail -q -n +2 $(HANDOFF)/work/fec_top_window_ss.txt $(HANDOFF)/work/fec_top_window_ff.txt; } \
	  > $(HANDOFF)/fec_top/fec_top_clock_window.txt
	echo "window fec_top_clock_window.txt fec_top.v, fec_top_ss.spef, fec_top_ff.spef and flow/sdc/fec_top.sdc in func (flow/handoff/window.tcl)" \
	  >> $(HANDOFF)/work/fec_top.sources
	echo "LEF fec_top.lef $(HANDOFF_TOP)/final.odb (flow/handoff/abstract.tcl)" >> $(HANDOFF)/work/fec_top.sources
	$(PYTHON) flow/handoff/manifest.py write fec_top $(HANDOFF_TOP) build/signoff/fec_top \
	  $(HANDOFF)/work/fec_top.sources $(HANDOFF)/fec_top/MANIFEST "$(HANDOFF_TOP_RUN)"
	@cat $(HANDOFF)/fec_top/MANIFEST

# Each check of the hand-off must fail on a bad copy of the partition's
# views, which handoff-part has written. Nothing outside $(HANDOFF)/negative
# is written.
HANDOFF_NEGATIVE = $(HANDOFF)/negative

handoff-negative:
	$(call handoff_inputs,fec_part,$(addprefix $(HANDOFF)/fec_part/,fec_part.lef fec_part.v fec_part_ss.lib fec_part_tt.lib \
	  fec_part_ff.lib fec_part_ss.spef fec_part_shift.sdc) $(HANDOFF_LIBRARIES)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)
	@rm -rf $(HANDOFF_NEGATIVE) && mkdir -p $(HANDOFF_NEGATIVE)/empty $(HANDOFF_NEGATIVE)/logs

	@echo "fec_part: layout folder without its files"
	! $(MAKE) --no-print-directory handoff-part HANDOFF=$(HANDOFF_NEGATIVE)/out HANDOFF_PART=$(HANDOFF_NEGATIVE)/empty \
	  > $(HANDOFF_NEGATIVE)/logs/missing.log 2>&1
	grep -q "missing input $(HANDOFF_NEGATIVE)/empty/final.odb" $(HANDOFF_NEGATIVE)/logs/missing.log
	[ ! -e $(HANDOFF_NEGATIVE)/out/fec_part ]

	@echo "fec_part: LEF without supply pins"
	awk '/^  PIN VDD$$/,/^  END VDD$$/ {next} /^  PIN VSS$$/,/^  END VSS$$/ {next} {print}' \
	  $(HANDOFF)/fec_part/fec_part.lef > $(HANDOFF_NEGATIVE)/no_supply.lef
	! $(PYTHON) flow/handoff/check.py lef $(HANDOFF_NEGATIVE)/no_supply.lef $(HANDOFF)/fec_part/fec_part_ss.lib M6 \
	  > $(HANDOFF_NEGATIVE)/logs/no_supply.log
	grep -q "no USE POWER pin with a shape on M6" $(HANDOFF_NEGATIVE)/logs/no_supply.log
	grep -q "no USE GROUND pin with a shape on M6" $(HANDOFF_NEGATIVE)/logs/no_supply.log

	@echo "fec_part: fast view with the slow delays"
	sed 's/^\( *nom_voltage *:\).*/\1 0.77;/' $(HANDOFF)/fec_part/fec_part_ss.lib > $(HANDOFF_NEGATIVE)/slow_as_fast.lib
	! $(PYTHON) flow/handoff/check.py liberty $(HANDOFF)/fec_part/fec_part_ss.lib $(HANDOFF)/fec_part/fec_part_tt.lib \
	  $(HANDOFF_NEGATIVE)/slow_as_fast.lib > $(HANDOFF_NEGATIVE)/logs/slow_as_fast.log
	grep -q "rising_edge cell_rise is .* at slow, typical, fast" $(HANDOFF_NEGATIVE)/logs/slow_as_fast.log

	@echo "fec_part: shift SDC without case analysis"
	grep -v set_case_analysis $(HANDOFF)/fec_part/fec_part_shift.sdc > $(HANDOFF_NEGATIVE)/no_case.sdc
	! $(PYTHON) flow/handoff/check.py sdc shift $(HANDOFF_NEGATIVE)/no_case.sdc > $(HANDOFF_NEGATIVE)/logs/no_case.log
	grep -q "test_mode is held at None, the shift mode holds it at 1" $(HANDOFF_NEGATIVE)/logs/no_case.log

	@echo "fec_part: SPEF with the parasitics of one net"
	awk '/^\*D_NET/ && ++nets > 1 {exit} {print}' $(HANDOFF)/fec_part/fec_part_ss.spef > $(HANDOFF_NEGATIVE)/no_wires.spef
	! env HANDOFF_LEVEL=fec_part HANDOFF_CORNERS=ss HANDOFF_NETLIST=$(HANDOFF)/fec_part/fec_part.v \
	    HANDOFF_SPEF_SS=$(HANDOFF_NEGATIVE)/no_wires.spef HANDOFF_SDC=flow/sdc/fec_part.sdc \
	    HANDOFF_OUT=$(HANDOFF_NEGATIVE)/no_wires.lib \
	  $(HANDOFF_OPENROAD) flow/handoff/model.tcl > $(HANDOFF_NEGATIVE)/logs/no_wires.log 2>&1
	grep -q "loaded drivers without parasitics" $(HANDOFF_NEGATIVE)/logs/no_wires.log
	[ ! -e $(HANDOFF_NEGATIVE)/no_wires.lib ]
	@echo "hand-off checks fail on every bad input"
