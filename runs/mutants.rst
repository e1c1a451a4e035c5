Mutants on the trial RTL
========================

``signoff run signoff/csm.toml --only mutants -j 4`` on the sources of commit b88ac06 (one lane) passed both bars
in 366 s, and again in the clean-checkout run 08 (433 s)::

    all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Five mutants survived, as the command printed them::

    survivor 10 (all): rtl/csm_register_bank.sv:84: 'reset || port_warning' stuck at 0, in the logic of u_register_bank.clear
    survivor 16 (all): rtl/csm_sram_256x128.sv:11: u_transpose.macro_write_data[54] stuck at 1 at pin wd_in of u_transpose.gen_half[0].gen_bank[3].memory.macro
    survivor 29 (all): rtl/csm_frame_input.sv:192: u_frame_input.start_next stuck at 0
    survivor 102 (control): rtl/csm_peak.sv:202: 'write_enable[window] && write_row[window] == 3'(row)' inverted, in the logic of u_peak.window_store[1].store_row[0].store_entry[1].entry.gate.enable
    survivor 106 (control): rtl/csm_tracker.sv:377: u_tracker.start_prepare inverted as the condition of 'if (start_prepare) begin', in the logic of u_tracker.line_start

Each still needs a better test, and none has been analysed yet. Mutant 16 sits in one data bit of one bank, which
the bench can see only through the records, so its test needs a frame whose fit depends on that bit. Mutant 10
changes how the clk side's handshake is cleared when only the register port reset is asserted, so its test needs a
register request timed against that reset's warning cycle.
