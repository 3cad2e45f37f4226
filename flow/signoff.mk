# Full build to GDS at both levels, the sign-off command on each, and the
# project's own checks. Every step runs, and each one's exit status is kept,
# so that one miss does not hide the rest. The summary fails if any step did.
SIGNOFF_JOBS ?= 8
# Each level's flow at its own pinned thread count, since a run repeats
# exactly only at a fixed count: the partition's signed-off runs used
# eight, the top's seventh routed run eleven.
SIGNOFF_PART_THREADS ?= 8
SIGNOFF_TOP_THREADS ?= 11
SIGNOFF_STATUS := build/signoff/status

# a comma inside a $(call) argument would split it
comma := ,

define signoff_step
@mkdir -p $(SIGNOFF_STATUS)
@echo "signoff step: $(1)"
@start=$$(date +%s); \
( $(2) ) > build/signoff/$(1).log 2>&1; \
status=$$?; echo $$status > $(SIGNOFF_STATUS)/$(1); \
echo "$(1): exit $$status, $$(($$(date +%s) - start)) s"; tail -n 2 build/signoff/$(1).log
endef

.PHONY: signoff signoff-part signoff-top signoff-own signoff-own-layout signoff-own-netlist signoff-summary

signoff: signoff-part signoff-top signoff-own signoff-summary

signoff-part:
	@rm -rf $(SIGNOFF_STATUS)
	$(call signoff_step,part_layout,$(MAKE) part-gds PART_THREADS=$(SIGNOFF_PART_THREADS))
	$(call signoff_step,part_run,$(SIGNOFF) run signoff/fec_part.toml -j $(SIGNOFF_JOBS))
	$(call signoff_step,part_abstract,$(MAKE) part-abstract PART_ABSTRACT_SOURCE=final \
	  PART_ABSTRACT_SPEF=build/signoff/fec_part/parasitics PART_THREADS=$(SIGNOFF_PART_THREADS))

signoff-top:
	$(call signoff_step,top_layout,$(MAKE) top-gds TOP_THREADS=$(SIGNOFF_TOP_THREADS))
	$(call signoff_step,top_run,$(SIGNOFF) run signoff/fec_top.toml -j $(SIGNOFF_JOBS))

# The project's own checks: those on sign-off's results of the top, and
# those on the final netlists alone, which may run beside the top's
# sign-off run (make signoff-top & make signoff-own-netlist).
signoff-own: signoff-own-layout signoff-own-netlist

signoff-own-layout:
	$(call signoff_step,flat_timing,flow/check/flat_timing.sh)
	$(call signoff_step,slvt,flow/check/slvt.py)
	$(call signoff_step,flat_negative,flow/check/negative.sh)
	$(call signoff_step,ir_flat,$(PYTHON) flow/check/ir_table.py build/signoff/fec_part build/signoff/fec_top build/fec_top/final.def build/fec_part/fec_part.lef build/ir)
	$(call signoff_step,ir_negative,flow/check/ir_negative.sh build/signoff/fec_part build/signoff/fec_top build/fec_top/final.def build/fec_part/fec_part.lef)
	$(call signoff_step,power_saturate_part,$(SIGNOFF) run signoff/fec_part.toml -j $(SIGNOFF_JOBS) -D power_run=+test=saturate --only power$(comma)ir --out build/signoff/fec_part_saturate)
	$(call signoff_step,power_saturate_top,$(SIGNOFF) run signoff/fec_top.toml -j $(SIGNOFF_JOBS) -D power_run=+test=saturate --only power$(comma)ir --out build/signoff/fec_top_saturate)
	$(call signoff_step,ir_maps,$(PYTHON) flow/check/ir_maps.py build/signoff/fec_top top build/signoff/fec_part part build/ir)
	$(call signoff_step,unit_power_top,$(PYTHON) flow/check/unit_power.py fec_top virus build/signoff/fec_top saturate build/signoff/fec_top_saturate > build/ir/unit_power_top.txt)
	$(call signoff_step,unit_power_part,$(PYTHON) flow/check/unit_power.py fec_part virus build/signoff/fec_part saturate build/signoff/fec_part_saturate > build/ir/unit_power_part.txt)

signoff-own-netlist:
	$(call signoff_step,scan_shift,tests/scan/run.sh build/fec_part/final.v build/fec_top/final.v)
	$(call signoff_step,scan_negative,tests/scan/run.sh --negative build/fec_part/final.v)
	$(call signoff_step,atspeed_capture,tests/scan/atspeed.sh build/fec_part/final.v build/fec_top/final.v)
	$(call signoff_step,atspeed_negative,tests/scan/atspeed.sh --negative build/fec_part/final.v build/fec_top/final.v)
	$(call signoff_step,four_state,tests/xsim/run.sh build/fec_part/final.v build/fec_top/final.v)
	$(call signoff_step,four_state_negative,tests/xsim/run.sh --negative build/fec_part/final.v)
	$(call signoff_step,throughput,tests/throughput/run.sh)
	$(call signoff_step,throughput_negative,tests/throughput/run.sh --negative)

signoff-summary:
	@echo "signoff steps:"; fail=0; \
	for step in $(SIGNOFF_STATUS)/*; do \
	  status=$$(cat $$step); echo "  $$(basename $$step) exit $$status"; \
	  [ "$$status" = 0 ] || fail=1; \
	done; exit $$fail
