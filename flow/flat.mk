# Flat timing of both levels

STA := sta -no_init -no_splash -threads $(THREADS) -exit

# Placed levels, with wires estimated from placement
FLAT_DIR := $(BUILD_DIR)/flat
FLAT_MAX_UNANNOTATED_PCT ?= 0.5
FLAT_TILE_NETLIST ?= $(FLAT_DIR)/smx_tile.v
FLAT_TILE_SPEF ?= $(FLAT_DIR)/smx_tile.spef
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/smx_top.v
FLAT_TOP_SPEF ?= $(FLAT_DIR)/smx_top.spef
FLAT_ENV = FLAT_DIR=$(FLAT_DIR) FLAT_MAX_UNANNOTATED_PCT=$(FLAT_MAX_UNANNOTATED_PCT) SDC_FILE=$(SDC_smx_top) \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF)

.PHONY: flat-timing
flat-timing: $(LIBS_SLOW) $(LIBS_FAST)
	@mkdir -p $(FLAT_DIR)
	@echo "== flat: netlists and parasitics"
	FLAT_DIR=$(FLAT_DIR) FLAT_STEP=export FLAT_LEVEL=smx_tile FLAT_ODB=$(BUILD_DIR)/smx_tile/5_2_place.odb FLAT_VIEW_LIBS= \
	  SDC_FILE=$(SDC_smx_tile) $(OPENROAD) $(FLOW_DIR)/flat_timing.tcl > $(FLAT_DIR)/export_smx_tile.log 2>&1 || \
	  (grep -E "^flat:|ERROR|Error" $(FLAT_DIR)/export_smx_tile.log | tail -5; exit 1)
	FLAT_DIR=$(FLAT_DIR) FLAT_STEP=export FLAT_LEVEL=smx_top FLAT_ODB=$(BUILD_DIR)/smx_top/5_2_place.odb FLAT_VIEW_LIBS="$(EXTRA_SLOW_smx_top)" \
	  SDC_FILE=$(SDC_smx_top) $(OPENROAD) $(FLOW_DIR)/flat_timing.tcl > $(FLAT_DIR)/export_smx_top.log 2>&1 || \
	  (grep -E "^flat:|ERROR|Error" $(FLAT_DIR)/export_smx_top.log | tail -5; exit 1)
	@echo "== flat: setup at the slow corner"
	$(FLAT_ENV) FLAT_STEP=time FLAT_CORNER=slow $(STA) $(FLOW_DIR)/flat_timing.tcl > $(FLAT_DIR)/slow.log 2>&1; \
	  status=$$?; grep "^flat:" $(FLAT_DIR)/slow.log; exit $$status
	@echo "== flat: hold at the fast corner"
	$(FLAT_ENV) FLAT_STEP=time FLAT_CORNER=fast $(STA) $(FLOW_DIR)/flat_timing.tcl > $(FLAT_DIR)/fast.log 2>&1; \
	  status=$$?; grep "^flat:" $(FLAT_DIR)/fast.log; exit $$status
	cat $(FLAT_DIR)/slow.rpt $(FLAT_DIR)/fast.rpt > $(FLAT_DIR)/flat_timing.rpt
