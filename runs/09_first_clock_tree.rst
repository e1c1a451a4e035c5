09 First clock tree and chain order
===================================

The first tree was built on the placement of run 08 with the chains stitched before it, the macros hung straight on
the tree two levels above its leaves, and the RVT clock gate that synthesis maps. Setup held after the tree, but
hold repair did not finish::

    [INFO RSZ-0046] Found 5483 endpoints with hold violations.
        final |       0 |    6440 |            0 |    +2.2% | -94.899 | -12653.199 | u_register_bank/active_config[119]_reg/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Clock tree: WNS 26.9 ps, TNS 0.0 ps, hold -102.5 ps

Most of the misses were shift paths. The chains had been ordered by location alone, so neighbouring flops on a chain
often hung on different clock leaves, and a shift path has no logic to hide the skew between two leaves. The skew
itself was large. With the clock wires estimated on M5, the registers' insertion delay at SS spread from 294 to
394 ps, and both ends were registers of the peak unit's window store behind clock gates. One gated path showed why::

    67.25  215.48 ^ clkbuf_leaf_8_clk/Y (BUFx8_ASAP7_75t_L)
    67.36  282.84 ^ u_peak/window_store[0].store_row[0].store_entry[2].entry.gate/gate/GCLK (ICGx1_ASAP7_75t_R)
    40.74  323.58 ^ clkbuf_0_u_peak/window_store[0].store_row[0].store_entry[2].entry.gated_clk/Y (BUFx12f_ASAP7_75t_L)

while another gate of the same kind took 29.7 ps. The macros hung on the tree came out late, not early: the nearest
buffer at the chosen depth stood 27 to 89 um away, and the transpose banks were clocked up to 101 ps after the
register mean.

Changes, one run each:

1. The tree builder's level balancing (``-balance_levels``) and a buffer of its own for each macro, fed from the tree
   net whose arrival is nearest the wanted lead. Hold misses fell only to 5,158 endpoints (5,977 buffers, -56.4 ps
   left).
2. Chains stitched after the tree, each column's halves ordered by clock leaf net, and the clock gates swapped to the
   LVT cell before the tree. Before repair this left 1,993 hold misses. One call of ``repair_timing -hold`` stops
   early with endpoints left (RSZ-0064), and a second call from where it stopped goes on, so the flow now calls it
   until hold is met, at most three times.

+-----------------------------------+--------------+--------------+--------------+
| Figure                            | First tree   | Change 1     | Change 2     |
+===================================+==============+==============+==============+
| Hold misses before repair         | 5,483        | 5,158        | 1,983        |
+-----------------------------------+--------------+--------------+--------------+
| Hold buffers                      | 6,440        | 5,977        | 4,059        |
+-----------------------------------+--------------+--------------+--------------+
| Hold after repair, ps             | -102.5       | -56.4        | +7.1         |
+-----------------------------------+--------------+--------------+--------------+
| Setup after repair, ps            | +26.9        | +26.9        | +34.7        |
+-----------------------------------+--------------+--------------+--------------+
| Register insertion at SS, ps      | 294 to 394   | --           | 263 to 356   |
+-----------------------------------+--------------+--------------+--------------+
| Macro lead over the register mean | -101 to +65  | --           | -23 to +12   |
+-----------------------------------+--------------+--------------+--------------+

The insertion figures are estimates from placement parasitics with the clock wires on M5, for the first tree after
its repair and for change 2 from ``scripts/clock_skew.tcl`` on the tree before repair. Hold and setup are the final
report of each stage, at SS and FF together. Change 2 went on to global route with no overflow (543,664 um
of wire, 15.9% of the resources) and to detailed route (run 10).

What is still wrong: the register skew of 93 ps at SS is over the 60 ps that the clock-skew script allows, and the
macros lead the registers by far less than the 60 ps planned, so their hold came from hold buffers. The macro buffer
with its long input wire took about 75 ps, not the 20 ps assumed, and the next tree aims with that figure.
