# Corer-SMX build

.DEFAULT_GOAL := place

include flow/Makefile

# Continuous integration: function and coverage at both levels, the tile's
# flow through global placement, and the early sign-off of both levels
CI_DIR := $(BUILD_DIR)/ci

.PHONY: ci ci-function ci-coverage ci-early ci-xcheck
ci: ci-function ci-coverage ci-flow ci-early ci-xcheck

ci-function:
	@mkdir -p $(CI_DIR)
	python3 designs/make_designs.py --check
	signoff run signoff/smx_top.toml -D tile=rtl --only lock,design,bench,mutants --out $(CI_DIR)/smx_top_function > $(CI_DIR)/smx_top_function.log 2>&1 & top=$$!; \
	signoff run signoff/smx_tile.toml --only lock,design,bench,mutants --out $(CI_DIR)/smx_tile_function > $(CI_DIR)/smx_tile_function.log 2>&1; tile=$$?; \
	wait $$top; top=$$?; \
	tail -20 $(CI_DIR)/smx_tile_function.log; tail -20 $(CI_DIR)/smx_top_function.log; \
	test $$tile -eq 0 && test $$top -eq 0

ci-coverage:
	@mkdir -p $(CI_DIR)
	python3 designs/make_designs.py --check
	signoff run signoff/smx_top.toml -D tile=rtl --only coverage --out $(CI_DIR)/smx_top_coverage > $(CI_DIR)/smx_top_coverage.log 2>&1 & top=$$!; \
	signoff run signoff/smx_tile.toml --only coverage --out $(CI_DIR)/smx_tile_coverage > $(CI_DIR)/smx_tile_coverage.log 2>&1; tile=$$?; \
	wait $$top; top=$$?; \
	tail -8 $(CI_DIR)/smx_tile_coverage.log; tail -8 $(CI_DIR)/smx_top_coverage.log; \
	test $$tile -eq 0 && test $$top -eq 0

# The top's early run takes the tile as its RTL ports, since CI places no tile views
ci-early: ci-flow smx_top-synth
	signoff run signoff/smx_tile.toml --early $(BUILD_DIR)/smx_tile/5_1_global_place.odb --out $(CI_DIR)/smx_tile_early
	signoff run signoff/smx_top.toml -D tile=rtl --early $(BUILD_DIR)/smx_top/1_synth.v --out $(CI_DIR)/smx_top_early

ci-xcheck:
	bash tb/xcheck/run.sh

# Whole build and sign-off of both levels, outside CI
# Every step runs, so that each report is written, and the target fails at
# the end if one failed.
SIGNOFF_DIR := $(BUILD_DIR)/signoff

.PHONY: signoff signoff-tile signoff-top
signoff: smx_tile-final views smx_top-final
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory flat-final || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAILED"; fi; \
	exit $$status

signoff-tile: smx_tile-final
	signoff run signoff/smx_tile.toml --out $(SIGNOFF_DIR)/smx_tile > $(BUILD_DIR)/signoff_smx_tile.log 2>&1; \
	  status=$$?; tail -40 $(BUILD_DIR)/signoff_smx_tile.log; exit $$status

signoff-top: views smx_top-final
	signoff run signoff/smx_top.toml --out $(SIGNOFF_DIR)/smx_top > $(BUILD_DIR)/signoff_smx_top.log 2>&1; \
	  status=$$?; tail -40 $(BUILD_DIR)/signoff_smx_top.log; exit $$status

# Hand-off views of the final databases, in one folder with a manifest
# Timing views take one session a corner, from an SDC without
# set_driving_cell, and the top's take the tile's views of the same corner.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_TILE_ODB ?= $(BUILD_DIR)/smx_tile/final.odb
HANDOFF_TOP_ODB ?= $(BUILD_DIR)/smx_top/final.odb
HANDOFF_TILE_GDS ?= $(BUILD_DIR)/smx_tile/final.gds
HANDOFF_KIT_LIBS = slow=$(filter %_INVBUF_RVT_SS_nldm_220122.lib,$(LIBS_SLOW)) \
  typical=$(filter %_INVBUF_RVT_TT_nldm_220122.lib,$(LIBS_TYPICAL)) \
  fast=$(filter %_INVBUF_RVT_FF_nldm_220122.lib,$(LIBS_FAST))

.PHONY: handoff handoff-check bus-plan
handoff: $(LIBS_SLOW) $(LIBS_TYPICAL) $(LIBS_FAST)
	@rm -rf $(addprefix $(HANDOFF_DIR)/,odb gds lef liberty verilog spef sdc work MANIFEST)
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,odb gds lef liberty verilog spef sdc work)
	cp $(HANDOFF_TILE_ODB) $(HANDOFF_DIR)/odb/smx_tile.odb
	cp $(HANDOFF_TOP_ODB) $(HANDOFF_DIR)/odb/smx_top.odb
	cp $(HANDOFF_TILE_GDS) $(HANDOFF_DIR)/gds/smx_tile.gds
	@for level in smx_tile smx_top; do \
	  if [ $$level = smx_tile ]; then sdc=$(SDC_smx_tile); modes="func shift"; tile=; \
	  else sdc=$(SDC_smx_top); modes="func shift capture"; tile=$(HANDOFF_DIR)/liberty/smx_tile; fi; \
	  for corner in slow typical fast; do \
	    echo "== handoff: $$level, $$corner corner"; \
	    log=$(HANDOFF_DIR)/work/$${level}_$$corner.log; views=$${tile:+$${tile}_$$corner.lib}; \
	    DESIGN=$$level HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_DIR)/odb/$$level.odb HANDOFF_STEP=corner \
	      HANDOFF_CORNER=$$corner CORNERS=$$corner SDC_FILE=$$sdc SIGNOFF_MODE=func \
	      EXTRA_LIBS_SLOW=$$views EXTRA_LIBS_TYPICAL=$$views EXTRA_LIBS_FAST=$$views \
	      $(OPENROAD) $(FLOW_DIR)/handoff.tcl > $$log 2>&1 || { grep -E "ERROR|Error" $$log | tail -5; exit 1; }; \
	    grep "^handoff:" $$log; \
	  done; \
	  for mode in $$modes; do \
	    echo "== handoff: $$level, $$mode mode constraints"; \
	    log=$(HANDOFF_DIR)/work/$${level}_$$mode.log; views=$${tile:+$${tile}_slow.lib}; \
	    DESIGN=$$level HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_DIR)/odb/$$level.odb HANDOFF_STEP=sdc \
	      CORNERS=slow SDC_FILE=$$sdc SIGNOFF_MODE=$$mode \
	      EXTRA_LIBS_SLOW=$$views EXTRA_LIBS_TYPICAL= EXTRA_LIBS_FAST= \
	      $(OPENROAD) $(FLOW_DIR)/handoff.tcl > $$log 2>&1 || { grep -E "ERROR|Error" $$log | tail -5; exit 1; }; \
	    grep "^handoff:" $$log; \
	  done; \
	done
	@echo "== handoff: flat GDS of smx_top with smx_tile merged"
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(HANDOFF_DIR)/work/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(HANDOFF_DIR)/lef/smx_tile.lef \
	  --reference-dir $(HANDOFF_DIR)/work > $(HANDOFF_DIR)/work/gds.log 2>&1
	ln -sf smx_top.def $(HANDOFF_DIR)/work/final.def
	DESIGN=smx_top OUT=$(HANDOFF_DIR)/work GDS_FILES="$(CELL_GDS) $(HANDOFF_DIR)/gds/smx_tile.gds" \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py >> $(HANDOFF_DIR)/work/gds.log 2>&1 || (grep "^gds:" $(HANDOFF_DIR)/work/gds.log | tail -5; exit 1)
	mv $(HANDOFF_DIR)/work/final.gds $(HANDOFF_DIR)/gds/smx_top.gds
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/handoff.py manifest $(HANDOFF_DIR) \
	  --source tile=$(HANDOFF_TILE_ODB) top=$(HANDOFF_TOP_ODB) tile_gds=$(HANDOFF_TILE_GDS)
	@$(MAKE) --no-print-directory handoff-check

# Check the views against each other
handoff-check:
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/handoff.py check $(HANDOFF_DIR) --kit $(HANDOFF_KIT_LIBS)

# Pin tables and segment slacks of the bus plan, from the final databases
# and the flat timing of make flat-final
BUS_PLAN_TILE_ODB ?= $(BUILD_DIR)/smx_tile/final.odb
BUS_PLAN_TOP_ODB ?= $(BUILD_DIR)/smx_top/final.odb
BUS_PLAN_FLAT_DIR ?= $(FLAT_FINAL_DIR)
BUS_PLAN_TABLES ?= doc/bus_plan_tables.rst

bus-plan:
	$(OPENROAD_PYTHON) $(FLOW_DIR)/bus_plan.py --tile $(BUS_PLAN_TILE_ODB) --top $(BUS_PLAN_TOP_ODB) \
	  --flat $(BUS_PLAN_FLAT_DIR) --output $(BUS_PLAN_TABLES)
