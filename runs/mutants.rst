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

Register port reset against the request
---------------------------------------

Mutant 10 is now caught. The clk side samples both the request and its copy of ``reg_rst_n`` through two flops, and
the copy's warning clears the handshake flops a cycle before its reset does. A write therefore lands exactly when the
clk edge that first samples the request comes no later than the one that first samples ``reg_rst_n`` low. Mutant 10
clears one cycle later and lets the write through when the reset is sampled one edge early. The interface document
leaves an abandoned write open, so this rule holds the design to the cycle that the specification's Resets section
implies.

The reset_register run gained ``port_reset_against_request``. It offers a DOSE_FLOOR write, works out from its own pin
timing at which clk edge the request flop is first sampled, and drops ``reg_rst_n`` in the middle of the clk cycle
that puts the reset 2, 1, 0 or -1 edges ahead of it, three times each. A transfer whose request edge falls within
10 ps of a clk edge is left out and replaced. After the release it reads DOSE_FLOOR back and expects the new value
for 0 and -1 and the old one for 2 and 1. The run took 8.0 s afterwards in
``make -f tb/bench.mk bench``, against 8.6 s before, so the new part costs no noticeable time.

On a scratch copy of the RTL with mutant 10 put in by hand, the run fails at lead 1 in each of three seeds::

    ERROR 172529.971 ns: reg_rst_n sampled 1 clk edges before the request: DOSE_FLOOR 00003368, expected 0000fd80 (write dropped)
    BENCH FAIL

``signoff run signoff/csm.toml --only bench,mutants -j 1 --out /var/cache/csm/h_tb/signoff_mutants`` on the
worktree's sources (commit 9283314 with this bench), 27 min wall time::

    PASS  bench        15 of 15 items passed, 456 s
            note: the runs took 70 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1622 s
            note: survivor 29 (all): rtl/csm_frame_input.sv:192: u_frame_input.start_next stuck at 0
    all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

mutants.csv gives mutant 10 as caught by ``test=reset_register,seed=6``.

Mutant 29 at one lane
---------------------

The mutants check still lists mutant 29 as a survivor, but at one lane it is now proved equivalent to the RTL in
normal operation, so no legal stimulus can kill it. At one lane the sequencer raises ``row_lookahead`` only at slot
position 62, so ``start_next`` can be 1 only at position 63, and a row issues only at position 0. Working through
both cases (the slot before was a row being read, or it was not) shows that ``frame_ready`` is already 1 at position
63 whenever ``row_lookahead`` was 1 at position 62. The true term then raises ``demand <= supply`` by one where the
demand is already two above the supply, so ``frame_ready`` is the same either way. The one exception is
``port_block`` at position 62 without a reset after it. With ``test_mode`` at 0 the core reset always follows its
warning by one cycle and clears the difference.

The proof is in tb/formal and runs with ``make prove-mutant29`` (one to three minutes on two threads, work folders
in ``$(BUILD)/formal/mutant29``). The miter, csm_mutant29_miter.sv, places the true frame input and the mutant side by
side at one lane, behind the real sequencer and core reset synchronizer. ``scan_en`` and ``test_mode`` are tied to 0
as doc/integration.rst requires, and every other input is free. The assertion ``same_ready`` compares the two
``frame_ready`` outputs from the second cycle after the first core reset. Both copies see the same inputs and
``frame_ready`` is the only output that the term reaches, so while it agrees every register of the two copies agrees
and nothing else in the block can tell them apart. The make rule builds the mutant from rtl/csm_frame_input.sv with
sed whenever the RTL changes, and it stops if the edit no longer touches exactly the module line and the
``start_next`` line, so the mutant cannot drift from the RTL.

The four tasks of tb/formal/mutant29.sby on the RTL of commit 1f70984 (times with two tasks at a time on the shared
machine):

+----------+----------------------------------------------+----------------------+------------------------------+------+
| Task     | Setting                                      | Engine               | Result                       | Time |
+==========+==============================================+======================+==============================+======+
| prove    | flops start at 0, which holds the core reset | abc pdr              | PASS, converged, with both   | 17 s |
|          | asserted                                     |                      | copies' ``overflow`` too     |      |
+----------+----------------------------------------------+----------------------+------------------------------+------+
| anystart | every flop starts free, ``same_ready`` alone | abc pdr              | PASS, converged              | 52 s |
+----------+----------------------------------------------+----------------------+------------------------------+------+
| cover    | ``start_next`` 1 and ``next_read`` 0 in the  | smtbmc yices, 80     | reached at step 66           | 10 s |
|          | true copy, outside reset (``planned_row``)   | steps                |                              |      |
+----------+----------------------------------------------+----------------------+------------------------------+------+
| loose    | ``test_mode`` free, expected to fail         | abc pdr              | ``same_ready`` fails at step | 18 s |
|          |                                              |                      | 67                           |      |
+----------+----------------------------------------------+----------------------+------------------------------+------+

::

    SBY  6:37:24 [.../mutant29_prove] engine_0: Proved output 0 in frame 2 (converged).
    SBY  6:37:24 [.../mutant29_prove] DONE (PASS, rc=0)
    SBY  6:38:00 [.../mutant29_anystart] DONE (PASS, rc=0)
    SBY  6:37:17 [.../mutant29_cover] summary:   reached cover statement csm_mutant29_miter.planned_row at csm_mutant29_miter.sv:151.7-151.68 step 66
    SBY  6:37:26 [.../mutant29_loose] summary:   failed assertion csm_mutant29_miter.same_ready at csm_mutant29_miter.sv:144.7-144.56 step 67
    SBY  6:37:26 [.../mutant29_loose] DONE (FAIL, rc=0)

The whole target took 53 s. In a second run it took 2 min 23 s, of which anystart alone took 141 s, because pdr's
time varies with the load on the machine.

The cover shows that the proof is not vacuous. Its trace reaches position 63 with 31 beats in the buffer and one
being accepted, so the mutant's supply is one short of the true one, and ``frame_ready`` is already 1 there, as the
argument above expects. The loose task shows that the miter can fail. Its trace has the core warning at position 62,
then ``test_mode`` at 1 with ``rst_n`` high, which keeps the core reset off, and at position 0 the true
``frame_ready`` is 1 and the mutant's is 0. This is the illegal stimulus that the integration document rules out.

The target was also seen to fail on bad inputs, on scratch copies of the sources:

+-----------------------------------------------------------+--------------------------------------------------+
| Input                                                     | Outcome                                          |
+===========================================================+==================================================+
| ``start_later`` stuck at 0 in place of ``start_next``     | prove and anystart FAIL (``same_ready`` at steps |
|                                                           | 66 and 64), make exits 2                         |
+-----------------------------------------------------------+--------------------------------------------------+
| the true RTL in place of the mutant                       | loose passes, which it must not, sby exits 1     |
+-----------------------------------------------------------+--------------------------------------------------+
| the ``start_next`` line reformatted so that sed misses it | the rule stops before sby runs, make exits 2     |
+-----------------------------------------------------------+--------------------------------------------------+

The earlier unbounded attempt did not need a stronger formulation, only time. Its log ends 4 s after the start, when
it was stopped. Run to the end with the sequencer's own assertions included, the same model passes, but the
run took 4 min once and 30 min once on the loaded machine, nearly all of it on ``row_order``, while ``same_ready``
was proved within 33 s both times. The sequencer's assertions are not in question here, so the prove task leaves them
out.

The proof covers the built configuration of one lane only. At two lanes ``start_next`` also feeds ``read_later``, and
neither the bench nor this miter builds that configuration.
