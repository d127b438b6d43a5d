# Equivalence tools: gatesyn writes the reference from the RTL, eqcheck proves a netlist against it, and
# laypnr writes the netlist of its own layout databases. checks.mk includes this file.

EQUIV_REFERENCE_RUN = gatesyn ref
EQUIV_CHECK_RUN = eqcheck --config job.yaml
LAYOUT_EXE ?= /usr/local/bin/laypnr

# Cells with no function, which the libraries do not describe
EQUIV_DROP_CELLS = TAPCELL\w* FILLER\w* DECAP\w*

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))
equiv_quoted = $(call equiv_list,$(foreach item,$(1),'$(item)'))

# Netlist of a layout database: $(call layout_netlist,DATABASE,NETLIST)
layout_netlist = LAYOUT_DB=$(1) LAYOUT_NETLIST=$(2) $(LAYOUT_EXE) -exit tools/equiv_netlist.tcl > $(2).log 2>&1 \
	|| (tail -20 $(2).log; false)

# The check, in EQUIV_BUILD, which must be a real path: eqcheck refuses inputs behind a symbolic link or
# in its own folder, so the inputs go to in/ below it.
define equiv_run
	rm -rf $(EQUIV_BUILD)
	mkdir -p $(EQUIV_BUILD)/in
	$(EQUIV_REFERENCE_RUN) --top $(EQUIV_TOP) $(addprefix -G ,$(EQUIV_PARAMETERS)) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
		$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(EQUIV_BUILD)/in/ref.findings \
		-o $(EQUIV_BUILD)/in/ref.v $(EQUIV_RTL) > $(EQUIV_BUILD)/ref.log 2>&1 || (tail -20 $(EQUIV_BUILD)/ref.log; false)
	$(PYTHON) tools/equiv_candidate.py $(EQUIV_NETLIST) --top $(EQUIV_TOP) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
		$(foreach cell,$(EQUIV_DROP_CELLS),--drop-cell '$(cell)') -o $(EQUIV_BUILD)/in/net.v
	$(if $(EQUIV_STAGES),cp -r $(EQUIV_STAGES) $(EQUIV_BUILD)/in/stages)
	sed -e "s|@TOP@|$(EQUIV_TOP)|g" \
		-e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBERTY))|" \
		-e "s|@CLOCKS@|$(call equiv_quoted,$(EQUIV_CLOCKS))|" \
		-e "s|@CONSTANTS@|$(subst =,: ,$(call equiv_list,$(EQUIV_CONSTANTS)))|" \
		-e "s|@HINTS@|$(if $(EQUIV_STAGES),'in/stages')|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
		-e "s|@THREADS@|$(EQUIV_THREADS)|" \
		tools/equiv_job.yaml > $(EQUIV_BUILD)/job.yaml
	@cd $(EQUIV_BUILD) && $(EQUIV_CHECK_RUN) > check.log 2>&1; status=$$?; \
		grep -h "Verdict" check.log || tail -5 check.log; \
		case $$status in 0) echo "EQUIV PASS: equal";; 1) echo "EQUIV FAIL: not equal";; \
			*) echo "EQUIV FAIL: undecided or not run (exit $$status)";; esac; exit $$status
endef

# Next-state logic of EQUIV_CONE_REGISTERS alone, written from two netlists as combinational modules whose
# inputs are named by register, so that eqcheck compares them with no registers to pair. It takes a
# register that the whole design's proof leaves open.
define equiv_cone_run
	rm -rf $(EQUIV_CONE_BUILD)
	mkdir -p $(EQUIV_CONE_BUILD)/in
	$(PYTHON) scripts/netlist_cone.py $(EQUIV_CONE_GOLDEN) $(addprefix --register ,$(EQUIV_CONE_REGISTERS)) \
		-o $(EQUIV_CONE_BUILD)/in/golden.v
	$(PYTHON) scripts/netlist_cone.py $(EQUIV_CONE_CANDIDATE) $(addprefix --register ,$(EQUIV_CONE_REGISTERS)) \
		-o $(EQUIV_CONE_BUILD)/in/candidate.v
	cd $(EQUIV_CONE_BUILD) && eqcheck in/golden.v in/candidate.v --top cone --mode strict \
		$(addprefix --lib ,$(EQUIV_LIBERTY)) --threads $(EQUIV_THREADS) --wall $(EQUIV_CONE_BUDGET_S) \
		--report report.json --log eqcheck.log > check.log 2>&1; status=$$?; \
		grep -h -A3 -E "^(EQUIVALENT|NOT-EQUIVALENT|INCONCLUSIVE|REJECTED)" check.log || tail -5 check.log; \
		case $$status in 0) echo "EQUIV PASS: equal";; 1) echo "EQUIV FAIL: not equal";; \
			*) echo "EQUIV FAIL: undecided or not run (exit $$status)";; esac; exit $$status
endef
