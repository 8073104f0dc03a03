include = "signoff/evp_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/evp_chip/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/evp_chip/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/evp_chip/base/6_final.gds"

# pad views for the locked corners
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# output pads into the board load
# Every output drives 10 pF, above the 2.6 pF that the 30 mA pad's Liberty allows at the slow
# corner, while its delay tables reach 30 pF. The outside pin is held to those tables.
[[timing.macro_pin]]
name = [
  "u_pad_eo_clk.u_cell/pad",
  "u_pad_eo_valid.u_cell/pad",
  "gen_pad_eo_data[0].u_pad.u_cell/pad",
  "gen_pad_eo_data[1].u_pad.u_cell/pad",
  "gen_pad_eo_data[2].u_pad.u_cell/pad",
  "gen_pad_eo_data[3].u_pad.u_cell/pad",
  "gen_pad_eo_data[4].u_pad.u_cell/pad",
  "gen_pad_eo_data[5].u_pad.u_cell/pad",
  "gen_pad_eo_data[6].u_pad.u_cell/pad",
  "gen_pad_eo_data[7].u_pad.u_cell/pad",
  "u_pad_cc_strobe.u_cell/pad",
  "gen_pad_cc_code[0].u_pad.u_cell/pad",
  "gen_pad_cc_code[1].u_pad.u_cell/pad",
  "gen_pad_cc_code[2].u_pad.u_cell/pad",
  "gen_pad_cc_code[3].u_pad.u_cell/pad",
  "gen_pad_cc_code[4].u_pad.u_cell/pad",
  "gen_pad_cc_code[5].u_pad.u_cell/pad",
  "gen_pad_cc_code[6].u_pad.u_cell/pad",
  "gen_pad_cc_code[7].u_pad.u_cell/pad",
  "u_pad_spi_miso.u_cell/pad",
  "u_pad_irq.u_cell/pad",
]
reason = "the board load of 10 pF lies above the 30 mA pad's Liberty limit (2.6 pF at slow) but inside its delay tables, which reach 30 pF"

# scan replacement
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "flops are replaced by scan flops in the floorplan stage with their enables on scan_en, and the chains are stitched after placement"
