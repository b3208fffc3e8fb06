MODEL_DIR := build/murphi
MODEL_NAMES := staging pipeline
MODEL_BINARIES := $(MODEL_NAMES:%=$(MODEL_DIR)/%)
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model
model: $(MODEL_BINARIES)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass, $$(grep 'rules fired in' $$log | tr -s '\t ' ' ')"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, not finished in $(MODEL_SECONDS) s"; \
	    status=1; \
	  else \
	    echo "model $$name: FAIL, $$(sed -n '/error trace for the error/{n;n;p;q}' $$log | tr -s '\t ' ' '), see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_DIR)/%.c: murphi/%.m
	@command -v rumur > /dev/null || { echo "rumur not found, install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BINARIES): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
