# Clock gate wrapper and cell model for the unit benches of the register bank, front end, transpose
# buffer and sequencer, which gate their rarely loaded register groups. The lists in control.mk and
# datapath.mk are locked, so the sources are added here. This file must be read after them, because
# they set their source lists with := and would drop these additions; make's wildcard sorts the names,
# so gating.mk comes after datapath.mk and control.mk. These benches leave scan_en open, which
# Verilator ties low, as in func mode.

FRONT_END_SOURCES += rtl/csm_clock_gate.sv
TRANSPOSE_SOURCES += rtl/csm_clock_gate.sv
SEQUENCER_SOURCES += rtl/csm_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v

$(DATAPATH_BUILD_DIR)/front_end/lanes1/bench $(DATAPATH_BUILD_DIR)/front_end/lanes2/bench \
$(DATAPATH_BUILD_DIR)/transpose/lanes1/bench $(DATAPATH_BUILD_DIR)/transpose/lanes2/bench \
$(DATAPATH_BUILD_DIR)/sequencer/lanes1/bench $(DATAPATH_BUILD_DIR)/sequencer/lanes2/bench: \
  rtl/csm_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v

$(CONTROL_BUILD_DIR)/register/csm_register_tb: rtl/csm_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v

# The register bench treats warnings as errors, so its missing scan_en pin is allowed for it alone
$(CONTROL_BUILD_DIR)/register/csm_register_tb: CONTROL_VERILATOR_FLAGS += -Wno-PINMISSING
