handoff_dir := build/handoff
handoff_work := $(handoff_dir)/work

# final layouts as they stand
# A layout that exists is named by its absolute path, which no level rule matches, so the
# hand-off compares its date but never rebuilds it. A missing one is built by its level's rules.
layout_file = $(if $(wildcard $(1)),$(abspath $(1)),$(1))

handoff_files = $(1).gds $(1).def $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib \
  $(1).v $(1)_physical.v $(1).spef $(1).func.sdc $(1).shift.sdc

# one OpenROAD session in one thread, so that four can run side by side
handoff_session = mkdir -p $(handoff_dir)/$(1) $(handoff_work)/$(1); \
  LEVEL=$(1) THREADS=1 $(3) /usr/bin/time -a -o $(handoff_work)/runtime.txt -f "$(1) $(2) %e s %M kB" \
  openroad -exit -no_init -threads 1 $(4) > $(handoff_work)/$(1)/$(2).log 2>&1 \
  || { grep -E '^(Error|\[ERROR)' $(handoff_work)/$(1)/$(2).log; false; }

define handoff_rules
handoff_models_$(1) := $(foreach partition,$(partitions_$(1)),$(foreach view,slow typical fast,$(call layout_file,build/$(partition)/abstract/$(partition)_$(view).lib)))
handoff_inputs_$(1) := $(call layout_file,build/$(1)/final.odb) $(call layout_file,build/$(1)/final.spef) \
  $$(handoff_models_$(1)) $(kit_files) flow/$(1).tcl

$(handoff_dir)/$(1)/$(1).gds: $(call layout_file,build/$(1)/final.gds)
$(handoff_dir)/$(1)/$(1).def: $(call layout_file,build/$(1)/final.def)
$(handoff_dir)/$(1)/$(1).spef: $(call layout_file,build/$(1)/final.spef)
$(handoff_dir)/$(1)/$(1)_physical.v: $(call layout_file,build/$(1)/final.v)
$(addprefix $(handoff_dir)/$(1)/,$(1).gds $(1).def $(1).spef $(1)_physical.v):
	@mkdir -p $$(@D)
	cp $$< $$@

$(handoff_dir)/$(1)/$(1).lef $(handoff_dir)/$(1)/$(1).v $(handoff_dir)/$(1)/$(1)_slow.lib &: flow/handoff.tcl \
  constraints/$(1).func.sdc $$(handoff_inputs_$(1))
	$(call handoff_session,$(1),SS,CORNER=SS,flow/handoff.tcl)
$(handoff_dir)/$(1)/$(1)_typical.lib: flow/handoff.tcl constraints/$(1).func.sdc $$(handoff_inputs_$(1))
	$(call handoff_session,$(1),TT,CORNER=TT,flow/handoff.tcl)
$(handoff_dir)/$(1)/$(1)_fast.lib: flow/handoff.tcl constraints/$(1).func.sdc $$(handoff_inputs_$(1))
	$(call handoff_session,$(1),FF,CORNER=FF,flow/handoff.tcl)

$(handoff_dir)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc flow/handoff_sdc.tcl flow/corners.tcl $$(handoff_inputs_$(1))
	$(call handoff_session,$(1),sdc_$$*,MODE=$$*,flow/handoff_sdc.tcl)

$(handoff_dir)/$(1)/manifest.txt: $(addprefix $(handoff_dir)/$(1)/,$(call handoff_files,$(1)))

.PHONY: handoff-$(1)
handoff-$(1): $(handoff_dir)/$(1)/manifest.txt
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Each file is listed with the commit of the checkout that wrote it. Uncommitted changes to
# the sources of the layouts and views are named below the table.
$(handoff_dir)/%/manifest.txt:
	@commit=$$(git rev-parse HEAD); \
	changes=$$(git status --porcelain -- rtl constraints flow mk Makefile | cut -c4- | tr '\n' ' '); \
	{ printf '%-24s %10s  %-32s  %-40s  %s\n' file bytes md5 commit view; \
	  for path in $^; do \
	    name=$$(basename $$path); \
	    case $$name in \
	      *.gds) view="layout stream";; \
	      *.def) view="placed and routed layout";; \
	      *.lef) view="abstract";; \
	      *_slow.lib) view="timing model at SS";; \
	      *_typical.lib) view="timing model at TT";; \
	      *_fast.lib) view="timing model at FF";; \
	      *_physical.v) view="netlist with fill, decap and tap cells";; \
	      *.v) view="netlist without fill, decap and tap cells";; \
	      *.spef) view="parasitics from the kit's one extraction rule set, read at every corner";; \
	      *.func.sdc) view="functional mode constraints";; \
	      *.shift.sdc) view="scan shift constraints";; \
	    esac; \
	    printf '%-24s %10s  %-32s  %-40s  %s\n' $$name $$(stat -c %s $$path) \
	      $$(md5sum $$path | cut -d' ' -f1) $$commit "$$view"; \
	  done; \
	  [ -z "$$changes" ] || echo "local changes: $$changes"; } > $@.new
	@mv $@.new $@
	@cat $@

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),handoff-$(level))

# read-back check
# HANDOFF_VIEWS points the check at another copy of the views, which it then leaves as it is.
HANDOFF_VIEWS ?= $(handoff_dir)
handoff_check_dir = $(HANDOFF_VIEWS)/check
openroad_check := openroad -exit -no_init -threads 1
sta_check := sta -no_init -no_splash -exit -threads 1

# one session of the check
# It fails on its exit code, on a FAIL line and on the lack of a PASS line.
handoff_check_run = log=$(handoff_check_dir)/$(1).$(2).log; \
  LEVEL=$(1) CHECK_STEP=$(3) MODE=$(4) HANDOFF_VIEWS=$(HANDOFF_VIEWS) THREADS=1 \
  /usr/bin/time -a -o $(handoff_check_dir)/runtime.txt -f "$(1) $(2) %e s %M kB" \
  $(5) scripts/check_handoff.tcl > $$log 2>&1; \
  code=$$?; \
  grep -E '^(PASS|FAIL)' $$log; \
  if [ $$code -ne 0 ] || grep -q '^FAIL' $$log || ! grep -q '^PASS' $$log; then \
    grep -q '^FAIL' $$log || echo "FAIL $(1) $(2): no verdict, exit code $$code, see $$log"; \
    status=1; \
  fi

# The database is timed first in each mode, since the netlist's timing is held to it.
handoff_check_level = status=0; \
  $(call handoff_check_run,$(1),reference_func,reference,func,$(openroad_check)); \
  $(call handoff_check_run,$(1),timing_func,timing,func,$(sta_check)); \
  $(call handoff_check_run,$(1),reference_shift,reference,shift,$(openroad_check)); \
  $(call handoff_check_run,$(1),timing_shift,timing,shift,$(sta_check)); \
  $(call handoff_check_run,$(1),clock_SS,clock,func,env CORNER=SS $(openroad_check)); \
  $(call handoff_check_run,$(1),clock_TT,clock,func,env CORNER=TT $(openroad_check)); \
  $(call handoff_check_run,$(1),clock_FF,clock,func,env CORNER=FF $(openroad_check)); \
  $(call handoff_check_run,$(1),views,views,,$(openroad_check)); \
  $(call handoff_check_run,$(1),layout,layout,,$(openroad_check)); \
  exit $$status

define handoff_check_rules
.PHONY: check-handoff-$(1)
check-handoff-$(1): $(if $(filter $(handoff_dir),$(HANDOFF_VIEWS)),$(foreach level,$(1) $(partitions_$(1)),handoff-$(level)))
	@mkdir -p $(handoff_check_dir)
	@rm -f $(handoff_check_dir)/$(1).*
	@$$(call handoff_check_level,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_check_rules,$(level))))

.PHONY: check-handoff
check-handoff: $(foreach level,$(LEVELS),check-handoff-$(level))
