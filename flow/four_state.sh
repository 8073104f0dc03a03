#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

VARIANT=${VARIANT:-base}
RESULTS=${RESULTS_DIR:-build/orfs/results/ihp-sg13g2/evp_chip/$VARIANT}
PLACE_DB=${FOUR_STATE_DB:-$RESULTS/3_place.odb}
KIT=${PDK_ROOT:?PDK_ROOT must point to the kit folder}/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog

OUT=build/four_state
if [[ -n ${FOUR_STATE_SED:-} ]]; then
  OUT=$OUT/$(basename "$FOUR_STATE_SED" .sed)
fi
mkdir -p "$OUT"

MODELS=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_io/verilog/sg13g2_io.v"
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$PLACE_DB" tb/four_state_tb.v "${MODELS[@]}" ${FOUR_STATE_SED:+"$FOUR_STATE_SED"}; do
  if [[ ! -f $file ]]; then
    echo "four-state: FAIL missing $file"
    exit 1
  fi
done

# netlist of the placed database
echo "read_db $PLACE_DB
write_verilog $OUT/evp_chip_place.v" > "$OUT/write_netlist.tcl"
rm -f "$OUT/evp_chip_place.v"
if ! openroad -no_init -no_splash -exit "$OUT/write_netlist.tcl" > "$OUT/write_netlist.log" 2>&1 ||
    [[ ! -s $OUT/evp_chip_place.v ]] || grep -q '^\[ERROR' "$OUT/write_netlist.log"; then
  echo "four-state: FAIL no netlist from $PLACE_DB (see $OUT/write_netlist.log)"
  exit 1
fi

# bad input, then the delayed flop wrapper
cp "$OUT/evp_chip_place.v" "$OUT/evp_chip_sim.v"
if [[ -n ${FOUR_STATE_SED:-} ]]; then
  sed -i -f "$FOUR_STATE_SED" "$OUT/evp_chip_sim.v"
  if cmp -s "$OUT/evp_chip_place.v" "$OUT/evp_chip_sim.v"; then
    echo "four-state: FAIL $FOUR_STATE_SED changed nothing in the netlist"
    exit 1
  fi
fi
# the clock tree stage makes the clk_half divider size 2, which has the same function
sed -i 's/^\( *\)sg13g2_sdfrbpq_[12] /\1four_state_scan_flop /' "$OUT/evp_chip_sim.v"

# compile and run
# iverilog reports the kit's ifnone paths as unsupported, which matters only with -gspecify, so
# those lines are left out of what is shown.
if ! iverilog -g2005 -DFUNCTIONAL -s four_state_tb -o "$OUT/four_state.vvp" \
    tb/four_state_tb.v "$OUT/evp_chip_sim.v" "${MODELS[@]}" > "$OUT/compile.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$OUT/compile.log" | head -20 || true
  echo "four-state: FAIL compile (see $OUT/compile.log)"
  exit 1
fi

status=0
timeout 600 vvp -n "$OUT/four_state.vvp" > "$OUT/four_state.log" 2>&1 || status=$?
grep '^four-state' "$OUT/four_state.log" || true
if [[ $status -ne 0 ]] || ! grep -q '^four-state: PASS$' "$OUT/four_state.log"; then
  echo "four-state: FAIL simulation (exit $status, see $OUT/four_state.log)"
  exit 1
fi
