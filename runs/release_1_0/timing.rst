Timing, release 1.0, clean checkout of c7dbc32 at 8 threads
===========================================================

Made by ``make release-reports REPORT_DIR=runs/release_1_0 RESULTS=build/release_1_0/orfs/results/ihp-sg13g2/evp_chip/base SIGNOFF_OUT=build/release_1_0/signoff/evp_chip-base RELEASE_RUN="release 1.0, clean checkout of c7dbc32 at 8 threads"`` from ``build/release_1_0/orfs/results/ihp-sg13g2/evp_chip/base/6_final.odb`` and the sign-off out folder ``build/release_1_0/signoff/evp_chip-base``, whose run reads SIGNOFF PASS.

Worst slack in ns by mode and corner, from the slack check of sign-off's report.json. Sign-off times the modes func, shift, capture at every corner, with clocks propagated and its own extraction of the final layout. Recovery and removal are listed where the mode has such a check.

=======  ===============  ======  ======  ========  =======
mode     corner           setup   hold    recovery  removal
=======  ===============  ======  ======  ========  =======
func     slow_1p08V_125C  +0.052  +0.276  +0.925    +2.145
func     typ_1p20V_25C    +2.149  +0.135  +3.021    +1.237
func     fast_1p32V_m40C  +2.880  +0.054  +3.335    +0.743
shift    slow_1p08V_125C  +0.736  +0.276  +8.689    +1.390
shift    typ_1p20V_25C    +4.017  +0.135  +9.196    +0.741
shift    fast_1p32V_m40C  +5.751  +0.054  +9.428    +0.391
capture  slow_1p08V_125C  +0.736  +0.276  +8.689    +1.390
capture  typ_1p20V_25C    +4.017  +0.135  +9.196    +0.741
capture  fast_1p32V_m40C  +5.751  +0.054  +9.428    +0.391
=======  ===============  ======  ======  ========  =======

Project's own sessions
----------------------

The paths and interface slacks below are not in sign-off's report. They come from the project's own OpenSTA sessions (``flow/release_timing.tcl``), one for each corner, each with that corner's standard cell, SRAM and pad Liberty files as the flow's configuration lists them, sign-off's SPEF of the corner and ``constraints/func.sdc``, in on-chip-variation analysis with recovery and removal checks on. The constraints set the derates that sign-off requires and applies, 5% early and 5% late on cells and nets. The functional mode's worst slack in these sessions against sign-off's:

===============  ==========  ===============  =========  ==============
corner           setup, own  setup, sign-off  hold, own  hold, sign-off
===============  ==========  ===============  =========  ==============
slow_1p08V_125C  +0.052      +0.052           +0.276     +0.276
typ_1p20V_25C    +2.149      +2.149           +0.135     +0.135
fast_1p32V_m40C  +2.880      +2.880           +0.054     +0.054
===============  ==========  ===============  =========  ==============

Interfaces
----------

Budgets are the input and output delays of the functional mode as the timer holds them, in ns at the named clock. Slack is the worst of the paths from the inputs or to the outputs over the corners slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C, with the corner where it occurs.

============  =====  =========  =========  =========  ============  ===========
interface     ports  clock      max delay  min delay  setup slack   hold slack
============  =====  =========  =========  =========  ============  ===========
ADC A         17     clk_adc_a  4.50       1.00       +0.249 slow   +1.838 fast
ADC B         17     clk_adc_b  4.50       1.00       +0.506 slow   +1.899 fast
event output  9      clk_eo     7.50       -2.00      +2.902 slow   +0.942 slow
charge code   8      clk_cc     7.50       -2.00      +3.241 slow   +1.027 slow
SPI inputs    2      clk_spi    16.00      0.00       +2.950 slow   +0.853 fast
SPI output    1      clk_spi    18.00      0.00       +14.204 slow  +2.362 fast
irq           1      clk_half   0.00       0.00       +9.203 slow   +2.385 fast
============  =====  =========  =========  =========  ============  ===========

Worst setup paths
-----------------

The 10 worst setup paths of the functional mode at slow_1p08V_125C, one for each endpoint, shortened from the report_checks form to the start and end, the clock network delays, the 3 largest delays on the data path and the slack. Times are in ns.

.. code-block:: text

   Startpoint: u_core.u_unmix.operand_pass$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_unmix.gen_lane[1].u_lane.partial[0][6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      2.487    2.487   clock network delay (propagated)
      0.396    2.884 ^ u_core.u_unmix.operand_pass$_DFF_P_/Q (sg13g2_sdfrbpq_2)
      0.270    5.582 ^ _105130_/X (sg13g2_xor2_1)
      0.275   10.140 ^ _105735_/Y (sg13g2_xnor2_1)
              10.142   data arrival time (53 pins)
      2.311   10.644   clock network delay (propagated)
               0.052   slack (MET)

   Startpoint: u_core.u_unmix.gen_lane[1].u_lane.product[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_unmix.gen_lane[1].u_lane.gen_sum[1].total[50]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      2.401    2.401   clock network delay (propagated)
      0.464    2.865 ^ u_core.u_unmix.gen_lane[1].u_lane.product[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
      0.283    3.682 v _186785_/Y (sg13g2_o21ai_1)
      0.330    9.432 v _187506_/Y (sg13g2_nand3_1)
              10.049   data arrival time (46 pins)
      2.187   10.520   clock network delay (propagated)
               0.084   slack (MET)

   Startpoint: u_core.u_unmix.gen_lane[1].u_lane.product[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_unmix.gen_lane[1].u_lane.gen_sum[1].total[52]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      2.401    2.401   clock network delay (propagated)
      0.464    2.865 ^ u_core.u_unmix.gen_lane[1].u_lane.product[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
      0.283    3.682 v _186785_/Y (sg13g2_o21ai_1)
      0.278    5.183 v _187369_/Y (sg13g2_nand3_1)
              10.027   data arrival time (48 pins)
      2.186   10.519   clock network delay (propagated)
               0.121   slack (MET)

   Startpoint: u_core.u_unmix.u_feature_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_unmix.feature_q[28]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      2.586    2.586   clock network delay (propagated)
      6.916    9.502 ^ u_core.u_unmix.u_feature_ram.u_macro/B_DOUT[28] (RM_IHPSG13_2P_512x32_c2_bm_bist)
      0.208    9.710 ^ drive_buffer_152/X (sg13g2_buf_4)
      0.235    9.945 ^ wire43560/X (sg13g2_buf_4)
               9.952   data arrival time (5 pins)
      2.192   10.525   clock network delay (propagated)
               0.126   slack (MET)

   Startpoint: u_core.u_unmix.gen_lane[1].u_lane.product[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_unmix.gen_lane[1].u_lane.gen_sum[1].total[44]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      2.401    2.401   clock network delay (propagated)
      0.464    2.865 ^ u_core.u_unmix.gen_lane[1].u_lane.product[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
      0.283    3.682 v _186785_/Y (sg13g2_o21ai_1)
      0.278    5.183 v _187369_/Y (sg13g2_nand3_1)
               9.974   data arrival time (47 pins)
      2.190   10.523   clock network delay (propagated)
               0.157   slack (MET)

   Startpoint: u_core.u_unmix.u_feature_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_unmix.feature_q[25]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      2.586    2.586   clock network delay (propagated)
      6.917    9.504 ^ u_core.u_unmix.u_feature_ram.u_macro/B_DOUT[25] (RM_IHPSG13_2P_512x32_c2_bm_bist)
      0.185    9.689 ^ drive_buffer_150/X (sg13g2_buf_4)
      0.215    9.904 ^ wire43563/X (sg13g2_buf_4)
               9.914   data arrival time (5 pins)
      2.191   10.524   clock network delay (propagated)
               0.163   slack (MET)

   Startpoint: u_core.u_unmix.gen_lane[1].u_lane.product[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_unmix.gen_lane[1].u_lane.gen_sum[1].total[38]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      2.401    2.401   clock network delay (propagated)
      0.464    2.865 ^ u_core.u_unmix.gen_lane[1].u_lane.product[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
      0.283    3.682 v _186785_/Y (sg13g2_o21ai_1)
      0.278    5.183 v _187369_/Y (sg13g2_nand3_1)
               9.978   data arrival time (46 pins)
      2.205   10.538   clock network delay (propagated)
               0.188   slack (MET)

   Startpoint: u_core.u_unmix.gen_lane[0].u_lane.product[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_unmix.gen_lane[0].u_lane.gen_sum[0].total[50]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      2.408    2.408   clock network delay (propagated)
      0.504    2.912 ^ u_core.u_unmix.gen_lane[0].u_lane.product[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
      0.316    3.983 v _185456_/Y (sg13g2_o21ai_1)
      0.242    9.262 ^ _186124_/Y (sg13g2_o21ai_1)
               9.927   data arrival time (53 pins)
      2.133   10.466   clock network delay (propagated)
               0.193   slack (MET)

   Startpoint: u_core.u_unmix.gen_lane[1].u_lane.product[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_unmix.gen_lane[1].u_lane.gen_sum[1].total[42]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      2.401    2.401   clock network delay (propagated)
      0.464    2.865 ^ u_core.u_unmix.gen_lane[1].u_lane.product[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
      0.283    3.682 v _186785_/Y (sg13g2_o21ai_1)
      0.278    5.183 v _187369_/Y (sg13g2_nand3_1)
               9.927   data arrival time (47 pins)
      2.190   10.523   clock network delay (propagated)
               0.204   slack (MET)

   Startpoint: u_core.u_unmix.u_feature_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_unmix.feature_q[23]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      2.586    2.586   clock network delay (propagated)
      7.003    9.590 ^ u_core.u_unmix.u_feature_ram.u_macro/B_DOUT[23] (RM_IHPSG13_2P_512x32_c2_bm_bist)
      0.264    9.853 ^ wire43565/X (sg13g2_buf_4)
      0.010    9.864 ^ u_core.u_unmix.feature_q[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
               9.864   data arrival time (4 pins)
      2.193   10.526   clock network delay (propagated)
               0.204   slack (MET)

Worst hold paths
----------------

The 10 worst hold paths of the functional mode at fast_1p32V_m40C, shortened the same way.

.. code-block:: text

   Startpoint: u_core.u_front.u_delay_b.gen_entry[0].gen_word[15].buffer_value[11]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_front.u_delay_b.gen_fifo[3].u_fifo_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      1.020    1.020   clock network delay (propagated)
      0.127    1.146 ^ u_core.u_front.u_delay_b.gen_entry[0].gen_word[15].buffer_value[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.245    1.391 ^ hold44398/X (sg13g2_dlygate4sd3_1)
      0.248    1.708 ^ hold44399/X (sg13g2_dlygate4sd3_1)
               1.709   data arrival time (6 pins)
      1.263    1.263   clock network delay (propagated)
               0.054   slack (MET)

   Startpoint: u_core.u_front.u_delay_b.gen_entry[0].gen_word[15].buffer_value[10]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_front.u_delay_b.gen_fifo[3].u_fifo_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      1.019    1.019   clock network delay (propagated)
      0.129    1.148 ^ u_core.u_front.u_delay_b.gen_entry[0].gen_word[15].buffer_value[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.248    1.396 ^ hold44225/X (sg13g2_dlygate4sd3_1)
      0.249    1.711 ^ hold44226/X (sg13g2_dlygate4sd3_1)
               1.712   data arrival time (6 pins)
      1.263    1.263   clock network delay (propagated)
               0.061   slack (MET)

   Startpoint: u_core.u_front.u_delay_b.gen_entry[0].gen_word[15].buffer_value[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_front.u_delay_b.gen_fifo[3].u_fifo_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      1.021    1.021   clock network delay (propagated)
      0.128    1.149 ^ u_core.u_front.u_delay_b.gen_entry[0].gen_word[15].buffer_value[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.242    1.390 ^ hold44533/X (sg13g2_dlygate4sd3_1)
      0.253    1.707 ^ hold44534/X (sg13g2_dlygate4sd3_1)
               1.708   data arrival time (6 pins)
      1.263    1.263   clock network delay (propagated)
               0.063   slack (MET)

   Startpoint: u_core.u_front.u_delay_b.gen_entry[0].gen_word[15].buffer_value[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_front.u_delay_b.gen_fifo[3].u_fifo_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      1.020    1.020   clock network delay (propagated)
      0.134    1.154 ^ u_core.u_front.u_delay_b.gen_entry[0].gen_word[15].buffer_value[6]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.247    1.401 ^ hold44514/X (sg13g2_dlygate4sd3_1)
      0.248    1.715 ^ hold44515/X (sg13g2_dlygate4sd3_1)
               1.715   data arrival time (6 pins)
      1.263    1.263   clock network delay (propagated)
               0.063   slack (MET)

   Startpoint: u_core.u_front.u_delay_b.gen_entry[1].gen_word[15].buffer_value[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_front.u_delay_b.gen_fifo[3].u_fifo_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      1.027    1.027   clock network delay (propagated)
      0.130    1.157 ^ u_core.u_front.u_delay_b.gen_entry[1].gen_word[15].buffer_value[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.243    1.400 ^ hold45537/X (sg13g2_dlygate4sd3_1)
      0.249    1.714 ^ hold44412/X (sg13g2_dlygate4sd3_1)
               1.714   data arrival time (6 pins)
      1.263    1.263   clock network delay (propagated)
               0.064   slack (MET)

   Startpoint: u_core.u_front.u_delay_b.gen_entry[0].gen_word[15].buffer_value[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_front.u_delay_b.gen_fifo[3].u_fifo_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      1.020    1.020   clock network delay (propagated)
      0.131    1.151 ^ u_core.u_front.u_delay_b.gen_entry[0].gen_word[15].buffer_value[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.246    1.397 ^ hold44505/X (sg13g2_dlygate4sd3_1)
      0.250    1.713 ^ hold44506/X (sg13g2_dlygate4sd3_1)
               1.714   data arrival time (6 pins)
      1.263    1.263   clock network delay (propagated)
               0.064   slack (MET)

   Startpoint: u_core.u_front.u_delay_b.gen_entry[0].gen_word[15].buffer_value[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_front.u_delay_b.gen_fifo[3].u_fifo_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      1.020    1.020   clock network delay (propagated)
      0.134    1.154 ^ u_core.u_front.u_delay_b.gen_entry[0].gen_word[15].buffer_value[5]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.246    1.399 ^ hold44507/X (sg13g2_dlygate4sd3_1)
      0.250    1.714 ^ hold44508/X (sg13g2_dlygate4sd3_1)
               1.715   data arrival time (6 pins)
      1.263    1.263   clock network delay (propagated)
               0.065   slack (MET)

   Startpoint: u_core.u_front.u_delay_b.gen_entry[0].gen_word[15].buffer_value[7]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_front.u_delay_b.gen_fifo[3].u_fifo_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      1.021    1.021   clock network delay (propagated)
      0.139    1.160 ^ u_core.u_front.u_delay_b.gen_entry[0].gen_word[15].buffer_value[7]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.250    1.410 ^ hold45561/X (sg13g2_dlygate4sd3_1)
      0.246    1.722 ^ hold44567/X (sg13g2_dlygate4sd3_1)
               1.723   data arrival time (6 pins)
      1.263    1.263   clock network delay (propagated)
               0.067   slack (MET)

   Startpoint: u_core.u_front.u_delay_b.gen_entry[1].gen_word[15].buffer_value[3]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_front.u_delay_b.gen_fifo[3].u_fifo_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      1.026    1.026   clock network delay (propagated)
      0.132    1.158 ^ u_core.u_front.u_delay_b.gen_entry[1].gen_word[15].buffer_value[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.245    1.403 ^ hold45549/X (sg13g2_dlygate4sd3_1)
      0.250    1.719 ^ hold44536/X (sg13g2_dlygate4sd3_1)
               1.720   data arrival time (6 pins)
      1.263    1.263   clock network delay (propagated)
               0.069   slack (MET)

   Startpoint: u_core.u_front.u_delay_b.gen_entry[0].gen_word[12].buffer_value[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_front.u_delay_b.gen_fifo[3].u_fifo_ram.u_macro (rising edge-triggered flip-flop clocked by clk_core)
      Delay     Time   Description
      1.036    1.036   clock network delay (propagated)
      0.137    1.173 ^ u_core.u_front.u_delay_b.gen_entry[0].gen_word[12].buffer_value[5]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.250    1.423 ^ hold45526/X (sg13g2_dlygate4sd3_1)
      0.244    1.726 ^ hold44375/X (sg13g2_dlygate4sd3_1)
               1.727   data arrival time (6 pins)
      1.263    1.263   clock network delay (propagated)
               0.074   slack (MET)
