# hand-off views of each routed database: GDS, LEF abstract, Liberty, netlist, SPEF and SDC
VIEW_DATABASES ?= base eco
VIEW_OUT ?= build/views
VIEW_RESULTS = build/flow/results/ihp-sg13g2/rfe
VIEW_OPENROAD ?= openroad -no_init -no_splash -threads 4
VIEW_PYTHON ?= python3
VIEW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_TECH_LEF = $(VIEW_PLATFORM)/lef/sg13g2_tech.lef
VIEW_CELL_LEF = $(VIEW_PLATFORM)/lef/sg13g2_stdcell.lef
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift

# a database's files: VIEW_<KIND>_<database> on the command line, else the flow's result of that name
view_file = $(or $(VIEW_$(2)_$(1)),$(VIEW_RESULTS)/$(1)/$(3))

# Parasitics: extracted here as sign-off extracts them, or copied from sign-off's parasitics folder
# when VIEW_SPEF_DIR_<database> names one. The ECO database takes the late release's rules.
VIEW_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEW_RULES_eco ?= build/kit_update/rcx/IHP_rcx_patterns.rules

# sign-off scales the extracted capacitance by corner
VIEW_CAP_SCALE_slow_1p08V_125C = 1.12
VIEW_CAP_SCALE_typ_1p20V_25C = 1
VIEW_CAP_SCALE_fast_1p32V_m40C = 0.88

# Timing models are written without the port driver and load of the block's constraints:
# write_timing_model counts a clock port's driving cell into every arc, and puts the delay at the
# SDC's output load on the index of the block's own net, which adds that load twice at the chip.
VIEW_MODEL_SDC = $(VIEW_OUT)/rfe_model.sdc
$(VIEW_MODEL_SDC): constraints/rfe.sdc
	@mkdir -p $(@D)
	test $$(grep -c '^set_driving_cell ' $<) -eq 1 && test $$(grep -c '^set_load ' $<) -eq 2
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' $< > $@.tmp
	! grep -q 'set_driving_cell\|set_load' $@.tmp
	mv $@.tmp $@

VIEW_WRAPPER = $(VIEW_OUT)/rfe_chip.v
$(VIEW_WRAPPER): rtl/rfe.sv scripts/views/check_liberty.py
	@mkdir -p $(@D)
	$(VIEW_PYTHON) scripts/views/check_liberty.py wrapper --out $@

define view_database
VIEW_DIR_$(1) = $(VIEW_OUT)/$(1)
VIEW_ODB_FILE_$(1) = $(call view_file,$(1),ODB,6_final.odb)
VIEW_GDS_FILE_$(1) = $(call view_file,$(1),GDS,6_final.gds)
VIEW_NETLIST_FILE_$(1) = $(call view_file,$(1),NETLIST,6_final.v)
VIEW_RULES_FILE_$(1) = $(or $(VIEW_RULES_$(1)),$(VIEW_RULES))
VIEW_SPEF_$(1) = $$(foreach corner,$(VIEW_CORNERS),$$(VIEW_DIR_$(1))/spef/rfe_$$(corner).spef)
VIEW_LIBS_$(1) = $$(foreach corner,$(VIEW_CORNERS),$$(VIEW_DIR_$(1))/lib/rfe_$$(corner).lib)
VIEW_SDCS_$(1) = $$(foreach mode,$(VIEW_MODES),$$(VIEW_DIR_$(1))/sdc/rfe_$$(mode).sdc)
VIEW_ALL_$(1) = $$(VIEW_DIR_$(1))/gds/rfe.gds $$(VIEW_DIR_$(1))/lef/rfe.lef $$(VIEW_DIR_$(1))/verilog/rfe.v \
	$$(VIEW_SPEF_$(1)) $$(VIEW_LIBS_$(1)) $$(VIEW_SDCS_$(1))

# a missing input is an error, never a skipped view
$$(sort $$(VIEW_ODB_FILE_$(1)) $$(VIEW_GDS_FILE_$(1)) $$(VIEW_NETLIST_FILE_$(1))):
	@echo "FAIL, $$@ does not exist: the database $(1) has not been built"; exit 1

$$(VIEW_DIR_$(1))/gds/rfe.gds: $$(VIEW_GDS_FILE_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$$(VIEW_DIR_$(1))/verilog/rfe.v: $$(VIEW_NETLIST_FILE_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$$(VIEW_DIR_$(1))/lef/rfe.lef: $$(VIEW_ODB_FILE_$(1)) scripts/views/abstract.tcl
	@mkdir -p $$(@D)
	VIEW_ODB=$$< VIEW_LEF=$$@ $(VIEW_OPENROAD) -exit scripts/views/abstract.tcl > $$@.log 2>&1 \
		|| { tail -5 $$@.log; exit 1; }

ifeq ($$(VIEW_SPEF_DIR_$(1)),)
$$(VIEW_DIR_$(1))/spef/rfe.raw.spef: $$(VIEW_ODB_FILE_$(1)) $$(VIEW_RULES_FILE_$(1)) scripts/views/extract.tcl
	@mkdir -p $$(@D)
	VIEW_ODB=$$< VIEW_RULES=$$(word 2,$$^) VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_SPEF=$$@ \
		$(VIEW_OPENROAD) -exit scripts/views/extract.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }

$$(VIEW_DIR_$(1))/spef/rfe_%.spef: $$(VIEW_DIR_$(1))/spef/rfe.raw.spef
	test -n "$$(VIEW_CAP_SCALE_$$*)"
	sed '0,/^\*C_UNIT 1 PF$$$$/s//*C_UNIT $$(VIEW_CAP_SCALE_$$*) PF/' $$< > $$@.tmp
	grep -q '^\*C_UNIT $$(VIEW_CAP_SCALE_$$*) PF$$$$' $$@.tmp
	mv $$@.tmp $$@
else
$$(VIEW_DIR_$(1))/spef/rfe_%.spef: $$(VIEW_SPEF_DIR_$(1))/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$$(VIEW_SPEF_DIR_$(1))/%.spef:
	@echo "FAIL, $$@ does not exist: no parasitics of the database $(1)"; exit 1
endif

# one corner a session: with several loaded, a view takes another corner's clock-to-output
$$(VIEW_DIR_$(1))/lib/rfe_%.lib: $$(VIEW_ODB_FILE_$(1)) $$(VIEW_DIR_$(1))/spef/rfe_%.spef $(VIEW_MODEL_SDC) \
		scripts/views/timing_model.tcl scripts/views/corners.tcl
	@mkdir -p $$(@D)
	VIEW_CORNER=$$* VIEW_ODB=$$< VIEW_SPEF=$$(word 2,$$^) VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_LIB=$$@ \
		$(VIEW_OPENROAD) -exit scripts/views/timing_model.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }

$$(VIEW_DIR_$(1))/sdc/rfe_%.sdc: $$(VIEW_ODB_FILE_$(1)) $$(VIEW_DIR_$(1))/spef/rfe_slow_1p08V_125C.spef \
		constraints/rfe.sdc scripts/views/mode_sdc.tcl
	@mkdir -p $$(@D)
	VIEW_MODE=$$* VIEW_ODB=$$< VIEW_SPEF=$$(word 2,$$^) VIEW_SDC=constraints/rfe.sdc VIEW_MODE_SDC=$$@ \
		$(VIEW_OPENROAD) -exit scripts/views/mode_sdc.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }

.PHONY: views-$(1) views-check-$(1) pin-order-check-$(1)
views-$(1): $$(VIEW_ALL_$(1))
	@echo "views: $(1) written to $$(VIEW_DIR_$(1))"

# the copies against their sources, the LEF against the pin plan and the netlist, each mode's SDC view
# against the block's own constraints, and each Liberty against the block's own timing at its corner
views-check-$(1): views-$(1) $(VIEW_WRAPPER)
	@mkdir -p $$(VIEW_DIR_$(1))/check
	@status=0; \
	cmp $$(VIEW_GDS_FILE_$(1)) $$(VIEW_DIR_$(1))/gds/rfe.gds && cmp $$(VIEW_NETLIST_FILE_$(1)) $$(VIEW_DIR_$(1))/verilog/rfe.v \
	  && echo "views-check: GDS and netlist are the database's own" || status=1; \
	$(VIEW_PYTHON) scripts/views/check_lef.py $$(VIEW_DIR_$(1))/lef/rfe.lef --netlist $$(VIEW_DIR_$(1))/verilog/rfe.v || status=1; \
	VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_CELL_LEF=$(VIEW_CELL_LEF) VIEW_LEF=$$(VIEW_DIR_$(1))/lef/rfe.lef \
	  VIEW_WRAPPER=$(VIEW_WRAPPER) VIEW_ACCESS_REPORT=$$(VIEW_DIR_$(1))/check/pin_access.drc \
	  $(VIEW_OPENROAD) -exit scripts/views/pin_access.tcl > $$(VIEW_DIR_$(1))/check/pin_access.log 2>&1; \
	grep -E '^pin_access: |ERROR' $$(VIEW_DIR_$(1))/check/pin_access.log \
	  && grep -q '^pin_access: PASS' $$(VIEW_DIR_$(1))/check/pin_access.log || status=1; \
	for mode in $(VIEW_MODES); do \
	  VIEW_OPENROAD="$(VIEW_OPENROAD)" scripts/views/check_sdc.sh $$$$mode $$(VIEW_ODB_FILE_$(1)) \
	    $$(VIEW_DIR_$(1))/spef/rfe_slow_1p08V_125C.spef $$(VIEW_DIR_$(1))/sdc/rfe_$$$$mode.sdc || status=1; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	  check=$$(VIEW_DIR_$(1))/check/$$$$corner; \
	  VIEW_CORNER=$$$$corner VIEW_SOURCE=block VIEW_ODB=$$(VIEW_ODB_FILE_$(1)) \
	    VIEW_SPEF=$$(VIEW_DIR_$(1))/spef/rfe_$$$$corner.spef VIEW_ARCS=$$$$check.block.tsv \
	    $(VIEW_OPENROAD) -exit scripts/views/arc_timing.tcl > $$$$check.block.log 2>&1 \
	    || { tail -3 $$$$check.block.log; status=1; continue; }; \
	  VIEW_CORNER=$$$$corner VIEW_SOURCE=model VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_LEF=$$(VIEW_DIR_$(1))/lef/rfe.lef \
	    VIEW_LIB=$$(VIEW_DIR_$(1))/lib/rfe_$$$$corner.lib VIEW_WRAPPER=$(VIEW_WRAPPER) VIEW_ARCS=$$$$check.model.tsv \
	    $(VIEW_OPENROAD) -exit scripts/views/arc_timing.tcl > $$$$check.model.log 2>&1 \
	    || { tail -3 $$$$check.model.log; status=1; continue; }; \
	  $(VIEW_PYTHON) scripts/views/check_liberty.py compare --corner $$$$corner \
	    --lib $$(VIEW_DIR_$(1))/lib/rfe_$$$$corner.lib --block $$$$check.block.tsv --model $$$$check.model.tsv \
	    > $$$$check.log 2>&1; result=$$$$?; \
	  grep -E ' MISS |PASS|FAIL' $$$$check.log; [ $$$$result -eq 0 ] || status=1; \
	done; \
	if [ $$$$status -eq 0 ]; then echo "views-check: $(1) PASS"; else echo "views-check: $(1) FAIL"; fi; \
	exit $$$$status

pin-order-check-$(1): $$(VIEW_ODB_FILE_$(1))
	$(VIEW_OPENROAD) -python scripts/pin_order.py check --odb $$<
endef

$(foreach database,$(VIEW_DATABASES),$(eval $(call view_database,$(database))))

.PHONY: views views-check pin-order pin-order-check
views: $(addprefix views-,$(VIEW_DATABASES))

views-check: $(addprefix views-check-,$(VIEW_DATABASES))

# the pin order for the neighbours, from the pin plan; the check holds it to each database's pins
pin-order:
	$(VIEW_PYTHON) scripts/pin_order.py write

pin-order-check: $(addprefix pin-order-check-,$(VIEW_DATABASES))

# each check on a bad input must fail with its own message
VIEW_BAD = $(VIEW_OUT)/bad
VIEW_BAD_DATABASE = $(firstword $(VIEW_DATABASES))
VIEW_BAD_DIR = $(VIEW_OUT)/$(VIEW_BAD_DATABASE)
define view_must_fail
	@$(2) > $(VIEW_BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(VIEW_BAD)/$(1).log; then \
	  echo "views-bad-inputs: $(1) fails as it must: $$(grep -m1 '$(3)' $(VIEW_BAD)/$(1).log)"; \
	else \
	  echo "views-bad-inputs: $(1) did not fail on '$(3)', see $(VIEW_BAD)/$(1).log"; exit 1; \
	fi
endef

.PHONY: views-bad-inputs
views-bad-inputs: views-$(VIEW_BAD_DATABASE) $(VIEW_WRAPPER)
	@mkdir -p $(VIEW_BAD)
	$(VIEW_PYTHON) scripts/views/bad_inputs.py lef $(VIEW_BAD_DIR)/lef/rfe.lef $(VIEW_BAD)/rfe.lef
	$(call view_must_fail,lef,$(VIEW_PYTHON) scripts/views/check_lef.py $(VIEW_BAD)/rfe.lef,TopMetal2)
	$(VIEW_PYTHON) scripts/views/bad_inputs.py buried $(VIEW_BAD_DIR)/lef/rfe.lef $(VIEW_BAD)/buried.lef
	$(call view_must_fail,pin_access,VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_CELL_LEF=$(VIEW_CELL_LEF) \
		VIEW_LEF=$(VIEW_BAD)/buried.lef VIEW_WRAPPER=$(VIEW_WRAPPER) VIEW_ACCESS_REPORT=$(VIEW_BAD)/buried.drc \
		$(VIEW_OPENROAD) -exit scripts/views/pin_access.tcl,No access point)
	VIEW_CORNER=fast_1p32V_m40C VIEW_SOURCE=block VIEW_ODB=$(call view_file,$(VIEW_BAD_DATABASE),ODB,6_final.odb) \
		VIEW_SPEF=$(VIEW_BAD_DIR)/spef/rfe_fast_1p32V_m40C.spef VIEW_ARCS=$(VIEW_BAD)/fast.block.tsv \
		$(VIEW_OPENROAD) -exit scripts/views/arc_timing.tcl > $(VIEW_BAD)/fast.block.log 2>&1
	VIEW_CORNER=fast_1p32V_m40C VIEW_SOURCE=model VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_LEF=$(VIEW_BAD_DIR)/lef/rfe.lef \
		VIEW_LIB=$(VIEW_BAD_DIR)/lib/rfe_slow_1p08V_125C.lib VIEW_WRAPPER=$(VIEW_WRAPPER) \
		VIEW_ARCS=$(VIEW_BAD)/slow_as_fast.model.tsv $(VIEW_OPENROAD) -exit scripts/views/arc_timing.tcl \
		> $(VIEW_BAD)/slow_as_fast.model.log 2>&1
	$(call view_must_fail,liberty,$(VIEW_PYTHON) scripts/views/check_liberty.py compare --corner fast_1p32V_m40C \
		--lib $(VIEW_BAD_DIR)/lib/rfe_slow_1p08V_125C.lib --block $(VIEW_BAD)/fast.block.tsv \
		--model $(VIEW_BAD)/slow_as_fast.model.tsv,MISS clock_to_output)
	$(call view_must_fail,sdc,scripts/views/check_sdc.sh shift $(call view_file,$(VIEW_BAD_DATABASE),ODB,6_final.odb) \
		$(VIEW_BAD_DIR)/spef/rfe_slow_1p08V_125C.spef $(VIEW_BAD_DIR)/sdc/rfe_func.sdc,times otherwise)
	$(VIEW_OPENROAD) -python scripts/views/bad_inputs.py odb $(call view_file,$(VIEW_BAD_DATABASE),ODB,6_final.odb) \
		$(VIEW_BAD)/rfe.odb > $(VIEW_BAD)/rfe.odb.log 2>&1
	$(call view_must_fail,pin_order_database,$(VIEW_OPENROAD) -python scripts/pin_order.py check --odb $(VIEW_BAD)/rfe.odb,cmd_valid is at y)
	$(VIEW_PYTHON) scripts/views/bad_inputs.py doc doc/pin_order.rst $(VIEW_BAD)/pin_order.rst
	$(call view_must_fail,pin_order_document,$(VIEW_OPENROAD) -python scripts/pin_order.py check \
		--odb $(call view_file,$(VIEW_BAD_DATABASE),ODB,6_final.odb) --doc $(VIEW_BAD)/pin_order.rst,order differs)
