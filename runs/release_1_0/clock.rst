Clock tree, release 1.0, clean checkout of c7dbc32 at 8 threads
===============================================================

Made by ``make release-reports REPORT_DIR=runs/release_1_0 RESULTS=build/release_1_0/orfs/results/ihp-sg13g2/evp_chip/base SIGNOFF_OUT=build/release_1_0/signoff/evp_chip-base RELEASE_RUN="release 1.0, clean checkout of c7dbc32 at 8 threads"`` from ``build/release_1_0/orfs/results/ihp-sg13g2/evp_chip/base/6_final.odb`` and the sign-off out folder ``build/release_1_0/signoff/evp_chip-base``, whose run reads SIGNOFF PASS.

The project's clock tree report (``flow/clock_tree_report.tcl``) read the final database at the slow and fast corners with sign-off's extracted parasitics (slow_1p08V_125C.spef and fast_1p32V_m40C.spef) and ``constraints/func.sdc``. Skew and insertion cover every clk_core and clk_half register and SRAM clock pin, from the clk_core pad. The hold buffers' share counts every delay cell and every cell named by the hold repair.

======  =========  ==============  =============================
corner  skew (ns)  insertion (ns)  hold buffers (% of cell area)
======  =========  ==============  =============================
slow    0.569      2.939           3.15
fast    0.323      1.389           3.15
limit   0.6        3.5             10
======  =========  ==============  =============================

Each figure passes its limit at both corners.

Arrival from the clk_core pad by sink group, in ns:

========  =====  ==============  ==============
group     sinks  slow            fast
========  =====  ==============  ==============
register  10133  2.370 to 2.901  1.067 to 1.348
macro     12     2.419 to 2.939  1.095 to 1.389
clk_half  20     2.543 to 2.629  1.143 to 1.179
========  =====  ==============  ==============

The clk_half divider (u_core.u_clocks.half_phase$_DFF_PN0_/CLK) is clocked from an early tap, at 0.595 ns at the slow corner, and is left out of the groups.

Structure
---------

Levels of the tree from the clk_core pad cell, at the slow corner, with the registers and SRAM clock pins that each level drives (10165 of 10165 sinks traced). An SRAM pin's level below is that of the cell that drives it. Dummy loads are the tree builder's load cells, which drive nothing. Other loads are the divider, the half-rate mux's test input and clocks used as data.

.. code-block:: text

   clk_core from the pad cell u_pad_clk_core.u_cell
   level  cells  dummy registers SRAMs  other  masters
       0      1      0         0     0      0  sg13g2_IOPadIn 1
       1      1      0         0     0      3  sg13g2_buf_16 1
       2      2      0         0     0      0  sg13g2_buf_16 2
       3      3      0         0     0      0  sg13g2_buf_16 3
       4      4      0         0     0      0  sg13g2_buf_16 4
       5      6      0         0     0      0  sg13g2_buf_16 6
       6      8      0         0     0      0  sg13g2_buf_16 8
       7     13      0         0     0      0  sg13g2_buf_16 12, sg13g2_slgcp_1 1
       8     13      0         0     0      0  sg13g2_buf_16 13
       9     26      0         0     0      0  sg13g2_buf_16 26
      10    111      0         0     0     13  sg13g2_buf_16 100, sg13g2_slgcp_1 11
      11    312     12         2     0      0  sg13g2_slgcp_1 275, sg13g2_buf_16 35, sg13g2_inv_1 2
      12    373      0         6     0      0  sg13g2_buf_16 361, sg13g2_slgcp_1 12
      13   1378      8      5058     0      0  sg13g2_buf_16 1372, sg13g2_slgcp_1 5, sg13g2_dlygate4sd1_1 1
      14    930    188      4895    10      2  sg13g2_buf_16 897, sg13g2_dlygate4sd1_1 25, sg13g2_buf_4 8
      15     37    270       107     2      0  sg13g2_buf_16 36, sg13g2_dlygate4sd1_1 1
      16     16      8        65     0      0  sg13g2_buf_16 16
      17      0      2         0     0      0  -
   clk_half from u_core.u_clocks.u_half_mux.u_cell/X
   level  cells  dummy registers SRAMs  other  masters
       0      1      0         0     0      0  sg13g2_mux2_2 1
       1      1      0         0     0      0  sg13g2_buf_16 1
       2      1      0         0     0      0  sg13g2_buf_16 1
       3      1      0         0     0      0  sg13g2_buf_16 1
       4      2      0         0     0      0  sg13g2_buf_16 2
       5      2      0         0     0      0  sg13g2_buf_16 2
       6      4      0         0     0      1  sg13g2_buf_16 4
       7     20      0        20     0      0  sg13g2_dlygate4sd1_1 20
   u_core.u_clocks.half_phase$_DFF_PN0_/CLK behind clk_core level 1
   u_core.u_clocks.u_half_mux.u_cell/A1 behind clk_core level 1

SRAM clock pins, arrival from the pad in ns:

=============================================================  =====  =====  =====
pin                                                            level  slow   fast
=============================================================  =====  =====  =====
u_core.u_unmix.u_coef_ram.u_macro/A_CLK                        14     2.419  1.095
u_core.u_event_out.u_queue_ram.u_macro/A_CLK                   14     2.525  1.151
u_core.u_front.u_delay_b.gen_fifo[0].u_fifo_ram.u_macro/A_CLK  14     2.534  1.170
u_core.u_unmix.u_feature_ram.u_macro/B_CLK                     14     2.586  1.187
u_core.u_unmix.u_feature_ram.u_macro/A_CLK                     14     2.587  1.188
u_core.u_front.u_delay_a.gen_fifo[2].u_fifo_ram.u_macro/A_CLK  14     2.588  1.180
u_core.u_front.u_delay_a.gen_fifo[3].u_fifo_ram.u_macro/A_CLK  14     2.588  1.181
u_core.u_front.u_delay_a.gen_fifo[0].u_fifo_ram.u_macro/A_CLK  14     2.611  1.204
u_core.u_front.u_delay_a.gen_fifo[1].u_fifo_ram.u_macro/A_CLK  14     2.612  1.203
u_core.u_front.u_delay_b.gen_fifo[2].u_fifo_ram.u_macro/A_CLK  14     2.670  1.247
u_core.u_front.u_delay_b.gen_fifo[3].u_fifo_ram.u_macro/A_CLK  15     2.728  1.263
u_core.u_front.u_delay_b.gen_fifo[1].u_fifo_ram.u_macro/A_CLK  15     2.939  1.389
=============================================================  =====  =====  =====
