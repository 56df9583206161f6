#!/usr/bin/env bash
# Scan shift simulation of the placed netlist: scan_sim.sh PLACED_ODB SCAN_CHAINS_REPORT WORK_DIR
set -u -o pipefail

odb=$1
report=$2
work=$3

fail() {
    echo "scan-sim: $*"
    echo "scan-sim: FAIL"
    exit 1
}

for tool in openroad iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done

pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$pdk/sg13g2_stdcell/verilog
srams=$pdk/sg13g2_sram/verilog
models=(
    $cells/sg13g2_stdcell.v
    $cells/sg13g2_udp.v
    $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v
    $srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v
    $srams/RM_IHPSG13_2P_512x16_c2_bm_bist.v
    $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
for file in "$odb" "$report" tests/scan_sim_tb.v "${models[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

mkdir -p "$work"
rm -f "$work"/evb_placed.v "$work"/scan_sim.vvp "$work"/run_*.log

# expected chains from the flow report, one line per chain
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
    clock=core_clk
    [ $chain -ge 6 ] && clock=link_clk
    line=$(grep -E "^chain $chain " "$report")
    fields=($line)
    [ ${#fields[@]} -eq 6 ] || fail "no line for chain $chain in $report"
    [ "${fields[2]}" = $clock ] || fail "chain $chain shifts on ${fields[2]}, not on $clock"
    [ "${fields[4]}" = "scan_in[$chain]" ] && [ "${fields[5]}" = "scan_out[$chain]" ] ||
        fail "chain $chain runs from ${fields[4]} to ${fields[5]}"
    lengths+=(+length$chain=${fields[3]})
done
[ $(grep -c '^chain ' "$report") -eq 8 ] || fail "$report does not list exactly 8 chains"

# netlist and a tally of what drives the scan inputs
cat > "$work"/write_netlist.tcl << EOF
read_db $odb
set block [ord::get_db_block]
set drivers [dict create]
foreach inst [\$block getInsts] {
  set scan_data [\$inst findITerm SCD]
  if {\$scan_data eq "NULL"} continue
  set net [\$scan_data getNet]
  set driver unconnected
  if {\$net ne "NULL"} {
    set driver port
    foreach iterm [\$net getITerms] {
      if {[\$iterm isOutputSignal]} {
        set driver [[[\$iterm getInst] getMaster] getName]/[[\$iterm getMTerm] getName]
      }
    }
  }
  dict incr drivers \$driver
}
dict for {driver count} \$drivers {
  puts "scan-sim: SCD driven by \$driver: \$count"
}

# The tree's buffers are taken out of the simulated netlist. With the kit's functional models each
# one is a zero-delay step, so a leaf deep in the tree would take its neighbour's new value in the
# same edge; hold is the timing checks' job, not this one's.
set removed 0
foreach inst [\$block getInsts] {
  if {![regexp {^sg13g2_(buf|dlygate)} [[\$inst getMaster] getName]]} continue
  set input [\$inst findITerm A]
  set output [\$inst findITerm X]
  if {\$input eq "NULL" || \$output eq "NULL"} continue
  set in_net [\$input getNet]
  set out_net [\$output getNet]
  if {\$in_net eq "NULL" || \$out_net eq "NULL" || [\$out_net getSigType] ne "CLOCK"} continue
  if {[llength [\$out_net getBTerms]]} continue
  foreach iterm [\$out_net getITerms] {
    if {\$iterm eq \$output} continue
    \$iterm disconnect
    \$iterm connect \$in_net
  }
  odb::dbInst_destroy \$inst
  odb::dbNet_destroy \$out_net
  incr removed
}
puts "scan-sim: \$removed clock tree buffers bypassed"
write_verilog $work/evb_placed.v
EOF
openroad -exit -no_splash -threads 2 "$work"/write_netlist.tcl > "$work"/write_netlist.log 2>&1 ||
    { tail -5 "$work"/write_netlist.log; fail "the netlist could not be written"; }
grep '^scan-sim:' "$work"/write_netlist.log
[ -s "$work"/evb_placed.v ] || fail "no netlist in $work/evb_placed.v"

# The kit's timing checks use ifnone on edge paths, which Icarus reports and skips.
iverilog -g2005 -DFUNCTIONAL -s scan_sim_tb -o "$work"/scan_sim.vvp \
    tests/scan_sim_tb.v "$work"/evb_placed.v "${models[@]}" > "$work"/compile.log 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$work"/compile.log
[ $status -eq 0 ] || fail "the netlist does not compile"

# Two runs in parallel, each shifting every other chain. The chains of the other run get an
# unknown scan input, which keeps their flops unknown and the logic behind them quiet.
start=$SECONDS
vvp -n "$work"/scan_sim.vvp "${lengths[@]}" +chains=55 > "$work"/run_even.log 2>&1 &
even=$!
vvp -n "$work"/scan_sim.vvp "${lengths[@]}" +chains=aa > "$work"/run_odd.log 2>&1 &
odd=$!
wait $even
even_status=$?
wait $odd
odd_status=$?

cat "$work"/run_even.log "$work"/run_odd.log | grep '^chain ' | sort -n -k2
for run in even odd; do
    grep -q '^scan-sim: pass$' "$work"/run_$run.log || {
        grep -v '^chain ' "$work"/run_$run.log | tail -5
        failed=1
    }
done
[ $even_status -eq 0 ] && [ $odd_status -eq 0 ] && [ $(cat "$work"/run_*.log | grep -c '^chain ') -eq 8 ] ||
    failed=1
if [ -n "${failed:-}" ]; then
    fail "after $((SECONDS - start)) s of simulation"
fi
echo "scan-sim: pass, 8 chains in $((SECONDS - start)) s of simulation"
