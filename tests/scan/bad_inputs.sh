#!/usr/bin/env bash
# ============================================================================
# bad_inputs.sh
# Scan check against netlists derived from a good one
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

netlist=${1:?usage: bad_inputs.sh NETLIST CELL_MODEL...}
shift
cell_models=("$@")

out=${SCAN_OUT:-build/checks/scan/bad_inputs}
top=${SCAN_TOP:-lebrija_mcr}
mux_table=${SCAN_MUX_TABLE:-}
spares_in_use=${SCAN_SPARES_IN_USE:-}
mkdir -p "$out"

if [ ! -s "$netlist" ]; then
  echo "scan-bad-inputs: FAIL, netlist $netlist not found"
  exit 1
fi

# ----------------------------------------------------------------------------
# The first scan flop with plain clock and data nets
# ----------------------------------------------------------------------------

read -r flop_line flop_master flop_name flop_clock flop_data < <(awk '
  $1 ~ /^SDF/ && NF >= 2 { line = NR; master = $1; name = $2; text = ""; on = 1 }
  on { text = text " " $0 }
  on && /;[ \t]*$/ {
    on = 0
    clock = ""; data = ""
    if (match(text, /\.CLK\([A-Za-z_][A-Za-z0-9_]*\)/)) clock = substr(text, RSTART + 5, RLENGTH - 6)
    if (match(text, /\.D\([A-Za-z_][A-Za-z0-9_]*\)/)) data = substr(text, RSTART + 3, RLENGTH - 4)
    if (clock != "" && data != "") { print line, master, name, clock, data; exit }
  }' "$netlist")

if [ -z "${flop_data:-}" ]; then
  echo "scan-bad-inputs: FAIL, no scan flop with plain clock and data nets in $netlist"
  exit 1
fi

# Lines added at the end of the top module
add_to_top() {
  awk -v top="$top" -v extra="$1" '
    $1 == "module" && ($2 == top || index($2, top "(") == 1) { in_top = 1 }
    in_top && $1 == "endmodule" { printf "%s", extra; in_top = 0; added = 1 }
    { print }
    END { if (!added) exit 1 }' "$netlist"
}

# ----------------------------------------------------------------------------
# Derived netlists
# ----------------------------------------------------------------------------

# A functional flop off every chain, clocked and fed like the first scan flop
probe=probe_unchained_dff
mkdir -p "$out/unchained_flop"
add_to_top " DFFHQNx1_ASAP7_75t_L $probe (.CLK($flop_clock), .D($flop_data), .QN());
" > "$out/unchained_flop/netlist.v" || { echo "scan-bad-inputs: FAIL, top $top not found"; exit 1; }

# The first scan flop given a spare name, in its chain
mkdir -p "$out/spare_on_chain"
awk -v line="$flop_line" -v name="$flop_name" '
  NR == line { at = index($0, name); $0 = substr($0, 1, at - 1) "spare_c90r91_dff_0 " substr($0, at + length(name)) }
  { print }' "$netlist" > "$out/spare_on_chain/netlist.v"

# Two islands of eighteen spare cells, inputs tied low, resets tied high,
# outputs open. The second island takes SLVT masters throughout, so that
# the SLVT models of the flops and tie cells are compiled too.
island() {
  local name=$1 vt=$2
  local lo0=${name}_lo_0 lo1=${name}_lo_1 hi0=${name}_hi_0
  cat <<EOF
 wire $lo0;
 wire $lo1;
 wire $hi0;
 TIELOx1_ASAP7_75t_$vt ${name}_tielo_0 (.L($lo0));
 TIELOx1_ASAP7_75t_$vt ${name}_tielo_1 (.L($lo1));
 TIEHIx1_ASAP7_75t_$vt ${name}_tiehi_0 (.H($hi0));
 INVx1_ASAP7_75t_L ${name}_inv_0 (.A($lo0), .Y());
 INVx1_ASAP7_75t_SL ${name}_inv_1 (.A($lo0), .Y());
 INVx2_ASAP7_75t_L ${name}_inv_2 (.A($lo0), .Y());
 BUFx4_ASAP7_75t_L ${name}_buf_0 (.A($lo0), .Y());
 NAND2x1_ASAP7_75t_L ${name}_nand2_0 (.A($lo0), .B($lo0), .Y());
 NAND2x1_ASAP7_75t_SL ${name}_nand2_1 (.A($lo0), .B($lo0), .Y());
 NOR2x1_ASAP7_75t_L ${name}_nor2_0 (.A($lo0), .B($lo0), .Y());
 NOR2x1_ASAP7_75t_SL ${name}_nor2_1 (.A($lo0), .B($lo0), .Y());
 AND2x2_ASAP7_75t_L ${name}_and2_0 (.A($lo0), .B($lo0), .Y());
 AO21x1_ASAP7_75t_L ${name}_ao21_0 (.A1($lo0), .A2($lo0), .B($lo0), .Y());
 OA21x2_ASAP7_75t_L ${name}_oa21_0 (.A1($lo0), .A2($lo0), .B($lo0), .Y());
 AOI21x1_ASAP7_75t_SL ${name}_aoi21_0 (.A1($lo0), .A2($lo0), .B($lo0), .Y());
 OAI21x1_ASAP7_75t_L ${name}_oai21_0 (.A1($lo0), .A2($lo0), .B($lo0), .Y());
 AO32x1_ASAP7_75t_L ${name}_ao32_0 (.A1($lo0), .A2($lo0), .A3($lo0), .B1($lo0), .B2($lo0), .Y());
 XOR2x2_ASAP7_75t_L ${name}_xor2_0 (.A($lo0), .B($lo0), .Y());
 XNOR2x2_ASAP7_75t_L ${name}_xnor2_0 (.A($lo0), .B($lo0), .Y());
 DFFHQNx1_ASAP7_75t_$vt ${name}_dff_0 (.CLK($lo1), .D($lo1), .QN());
 DFFASRHQNx1_ASAP7_75t_$vt ${name}_dffr_0 (.CLK($lo1), .D($lo1), .RESETN($hi0), .SETN($hi0), .QN());
EOF
}
mkdir -p "$out/spares"
add_to_top "$(island spare_c90r90 L)
$(island spare_c91r90 SL)
" > "$out/spares/netlist.v"
spare_flops="spare_c90r90_dff_0 spare_c90r90_dffr_0 spare_c91r90_dff_0 spare_c91r90_dffr_0"

# The netlist itself without its multiplexer table, and with a table whose
# multiplexers drive themselves in place of their flops
declare -A case_table
if [ -n "$mux_table" ]; then
  if [ ! -f "$mux_table" ]; then
    echo "scan-bad-inputs: FAIL, multiplexer table $mux_table not found"
    exit 1
  fi
  for case in no_mux_table mux_not_flop; do
    mkdir -p "$out/$case"
    ln -sf "$(realpath "$netlist")" "$out/$case/netlist.v"
  done
  case_table[no_mux_table]=""
  awk 'NF { print $1, $2, $1 }' "$mux_table" > "$out/mux_not_flop/mux_table"
  case_table[mux_not_flop]=$out/mux_not_flop/mux_table
fi

# ----------------------------------------------------------------------------
# Checks and their expected outcomes
# ----------------------------------------------------------------------------

failures=0

# CASE EXPECTED_EXIT PATTERN...: every pattern must match a line of the check
expect() {
  local case=$1 expected=$2
  shift 2
  local log="$out/$case/check.log"
  local table=$mux_table
  [ -n "${case_table[$case]+set}" ] && table=${case_table[$case]}
  SCAN_OUT="$out/$case/check" SCAN_MUX_TABLE="$table" SCAN_SPARES_IN_USE="$spares_in_use" \
    bash tests/scan/run.sh "$out/$case/netlist.v" "${cell_models[@]}" > "$log" 2>&1
  local status=$?
  echo "-- $case"
  grep -E '^SCAN (flops|spare|in-use|muxes|input|unchained|clocked|TRACE|SHIFT|[0-9]+ more)|^SCAN chain .*(holds|joins|broken|forks|loops|ends)|^scan-check' "$log" \
    | sed 's/^/   /'
  local missing=""
  for pattern in "$@"; do
    grep -qE "$pattern" "$log" || missing="$missing '$pattern'"
  done
  if [ "$status" -eq "$expected" ] && [ -z "$missing" ]; then
    echo "scan-bad-inputs $case: PASS, check exit $status as expected"
  else
    echo "scan-bad-inputs $case: FAIL, check exit $status (expected $expected)${missing:+, no line matched$missing}"
    failures=$((failures + 1))
  fi
}

expect unchained_flop 1 \
  "^SCAN unchained flop $probe \\(DFFHQNx1_ASAP7_75t_L\\)$" \
  '^SCAN TRACE FAIL' \
  '^SCAN SHIFT PASS$'

expect spare_on_chain 1 \
  '^SCAN chain .* holds spare flop spare_c90r91_dff_0$' \
  '^SCAN spare flops [0-9]+, on chains 1,' \
  '^SCAN TRACE FAIL'

spare_patterns=()
for flop in $spare_flops; do
  spare_patterns+=("^  $flop ")
done
expect spares 0 \
  '^SCAN spare flops [0-9]+, on chains 0,' \
  '^SCAN TRACE PASS$' \
  '^SCAN SHIFT PASS$'
for pattern in "${spare_patterns[@]}"; do
  grep -qE "$pattern" "$out/spares/check/chains.rpt" 2>/dev/null || {
    echo "scan-bad-inputs spares: FAIL, chains.rpt does not list ${pattern#^  }"
    failures=$((failures + 1))
  }
done

# Without the table the chain stops at the multiplexer, and the flops behind
# it that are listed in use are left off every chain
cases=3
if [ -n "$mux_table" ]; then
  expect no_mux_table 1 \
    '^SCAN chain [0-9]+ +0 +- +[0-9]+ +broken after ' \
    '^SCAN TRACE FAIL'
  if [ -n "$spares_in_use" ]; then
    for flop in $(awk 'NF { print $3 }' "$mux_table"); do
      if grep -q "^$flop " "$spares_in_use"; then
        grep -qE "^  $flop +[A-Za-z0-9_]+$" "$out/no_mux_table/check/chains.rpt" 2>/dev/null || {
          echo "scan-bad-inputs no_mux_table: FAIL, chains.rpt does not list $flop as unchained"
          failures=$((failures + 1))
        }
      fi
    done
  fi

  expect mux_not_flop 1 \
    '^SCAN input fault: scan mux .*, which is not a flop$' \
    '^SCAN TRACE FAIL'
  cases=5
fi

if [ $failures -eq 0 ]; then
  echo "scan-bad-inputs: PASS ($cases cases as expected)"
  exit 0
fi
echo "scan-bad-inputs: FAIL ($failures expectations not met), logs in $out"
exit 1
