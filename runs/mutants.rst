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

Better tests
------------

The bench then gained two generated cases. ``long_vector`` (in the degenerate run) has a lattice vector of (18, 2)
pixels, so that window a covers columns 15 to 21, where mutant 16 changes the column-pass powers of half A, and it
starts vector b two pixels off at radius 2, so that b's maximum falls in the corner that mutant 102 reads wrong.
``paired_lines`` (in the backpressure run) plays the workload's frames in lines of two, so that neighbouring frames
differ in their line start, and the run now holds ``result_ready`` until ``frame_ready`` has been low for more than
three quarters of a frame period, which fills the block and makes mutant 106 hand a record the next frame's line
start. ``signoff run signoff/csm.toml --only bench,mutants -j 4`` on those sources::

    PASS  bench        15 of 15 items passed, 172 s
            note: the runs took 80 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 712 s
            note: survivor 10 (all): rtl/csm_register_bank.sv:84: 'reset || port_warning' stuck at 0, in the logic of u_register_bank.clear
            note: survivor 29 (all): rtl/csm_frame_input.sv:192: u_frame_input.start_next stuck at 0
    all      93.3 %, 28 of 30 caught (2 others proved equivalent)
    control  100 %, 20 of 20 caught (1 others proved equivalent)

Two survivors are left, and for each the analysis found no port behaviour that the specification fixes and the
mutant breaks:

- Mutant 10 makes the clk side's handshake clear start one clk cycle later when reg_rst_n alone is asserted. A
  request that arrives in that cycle then has its write carried out. The interface document leaves it open whether an
  abandoned write under reg_rst_n takes effect, and a comparison of the true and the mutant RTL over 1,200 cut
  transfers for each of four seeds (rst_n alone, reg_rst_n alone and both) differed only in whether such a write
  landed, inside a window of about 1.5 ns. The true RTL also lands some of them.
- Mutant 29 holds the row buffer's ``start_next`` term at 0. At one lane, whenever that term is 1, the term for a
  planned row has already raised ``frame_ready`` a cycle earlier and the buffer has no room for a second beat, so
  ``frame_ready`` and every accepted beat were the same, cycle for cycle, in the workload, stalls, registers and
  reset_core runs. It would show at two lanes, which the bench cannot build because it may not override parameters.

Both stay listed as weaknesses of the bench. The bench's runs take 80 s together against the command's advice of
40 s. The long_line run alone takes about 34 s, because it needs 257 frames of 8,192 cycles to fill the
previous-line memory.
