# layers on which the changed top's GDS differs from the base's, by XOR of each layer flattened from the top cell
MASKS = $(HASH)/masks
MASK_COUNT = $(or $(PYTHON_EXE),python3) checks/masks/mask_count.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --threads $(THREADS)
MASK_SELFTEST_LAYER = M3

.PHONY: masks-top-hash masks-selftest

masks-top-hash: $(MASKS)/masks.txt

$(MASKS)/masks.txt: $(HASH)/base.sha $(HASH)/final/pfp_top.gds checks/masks/mask_count.py
	@mkdir -p $(@D)
	@$(MASK_COUNT) $(ECO_BASE)/final/pfp_top.gds $(HASH)/final/pfp_top.gds > $@.next || { cat $@.next; exit 1; }
	@mv $@.next $@
	@cat $@

# the count must be 0 between the base and itself, and exactly the moved layer between the base and a copy with
# one shape moved
masks-selftest: $(HASH)/base.sha checks/masks/mask_count.py
	@mkdir -p $(MASKS)/selftest
	@$(MASK_COUNT) $(ECO_BASE)/final/pfp_top.gds $(ECO_BASE)/final/pfp_top.gds > $(MASKS)/selftest/same.txt
	@cat $(MASKS)/selftest/same.txt
	@grep -q '^mask_count: 0 of [0-9]* layers differ: none$$' $(MASKS)/selftest/same.txt
	@$(MASK_COUNT) --move-layer $(MASK_SELFTEST_LAYER) $(ECO_BASE)/final/pfp_top.gds $(MASKS)/selftest/moved.gds
	@$(MASK_COUNT) $(ECO_BASE)/final/pfp_top.gds $(MASKS)/selftest/moved.gds > $(MASKS)/selftest/moved.txt
	@cat $(MASKS)/selftest/moved.txt
	@grep -q '^mask_count: 1 of [0-9]* layers differ: $(MASK_SELFTEST_LAYER) [0-9]*/0$$' $(MASKS)/selftest/moved.txt
	@rm $(MASKS)/selftest/moved.gds
	@echo "the mask count found no layer between the base and itself and only $(MASK_SELFTEST_LAYER) in the moved copy, as it should"
