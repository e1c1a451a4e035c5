03 A macro on the rows
======================

To see that the placement stage fails on a broken database, the previous-line
memory was moved onto the standard-cell rows of a good floorplan
(two lanes). The flow then ran global placement, electrical repair and
detailed placement, about five minutes, and only the detailed placer's own
check stopped it::

    [WARNING DPL-0005] Overlap check failed (1).
     u_tracker/previous_line/macro (fakeram_256x64) overlaps PHY_EDGE_ROW_385_10_2_Right_3803 (TAPCELL_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

Diagnosis
---------

Nothing ahead of the detailed placer looked at the macros. Global placement
simply placed cells around the misplaced macro, and a macro that overlapped
nothing on the rows would have gone through.

Fix
---

The placement stage now starts with its own checks, before any cell moves:
every macro fixed, inside the core, on the manufacturing grid, clear of the
other macros and of every row; every supply pin on its net and both supply
nets in one piece; the constraints read without a warning (a name that matches
nothing); and ``check_setup`` clean (an unconstrained endpoint). The same
database then stopped at once::

    Error: place.tcl, 81 macro u_tracker/previous_line/macro stands on row ROW_230_10_2

When global placement became a stage of its own (``flow/global_place.tcl``),
the checks moved with it into ``flow/checks.tcl``. Each of the four faults was
planted again in a copy of the current one-lane power-grid database or
constraints, and each run of ``flow/global_place.tcl`` exited with status 1
before global placement:

================================ ======================================================================================
Fault                            Message
================================ ======================================================================================
Memory moved 30 um down          ``macro u_tracker/previous_line/macro stands on row ROW_88``
VDD of one flop disconnected     ``supply pin u_fft/input_re\[0\]_reg/VDD is unconnected``
Output delay of frame_ready gone ``check_setup is not clean, see .../global_place_check_setup.txt``
False path to a missing pin      ``constraints do not apply cleanly: [WARNING STA-0363] pin 'u_nowhere/stage_reg/D' not found.``
================================ ======================================================================================

=================== ========================== ======================
Figure              Before                     After
=================== ========================== ======================
Stopped by          DPL-0033, detailed placer  the stage's own check
Time to the stop    about 5 minutes            under a minute
=================== ========================== ======================

These fault runs were made by hand and are not part of ``make ci``.
