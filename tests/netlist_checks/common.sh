# Shared steps of the netlist checks

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_models=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
cell_primitives=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
             $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
simulator=tools/simulate_netlist.sh

# Stop with a FAIL line
fail() {
  echo "$check: $*"
  echo "$check: FAIL $level"
  exit 1
}

# Check the tools and the kit's models
check_tools() {
  command -v python3 > /dev/null || fail "python3 is not on PATH"
  [ -x "$simulator" ] || fail "the simulator hook $simulator is missing"
  for file in "$cell_models" "$cell_primitives" $sram_models; do
    [ -s "$file" ] || fail "kit model $file not found (is PDK_ROOT set?)"
  done
}

# Copy the netlists into the work folder, since the build can rewrite them during a run
copy_netlists() {
  local netlist name
  copies=()
  for netlist in "$@"; do
    [ -s "$netlist" ] || fail "netlist $netlist not found"
    name=$(basename "$netlist")
    cp "$netlist" "$work/$name" || fail "cannot copy $netlist"
    echo "$check: netlist $netlist ($(wc -c < "$netlist") bytes, sha256 $(sha256sum < "$netlist" | cut -c1-16))"
    copies+=("$work/$name")
  done
}

# Make the cell models, with a delay on every flop output
make_models() {
  python3 tests/netlist_checks/cell_models.py --cells "$cell_models" --delay "${FLOP_DELAY_NS:-0.1}" \
    --out "$work/sg13g2_stdcell.v" || fail "cell models could not be made"
}

# Write the file list: models, netlists, testbench
write_file_list() {
  local list=$1 testbench=$2
  shift 2
  {
    echo "+define+FUNCTIONAL"
    [ "$level" = tracker ] && echo "+define+TRACKER"
    echo "-v $cell_primitives"
    echo "-v $work/sg13g2_stdcell.v"
    for file in $sram_models; do echo "-v $file"; done
    printf '%s\n' "$@"
    echo "$testbench"
  } > "$list"
}
