# Runs repeat exactly only at a fixed thread count, so each level has its own. The two
# partitions build side by side in 15 threads; the scheduler's route is the longest step
# before the top (143 minutes in 8 threads in the fourth pass), so it takes 11.
threads_ume_tile := 4
threads_ume_sched := 11
threads_ume_top := 8

# The ECO routes again, so the scheduler takes more threads there. Its ECO routes every net
# and is the longest step before the top, so the tile's ECO, which routes only the nets it
# changed, runs beside it on the 3 cores that remain.
eco_threads_ume_tile := 3
eco_threads_ume_sched := 12
eco_threads_ume_top := 8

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

# the top is linked and placed against the routed partitions' views
views_ume_top := $(foreach p,$(PARTITIONS),build/$(p)/abstract/$(p).lef build/$(p)/abstract/$(p)_slow.lib \
  build/$(p)/abstract/$(p)_fast.lib)
partitions_ume_top := $(PARTITIONS)

# hold repair after the tree stage
# The tile repairs hold only from the route stage on, after its clock groups are balanced
# on global route parasitics. The top repairs hold at its tree stage, with the platform's
# hold cells, and again in its ECO on extracted parasitics, but not at global route, where
# more buffers had left its route congested (GRT-0232) in the second pass.
route_hold_repair_ume_tile := 1
route_hold_repair_ume_sched := 1
route_hold_repair_ume_top := 0
eco_hold_repair_ume_tile := 1
eco_hold_repair_ume_sched := 1
eco_hold_repair_ume_top := 1

# ECO repairs by level
# The top's ECO balances its register groups against the partitions on its own
# extraction, repairs the last misses and routes only the nets that changed. With the
# third pass's clock distribution it changed 374 cells and routed them with no violation
# (runs/eco-route.rst); the second pass's 7,188 cells had left 44,709 violations.
eco_repair_ume_tile := 1
eco_repair_ume_sched := 1
eco_repair_ume_top := 1

# The scheduler's incremental detailed route stopped on pins that had lost their access
# point to the wires that stay (DRT-1231 at g_bank[0].u_engine.slot_tag[37]/D, and once
# that was cleared at g_bank[3].u_engine.g_staged[0].row[18]/SE in the third pass), and
# each of its passes took 24 minutes, as long as a pass of the route stage. Its ECO
# therefore routes every net again, globally and in detail, once a round has changed a
# cell (flow/eco.tcl).
eco_full_route_ume_sched := 1

# clock gate copies, in the levels that set clone_gate_limit
cts_files_ume_tile := flow/clone_gates.tcl flow/clock_entry.tcl
cts_files_ume_top := flow/top_clock.tcl flow/clock_entry.tcl
gds_views_ume_top := $(foreach p,$(PARTITIONS),build/$(p)/final.gds)

kit_files := flow/kit.tcl flow/load.tcl
route_files := $(kit_files) flow/corners.tcl

platform := $(FLOW_HOME)/platforms/asap7
klayout_tech := $(platform)/KLayout/asap7.lyt
kit_lefs := $(platform)/lef/asap7_tech_1x_201209.lef $(platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(platform)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(platform)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach m,fakeram_256x64 fakeregfile_128x64 fakeram7_256x32,$(platform)/lef/$(m).lef)
kit_gds := $(platform)/gds/asap7sc7p5t_28_L_220121a.gds $(platform)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(platform)/gds/asap7sc7p5t_28_SL_220121a.gds
openroad = LEVEL=$(1) THREADS=$(or $(3),$(threads_$(1))) /usr/bin/time -a -o build/$(1)/runtime.txt -f "$(2) %e s" \
  openroad -exit -no_init -threads $(or $(3),$(threads_$(1))) -log build/$(1)/$(2).log flow/$(2).tcl \
  > build/$(1)/$(2).out 2>&1 || { grep -E '^(Error|\[ERROR)' build/$(1)/$(2).out; false; }
# the same with a log and time of its own name: level, script, name, threads
openroad_as = LEVEL=$(1) THREADS=$(or $(4),$(threads_$(1))) /usr/bin/time -a -o build/$(1)/runtime.txt -f "$(3) %e s" \
  openroad -exit -no_init -threads $(or $(4),$(threads_$(1))) -log build/$(1)/$(3).log flow/$(2).tcl \
  > build/$(1)/$(3).out 2>&1 || { grep -E '^(Error|\[ERROR)' build/$(1)/$(3).out; false; }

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

build/$(1)/stitch.inputs: build/$(1)/place.odb flow/stitch.tcl $(kit_files) flow/$(1).tcl FORCE
	$$(stamp)
build/$(1)/stitch.odb: build/$(1)/stitch.inputs
	$(call openroad,$(1),stitch)
	@grep -E '^chain' build/$(1)/stitch.log

build/$(1)/cts.inputs: build/$(1)/stitch.odb flow/cts.tcl flow/clock_groups.tcl $(cts_files_$(1)) \
  $(route_files) flow/$(1).tcl \
  constraints/$(1).func.sdc $(views_$(1)) FORCE
	$$(stamp)
build/$(1)/cts.odb: build/$(1)/cts.inputs
	$(call openroad,$(1),cts)
	$(call no_unmatched,$(1),cts)

build/$(1)/grt.inputs: build/$(1)/cts.odb flow/grt.tcl $(route_files) flow/$(1).tcl \
  constraints/$(1).func.sdc FORCE
	$$(stamp)
build/$(1)/grt.odb: build/$(1)/grt.inputs
	ROUTE_HOLD_REPAIR=$(route_hold_repair_$(1)) $(call openroad,$(1),grt)
	@grep -E 'Total|overflow' build/$(1)/grt.log | tail -3

build/$(1)/route.inputs: build/$(1)/grt.odb flow/route.tcl $(kit_files) flow/$(1).tcl FORCE
	$$(stamp)
build/$(1)/route.odb: build/$(1)/route.inputs
	$(call openroad,$(1),route)

build/$(1)/eco.inputs: build/$(1)/route.odb flow/eco.tcl flow/eco_round.sh flow/extract.tcl flow/net_names.tcl \
  flow/merge_spef.py flow/clock_groups.tcl $(wildcard flow/$(1)_eco.tcl) $(route_files) flow/$(1).tcl \
  constraints/$(1).func.sdc FORCE
	$$(stamp)
# Two ECO rounds: the first on the route stage's extraction, the second on the first's own
# extraction, which it leaves as it is when that meets setup, hold, slew and capacitance.
# The tile's first round alone left it 0.6 ps short of setup and 0.4 ps of hold, and 24
# pins over the slew limit at SS. Each round is a checkpoint of its own.
build/$(1)/eco1.odb: build/$(1)/eco.inputs
	$(call openroad,$(1),extract)
	sh flow/eco_round.sh $(1) route eco1 eco $(or $(eco_threads_$(1)),$(threads_$(1))) \
	  $(eco_repair_$(1)) $(eco_hold_repair_$(1)) $(or $(eco_full_route_$(1)),0)
	@grep -E 'cells added|setup_|hold_' build/$(1)/eco.log

build/$(1)/eco.odb: build/$(1)/eco1.odb
	ECO_INPUT=eco1 $(call openroad_as,$(1),extract,extract2)
	sh flow/eco_round.sh $(1) eco1 eco eco2 $(or $(eco_threads_$(1)),$(threads_$(1))) \
	  $(eco_repair_$(1)) $(eco_hold_repair_$(1)) $(or $(eco_full_route_$(1)),0)
	@grep -E 'cells added|setup_|hold_|kept as it is' build/$(1)/eco2.log

build/$(1)/final.inputs: build/$(1)/eco.odb flow/final.tcl flow/net_names.tcl $(route_files) flow/$(1).tcl \
  constraints/$(1).func.sdc FORCE
	$$(stamp)
build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef &: build/$(1)/final.inputs
	$(call openroad,$(1),final)

# the fakeram macros have no layout, so their cells stay empty in the stream
build/$(1)/final.gds: build/$(1)/final.def $(gds_views_$(1))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(klayout_tech) \
	  --output build/$(1)/klayout.lyt --reference-dir build/$(1) \
	  --lef-files $(kit_lefs) $(foreach p,$(partitions_$(1)),build/$(p)/abstract/$(p).lef)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
	  -rd in_files="$(kit_gds) $(gds_views_$(1))" -rd seal_file= -rd layer_map= \
	  -rd out_file=build/$(1)/final.gds -rd tech_file=build/$(1)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/gds.log 2>&1 || { grep ERROR build/$(1)/gds.log; rm -f $$@; false; }

build/$(1)/abstract.inputs: build/$(1)/final.odb build/$(1)/final.spef flow/abstract.tcl $(kit_files) \
  constraints/$(1).func.sdc FORCE
	$$(stamp)
build/$(1)/abstract/$(1).lef $(foreach view,slow typical fast,build/$(1)/abstract/$(1)_$(view).lib) &: \
  build/$(1)/abstract.inputs
	CORNER=SS $(call openroad,$(1),abstract)
	CORNER=TT $(call openroad,$(1),abstract)
	CORNER=FF $(call openroad,$(1),abstract)

.PHONY: synth-$(1) scan-$(1) floorplan-$(1) pdn-$(1) place-$(1) stitch-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1)
.PHONY: final-$(1) gds-$(1) abstract-$(1) check-$(1) vt-final-$(1) early-$(1) signoff-$(1) clean-$(1)
synth-$(1): build/$(1)/synth.v
scan-$(1): build/$(1)/scan.odb
floorplan-$(1): build/$(1)/floorplan.odb
pdn-$(1): build/$(1)/pdn.odb
place-$(1): build/$(1)/place.odb
stitch-$(1): build/$(1)/stitch.odb
cts-$(1): build/$(1)/cts.odb
grt-$(1): build/$(1)/grt.odb
route-$(1): build/$(1)/route.odb
eco-$(1): build/$(1)/eco.odb
final-$(1): build/$(1)/final.odb
gds-$(1): build/$(1)/final.gds
abstract-$(1): build/$(1)/abstract/$(1).lef

check-$(1): build/$(1)/place.odb
	$(call check,$(1),check_vt)
	$(if $(filter $(1),$(PARTITIONS)),$(call check,$(1),check_utilization))
	$(call check,$(1),check_floorplan)

# the Vt mix of the finished layout, since setup repair may choose SLVT cells
vt-final-$(1): build/$(1)/final.odb
	@LEVEL=$(1) DESIGN=build/$(1)/final.odb openroad -exit -no_init scripts/check_vt.tcl > build/$(1)/check_vt_final.out 2>&1; \
	  grep -E '^(PASS|FAIL|Error)' build/$(1)/check_vt_final.out && ! grep -qE '^(FAIL|Error)' build/$(1)/check_vt_final.out

early-$(1): build/$(1)/place.odb
	signoff run signoff/$(1).toml --early build/$(1)/place.odb

signoff-$(1): build/$(1)/final.gds build/$(1)/synth.v
	signoff run signoff/$(1).toml

clean-$(1):
	rm -rf build/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: synth place gds pictures checks ci-flow FORCE
synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))

# from the final database where a level has one, else from its placement
pictures:
	@mkdir -p doc/pictures
	@for level in $(LEVELS); do \
	  database=build/$$level/final.odb; \
	  [ -f $$database ] || database=build/$$level/place.odb; \
	  [ -f $$database ] || { echo "$$level has no database"; exit 1; }; \
	  echo "$$level: $$database"; \
	  openroad -python -exit scripts/layout_picture.py $$database doc/pictures/$$level.png > build/$$level/picture.log 2>&1 \
	    || { tail -5 build/$$level/picture.log; exit 1; }; \
	done
checks: $(foreach level,$(LEVELS),check-$(level) vt-final-$(level))

ci-flow: place-ume_tile check-ume_tile

# every level to GDS, the sign-off command on each, then the project's own checks
# The partitions' sign-off runs go side by side with the top's build, on 3 cores each
# beside its 8 threads. Each step runs to its end whatever an earlier one gave, and the
# target fails if any failed. SIGNOFF_ARGS=--record writes each run's figures to
# runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff_cores_partition := 3

.PHONY: signoff
signoff:
	$(MAKE) -j 2 gds-ume_tile gds-ume_sched abstract-ume_tile abstract-ume_sched
	@status=0; pids=""; \
	for level in $(PARTITIONS); do \
	  signoff run -j $(signoff_cores_partition) $(SIGNOFF_ARGS) signoff/$$level.toml > build/$$level/signoff.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	$(MAKE) gds-ume_top || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(PARTITIONS); do echo "== $$level"; grep -E '^SIGNOFF' build/$$level/signoff.out || tail -n 5 build/$$level/signoff.out; done; \
	signoff run $(SIGNOFF_ARGS) signoff/ume_top.toml || status=1; \
	$(MAKE) -k checks scan-sim xprop throughput-reverse flat-timing bus-plan budgets || status=1; \
	exit $$status

FORCE:

.DELETE_ON_ERROR:

-include mk/*.mk
