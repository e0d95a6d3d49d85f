# Equivalence of a netlist after scan insertion with the RTL
# Call as $(call equivalence,NETLIST,FOLDER).

# The checker refuses a path through a symbolic link (build/ is one) and
# inputs in its working folder, so it runs in the real folder with its inputs
# copied into in/. Only exit 0 is a pass: 2 (no answer) can hide a fault.
define equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	gatesyn ref --top oahu_mlse $(addprefix --lib ,$(SLOW_LIBS)) --blackbox fakeram_256x128 -G L=$(L) \
		--remove-port scan_out --findings $(2)/in/reference.findings -o $(2)/in/reference.v $(RTL) \
		> $(2)/reference.log 2>&1 || { tail $(2)/reference.log; exit 1; }
	python3 scripts/remove_ports.py $(1) scan_out > $(2)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	liberty=$$(printf "'%s', " $(SLOW_LIBS)); \
		sed -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml > $(2)/job.yaml
	cd "$$(realpath $(2))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; \
		echo "equivalence of $(1): exit $$status"; exit $$status; }
endef
