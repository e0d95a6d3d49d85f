# Port-level directed cases of the 2.0 level, included by the Makefile

.PHONY: r2-port-cases r2-port-cases-before

R2_PORT_RTL ?=
R2_PORT_DIR ?= build/r2/checks/port_cases
R2_PORT_THREADS ?= 4

r2-port-cases:
	python3 scripts/r2_port_cases.py --rtl $(or $(R2_PORT_RTL),r2/rtl) --out $(R2_PORT_DIR) \
		--threads $(R2_PORT_THREADS)

# The RTL of df419f5 holds the four faults that the cases were written for,
# so this target passes only when every case runs and fails there.
R2_PORT_BEFORE ?= df419f5

r2-port-cases-before:
	rm -rf $(R2_PORT_DIR)/before
	mkdir -p $(R2_PORT_DIR)/before/source
	git archive $(R2_PORT_BEFORE) r2/rtl | tar -x -C $(R2_PORT_DIR)/before/source
	python3 scripts/r2_port_cases.py --rtl $(R2_PORT_DIR)/before/source/r2/rtl --label $(R2_PORT_BEFORE) \
		--out $(R2_PORT_DIR)/before --threads $(R2_PORT_THREADS) --expect-fail
