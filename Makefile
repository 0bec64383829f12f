SHELL := /bin/bash
BUILD ?= build
LEVELS := psw_port psw_switch hamden_psw

.PHONY: test limits bench early model unit signoff-function clean

# what CI runs on every landing
test: limits

limits:
	for level in $(LEVELS); do signoff validate signoff/$$level.limits.toml || exit 1; done

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.function || exit 1; \
	done

unit:
	for script in tests/unit/run_*.sh; do \
	  bash $$script $(BUILD)/unit || exit 1; \
	done

model:
	bash model/murphi/run.sh $(BUILD)/model

clean:
	rm -rf $(BUILD)/*

