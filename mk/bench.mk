BENCH_DIR := build/bench
BENCH_PERIOD_NS := 1.176
BENCH_JOBS ?= 4

BENCH_RTL := rtl/ume_pkg.sv $(filter-out rtl/ume_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS := $(sort $(wildcard models/*.sv))
BENCH_SOURCES := model/ume_reference.sv tb/ume_bench.sv tb/ume_fabric.sv \
  tb/ume_lane.sv tb/ume_edge_source.sv tb/ume_control_port.sv tb/ume_tb.sv

# one run per word, plusargs joined by commas
BENCH_RUNS := \
  test=workload,ctl_period_ns=2.5 \
  test=random,seed=1,ctl_period_ns=2.5 \
  test=random,seed=2,ctl_period_ns=2.5 \
  test=random,seed=3,ctl_period_ns=2.5 \
  test=ordering \
  test=staging \
  test=table \
  test=reset_status \
  test=reset_control,ctl_period_ns=3.1 \
  test=reset_core,ctl_period_ns=3.1 \
  test=reset_traffic \
  test=reset_fields \
  test=reset_fields,ctl_period_ns=2.5 \
  test=sweep,ctl_period_ns=2.5

BENCH_BINARY := $(BENCH_DIR)/obj/Vume_tb

.PHONY: sim bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES) mk/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --coverage-user -j $(BENCH_JOBS) --top-module ume_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Irtl -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

sim: $(BENCH_BINARY)
	mkdir -p $(BENCH_DIR)/logs
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_DIR)/logs/$$run.log; \
	  covers=$(BENCH_DIR)/logs/$$run.cover; \
	  rm -f $$covers; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +verilator+coverage+file+$$covers > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  wall=$$(echo "$$end - $$start" | bc); \
	  last=$$(awk '/^- (.*: Verilog \$$finish|S i m u l a t i o n)/ { exit } !/^FIGURE / && NF { line = $$0 } END { print line }' $$log); \
	  simulated=$$(sed -n 's/^- Verilator: \$$finish at \([^;]*\);.*/\1/p' $$log); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; status=1; \
	  fi; \
	  printf '%-40s %-4s %8s simulated %6.2f s wall\n' "$$run" $$verdict "$$simulated" $$wall; \
	  grep -h '^FIGURE' $$log | sed 's/^/    /'; \
	  counts=$$(python3 scripts/cover_counts.py $$covers) || status=1; \
	  echo "$$counts" | sed 's/^/    /'; \
	done; \
	exit $$status
