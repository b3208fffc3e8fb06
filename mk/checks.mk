CHECKS_DIR := build/checks

# four-state simulation
# It runs on the synthesized netlists of the three levels, with cell models from the kit's Liberty,
# because Icarus cannot index the scheduler's multi-dimensional packed arrays with variables.
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_NETLISTS := build/ume_top/synth.v build/ume_tile/synth.v build/ume_sched/synth.v
XPROP_SOURCES := $(RTL)/ume_pkg.sv $(XPROP_DIR)/cells.v $(XPROP_NETLISTS) \
  models/fakeram_256x64.sv models/fakeregfile_128x64.sv models/fakeram7_256x32.sv tests/xprop/ume_xprop_tb.sv

.PHONY: xprop
xprop: $(XPROP_NETLISTS)
	@mkdir -p $(XPROP_DIR)
	@python3 -c "import sys; sys.path.insert(0, 'scripts'); import scan_sim; scan_sim.set_output('$(XPROP_DIR)'); scan_sim.cell_models()"
	@rm -f $(XPROP_DIR)/ume_xprop.vvp
	@iverilog -g2012 -s ume_xprop_tb -o $(XPROP_DIR)/ume_xprop.vvp $(XPROP_SOURCES) \
	  > $(XPROP_DIR)/build.log 2>&1 \
	  || { grep -E ': error:' $(XPROP_DIR)/build.log | sort | uniq -c | head -40; \
	       echo "XPROP FAIL: Icarus could not build the testbench, see $(XPROP_DIR)/build.log"; false; }
	@timeout 1200 vvp -n $(XPROP_DIR)/ume_xprop.vvp > $(XPROP_DIR)/run.log 2>&1; \
	  code=$$?; \
	  grep '^XPROP' $(XPROP_DIR)/run.log; \
	  last=$$(grep '^XPROP' $(XPROP_DIR)/run.log | tail -1); \
	  if [ $$code -ne 0 ]; then echo "XPROP FAIL: vvp exit $$code, see $(XPROP_DIR)/run.log"; exit 1; fi; \
	  case "$$last" in "XPROP PASS"*) ;; "XPROP FAIL"*) exit 1;; *) echo "XPROP FAIL: no verdict, see $(XPROP_DIR)/run.log"; exit 1;; esac; \
	  ! grep -q 'XPROP FAIL' $(XPROP_DIR)/run.log

# scan shift simulation
.PHONY: scan-sim
scan-sim:
	python3 scripts/scan_sim.py ume_tile ume_sched ume_top

# full banks with a strictly reversed lane
# The workload run with every lane sending each full-bank step in the exact reverse of its
# fire order. THROUGHPUT_TAIL moves that many first-fired entries to the end of each step.
THROUGHPUT_DIR := $(CHECKS_DIR)/throughput
THROUGHPUT_TAIL ?= 0

.PHONY: throughput-reverse
throughput-reverse: $(BENCH_BINARY)
	@mkdir -p $(THROUGHPUT_DIR)
	@log=$(THROUGHPUT_DIR)/lane_tail_$(THROUGHPUT_TAIL).log; \
	  timeout 600 $(BENCH_BINARY) +test=workload +ctl_period_ns=2.5 +lane_tail=$(THROUGHPUT_TAIL) \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  figure=$$(sed -n 's/^FIGURE full_bank_step_cycles //p' $$log); \
	  took=$$(sed -n 's/.*full bank step [0-9]* took \([0-9]*\) cycles.*/\1/p' $$log); \
	  slow=$$(echo "$$took" | awk '$$1 > 64 { n++ } END { print n + 0 }'); \
	  longest=$$(echo "$$took" | awk '$$1 > max { max = $$1 } END { print max + 0 }'); \
	  other=$$(grep -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log | grep -c -v -e 'full bank step' -e '^BENCH FAIL [0-9]* failures$$'); \
	  last=$$(grep -e '^BENCH PASS' -e '^BENCH FAIL' $$log | tail -1); \
	  if [ -z "$$figure" ]; then \
	    echo "THROUGHPUT FAIL: no full-bank figure, see $$log"; exit 1; \
	  elif [ $$slow -gt 0 ]; then \
	    echo "THROUGHPUT FAIL: $$slow full-bank steps took more than 64 cycles (longest $$longest), $$figure cycles a step with lane tail $(THROUGHPUT_TAIL), see $$log"; exit 1; \
	  elif [ $$other -gt 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    echo "THROUGHPUT FAIL: the workload run failed, see $$log"; exit 1; \
	  else \
	    echo "THROUGHPUT PASS: every full-bank step after the first four took 64 cycles, $$figure a step with lane tail $(THROUGHPUT_TAIL)"; \
	  fi

# flat timing across both levels
# FLAT_VIEWS=place times the placed netlists without parasitics while no routed views exist.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_VIEWS ?= final
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)/place
	@if [ "$(FLAT_VIEWS)" = place ]; then \
	  for level in $(LEVELS); do \
	    test -f build/$$level/place.odb || { echo "FLAT FAIL: missing build/$$level/place.odb"; exit 1; }; \
	    printf 'read_db build/%s/place.odb\nwrite_verilog %s/place/%s.v\n' $$level $(FLAT_DIR) $$level > $(FLAT_DIR)/place/$$level.tcl; \
	    openroad -exit -no_init $(FLAT_DIR)/place/$$level.tcl > $(FLAT_DIR)/place/$$level.log 2>&1 \
	      || { echo "FLAT FAIL: no netlist from build/$$level/place.odb"; exit 1; }; \
	  done; \
	fi
	@for run in $(FLAT_RUNS); do \
	  FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_VIEWS=$(FLAT_VIEWS) \
	    timeout 3600 sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > $(FLAT_DIR)/$$run.log 2>&1 & \
	done; wait
	@status=0; \
	for run in $(FLAT_RUNS); do \
	  grep '^FLAT' $(FLAT_DIR)/$$run.log | grep -v -e ' netlist ' -e ' spef '; \
	  tail -1 $(FLAT_DIR)/$$run.log | grep -q "^FLAT PASS" || { status=1; \
	    grep -q '^FLAT FAIL' $(FLAT_DIR)/$$run.log || echo "FLAT FAIL $$run: no verdict, see $(FLAT_DIR)/$$run.log"; }; \
	done; \
	exit $$status

# bus plan of the top
# BUS_PLAN_DB selects another database of the top, for example its placed one.
BUS_PLAN_DIR := $(CHECKS_DIR)/bus_plan

.PHONY: bus-plan
bus-plan:
	@mkdir -p $(BUS_PLAN_DIR)
	@LEVEL=ume_top openroad -exit -no_init scripts/bus_plan.tcl > $(BUS_PLAN_DIR)/run.log 2>&1; \
	  code=$$?; \
	  sed -n '/^bus plan of /,$$p' $(BUS_PLAN_DIR)/run.log; \
	  grep '^BUS PLAN FAIL' $(BUS_PLAN_DIR)/run.log; \
	  if [ $$code -ne 0 ]; then grep -q '^BUS PLAN FAIL' $(BUS_PLAN_DIR)/run.log || echo "BUS PLAN FAIL: openroad exit $$code, see $(BUS_PLAN_DIR)/run.log"; exit 1; fi; \
	  tail -1 $(BUS_PLAN_DIR)/bus_plan.txt | grep -q '^BUS PLAN DONE' || { echo "BUS PLAN FAIL: no table, see $(BUS_PLAN_DIR)/run.log"; exit 1; }

# partition port budgets from flat timing
# The partitions' own port slack at SS and FF in functional mode, against their present
# constraints, and the crossings' slack that make flat-timing wrote, give each class of ports
# its window and budget (scripts/budgets.py). Run after make flat-timing on the same layouts.
BUDGET_DIR := $(CHECKS_DIR)/budgets

.PHONY: budgets
budgets:
	@mkdir -p $(BUDGET_DIR)
	@for level in $(PARTITIONS); do for corner in SS FF; do \
	  LEVEL=$$level BUDGET_MODE=func BUDGET_CORNER=$$corner BUDGET_OUT=$(BUDGET_DIR) \
	    timeout 1800 sta -no_init -no_splash -exit -threads 1 scripts/budget_own.tcl > $(BUDGET_DIR)/$${level}_$$corner.log 2>&1 & \
	done; done; wait
	@status=0; for level in $(PARTITIONS); do for corner in SS FF; do \
	  grep -q '^BUDGET ' $(BUDGET_DIR)/$${level}_$$corner.log || { status=1; \
	    grep '^BUDGET FAIL' $(BUDGET_DIR)/$${level}_$$corner.log || echo "BUDGET FAIL $$level $$corner: no rows, see $(BUDGET_DIR)/$${level}_$$corner.log"; }; \
	done; done; exit $$status
	python3 scripts/budgets.py --modes func --flat-dir $(FLAT_DIR) --own-dir $(BUDGET_DIR) \
	  --out $(BUDGET_DIR)/budgets.tsv --rst $(BUDGET_DIR)/budgets.rst
