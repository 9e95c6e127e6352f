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

# Final levels, from the sign-off's netlists and extracted parasitics
FLAT_FINAL_DIR ?= $(BUILD_DIR)/flat_final
FLAT_FINAL_SOURCE ?= $(BUILD_DIR)/signoff
FLAT_FINAL_TILE_NETLIST ?= $(FLAT_FINAL_SOURCE)/smx_tile/layout/final.v
FLAT_FINAL_TOP_NETLIST ?= $(FLAT_FINAL_SOURCE)/smx_top/layout/final.v
FLAT_FINAL_TILE_PARASITICS ?= $(FLAT_FINAL_SOURCE)/smx_tile/parasitics
FLAT_FINAL_TOP_PARASITICS ?= $(FLAT_FINAL_SOURCE)/smx_top/parasitics
FLAT_FINAL_MODES ?= func shift capture
FLAT_FINAL_CORNERS ?= slow:SS fast:FF
FLAT_FINAL_CLOCKS ?= propagated
FLAT_FINAL_MAX_UNANNOTATED ?= 20
FLAT_FINAL_CRPR ?= 0
FLAT_FINAL_TIMEOUT ?= 3600
FLAT_FINAL_MEMORY_GB ?= 20
FLAT_BUDGET_SDC ?= $(SDC_smx_tile)

# Drop the condition of the clock gates' enabled fall arc, as the sign-off
# does for its timing, so that a gate held open by case analysis keeps its
# plain arc here too.
FLAT_LIB_DIR := $(BUILD_DIR)/flat_final/liberty
FLAT_LIBS_SLOW := $(addprefix $(FLAT_LIB_DIR)/,$(notdir $(LIBS_SLOW)))
FLAT_LIBS_FAST := $(addprefix $(FLAT_LIB_DIR)/,$(notdir $(LIBS_FAST)))

$(FLAT_LIB_DIR)/%.lib: $(PLATFORM_COPY)/lib/%.lib
	@mkdir -p $(@D)
	@perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@

FLAT_FINAL_ENV = FLAT_FINAL_DIR=$(FLAT_FINAL_DIR) SDC_FILE=$(SDC_smx_top) FLAT_BUDGET_SDC=$(FLAT_BUDGET_SDC) \
  FLAT_LIBS_SLOW="$(FLAT_LIBS_SLOW)" FLAT_LIBS_FAST="$(FLAT_LIBS_FAST)" FLAT_CLOCKS=$(FLAT_FINAL_CLOCKS) \
  FLAT_MAX_UNANNOTATED=$(FLAT_FINAL_MAX_UNANNOTATED) FLAT_CRPR=$(FLAT_FINAL_CRPR) \
  FLAT_TILE_NETLIST=$(FLAT_FINAL_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_FINAL_TOP_NETLIST)

# Time every mode at both corners, one session each, and fail at the end
# if any session failed or a tile port missed its budget. The memory cap
# turns a runaway search into a failed session instead of a full machine.
.PHONY: flat-final
flat-final: $(FLAT_LIBS_SLOW) $(FLAT_LIBS_FAST)
	@mkdir -p $(FLAT_FINAL_DIR)
	@status=0; reports=; \
	for mode in $(FLAT_FINAL_MODES); do \
	  for corner in $(FLAT_FINAL_CORNERS); do \
	    role=$${corner%%:*}; name=$${corner##*:}; log=$(FLAT_FINAL_DIR)/$${mode}_$$name.log; \
	    reports="$$reports $(FLAT_FINAL_DIR)/$${mode}_$$name.rpt"; \
	    echo "== flat final: $$mode mode at $$name"; \
	    (ulimit -v $$(( $(FLAT_FINAL_MEMORY_GB) * 1048576 )); \
	      $(FLAT_FINAL_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$role FLAT_CORNER_NAME=$$name \
	      FLAT_TILE_SPEF=$(FLAT_FINAL_TILE_PARASITICS)/$$name.spef FLAT_TOP_SPEF=$(FLAT_FINAL_TOP_PARASITICS)/$$name.spef \
	      timeout $(FLAT_FINAL_TIMEOUT) $(STA) $(FLOW_DIR)/flat_final.tcl) > $$log 2>&1; \
	    result=$$?; grep -E "^flat:|^Error" $$log; \
	    if [ $$result -eq 2 ]; then \
	      echo "flat final: a tile port group misses its budget in $$mode mode at $$name"; status=1; \
	    elif [ $$result -ne 0 ] || ! grep -q "^flat: finished" $$log; then \
	      echo "flat final: $$mode mode at $$name failed with exit status $$result"; status=1; \
	    fi; \
	  done; \
	done; \
	cat $$reports > $(FLAT_FINAL_DIR)/flat_final.rpt 2>/dev/null; \
	exit $$status

# Netlists and estimated parasitics of two databases, laid out as the
# sign-off writes them, so that flat-final can run before the sign-off.
FLAT_EXPORT_DIR ?= $(BUILD_DIR)/flat_final_dev/export
FLAT_EXPORT_TILE_ODB ?= $(BUILD_DIR)/smx_tile/5_2_place.odb
FLAT_EXPORT_TOP_ODB ?= $(BUILD_DIR)/smx_top/5_2_place.odb

# Export one level; the estimate has one set of layer values, so the fast
# corner reads the same file as the slow one.
define flat_export
	@mkdir -p $(FLAT_EXPORT_DIR)/$(1)/layout $(FLAT_EXPORT_DIR)/$(1)/parasitics
	FLAT_DIR=$(FLAT_EXPORT_DIR) FLAT_STEP=export FLAT_LEVEL=$(1) FLAT_ODB=$(2) FLAT_VIEW_LIBS="$(3)" \
	  SDC_FILE=$(SDC_$(1)) $(OPENROAD) $(FLOW_DIR)/flat_timing.tcl > $(FLAT_EXPORT_DIR)/export_$(1).log 2>&1 || \
	  (grep -E "^flat:|ERROR|Error" $(FLAT_EXPORT_DIR)/export_$(1).log | tail -5; exit 1)
	@grep "^flat:" $(FLAT_EXPORT_DIR)/export_$(1).log
	mv $(FLAT_EXPORT_DIR)/$(1).v $(FLAT_EXPORT_DIR)/$(1)/layout/final.v
	mv $(FLAT_EXPORT_DIR)/$(1).spef $(FLAT_EXPORT_DIR)/$(1)/parasitics/SS.spef
	ln -f $(FLAT_EXPORT_DIR)/$(1)/parasitics/SS.spef $(FLAT_EXPORT_DIR)/$(1)/parasitics/FF.spef
endef

.PHONY: flat-export
flat-export: $(LIBS_SLOW)
	@echo "== flat export: smx_tile from $(FLAT_EXPORT_TILE_ODB)"
	$(call flat_export,smx_tile,$(FLAT_EXPORT_TILE_ODB),)
	@echo "== flat export: smx_top from $(FLAT_EXPORT_TOP_ODB)"
	$(call flat_export,smx_top,$(FLAT_EXPORT_TOP_ODB),$(EXTRA_SLOW_smx_top))
