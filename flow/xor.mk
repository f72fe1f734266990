XOR_DIR ?= build/xor
XOR_A ?= $(FINAL_GDS)
XOR_B ?= $(FINAL_GDS)
XOR_REPORT ?= $(XOR_DIR)/report.txt
XOR_THREADS ?= 4
XOR_TECHNOLOGY ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
XOR = python3 scripts/base_layer_xor.py --technology $(XOR_TECHNOLOGY) --threads $(XOR_THREADS)
XOR_BAD_COPY = python3 scripts/xor_bad_copies.py --gds $(FINAL_GDS) --top $(DESIGN_TOP)
PICTURE_DIR ?= build/pic

.PHONY: xor xor-bad picture-routed

# A0 against itself until A1 has a GDS, which XOR_B then names
xor:
	@mkdir -p $(dir $(XOR_REPORT))
	$(XOR) --top $(DESIGN_TOP) --a $(XOR_A) --b $(XOR_B) --report $(XOR_REPORT)

# a cell and an SRAM moved by four sites, one box on M2, and inputs that cannot be read
xor-bad:
	@mkdir -p $(XOR_DIR)
	$(XOR_BAD_COPY) --move-cell 0.216 --output $(XOR_DIR)/moved_cell.gds
	! $(XOR) --top $(DESIGN_TOP) --a $(FINAL_GDS) --b $(XOR_DIR)/moved_cell.gds --report $(XOR_DIR)/moved_cell.txt \
	  > $(XOR_DIR)/moved_cell.log
	grep -q 'FAIL: base layer 2/0 (fin drawing): [1-9][0-9]* differing shapes' $(XOR_DIR)/moved_cell.log
	$(XOR_BAD_COPY) --move-black-box 0.216 --output $(XOR_DIR)/moved_sram.gds
	! $(XOR) --top $(DESIGN_TOP) --a $(FINAL_GDS) --b $(XOR_DIR)/moved_sram.gds --report $(XOR_DIR)/moved_sram.txt \
	  > $(XOR_DIR)/moved_sram.log
	grep -q 'FAIL: black boxes: 1 of 20 placements differ' $(XOR_DIR)/moved_sram.log
	$(XOR_BAD_COPY) --add-shape M2 --technology $(XOR_TECHNOLOGY) --output $(XOR_DIR)/m2_shape.gds
	$(XOR) --top $(DESIGN_TOP) --a $(FINAL_GDS) --b $(XOR_DIR)/m2_shape.gds --report $(XOR_DIR)/m2_shape.txt \
	  > $(XOR_DIR)/m2_shape.log
	grep -qx 'xor: changed metal and via shapes: M2 20/0 1' $(XOR_DIR)/m2_shape.log
	head -c 1000000 $(FINAL_GDS) > $(XOR_DIR)/truncated.gds
	! $(XOR) --top $(DESIGN_TOP) --a $(FINAL_GDS) --b $(XOR_DIR)/truncated.gds --report $(XOR_DIR)/unread.txt \
	  > $(XOR_DIR)/unread.log
	grep -q 'FAIL: cannot read .*truncated.gds' $(XOR_DIR)/unread.log
	! $(XOR) --top $(DESIGN_TOP) --a $(FINAL_GDS) --b $(XOR_DIR)/absent.gds --report $(XOR_DIR)/unread.txt \
	  > $(XOR_DIR)/unread.log
	grep -q 'FAIL: missing .*absent.gds' $(XOR_DIR)/unread.log
	! $(XOR) --top $(DESIGN_TOP)_absent --a $(FINAL_GDS) --b $(FINAL_GDS) --report $(XOR_DIR)/unread.txt \
	  > $(XOR_DIR)/unread.log
	grep -q 'FAIL: .* has no top cell $(DESIGN_TOP)_absent' $(XOR_DIR)/unread.log
	sed -e "s|'M1 : 19/0'|'M1 = 19/0'|" $(XOR_TECHNOLOGY) > $(XOR_DIR)/broken.lyt
	! python3 scripts/base_layer_xor.py --technology $(XOR_DIR)/broken.lyt --top $(DESIGN_TOP) --a $(FINAL_GDS) \
	  --b $(FINAL_GDS) --report $(XOR_DIR)/unread.txt > $(XOR_DIR)/unread.log
	grep -q "FAIL: unparsed layer map entry 'M1 = 19/0'" $(XOR_DIR)/unread.log
	@echo "the base-layer XOR rejects the moved cell, the moved SRAM and the unreadable inputs, and passes the M2 box"

# redrawn on every call, from the routed DEF as it stands
picture-routed:
	@mkdir -p $(PICTURE_DIR)
	python3 scripts/picture_routed.py --def $(FINAL_DEF) --platform $(PLATFORM_DIR) --macros $(MACROS) \
	  --output $(PICTURE_DIR)/layout_routed.png
	@test -s $(PICTURE_DIR)/layout_routed.png
