#!/bin/sh
# Rajah-FHA scan flush

set -u
cd "$(dirname "$0")/.."
project=$(pwd)
jobs=${NUM_CORES:-4}
started=$(date +%s)

fail() {
  echo "FAIL scan_flush: $1"
  exit 1
}

# check the inputs and tools
if [ $# -lt 1 ]; then
  fail "usage: scripts/scan_flush.sh DATABASE [OUTPUT_DIR]"
fi
database=$(realpath -m "$1")
out=$(realpath -m "${2:-build/scan_flush}")
[ -f "$database" ] || fail "$database not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the cell libraries cannot be found"
for tool in openroad yosys verilator tclsh; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rm -rf "$out/obj" "$out/netlist.v" "$out/chains.txt" "$out/pass.txt" "$out/cells.v" "$out/clock_gates.v" "$out/macros.v" "$out"/*.log
mkdir -p "$out"

# write the netlist and trace the chains
echo "scan_flush: writing the netlist of $database"
NETLIST_DB=$database NETLIST_DIR=$out timeout 600 \
  openroad -no_init -no_splash -exit -threads "$jobs" scripts/write_netlist.tcl > "$out/write_netlist.log" 2>&1
grep -E '^(write_netlist: chain|FIGURE|PASS|FAIL)' "$out/write_netlist.log"
grep -q '^PASS write_netlist' "$out/write_netlist.log" || fail "netlist not written, see $out/write_netlist.log"
[ "$(tail -n +2 "$out/chains.txt" | wc -l)" -gt 0 ] || fail "no chain in $out/chains.txt"
[ "$(tail -n +2 "$out/pass.txt" | wc -l)" -eq 288 ] || fail "$out/pass.txt does not place all 288 pass-through outputs"

# build the cell models from the typical Liberty functions
# The kit ships Verilog for the RVT cells only, written with UDP tables.
libraries=$(echo 'source flow/settings.tcl; puts [stdcell_libs typical]' | tclsh) \
  || fail "cannot list the libraries from flow/settings.tcl"
reads=""
for library in $libraries; do
  [ -f "$library" ] || fail "$library not found"
  reads="$reads read_liberty -ignore_miss_func $library;"
done
echo "scan_flush: building cell models from $(echo $libraries | wc -w) Liberty files"
yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || fail "yosys could not read the libraries, see $out/cells.log"

# model each clock gate used
# Liberty gives the gates as a state table, which yosys skips.
: > "$out/clock_gates.v"
for gate in $(grep -oE '^ ICGx[0-9a-zA-Z]+_ASAP7_75t_[A-Z]+ ' "$out/netlist.v" | sort -u); do
  cat >> "$out/clock_gates.v" <<EOF
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

# find a model for every master
grep -E '^ [A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(' "$out/netlist.v" | awk '{ print $1 }' | sort -u > "$out/masters.txt"
[ -s "$out/masters.txt" ] || fail "no cell found in $out/netlist.v"
cat "$out/cells.v" "$out/clock_gates.v" "$out/macros.v" | grep -oE '^module [A-Za-z0-9_]+' \
  | cut -d' ' -f2 | sort -u > "$out/models.txt"
missing=$(comm -23 "$out/masters.txt" "$out/models.txt" | tr '\n' ' ')
[ -z "$missing" ] || fail "no model for $missing"
echo "scan_flush: $(wc -l < "$out/masters.txt") masters, $(grep -c '^module' "$out/clock_gates.v") clock gate models"

# build the simulation
# The dataflow optimizer and C++ optimization are turned off, because they
# more than double the build time and the run takes under a second anyway.
echo "scan_flush: building with Verilator"
build_start=$(date +%s)
timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --timescale 1ns/1ps \
  -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_flush_tb --Mdir "$out/obj" -o scan_flush \
  scripts/scan_flush_tb.sv "$out/netlist.v" "$out/cells.v" "$out/clock_gates.v" "$out/macros.v" \
  > "$out/build.log" 2>&1 || fail "Verilator build failed, see $out/build.log"
build_seconds=$(( $(date +%s) - build_start ))
echo "scan_flush: built in $build_seconds s"

# shift every chain
run_start=$(date +%s)
timeout 600 "$out/obj/scan_flush" +chains="$out/chains.txt" +pass="$out/pass.txt" > "$out/run.log" 2>&1
run_seconds=$(( $(date +%s) - run_start ))
grep -E '^(scan_flush|CHAIN|PASS_OUT|SCAN)' "$out/run.log"
echo "scan_flush: simulated in $run_seconds s"

# read the verdict
chains=$(tail -n +2 "$out/chains.txt" | wc -l)
checked=$(grep -c '^CHAIN .* ok$' "$out/run.log")
failed=$(grep -c '^CHAIN .* FAIL$' "$out/run.log")
total_seconds=$(( $(date +%s) - started ))
grep '^CHAIN ' "$out/run.log" | while read -r word chain domain rest; do
  set -- $rest
  echo "FIGURE scan_chain_length_$chain $4"
done
echo "FIGURE scan_chains $chains"
echo "FIGURE scan_chains_failed $failed"
echo "FIGURE scan_flush_build_seconds $build_seconds"
echo "FIGURE scan_flush_run_seconds $run_seconds"
echo "FIGURE scan_flush_seconds $total_seconds"
grep -q '^SCAN PASS' "$out/run.log" || fail "$failed of $chains chains failed, the pass-through check failed or the run gave no verdict, see $out/run.log"
[ "$checked" -eq "$chains" ] || fail "$checked of $chains chains checked"
echo "PASS scan_flush: $chains chains shift their pattern through with the traced length and polarity, and pass_out carries the chain data during shift and pass_in two cycles late after it, in $total_seconds s"
exit 0
