THREADS ?= 8
RTL ?= rtl
LEVELS := ume_tile ume_sched ume_top
PARTITIONS := ume_tile ume_sched

rtl_shared := $(RTL)/ume_pkg.sv $(RTL)/ume_bank_sram.sv $(RTL)/ume_base_sram.sv \
  $(RTL)/ume_staging_regfile.sv $(RTL)/ume_clock_gate.sv $(RTL)/ume_synchronizer.sv
rtl_tile := $(sort $(wildcard $(RTL)/ume_tile*.sv))
rtl_sched := $(sort $(wildcard $(RTL)/ume_sched*.sv $(RTL)/ume_pick_engine*.sv))
rtl_top := $(sort $(wildcard $(RTL)/ume_top*.sv))

rtl_ume_tile := $(rtl_shared) $(rtl_tile)
rtl_ume_sched := $(rtl_shared) $(rtl_sched)
rtl_ume_top := $(rtl_shared) $(rtl_top) $(rtl_tile) $(rtl_sched)
blackboxes_ume_top := ume_tile ume_sched

# the top is linked and placed against the placed partitions' views
views_ume_top := $(foreach p,$(PARTITIONS),build/$(p)/abstract/$(p).lef build/$(p)/abstract/$(p)_slow.lib)

kit_files := flow/kit.tcl flow/load.tcl
openroad = LEVEL=$(1) THREADS=$(THREADS) /usr/bin/time -a -o build/$(1)/runtime.txt -f "$(2) %e s" \
  openroad -exit -no_init -threads $(THREADS) -log build/$(1)/$(2).log flow/$(2).tcl \
  > build/$(1)/$(2).out 2>&1 || { grep -E '^(Error|\[ERROR)' build/$(1)/$(2).out; false; }

# a check passes only if it ran to its verdict and the verdict is PASS
check = @LEVEL=$(1) openroad -exit -no_init scripts/$(2).tcl > build/$(1)/$(2).out 2>&1; \
  grep -E '^(PASS|FAIL|Error)' build/$(1)/$(2).out && ! grep -qE '^(FAIL|Error)' build/$(1)/$(2).out

# an input stamp changes only when the content of an input does
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a constraint that matches nothing only warns, so the log is read for the not-found warnings
define no_unmatched
	@! grep -E 'STA-03(49|51|54|61|63|66)' build/$(1)/$(2).log
endef

define level_rules
build/$(1)/synth.inputs: $(rtl_$(1)) flow/synth.tcl flow/kit.tcl flow/$(1).tcl FORCE
	$$(stamp)
build/$(1)/synth.v: build/$(1)/synth.inputs
	LEVEL=$(1) RTL_FILES="$(rtl_$(1))" BLACKBOXES="$(blackboxes_$(1))" TMPDIR=/tmp \
	  /usr/bin/time -a -o build/$(1)/runtime.txt -f "synth %e s" \
	  yosys -q -l build/$(1)/synth.log -c flow/synth.tcl > /dev/null
	@grep -E '^ +[0-9]+ +[0-9.E+]+ cells$$$$|Chip area' build/$(1)/synth_stat.txt

build/$(1)/scan.inputs: build/$(1)/synth.v flow/scan.tcl $(kit_files) flow/$(1).tcl $(views_$(1)) FORCE
	$$(stamp)
build/$(1)/scan.odb: build/$(1)/scan.inputs
	$(call openroad,$(1),scan)

build/$(1)/floorplan.inputs: build/$(1)/scan.odb flow/floorplan.tcl $(kit_files) flow/$(1).tcl FORCE
	$$(stamp)
build/$(1)/floorplan.odb: build/$(1)/floorplan.inputs
	$(call openroad,$(1),floorplan)
	@grep -E '^outline' build/$(1)/floorplan.log

build/$(1)/pdn.inputs: build/$(1)/floorplan.odb flow/pdn.tcl $(kit_files) flow/$(1).tcl FORCE
	$$(stamp)
build/$(1)/pdn.odb: build/$(1)/pdn.inputs
	$(call openroad,$(1),pdn)

build/$(1)/place.inputs: build/$(1)/pdn.odb flow/place.tcl $(kit_files) flow/$(1).tcl \
  constraints/$(1).func.sdc $(views_$(1)) FORCE
	$$(stamp)
build/$(1)/place.odb: build/$(1)/place.inputs
	$(call openroad,$(1),place)
	$(call no_unmatched,$(1),place)
	@cat build/$(1)/place.metrics

build/$(1)/abstract.inputs: build/$(1)/place.odb flow/abstract.tcl $(kit_files) \
  constraints/$(1).func.sdc FORCE
	$$(stamp)
build/$(1)/abstract/$(1).lef $(foreach view,slow typical fast,build/$(1)/abstract/$(1)_$(view).lib) &: \
  build/$(1)/abstract.inputs
	CORNER=SS $(call openroad,$(1),abstract)
	CORNER=TT $(call openroad,$(1),abstract)
	CORNER=FF $(call openroad,$(1),abstract)

.PHONY: synth-$(1) scan-$(1) floorplan-$(1) pdn-$(1) place-$(1) abstract-$(1) check-$(1) early-$(1) clean-$(1)
synth-$(1): build/$(1)/synth.v
scan-$(1): build/$(1)/scan.odb
floorplan-$(1): build/$(1)/floorplan.odb
pdn-$(1): build/$(1)/pdn.odb
place-$(1): build/$(1)/place.odb
abstract-$(1): build/$(1)/abstract/$(1).lef

check-$(1): build/$(1)/place.odb
	$(call check,$(1),check_vt)
	$(if $(filter $(1),$(PARTITIONS)),$(call check,$(1),check_utilization))
	$(call check,$(1),check_floorplan)

early-$(1): build/$(1)/place.odb
	signoff run signoff/$(1).toml --early build/$(1)/place.odb

clean-$(1):
	rm -rf build/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: synth place checks ci-flow FORCE
synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
checks: $(foreach level,$(LEVELS),check-$(level))

ci-flow: place-ume_tile check-ume_tile

FORCE:

.DELETE_ON_ERROR:

-include mk/*.mk
