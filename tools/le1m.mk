# Tool commands of the LE 1M functional ECO (flow/le1m.mk)

# One module of the patched RTL synthesized alone, with the banned cells
# barred: $(call le1m_synthesize_part,FOLDER,TOP,BANNED,CONSTRAINTS,RTL)
le1m_synthesize_part = gatesyn tools/le1m_synth.tcl $(1) $(2) $(THREADS) $(3) $(4) $(5) > $(1)/synth.log 2>&1

# The whole patched RTL with the frozen settings, and its reference:
# $(call le1m_synthesize,FOLDER,RTL)
le1m_synthesize = gatesyn tools/synth.tcl $(1) $(L) $(THREADS) $(2) > $(1)/synth.log 2>&1
le1m_reference = gatesyn ref --top oahu_mlse $(addprefix --lib ,$(SLOW_LIBS)) \
	--blackbox fakeram_256x128 -G L=$(L) --findings $(1)/reference.findings \
	-o $(1)/reference.v $(2) > $(1)/reference.log 2>&1

# Equivalence of an edited netlist with the patched RTL, as in equiv.mk:
# $(call le1m_equivalence,NETLIST,FOLDER,RTL,STAGES)
define le1m_equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	gatesyn ref --top oahu_mlse $(addprefix --lib ,$(SLOW_LIBS)) --blackbox fakeram_256x128 -G L=$(L) \
		--remove-port scan_out --findings $(2)/in/reference.findings -o $(2)/in/reference.v $(3) \
		> $(2)/reference.log 2>&1 || { tail $(2)/reference.log; exit 1; }
	python3 scripts/remove_ports.py $(1) scan_out > $(2)/in/netlist.v
	cp -r $(4) $(2)/in/stages
	liberty=$$(printf "'%s', " $(SLOW_LIBS)); \
		sed -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml > $(2)/job.yaml
	cd "$$(realpath $(2))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; \
		echo "equivalence of $(1): exit $$status"; exit $$status; }
endef

# The same netlist against the synthesis of the patched RTL, register by
# register. Both keep the synthesis's register names, so a fault shows as
# the registers whose next state differs, in about a minute:
# $(call le1m_pairs,NETLIST,FOLDER,SYNTHESIS)
define le1m_pairs
	rm -rf $(2)
	mkdir -p $(2)/in
	python3 scripts/remove_ports.py $(1) scan_out > $(2)/in/netlist.v
	python3 scripts/remove_ports.py $(3) scan_out > $(2)/in/synthesis.v
	liberty=$$(printf "'%s', " $(SLOW_LIBS)); \
		sed -e "s|@LIBERTY@|$${liberty%, }|" -e "s|@THREADS@|$(THREADS)|" tools/le1m_pairs.yaml > $(2)/job.yaml
	cd "$$(realpath $(2))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h 'Verdict\|points that differ' eqcheck.out || tail -5 eqcheck.out; \
		echo "registers of $(1) against $(3): exit $$status"; exit $$status; }
endef
