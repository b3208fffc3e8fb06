MACRO_MODELS_DIR := build/macros
MACRO_MODELS := models/fakeram_256x64.sv models/fakeram7_256x32.sv models/fakeregfile_128x64.sv
MACRO_MODELS_BENCH := tests/macros/ume_macro_models_tb.sv

.PHONY: macro-models
macro-models:
	@mkdir -p $(MACRO_MODELS_DIR)
	@verilator --binary --timing -j 2 --top-module ume_macro_models_tb -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(MACRO_MODELS_DIR)/obj $(MACRO_MODELS) $(MACRO_MODELS_BENCH) > $(MACRO_MODELS_DIR)/build.log 2>&1 \
	  || { tail -40 $(MACRO_MODELS_DIR)/build.log; echo "MACRO MODELS FAIL: the testbench did not build"; exit 1; }
	@timeout 60 $(MACRO_MODELS_DIR)/obj/Vume_macro_models_tb > $(MACRO_MODELS_DIR)/run.log 2>&1; \
	  code=$$?; \
	  grep '^MACRO' $(MACRO_MODELS_DIR)/run.log; \
	  if [ $$code -ne 0 ]; then echo "MACRO MODELS FAIL: exit $$code, see $(MACRO_MODELS_DIR)/run.log"; exit 1; fi; \
	  tail -n 5 $(MACRO_MODELS_DIR)/run.log | grep -q '^MACRO MODELS PASS' \
	    || { echo "MACRO MODELS FAIL: no verdict, see $(MACRO_MODELS_DIR)/run.log"; exit 1; }
