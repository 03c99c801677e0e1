# masks of a metal revision: the layers whose shapes differ from release 1.3's top, every one a metal or a via
MASK_SET_NEW = $(TOP_OUT_DIR)/final.gds
MASK_SET_OLD = $(amur_rtm_DIR)/final.gds
MASK_SET_DIR = $(ANALYSIS_DIR)/masks
MASK_SET_THREADS := 4

.PHONY: mask-set mask-set-selftest

mask-set:
	@$(PYTHON) scripts/gds_layers.py --released $(MASK_SET_OLD) --changed $(MASK_SET_NEW) --threads $(MASK_SET_THREADS) \
	  --out $(MASK_SET_DIR)/mask_set.txt

# Each damaged copy must fail with its own message, which the release against itself must not give. The copies
# get one square at the die's corner, inside the core margin, where no cell stands.
MASK_SET_SELFTEST = $(ANALYSIS_DIR)/masks_selftest
MASK_SET_CASE = $(MAKE) --no-print-directory mask-set
mask_square = $(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  layout.top_cell().shapes(layout.layer(int(sys.argv[3]), 0)).insert(db.Box(0, 0, 864, 864)); \
  layout.write(sys.argv[2])' $(MASK_SET_OLD) $(MASK_SET_SELFTEST)/$(1).gds $(2)

mask_case = ! $(MASK_SET_CASE) MASK_SET_DIR=$(MASK_SET_SELFTEST)/$(1) MASK_SET_NEW=$(MASK_SET_SELFTEST)/$(1).gds \
  > $(MASK_SET_SELFTEST)/$(1).log 2>&1 && grep -m1 "$(2)" $(MASK_SET_SELFTEST)/$(1).log && \
  ! grep -q "$(2)" $(MASK_SET_SELFTEST)/release.log || \
  { echo "mask-set-selftest: $(1) did not fail with its own message"; exit 1; }

mask-set-selftest:
	@mkdir -p $(MASK_SET_SELFTEST)
	@$(MASK_SET_CASE) MASK_SET_DIR=$(MASK_SET_SELFTEST)/release MASK_SET_NEW=$(MASK_SET_OLD) \
	  > $(MASK_SET_SELFTEST)/release.log 2>&1 && grep -q "^mask set: none$$" $(MASK_SET_SELFTEST)/release.log || \
	  { cat $(MASK_SET_SELFTEST)/release.log; echo "mask-set-selftest: the release against itself must differ nowhere"; \
	  exit 1; }
	@head -c $$(($$(stat -c %s $(MASK_SET_OLD)) / 2)) $(MASK_SET_OLD) > $(MASK_SET_SELFTEST)/truncated.gds
	@$(call mask_case,truncated,cannot read .*truncated.gds)
	@$(call mask_square,diffusion,11)
	@$(call mask_case,diffusion,base layer 11/0 .* differs)
	@$(call mask_square,unnamed,240)
	@$(call mask_case,unnamed,layer 240/0 has no name)
	@$(call mask_square,metal,30)
	@$(MASK_SET_CASE) MASK_SET_DIR=$(MASK_SET_SELFTEST)/metal MASK_SET_NEW=$(MASK_SET_SELFTEST)/metal.gds \
	  > $(MASK_SET_SELFTEST)/metal.log 2>&1 && grep "^mask set: 30/0 M3 drawing$$" $(MASK_SET_SELFTEST)/metal.log || \
	  { cat $(MASK_SET_SELFTEST)/metal.log; echo "mask-set-selftest: one M3 square must give M3 alone"; exit 1; }
	@echo "5 passed, 0 failed"
