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
