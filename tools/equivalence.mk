# Equivalence of a layout's netlist with the RTL

EQUIVALENCE_THREADS := 8
EQUIVALENCE_SECONDS ?= 1800
EQUIVALENCE_JOB := tools/equivalence.yaml
EQUIVALENCE_PORTS := scan_out

# Reference from the RTL without the scan outputs: output file
equivalence_reference = gatesyn ref --top $(CHECK_TOP) -G OQ_DEPTH=$(OQ_DEPTH) \
  --lib $(KIT_SLOW) $(foreach lib,$(KIT_SRAM_LIBS),--lib $(lib)) \
  $(foreach port,$(EQUIVALENCE_PORTS),--remove-port $(port)) \
  --threads $(EQUIVALENCE_THREADS) --findings $(1).findings -o $(1) $(RTL_FILES)

KIT_SLOW = $(shell sed -n 's/^set lib_slow //p' $(TECH_DIR)/kit.tcl)
KIT_SRAM_LIBS = $(shell sed -n 's/^set sram_libs //p' $(TECH_DIR)/kit.tcl | tr -d '{}')

# Proof of one layout: layout, work folder. The prover refuses paths through links and inputs beside its job,
# so it runs in the resolved folder with every input one folder below.
define equivalence_check
	@test -f $(1) || { echo "equivalence: FAIL: no layout $(1)"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "equivalence: FAIL: no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)/in
	@echo "equivalence: netlist of $(1)"
	@$(call layout_netlist,$(1),$(2)/layout.v) > $(2)/layout.v.log 2>&1 || { tail -20 $(2)/layout.v.log; exit 1; }
	@$(PYTHON) scripts/remove_ports.py --netlist $(2)/layout.v $(foreach port,$(EQUIVALENCE_PORTS),--port $(port)) --out $(2)/in/layout.v
	@echo "equivalence: reference from the RTL"
	@$(call equivalence_reference,$(2)/in/reference.v) > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	@sed -e 's|@TOP@|$(CHECK_TOP)|' -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e 's|@SECONDS@|$(EQUIVALENCE_SECONDS)|' \
	  -e "s|@LIBERTY@|$(foreach lib,$(KIT_SLOW) $(KIT_SRAM_LIBS),'$(lib)',)|" -e 's|,]|]|' $(EQUIVALENCE_JOB) > $(2)/job.yaml
	@echo "equivalence: proving, at most $(EQUIVALENCE_SECONDS) s on $(EQUIVALENCE_THREADS) threads"
	@cd $$(readlink -f $(2)) && start=$$(date +%s) && \
	  { eqcheck --config job.yaml > run.log 2>&1; status=$$?; } ; \
	  echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -E "Verdict:|Found difference|have no partner" run.log; \
	  test $$status -eq 0 || { echo "equivalence: FAIL, see $(2)/run.log and $(2)/report.json"; exit 1; }
	@echo "equivalence: PASS"
endef
