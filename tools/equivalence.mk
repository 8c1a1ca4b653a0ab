# Equivalence of a layout's netlist with the RTL, in two proofs

EQUIVALENCE_THREADS := 8
EQUIVALENCE_SECONDS ?= 300
EQUIVALENCE_PORTS := scan_out

KIT_SLOW = $(shell sed -n 's/^set lib_slow //p' $(TECH_DIR)/kit.tcl)
KIT_SRAM_LIBS = $(shell sed -n 's/^set sram_libs //p' $(TECH_DIR)/kit.tcl | tr -d '{}')

# Reference from the RTL with every port: output file
equivalence_reference = gatesyn ref --top $(CHECK_TOP) -G OQ_DEPTH=$(OQ_DEPTH) \
  --lib $(KIT_SLOW) $(foreach lib,$(KIT_SRAM_LIBS),--lib $(lib)) \
  --threads $(EQUIVALENCE_THREADS) --findings $(1).findings -o $(1) $(RTL_FILES)

# Job from its template: template, job file
equivalence_job = sed -e 's|@TOP@|$(CHECK_TOP)|' -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e 's|@SECONDS@|$(EQUIVALENCE_SECONDS)|' \
  -e "s|@LIBERTY@|$(foreach lib,$(KIT_SLOW) $(KIT_SRAM_LIBS),'$(lib)',)|" -e 's|,]|]|' $(1) > $(2)

# One proof: work folder, step title. The line always ends well and leaves the exit code in the file status, so
# that both steps report before the verdict. A time-out or a missing answer is a failure.
define equivalence_prove
	@cd $$(readlink -f $(1)) && start=$$(date +%s) && \
	  { timeout $$(( $(EQUIVALENCE_SECONDS) + 60 )) eqcheck --config job.yaml > run.log 2>&1; status=$$?; } ; \
	  echo $$status > status; \
	  grep -E "Verdict:|diagnosis:" run.log | head -8; \
	  if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	  echo "equivalence: $(2): $$result (exit $$status after $$(( $$(date +%s) - start )) s, $(1)/run.log)"
endef

# Proof of one layout, or of a netlist written from one (.v): layout, work folder.
# The prover refuses paths through links and inputs beside its job, so each step runs in its resolved folder with
# every input one folder below. Step 2 takes the very file that step 1 proved.
define equivalence_check
	@test -f $(1) || { echo "equivalence: FAIL: no layout $(1)"; exit 1; }
	@test -f $(NETLIST) || { echo "equivalence: FAIL: no synthesized netlist $(NETLIST)"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "equivalence: FAIL: no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)/rtl/in $(2)/layout/in
	@echo "equivalence: reference from the RTL"
	@$(call equivalence_reference,$(2)/rtl/in/reference.v) > $(2)/rtl/reference.log 2>&1 || { tail -20 $(2)/rtl/reference.log; exit 1; }
	@cp $(NETLIST) $(2)/rtl/in/synth.v
	@cp -r $(SYNTH_DIR)/stages $(2)/rtl/in/stages
	@$(call equivalence_job,tools/equivalence_rtl.yaml,$(2)/rtl/job.yaml)
	@echo "equivalence: synthesized netlist $(NETLIST), sha256 $$(sha256sum < $(2)/rtl/in/synth.v | cut -c1-16)"
	@echo "equivalence: netlist of $(1)"
	@case $(1) in \
	  *.v) cp $(1) $(2)/layout.v ;; \
	  *) $(call layout_netlist,$(1),$(2)/layout.v) > $(2)/layout.v.log 2>&1 || { tail -20 $(2)/layout.v.log; exit 1; } ;; \
	esac
	@$(PYTHON) scripts/remove_ports.py --netlist $(2)/rtl/in/synth.v $(foreach port,$(EQUIVALENCE_PORTS),--port $(port)) --out $(2)/layout/in/synth.v
	@$(PYTHON) scripts/remove_ports.py --netlist $(2)/layout.v $(foreach port,$(EQUIVALENCE_PORTS),--port $(port)) --out $(2)/layout/in/layout.v
	@$(call equivalence_job,tools/equivalence_layout.yaml,$(2)/layout/job.yaml)
	@echo "equivalence: proving each step in at most $(EQUIVALENCE_SECONDS) s on $(EQUIVALENCE_THREADS) threads"
	$(call equivalence_prove,$(2)/rtl,step 1 RTL against the synthesized netlist)
	$(call equivalence_prove,$(2)/layout,step 2 synthesized netlist against the layout's netlist)
	@test "$$(cat $(2)/rtl/status 2>/dev/null)" = 0 && test "$$(cat $(2)/layout/status 2>/dev/null)" = 0 || \
	  { echo "equivalence: FAIL, see $(2)/rtl and $(2)/layout"; exit 1; }
	@echo "equivalence: PASS, the layout's netlist equals the RTL with scan_en at 0 and scan_out left out"
endef
