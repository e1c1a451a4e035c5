01 First synthesis
==================

The first synthesis of the whole design ran at two FFT lanes with the flow of
6c7c03b: ``synth -noabc -booth`` with every module kept, flops mapped to
DFFHQN for their scan twins, and ABC mapping for delay at 888.9 ps. It was
noted at 74,008 cells. That report was not kept, so the same sources were
synthesized again from ``git archive 6c7c03b``::

    make synth BUILD=/var/cache/csm/physical/history/first/build

The rerun's report (``synth_stat.txt``)::

    === design hierarchy ===
        73099 2.22E+04 csm
       Chip area for top module '\csm': 22183.825240
         of which used for sequential elements: 3443.796000 (15.52%)

Diagnosis
---------

The plan is about 50,000 cells, and the size check allows 1.5 times that
(75,000). The first netlist was within 1,000 cells of the limit before scan
insertion and repair had added anything. The FFT held half of it (36,242
cells), then the peak unit (15,309). Because each module was synthesized
alone, constant inputs and unread outputs between modules were not swept.

Fix
---

Synthesis was given ``-hieropt`` (02_hieropt.rst), and the lane count was
tried at one and two lanes (lanes.rst).

=================== ====================== ==========================
Figure              This run (rerun)       After (one lane, pipelined)
=================== ====================== ==========================
Cells               73,099                 52,377
Area with macros    22,183.8 um2           19,694.0 um2
Lanes               2                      1
=================== ====================== ==========================

The figure of 74,008 itself cannot be checked, and the rerun differs from it by
909 cells. The RTL of the first run may have differed from the committed one.
