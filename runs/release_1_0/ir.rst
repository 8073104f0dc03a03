IR drop and power, release 1.0, clean checkout of c7dbc32 at 8 threads
======================================================================

Made by ``make release-reports REPORT_DIR=runs/release_1_0 RESULTS=build/release_1_0/orfs/results/ihp-sg13g2/evp_chip/base SIGNOFF_OUT=build/release_1_0/signoff/evp_chip-base RELEASE_RUN="release 1.0, clean checkout of c7dbc32 at 8 threads"`` from ``build/release_1_0/orfs/results/ihp-sg13g2/evp_chip/base/6_final.odb`` and the sign-off out folder ``build/release_1_0/signoff/evp_chip-base``, whose run reads SIGNOFF PASS.

Static drop per rail from sign-off's ir check, at the workload's power, against the specification's limit of 3% of the supply.

====  ========  =========  ================================  ===============
rail  drop (%)  drop (mV)  worst instance                    at (um)
====  ========  =========  ================================  ===============
VDD   0.61517   7.38       clkbuf_7_8_0_clk_core_in_regs     1203.6, 1061.67
VSS   0.52017   6.24       clkbuf_leaf_359_clk_core_in_regs  1850.64, 921.93
====  ========  =========  ================================  ===============

.. image:: ir_drop_vdd.png
   :alt: static drop of VDD

VDD drop map (``flow/ir_picture.py``), drawn from the 691901 instance voltages (filler cells included) in sign-off's ``ir/VDD.voltage.csv`` as the worst drop in each 30.24 um square. The colours run from blue to red in six equal bands with edges at 0.00, 1.23, 2.46, 3.69, 4.92, 6.15, 7.38 mV.

.. image:: ir_drop_vss.png
   :alt: static drop of VSS

VSS drop map (``flow/ir_picture.py``), drawn from the 691890 instance voltages (filler cells included) in sign-off's ``ir/VSS.voltage.csv`` as the worst drop in each 30.24 um square. The colours run from blue to red in six equal bands with edges at 0.00, 1.04, 2.08, 3.12, 4.16, 5.20, 6.24 mV.

Power
-----

Power of the final netlist with extracted parasitics on sign-off's simulated workload, from report.json.

===============  ==========  ====
figure           value       unit
===============  ==========  ====
total            82.524      mW
internal         60.174      mW
switching        22.325      mW
leakage          0.024       mW
clock network    28.646      mW
registers        17.574      mW
logic            5.731       mW
SRAMs            18.952      mW
pads             11.620      mW
workload length  189477.623  ns
workload energy  15636.433   nJ
===============  ==========  ====

Sign-off's notes on the power run:

- activity comes from a run without cell delays, so glitch power is left out

Current density
---------------

DC current density of the supply grid and the pad connections, from ``make current-density`` (``flow/current_density.py``) on the currents in sign-off's ir folder, against the technology LEF. The worst segment of each net and layer, as a share of its limit:

.. code-block:: text

   net    layer       segments   over   worst        mA  limit mA  where
   VDD    Metal1        495004      0   0.688    0.1789    0.2600  Metal1 (2651.060 1690.400)-(2651.230 1689.660) width 0.260
   VDD    Via1            9121      0   0.031    0.0619    2.0000  Via1 (1018.880 1462.860) 5 cuts
   VDD    Metal2          1854      0   0.027    0.0157    0.5800  Metal2 (342.150 1689.660)-(344.610 1689.660) width 0.290
   VDD    Via2            9121      0   0.031    0.0619    2.0000  Via2 (1019.080 1462.860) 5 cuts
   VDD    Metal3          2191      0   0.078    2.8080   36.0000  Metal3 (2745.000 1182.000)-(2745.000 1232.000) width 18.000
   VDD    Via3            9121      0   0.031    0.0619    2.0000  Via3 (1019.080 1462.860) 5 cuts
   VDD    Metal4          8159      0   0.078    2.4660   31.6000  Metal4 (2766.100 1182.000)-(2766.100 1232.000) width 15.800
   VDD    Via4           15840      0   0.134    0.0536    0.4000  Via4 (2533.135 1550.917) 1 cuts
   VDD    Metal5          9541      0   0.078    2.8080   36.0000  Metal5 (2765.000 1182.000)-(2765.000 1232.000) width 18.000
   VDD    TopVia1        10135      0   0.046    0.2596    5.6000  TopVia1 (2606.680 895.740) 4 cuts
   VDD    TopMetal1       9062      0   0.036    9.7910  270.0000  TopMetal1 (289.000 1369.500)-(289.000 1387.095) width 18.000
   VDD    TopVia2         1443      0   0.060    0.6034   10.0000  TopVia2 (414.280 1548.280) 1 cuts
   VDD    TopMetal2       7920      0   0.051    1.8030   35.2000  TopMetal2 (343.380 1548.280)-(354.380 1548.280) width 2.200
   note: VDD TopVia1: 2 segments matched no drawn shape and were judged at one cut
   note: VDD TopVia2: 278 segments matched no drawn shape and were judged at one cut
   note: VDD Via4: 4 segments matched no drawn shape and were judged at one cut
   VSS    Metal1        481544      0   0.546    0.1419    0.2600  Metal1 (431.320 1708.245)-(431.550 1708.830) width 0.260
   VSS    Via1            9150      0   0.029    0.0589    2.0000  Via1 (2115.265 1149.120) 5 cuts
   VSS    Metal2          1860      0   0.019    0.0108    0.5800  Metal2 (353.150 1693.440)-(355.610 1693.440) width 0.290
   VSS    Via2            9150      0   0.029    0.0589    2.0000  Via2 (2115.280 1149.120) 5 cuts
   VSS    Metal3          2197      0   0.054    1.9520   36.0000  Metal3 (289.000 1484.500)-(289.000 1527.000) width 18.000
   VSS    Via3            9150      0   0.029    0.0589    2.0000  Via3 (2115.280 1149.120) 5 cuts
   VSS    Metal4          9165      0   0.054    1.7150   31.6000  Metal4 (310.100 1484.500)-(310.100 1527.000) width 15.800
   VSS    Via4           16481      0   0.029    0.0589    2.0000  Via4 (2115.280 1149.120) 5 cuts
   VSS    Metal5         10191      0   0.057    0.2511    4.4000  Metal5 (2639.915 1582.980)-(2644.480 1582.980) width 2.200
   VSS    TopVia1        10255      0   0.082    0.1146    1.4000  TopVia1 (526.405 1662.980) 1 cuts
   VSS    TopMetal1       9241      0   0.044   11.9900  270.0000  TopMetal1 (309.000 1527.000)-(309.000 1532.675) width 18.000
   VSS    TopVia2         1869      0   0.051    0.5142   10.0000  TopVia2 (2644.480 1582.980) 1 cuts
   VSS    TopMetal2       8143      0   0.046    1.6200   35.2000  TopMetal2 (2644.480 1586.080)-(2655.380 1586.080) width 2.200
   note: VSS TopVia1: 9 segments matched no drawn shape and were judged at one cut
   note: VSS TopVia2: 24 segments matched no drawn shape and were judged at one cut

   VDD pad connections: 1670 segments, 0 over the limit, worst:
       0.078    2.4660 mA of   31.6000  Metal4 (2766.100 1182.000)-(2766.100 1232.000) width 15.800  IO_FILL_IO_EAST_8_0
       0.078    2.8080 mA of   36.0000  Metal5 (2765.000 1182.000)-(2765.000 1232.000) width 18.000  IO_FILL_IO_EAST_8_0
   VSS pad connections: 1754 segments, 0 over the limit, worst:
       0.054    1.7150 mA of   31.6000  Metal4 (310.100 1484.500)-(310.100 1527.000) width 15.800  u_pad_vss_w0.u_cell
       0.054    1.9520 mA of   36.0000  Metal5 (309.000 1484.500)-(309.000 1527.000) width 18.000  u_pad_vss_w0.u_cell

   PASS current density
