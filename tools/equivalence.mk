# Equivalence of a netlist with the RTL: gatesyn writes the reference, eqcheck proves it

EQUIV_REFERENCE_TOOL := gatesyn
EQUIV_TOOL := eqcheck
EQUIV_JOB := tools/equivalence_job.yml

# $(call equivalence_check,FOLDER,NETLIST,STAGES,TOP,CELL_LIB,SRAM_512_LIB,SRAM_256_LIB,RTL_FILES)
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real
# folder with every input copied one level below. The scan outputs leave both designs.
define equivalence_check
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(5) $(1)/in/cells.lib
	cp $(6) $(1)/in/sram_512x32.lib
	cp $(7) $(1)/in/sram_256x32.lib
	cp -r $(3) $(1)/in/stages
	cp $(EQUIV_JOB) $(1)/job.yml
	$(EQUIV_REFERENCE_TOOL) ref --top $(4) --threads 4 --lib $(1)/in/cells.lib --lib $(1)/in/sram_512x32.lib \
	    --lib $(1)/in/sram_256x32.lib --remove-port scan_out --findings $(1)/reference_findings.txt \
	    -o $(1)/in/reference.v $(8) > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	python3 tests/equivalence/remove_outputs.py --top $(4) $(2) $(1)/in/netlist.v scan_out
	cd -P $(1) && { $(EQUIV_TOOL) --config job.yml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict:" run.log; exit $$status; }
endef
