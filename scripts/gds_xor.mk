# GDS XOR and spare-cell use, for metal-only ECOs

SPARE_XOR_DIR := build/spare_xor
GDS_XOR_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_XOR_METHOD ?= cells
XOR_OUT ?= $(SPARE_XOR_DIR)/xor.txt
SPARE_LISTING ?= $(PNR_DIR)/spare_cells.txt
SPARE_TABLE_OUT ?= $(SPARE_XOR_DIR)/spare_cells_used.rst

.PHONY: gds-xor gds-xor-rebuild gds-xor-negative spare-table-used spare-table-used-check

# XOR two layouts layer by layer
# The script exits 1 when layers differ, the normal outcome of an ECO, and 2
# when it cannot finish, which fails the rule.
gds-xor:
	@test -n "$(BASE_GDS)" -a -n "$(ECO_GDS)" || { echo "gds-xor: FAILED, give BASE_GDS=... and ECO_GDS=..."; exit 1; }
	@mkdir -p $(dir $(XOR_OUT))
	@start=$$(date +%s); \
	  $(GDS_XOR_PYTHON) scripts/gds_xor.py $(BASE_GDS) $(ECO_GDS) --method $(GDS_XOR_METHOD) --output $(XOR_OUT); \
	  status=$$?; echo "gds-xor: exit $$status in $$(( $$(date +%s) - start )) s, table in $(XOR_OUT)"; \
	  test $$status -le 1

# A rebuilt GDS must XOR clean against an earlier build of the same layout
gds-xor-rebuild:
	@test -n "$(PREV_GDS)" || { echo "gds-xor-rebuild: FAILED, give PREV_GDS=... (the earlier final.gds)"; exit 1; }
	@test -f $(PNR_DIR)/final.gds || { echo "gds-xor-rebuild: FAILED, no $(PNR_DIR)/final.gds"; exit 1; }
	@mkdir -p $(SPARE_XOR_DIR)
	@$(GDS_XOR_PYTHON) scripts/gds_xor.py $(PNR_DIR)/final.gds $(PREV_GDS) --method $(GDS_XOR_METHOD) \
	  --output $(SPARE_XOR_DIR)/rebuild_$(GDS_XOR_METHOD).txt \
	  && echo "gds-xor-rebuild: no layer differs" \
	  || { echo "gds-xor-rebuild: FAILED, see $(SPARE_XOR_DIR)/rebuild_$(GDS_XOR_METHOD).txt"; exit 1; }

# The XOR must name exactly the layer of one added box, report a layer of one
# file alone, and stop on a file that it cannot read
gds-xor-negative:
	@bash tests/cases/spares/gds_xor_negative.sh $(GDS_XOR_PYTHON) $(PNR_DIR)/final.gds $(SPARE_XOR_DIR)/negative

# Spare table marked with the spares that a routed layout uses
spare-table-used:
	@test -n "$(SPARE_LAYOUT)" || { echo "spare-table-used: FAILED, give SPARE_LAYOUT=... (final.def or final.v)"; exit 1; }
	@mkdir -p $(dir $(SPARE_TABLE_OUT))
	python3 scripts/spare_table.py $(SPARE_LISTING) --layout $(SPARE_LAYOUT) --output $(SPARE_TABLE_OUT)

# The base layout uses no spare, and edited copies use exactly the one whose
# input or output was moved
spare-table-used-check:
	@bash tests/cases/spares/spare_used_check.sh $(PNR_DIR) $(SPARE_XOR_DIR)/used
