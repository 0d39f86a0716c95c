# Mask comparison of revision B1 against A0
# B1 is paid by the masks that change, and its route may move wires of unchanged nets, so every layer of the
# flattened GDS is compared. A0_GDS and B1_GDS can name other files, for example a test pair.

A0_GDS ?= $(FINAL)/6_final.gds
B1_GDS ?= $(BUILD)/b1/final/6_final.gds

# The DEF reader puts the keep-out's placement blockage on PLACEMENT_BLK, which the kit's .lyt maps to no
# number, and KLayout writes it on 31/0. The kit's layer map has no name for that number.
GDS_LAYER_DIFF := $(PYTHON_EXE) scripts/gds_layer_diff.py --threads $(THREADS) --name 31/0=PLACEMENT_BLK

# The wire moved by the negative target
MASK_BREAK_LAYER ?= 30/0

.PHONY: b1-mask-diff b1-mask-diff-negative

# The GDS files are not prerequisites, because the flow's rules would rebuild every stage whose scripts have
# changed since they were streamed.
b1-mask-diff:
	@for file in $(A0_GDS) $(B1_GDS); do test -s $$file || { echo "FAIL  no GDS $$file"; exit 1; }; done
	@mkdir -p $(BUILD)/b1 $(BUILD)/logs
	$(GDS_LAYER_DIFF) $(A0_GDS) $(B1_GDS) --out $(BUILD)/b1/mask_diff.txt --rst $(BUILD)/b1/mask_diff.rst
	@echo "mask_diff $$(awk '/^compared/ { print $$(NF - 4) }' $(BUILD)/b1/mask_diff.txt) s $$(date -u +%FT%TZ)" \
	  >> $(BUILD)/logs/stage_times.txt

# The check must report exactly the layer of one moved wire, and no layer when a file meets itself.
b1-mask-diff-negative:
	@test -s $(A0_GDS) || { echo "FAIL  no GDS $(A0_GDS)"; exit 1; }
	@mkdir -p $(BUILD)/checks
	$(PYTHON_EXE) scripts/break_gds.py $(A0_GDS) $(BUILD)/checks/mask_moved.gds $(MASK_BREAK_LAYER) \
	  > $(BUILD)/checks/break_gds.log 2>&1 || { cat $(BUILD)/checks/break_gds.log; exit 1; }
	$(GDS_LAYER_DIFF) $(A0_GDS) $(BUILD)/checks/mask_moved.gds --labels A0,moved --out $(BUILD)/checks/mask_moved.txt \
	  > /dev/null
	@grep -qx 'changed layers: $(MASK_BREAK_LAYER)' $(BUILD)/checks/mask_moved.txt && \
	  grep -qx 'shapes differ without an area change: none' $(BUILD)/checks/mask_moved.txt || \
	  { grep -E '^(changed|shapes)' $(BUILD)/checks/mask_moved.txt; \
	    echo "FAIL  gds_layer_diff did not report exactly $(MASK_BREAK_LAYER) for the moved wire"; exit 1; }
	$(GDS_LAYER_DIFF) $(A0_GDS) $(A0_GDS) --labels A0,A0 --out $(BUILD)/checks/mask_self.txt > /dev/null
	@grep -qx 'changed layers: none' $(BUILD)/checks/mask_self.txt && \
	  grep -qx 'shapes differ without an area change: none' $(BUILD)/checks/mask_self.txt || \
	  { grep -E '^(changed|shapes)' $(BUILD)/checks/mask_self.txt; \
	    echo "FAIL  gds_layer_diff reported a difference between $(A0_GDS) and itself"; exit 1; }
	@echo "ok    gds_layer_diff reports exactly the moved wire's layer, and nothing against itself:"
	@cat $(BUILD)/checks/break_gds.log
	@grep -E '^changed layers' $(BUILD)/checks/mask_moved.txt $(BUILD)/checks/mask_self.txt
