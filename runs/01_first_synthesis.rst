=====================================
Run 1: first full-size synthesis
=====================================

.. ---------------------------------------------------------------------------
.. 01_first_synthesis.rst: cell count against the plan's estimate
.. ---------------------------------------------------------------------------

1. Run
======

Flow commit 6983950 synthesized the full RTL of commit 11af442 (all fourteen
modules, four lanes) with Yosys at the slow corner, LVT and RVT cells, a delay
target of one core period and the unit modules kept apart for counting. It took
7 min 24 s at eight threads.

2. Result
=========

The plan estimated 50,000 cells. The run counted 88,153, 1.76 times the
estimate. The following table gives the count by unit.

===================  ===========  ==========
Unit                 Estimate     Synthesis
===================  ===========  ==========
MAC lanes (4)        26,000       47,221
Register file        11,000       22,780
Writeback            (in lanes)   4,121
ERU                  3,500        3,618
Sequencer            2,000        2,636
SRAM interface       3,000        2,843
Streams              3,300        4,344
CSR and status       1,200        572
Total                50,000       88,153
===================  ===========  ==========

3. Diagnosis and action
=======================

The lanes and the register file hold 80% of the cells. Each lane multiplier is
Booth encoded and reduced over two stages for 1.017 ns at the slow corner, and
each of the four register-file read ports is a full 64-to-1 multiplexer of 32
bits. The lane count stays at four (design review R4), so the planned size was
corrected in section 3 of the specification to about 90,000 cells, and about
100,000 with scan, the clock tree and hold buffers. Nothing was padded or cut.
The count is below the specification's ceiling of 100,000 cells.
