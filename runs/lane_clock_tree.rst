.. ---------------------------------------------------------------
.. lane_clock_tree.rst  Where the lane's SRAMs are clocked
.. ---------------------------------------------------------------

======================================
Lane clock tree: clocking of the SRAMs
======================================

Runs lane-cts-1, lane-cts-2 and lane-cts-3 built the lane's tree on the same placed
database, from the first synthesis of 16,087 cells. The first two ran from variants
of the clock tree stage that were not kept. The third is the committed stage.

lane-cts-1: tree without a skew bound
======================================

The tree was built with the tree builder's own cells and no bound on skew. It kept
the registers within 13 ps of each other but clocked the seven SRAMs about 40 ps
after them, lending time to the SRAM input paths. The SRAM inputs need 50 ps of hold,
so a late SRAM clock adds to the hold buffers in the narrow columns beside the macros,
and the read path into the value register, the plan's hardest, loses the same 40 ps.

::

   registers            latency 270.6 to 283.2 ps, skew 12.6 ps, slew at most 45.4 ps
   u_bank_a.u_macro     clk arrival, early 291.90, late 340.50 ps
   u_dict_b1_lo.u_macro clk arrival, early 296.80, late 346.34 ps

lane-cts-2: SRAM clock pins hung on register leaves
====================================================

The SRAM clock pins were taken off the clock net before the tree and each was then
tied to the register leaf buffer nearest its pin, as is done where a tree builder puts
the SRAMs on a branch of their own. The nearest leaves were small buffers 4 to 39 um
away, and the SRAM pins then saw slow edges and came later than before. The registers
that share those leaves took the same slow edges, over the specification's 60 ps at
TT. Hold repair added 1,094 buffers.

::

   pin at TT                  slew    arrival  leaf                 leaf driver
   u_dict_b0_hi.u_macro/clk   128.8   270.0    clknet_leaf_33_clk   BUFx12f, 22 loads
   u_program.u_macro/clk      100.7   262.3    clknet_leaf_35_clk   BUFx4, 6 loads
   u_combine.row8[2]/CLK      124.7   245.7    clknet_leaf_35_clk   BUFx4, 6 loads
   register mean at TT                213.1

lane-cts-3: SRAMs on the tree, skew bounded
============================================

With a skew bound of 20 ps the tree builder balances the SRAMs with the registers and
spends no skew on them. The tree uses LVT buffers from BUFx4 to BUFx16f, which took
about 30 ps off the insertion delay of lane-cts-1 and leaves the top less to balance.
Each SRAM clock pin is within 10 ps of the register mean at every corner, the clock
slew is half the limit and hold repair added 545 buffers. The clock stage now reports
the SRAM pins beside the register figures in each run.

.. table:: SRAM clocking, before and after

   =========================================  ===========  ===========  ===========
   Figure                                     lane-cts-1   lane-cts-2   lane-cts-3
   =========================================  ===========  ===========  ===========
   SRAM clock pins from the register mean     +33 to +42   +49 to +59   +2 to +9
   largest clock slew at TT, registers        \-           124.7 ps     30.3 ps
   largest clock slew at TT, SRAM pins        \-           128.8 ps     under 31 ps
   register spread at SS                      12.6 ps      \-           12.6 ps
   hold buffers                               \-           1,094        545
   setup / hold at FF after repair            \-           +37.6 / +10  +39.2 / +10
   =========================================  ===========  ===========  ===========

lane-cts-1 was not repaired, and the SRAM offset there is taken from the arrivals
midway between early and late against the tree's register latency. lane-cts-2 gives
TT against its own register mean, lane-cts-3 the range over all three corners.
