# Port-level directed cases of the 2.0 level, included by the Makefile

.PHONY: r2-port-cases r2-port-cases-before r2-port-cases-mutant r2-port-cases-pick-mutant r2-port-cases-flush-fault

R2_PORT_RTL ?=
R2_PORT_DIR ?= build/r2/checks/port_cases
R2_PORT_THREADS ?= 4

r2-port-cases:
	python3 scripts/r2_port_cases.py --rtl $(or $(R2_PORT_RTL),r2/rtl) --out $(R2_PORT_DIR) \
		--threads $(R2_PORT_THREADS)

# The RTL of df419f5 holds the four faults that the first five cases were
# written for, so this target passes only when each of them runs and fails there.
R2_PORT_BEFORE ?= df419f5
R2_PORT_BEFORE_CASES := table_reset enable_toggle reg_reset_race flush_in_step flush_in_step_shuffled

r2-port-cases-before:
	rm -rf $(R2_PORT_DIR)/before
	mkdir -p $(R2_PORT_DIR)/before/source
	git archive $(R2_PORT_BEFORE) r2/rtl | tar -x -C $(R2_PORT_DIR)/before/source
	python3 scripts/r2_port_cases.py --rtl $(R2_PORT_DIR)/before/source/r2/rtl --label $(R2_PORT_BEFORE) \
		--out $(R2_PORT_DIR)/before --threads $(R2_PORT_THREADS) $(addprefix --case ,$(R2_PORT_BEFORE_CASES)) \
		--expect-fail

# A copy of the RTL in which stream 78's bank takes every accepted traceback
# for a mode-change flush, clearing its position and window. The target
# passes only when stream_symmetry fails there.
R2_PORT_MUTANT_STREAM ?= 78

r2-port-cases-mutant:
	rm -rf $(R2_PORT_DIR)/mutant
	python3 scripts/r2_port_cases.py --rtl $(or $(R2_PORT_RTL),r2/rtl) --out $(R2_PORT_DIR)/mutant \
		--plant-mode-flush $(R2_PORT_MUTANT_STREAM) --case stream_symmetry --threads $(R2_PORT_THREADS) --expect-fail

# A copy of the RTL whose set-aside pick skips stream 21 in its search above
# the stream last served, as the sign-off's surviving mutant 22 does. The
# target passes only when pick_order fails there.
R2_PORT_PICK_STREAM ?= 21

r2-port-cases-pick-mutant:
	rm -rf $(R2_PORT_DIR)/pick_mutant
	python3 scripts/r2_port_cases.py --rtl $(or $(R2_PORT_RTL),r2/rtl) --out $(R2_PORT_DIR)/pick_mutant \
		--plant-pick-mask $(R2_PORT_PICK_STREAM) --case pick_order \
		--threads $(R2_PORT_THREADS) --expect-fail

# A copy of the RTL whose traceback unit walks an end-of-block flush one step
# every 4 cycles, so that a flush holds it for longer than the 172 cycles the
# bound allows for each other flush in flight. The target passes only when
# flush_all_streams fails there.
R2_PORT_FLUSH_STEP ?= 4

r2-port-cases-flush-fault:
	rm -rf $(R2_PORT_DIR)/flush_fault
	python3 scripts/r2_port_cases.py --rtl $(or $(R2_PORT_RTL),r2/rtl) --out $(R2_PORT_DIR)/flush_fault \
		--plant-slow-flush $(R2_PORT_FLUSH_STEP) --case flush_all_streams --threads $(R2_PORT_THREADS) --expect-fail
