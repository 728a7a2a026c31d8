# UNIT BENCHES
UNIT_BUILD ?= build/unit
VERILATOR_UNIT = verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style
ICG_MODEL = tests/unit/ICGx1_ASAP7_75t_R.sv
SISO_FILES = rtl/cdec_pkg.sv rtl/cdec_ldpc_pkg.sv rtl/cdec_trellis_pkg.sv rtl/cdec_clock_gate.sv rtl/cdec_rf_64x64.sv \
  rtl/cdec_branch_metrics.sv rtl/cdec_acs_lanes.sv rtl/cdec_extrinsic.sv rtl/cdec_window_buffer.sv \
  rtl/cdec_check_lane.sv rtl/cdec_check_lanes.sv rtl/cdec_siso.sv tb/models/fakeregfile_64x64.sv $(ICG_MODEL)
TOP_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LDPC_FILES = rtl/cdec_pkg.sv rtl/cdec_ldpc_pkg.sv rtl/cdec_check_lane.sv rtl/cdec_check_lanes.sv rtl/cdec_shift_net.sv \
  rtl/cdec_layer_seq.sv rtl/cdec_ldpc_ctrl.sv rtl/cdec_rf_64x64.sv rtl/cdec_sram_256x256.sv \
  tb/models/fakeram7_256x256.sv tb/models/fakeregfile_64x64.sv

.PHONY: unit unit-siso unit-qpp-route unit-turbo-ctrl unit-check-lanes unit-ldpc-ctrl unit-memories unit-regs \
  unit-in-buf unit-reset

unit: unit-siso unit-qpp-route unit-turbo-ctrl unit-check-lanes unit-ldpc-ctrl unit-memories unit-regs unit-in-buf \
  unit-reset

unit-siso:
	mkdir -p $(UNIT_BUILD)
	$(PYTHON) tests/unit/cdec_siso_vectors.py
	$(VERILATOR_UNIT) --top-module cdec_siso_tb -Mdir $(UNIT_BUILD)/siso $(SISO_FILES) tests/unit/cdec_siso_tb.sv
	$(UNIT_BUILD)/siso/Vcdec_siso_tb

unit-qpp-route:
	mkdir -p $(UNIT_BUILD)
	for units in 2 4; do \
	  $(VERILATOR_UNIT) -GUNITS=$$units --top-module cdec_qpp_route_tb -Mdir $(UNIT_BUILD)/qpp_route$$units \
	    rtl/cdec_pkg.sv rtl/cdec_qpp.sv rtl/cdec_qpp_route.sv tests/unit/cdec_qpp_route_tb.sv && \
	  $(UNIT_BUILD)/qpp_route$$units/Vcdec_qpp_route_tb || exit 1; \
	done

unit-turbo-ctrl:
	mkdir -p $(UNIT_BUILD)
	$(PYTHON) tests/unit/cdec_turbo_ctrl_vectors.py
	for units in 2 4; do \
	  $(VERILATOR_UNIT) -GUNITS=$$units --top-module cdec_turbo_ctrl_tb -Mdir $(UNIT_BUILD)/turbo_ctrl$$units \
	    $(SISO_FILES) rtl/cdec_sram_256x256.sv rtl/cdec_qpp.sv rtl/cdec_qpp_route.sv rtl/cdec_turbo_ctrl.sv \
	    tb/models/fakeram7_256x256.sv tests/unit/cdec_turbo_ctrl_tb.sv && \
	  $(UNIT_BUILD)/turbo_ctrl$$units/Vcdec_turbo_ctrl_tb || exit 1; \
	done

unit-check-lanes:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR_UNIT) --top-module cdec_check_lanes_tb -Mdir $(UNIT_BUILD)/check_lanes \
	  rtl/cdec_pkg.sv rtl/cdec_ldpc_pkg.sv rtl/cdec_check_lane.sv rtl/cdec_check_lanes.sv tests/unit/cdec_check_lanes_tb.sv
	$(UNIT_BUILD)/check_lanes/Vcdec_check_lanes_tb

unit-ldpc-ctrl:
	mkdir -p $(UNIT_BUILD)
	$(PYTHON) tests/unit/cdec_ldpc_ctrl_vectors.py --out $(UNIT_BUILD)/ldpc_vectors
	for units in 2 4; do \
	  $(VERILATOR_UNIT) -GUNITS=$$units --top-module cdec_ldpc_ctrl_tb -Mdir $(UNIT_BUILD)/ldpc_ctrl$$units \
	    $(LDPC_FILES) tests/unit/cdec_ldpc_ctrl_tb.sv && \
	  $(UNIT_BUILD)/ldpc_ctrl$$units/Vcdec_ldpc_ctrl_tb +vectors=$(UNIT_BUILD)/ldpc_vectors || exit 1; \
	done

unit-memories:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR_UNIT) --top-module cdec_rf_64x64_tb -Mdir $(UNIT_BUILD)/rf rtl/cdec_pkg.sv rtl/cdec_rf_64x64.sv \
	  tb/models/fakeregfile_64x64.sv tests/unit/cdec_rf_64x64_tb.sv
	$(UNIT_BUILD)/rf/Vcdec_rf_64x64_tb
	# A read that meets a write of its word must stop the run
	if $(UNIT_BUILD)/rf/Vcdec_rf_64x64_tb +collide > $(UNIT_BUILD)/rf/collide.log 2>&1; then \
	  echo "FAIL fakeregfile_64x64: a read that met a write of its word went unreported"; exit 1; fi
	grep -q "read and write of word 5 in one cycle" $(UNIT_BUILD)/rf/collide.log
	@echo "PASS fakeregfile_64x64: a read that meets a write of its word stops the run"
	$(VERILATOR_UNIT) --top-module cdec_sram_256x256_tb -Mdir $(UNIT_BUILD)/sram rtl/cdec_pkg.sv rtl/cdec_sram_256x256.sv \
	  tb/models/fakeram7_256x256.sv tests/unit/cdec_sram_256x256_tb.sv
	$(UNIT_BUILD)/sram/Vcdec_sram_256x256_tb

unit-regs:
	mkdir -p $(UNIT_BUILD)
	iverilog -g2012 -o $(UNIT_BUILD)/regs.vvp rtl/cdec_pkg.sv rtl/cdec_regs.sv rtl/cdec_sync.sv rtl/cdec_reset_sync.sv \
	  rtl/cdec_clock_gate.sv $(ICG_MODEL) tests/unit/cdec_regs_tb.sv
	vvp -n $(UNIT_BUILD)/regs.vvp

unit-in-buf:
	mkdir -p $(UNIT_BUILD)
	for units in 2 4; do \
	  $(VERILATOR_UNIT) -GUNITS=$$units --top-module cdec_in_buf_tb -Mdir $(UNIT_BUILD)/in_buf$$units \
	    rtl/cdec_pkg.sv rtl/cdec_in_buf.sv tests/unit/cdec_in_buf_tb.sv && \
	  $(UNIT_BUILD)/in_buf$$units/Vcdec_in_buf_tb || exit 1; \
	done

unit-reset:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR_UNIT) -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module cdec_reset_tb -Mdir $(UNIT_BUILD)/reset $(TOP_FILES) \
	  tb/models/fakeram7_256x256.sv tb/models/fakeregfile_64x64.sv $(ICG_MODEL) tests/unit/cdec_reset_tb.sv
	$(UNIT_BUILD)/reset/Vcdec_reset_tb
