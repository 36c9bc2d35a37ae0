#!/bin/bash
# Scan shift check of one level's stitched netlist: scan_shift.sh bank_partition | tau_top
# SCAN_ODB, SCAN_NETLIST, SCAN_CHAIN_LIST, PART_ODB and PART_CHAINS replace the usual inputs.
set -o pipefail

level=$1
build=${BUILD_DIR:-build}
openroad=${OPENROAD:-openroad}
work=$build/checks/$level
cells=${CELL_MODELS:-$build/checks/cells/asap7_cells.v}
part_odb=${PART_ODB:-$build/bank_partition/7_place.odb}
part_chains=${PART_CHAINS:-$build/bank_partition/scan_chains.txt}

fail() {
  echo "SCAN SHIFT FAIL $level: $*"
  exit 1
}

write_netlist() {
  local odb=$1 netlist=$2
  [[ -r $odb ]] || fail "$odb missing"
  SCAN_ODB=$odb SCAN_NETLIST=$netlist $openroad -no_init -exit -threads 4 \
    -log $netlist.log tests/scan_shift/write_netlist.tcl > /dev/null \
    || fail "netlist of $odb not written (see $netlist.log)"
}

mkdir -p "$work"
[[ -r $cells ]] || fail "cell models $cells missing"

# netlists and chain table
case $level in
  bank_partition)
    chains=${SCAN_CHAIN_LIST:-$part_chains}
    netlists=${SCAN_NETLIST:-$work/7_place.v}
    [[ -n $SCAN_NETLIST ]] || write_netlist "${SCAN_ODB:-$part_odb}" "$netlists"
    message=$(tclsh tests/scan_shift/chain_ports.tcl "$work/ports.txt" "$chains" 2>&1) || fail "$message"
    define=
    ;;
  tau_top)
    # The partitions' chains pass straight through to top ports top + 4p + j,
    # where top is the count of the top's own chains in tau_pkg, so the
    # partition's netlist stands in for its four instances.
    top=$(sed -n 's/.*parameter int SCAN_TOP_CHAINS = \([0-9]*\);.*/\1/p' rtl/tau_pkg.sv)
    [[ -n $top ]] || fail "SCAN_TOP_CHAINS not found in rtl/tau_pkg.sv"
    chains=${SCAN_CHAIN_LIST:-$build/tau_top/scan_chains.txt}
    top_netlist=${SCAN_NETLIST:-$work/7_place.v}
    [[ -n $SCAN_NETLIST ]] || write_netlist "${SCAN_ODB:-$build/tau_top/7_place.odb}" "$top_netlist"
    write_netlist "$part_odb" "$work/bank_partition.v"
    netlists="$top_netlist $work/bank_partition.v"
    message=$(tclsh tests/scan_shift/chain_ports.tcl "$work/ports.txt" "$chains" \
      $top "$part_chains" $((top + 4)) "$part_chains" $((top + 8)) "$part_chains" $((top + 12)) "$part_chains" 2>&1) || fail "$message"
    define=-DSCAN_TOP
    ;;
  *)
    fail "no such level"
    ;;
esac

# Clock gates of every drive strength that the netlists use take the behavioural model of ICGx1, renamed: the
# kit's ICGx2 to ICGx5 have the same pins and function, and the cell models from Liberty leave clock gates out.
icg_models=$work/icg_models.v
echo "// written by tests/scan_shift/scan_shift.sh from model/ICGx1_ASAP7_75t_L.v" > "$icg_models"
for master in $(grep -ho 'ICGx[0-9]_ASAP7_75t_[A-Z]*' $netlists | sort -u); do
  [[ $master == ICGx1_ASAP7_75t_L ]] && continue
  sed -n "s/^module ICGx1_ASAP7_75t_L /module $master /; /^module/,/^endmodule/p" model/ICGx1_ASAP7_75t_L.v >> "$icg_models"
done

# shift simulation
iverilog -g2012 $define -s scan_shift_tb -o "$work/scan_shift.vvp" rtl/tau_pkg.sv tests/scan_shift/scan_shift_tb.sv \
  $netlists "$cells" model/ICGx1_ASAP7_75t_L.v "$icg_models" model/fakeregfile_128x64.v > "$work/iverilog.log" 2>&1 \
  || { grep -i error "$work/iverilog.log" | head -5; fail "Icarus could not build the bench (see $work/iverilog.log)"; }
vvp -n "$work/scan_shift.vvp" +level=$level +ports="$work/ports.txt" > "$work/scan_shift.log" 2>&1
status=$?
grep -E '^(chain|SCAN SHIFT)' "$work/scan_shift.log"
if [[ $status -ne 0 ]] || ! grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log"; then
  grep -q '^SCAN SHIFT FAIL' "$work/scan_shift.log" || fail "simulation ended without a result (exit $status, see $work/scan_shift.log)"
  exit 1
fi
