#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
export LC_ALL=C

VARIANT=${VARIANT:-base}
RESULTS=${RESULTS_DIR:-build/orfs/results/ihp-sg13g2/evp_chip/$VARIANT}
SCAN_SOURCE=${SCAN_SOURCE:-$RESULTS/6_final.v}
SCAN_TABLE=${SCAN_TABLE:-$RESULTS/scan_chains.tsv}
SCAN_MARGIN=${SCAN_MARGIN:-256}
SCAN_TIMEOUT=${SCAN_TIMEOUT:-600}
KIT=${PDK_ROOT:?PDK_ROOT must point to the kit folder}/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog

OUT=build/scan_shift
if [[ -n ${SCAN_SED:-} ]]; then
  OUT=$OUT/$(basename "$SCAN_SED" .sed)
fi
mkdir -p "$OUT"

fail() {
  echo "scan-shift: FAIL $*"
  exit 1
}

[[ $SCAN_MARGIN =~ ^[0-9]+$ && $SCAN_MARGIN -ge 64 ]] || fail "SCAN_MARGIN must be 64 cycles or more, not $SCAN_MARGIN"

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
for file in "$SCAN_SOURCE" "$SCAN_TABLE" tb/scan_shift_tb.v "${MODELS[@]}" ${SCAN_SED:+"$SCAN_SED"}; do
  [[ -f $file ]] || fail "missing $file"
done

# netlist, written from the database when given one
NETLIST=$OUT/evp_chip_scan.v
rm -f "$NETLIST"
case $SCAN_SOURCE in
  *.odb)
    echo "read_db $SCAN_SOURCE
write_verilog $NETLIST" > "$OUT/write_netlist.tcl"
    if ! openroad -no_init -no_splash -exit "$OUT/write_netlist.tcl" > "$OUT/write_netlist.log" 2>&1 ||
        [[ ! -s $NETLIST ]] || grep -q '^\[ERROR' "$OUT/write_netlist.log"; then
      fail "no netlist from $SCAN_SOURCE (see $OUT/write_netlist.log)"
    fi
    ;;
  *.v)
    cp "$SCAN_SOURCE" "$NETLIST"
    ;;
  *)
    fail "$SCAN_SOURCE is neither a database (.odb) nor a netlist (.v)"
    ;;
esac
echo "scan-shift: netlist from $SCAN_SOURCE"

# chain table
# Names are compared without backslashes, because the database escapes brackets in instance
# names and the netlist writes them as escaped identifiers.
rm -f "$OUT/table_flops.txt" "$OUT/table_latches.txt"
awk -F'\t' -v out="$OUT" '
  /^#/ || (NR == 1 && $1 !~ /^[0-9]+$/) { next }
  NF != 5 || $1 !~ /^[0-3]$/ || $2 !~ /^[0-9]+$/ || ($4 != "flop" && $4 != "latch") {
    bad++
    if (bad <= 5) print "scan-shift: bad table row " NR ": " $0
    next
  }
  {
    name = $3
    gsub(/\\/, "", name)
    if (name in seen) { twice++; if (twice <= 5) print "scan-shift: " name " is in the table twice" }
    seen[name] = 1
    if (($1, $2) in position) { bad++; print "scan-shift: chain " $1 " has position " $2 " twice" }
    position[$1, $2] = 1
    elements[$1]++
    if ($4 == "flop") { flops[$1]++; print name > (out "/table_flops.txt") }
    else { latches[$1]++; print name > (out "/table_latches.txt") }
  }
  END {
    for (k = 0; k < 4; k++) {
      for (p = 0; p < elements[k]; p++) if (!((k, p) in position)) { gaps++; break }
      printf "scan-shift: chain %d: %d flops, %d lock-up latches\n", k, flops[k], latches[k]
      if (flops[k] < 1) empty++
      lengths = lengths " " flops[k] + 0
    }
    print substr(lengths, 2) > (out "/lengths.txt")
    if (bad + twice + gaps + empty > 0) {
      printf "scan-shift: FAIL table: %d bad rows, %d names twice, %d chains with a gap in the positions, %d chains without a flop\n", bad, twice, gaps, empty
      exit 1
    }
  }' "$SCAN_TABLE" || exit 1
touch "$OUT/table_flops.txt" "$OUT/table_latches.txt"
read -r LENGTH0 LENGTH1 LENGTH2 LENGTH3 < "$OUT/lengths.txt"
longest=$(printf '%s\n' "$LENGTH0" "$LENGTH1" "$LENGTH2" "$LENGTH3" | sort -n | tail -1)
shortest=$(printf '%s\n' "$LENGTH0" "$LENGTH1" "$LENGTH2" "$LENGTH3" | sort -n | head -1)
echo "scan-shift: lengths $LENGTH0 $LENGTH1 $LENGTH2 $LENGTH3, spread $((longest - shortest)) flops"

# table against the netlist
# A register that makes a clock is kept out of the chains with its scan input on its own data
# input, so that it runs as in functional use while shifting. Any other register off the chains
# fails.
awk '
  $1 ~ /^sg13g2_sdf/ { cell = $1; name = $2; gsub(/\\/, "", name); data = ""; scan = ""; inside = 1 }
  inside {
    if (match($0, /\.D\([^)]*\)/)) data = substr($0, RSTART + 3, RLENGTH - 4)
    if (match($0, /\.SCD\([^)]*\)/)) scan = substr($0, RSTART + 5, RLENGTH - 6)
    if (/\);/) {
      print cell "\t" name "\t" (data != "" && data == scan ? "on_data" : "other")
      inside = 0
    }
  }' "$NETLIST" > "$OUT/netlist_flops.txt"
others=$(awk -F'\t' '$1 != "sg13g2_sdfrbpq_1" && $1 != "sg13g2_sdfrbpq_2" { print $1 }' "$OUT/netlist_flops.txt" | sort -u | tr '\n' ' ')
[[ -z $others ]] || fail "scan flop cells without a delayed wrapper in the testbench: $others"
cut -f2 "$OUT/netlist_flops.txt" | sort > "$OUT/netlist_flop_names.txt"
awk '$1 == "sg13g2_dllrq_1" { name = $2; gsub(/\\/, "", name); print name }' "$NETLIST" | sort > "$OUT/netlist_latch_names.txt"
sort -o "$OUT/table_flops.txt" "$OUT/table_flops.txt"
sort -o "$OUT/table_latches.txt" "$OUT/table_latches.txt"
comm -23 "$OUT/netlist_flop_names.txt" "$OUT/table_flops.txt" > "$OUT/off_chain.txt"
kept_out=$(awk -F'\t' 'NR == FNR { off[$0] = 1; next } ($2 in off) && $3 == "on_data" { print $2 }' \
  "$OUT/off_chain.txt" "$OUT/netlist_flops.txt" | sort)
stray=$(comm -23 "$OUT/off_chain.txt" <(printf '%s\n' "$kept_out" | sed '/^$/d'))
unknown_flops=$(comm -13 "$OUT/netlist_flop_names.txt" "$OUT/table_flops.txt" | wc -l)
unknown_latches=$(comm -13 "$OUT/netlist_latch_names.txt" "$OUT/table_latches.txt" | wc -l)
echo "scan-shift: $(wc -l < "$OUT/netlist_flop_names.txt") scan flops in the netlist," \
  "$(wc -l < "$OUT/off_chain.txt") off the chains, $unknown_flops table flops and $unknown_latches table latches not in the netlist"
if [[ -n $kept_out ]]; then
  echo "scan-shift: kept out with the scan input on the data input:" $kept_out
fi
if [[ -n $stray || $unknown_flops -ne 0 || $unknown_latches -ne 0 ]]; then
  [[ -z $stray ]] || echo "scan-shift: off the chains with another scan input:" $(head -5 <<< "$stray")
  comm -13 "$OUT/netlist_flop_names.txt" "$OUT/table_flops.txt" | head -5
  comm -13 "$OUT/netlist_latch_names.txt" "$OUT/table_latches.txt" | head -5
  fail "table and netlist disagree"
fi

# bad input, then the delayed flop wrappers
SIM_NETLIST=$OUT/evp_chip_sim.v
cp "$NETLIST" "$SIM_NETLIST"
if [[ -n ${SCAN_SED:-} ]]; then
  sed -i -f "$SCAN_SED" "$SIM_NETLIST"
  if cmp -s "$NETLIST" "$SIM_NETLIST"; then
    fail "$SCAN_SED changed nothing in the netlist"
  fi
fi
sed -i 's/^\( *\)sg13g2_sdfrbpq_\([12]\) /\1scan_shift_flop_\2 /' "$SIM_NETLIST"

# compile and run
if ! iverilog -g2005 -DFUNCTIONAL -s scan_shift_tb -o "$OUT/scan_shift.vvp" \
    -Pscan_shift_tb.LENGTH0="$LENGTH0" -Pscan_shift_tb.LENGTH1="$LENGTH1" \
    -Pscan_shift_tb.LENGTH2="$LENGTH2" -Pscan_shift_tb.LENGTH3="$LENGTH3" \
    -Pscan_shift_tb.CYCLES=$((longest + SCAN_MARGIN)) \
    tb/scan_shift_tb.v "$SIM_NETLIST" "${MODELS[@]}" > "$OUT/compile.log" 2>&1; then
  grep -v 'ifnone with an edge-sensitive path' "$OUT/compile.log" | head -20 || true
  fail "compile (see $OUT/compile.log)"
fi

status=0
start=$SECONDS
timeout "$SCAN_TIMEOUT" vvp -n "$OUT/scan_shift.vvp" > "$OUT/scan_shift.log" 2>&1 || status=$?
grep '^scan-shift' "$OUT/scan_shift.log" || true
echo "scan-shift: simulation took $((SECONDS - start)) s"
if [[ $status -eq 124 ]]; then
  fail "simulation timed out after $SCAN_TIMEOUT s"
fi
if [[ $status -ne 0 ]] || ! grep -q '^scan-shift: PASS$' "$OUT/scan_shift.log"; then
  fail "simulation (exit $status, see $OUT/scan_shift.log)"
fi
