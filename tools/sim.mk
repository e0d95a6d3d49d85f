# Gate-level simulation with the kit's cell models

# Four-state reset simulation, called as $(call reset_simulation,NETLIST,FOLDER)
# with the models in FOLDER/cells
define reset_simulation
	poppy sim --top oahu_mlse_reset_tb --seed 1 --threads $(THREADS) -nospecify \
		tests/reset/oahu_mlse_reset_tb.sv $(1) tb/models/fakeram_256x128.v \
		$(foreach vt,R L SL,-v $(2)/cells/asap7_cells_$(vt).v) > $(2)/reset.log 2>&1; \
		status=$$?; grep -h -E 'RESET|Error|error' $(2)/reset.log | head -20; \
		test $$status -eq 0 && grep -q '^RESET PASS' $(2)/reset.log
endef

# Scan shift, the command that scripts/scan_shift.py runs on its sources
scan_simulator = poppy sim --top scan_shift_tb --seed 1 --threads $(THREADS) -nospecify {sources}
