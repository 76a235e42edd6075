#!/usr/bin/env bash
# Top testbench on the final netlists, with a VCD of the window that a run prints, run as
#   checks/netlist_sim.sh TEST...      (TEST: workload, idle or quarter)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow=${FLOW_HOME:-/opt/orfs/flow}
libraries=$flow/platforms/asap7/lib/NLDM
source "$root/checks/variant.sh"
select_variant "NETLIST SIM"
check_sources "NETLIST SIM"
top_netlist=${NETLIST_TOP:-$top_results/6_final.v}
slice_netlist=${NETLIST_SLICE:-$slice_results/6_final.v}
build=${NETLIST_SIM_BUILD:-$outputs/power/sim}
tests=("$@")
if ((${#tests[@]} == 0)); then
  echo "NETLIST SIM FAIL: no test given (workload, idle or quarter)"
  exit 1
fi
for netlist in "$top_netlist" "$slice_netlist"; do
  if [[ ! -s $netlist ]]; then
    echo "NETLIST SIM FAIL: no netlist $netlist"
    exit 1
  fi
done
mkdir -p "$build"

# Cell models
# The kit's Verilog models use UDPs, which Verilator does not read, so every
# Vt flavour is modelled from its SS Liberty. The clock gates are described by
# a state table that yosys skips, and are written out here as latches. The
# asynchronous set and reset of the synchronizer flops are written out too,
# because a reset that is low from time zero gives an edge-triggered model no
# edge to act on.
cells=$build/cells.v
cell_libraries=()
for vt in R L SL; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    cell_libraries+=("$libraries"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*)
  done
done
if [[ ! -s $cells ]]; then
  script=""
  for library in "${cell_libraries[@]}"; do
    script+="read_liberty -ignore_miss_func -ignore_miss_data_latch $library; "
  done
  yosys -q -p "$script delete DFFASRHQN*; write_verilog -noattr $build/liberty_cells.v" > "$build/cells.log" 2>&1 \
    || { tail -5 "$build/cells.log"; echo "NETLIST SIM FAIL: cell models"; exit 1; }
  sequential=("$libraries"/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib)
  {
    cat "$build/liberty_cells.v"
    for gate in $(grep -ho 'cell *( *ICG[A-Za-z0-9_]*' "${sequential[@]}" | sed 's/.*( *//' | sort -u); do
      cat <<EOF
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
    done
    for flop in $(grep -ho 'cell *( *DFFASRHQN[A-Za-z0-9_]*' "${sequential[@]}" | sed 's/.*( *//' | sort -u); do
      cat <<EOF
module $flop (CLK, D, QN, RESETN, SETN);
  output QN;
  input CLK, D, RESETN, SETN;
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b0;
    else if (!RESETN)
      state <= 1'b1;
    else
      state <= !D;
  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : state;
endmodule
EOF
    done
  } > "$cells.part"
  mv "$cells.part" "$cells"
fi

# Netlist copies
# A buffer that has the name of a net in its module is legal for OpenROAD but
# not for Verilator, so such instances take a suffix in the copies.
netlists=()
for level in nce_slice nce_top; do
  netlist=$slice_netlist
  [[ $level == nce_top ]] && netlist=$top_netlist
  copy=$build/$level.v
  if [[ ! -s $copy || $netlist -nt $copy ]]; then
    perl -0777 -pe '
      my %declared;
      $declared{$1} = 1 while /^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\?\S+)\s*;/mg;
      s/^(\s*\S+_ASAP7_75t_\S+\s+)(\\?\S+)(\s+\()/$declared{$2} ? "$1$2_cell$3" : "$1$2$3"/mge;
    ' "$netlist" > "$copy"
  fi
  netlists+=("$copy")
done

# Model, rebuilt when a source is newer
bench=$build/obj/nce_netlist_tb
sources=("$cells" "$source_root"/tb/macros/*.v "${netlists[@]}" "$source_root"/tb/*.sv "$source_root/tests/netlist/nce_netlist_tb.sv")
stale=0
if [[ ! -x $bench ]]; then
  stale=1
else
  for source in "${sources[@]}"; do
    [[ $source -nt $bench ]] && stale=1
  done
fi
if ((stale)); then
  started=$SECONDS
  rm -rf "$build/obj"
  # Cell instances are named _1234_ by synthesis, and their pins are what the
  # power analysis reads, so names with a leading underscore are traced too.
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --trace --trace-underscore --trace-max-width 1024 \
    --top-module nce_netlist_tb --Mdir "$build/obj" -o nce_netlist_tb -j 4 --build-jobs 4 \
    --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -I"$source_root/tb" "${sources[@]}" > "$build/build.log" 2>&1 \
    || { grep -E '%Error' "$build/build.log" | head -20; echo "NETLIST SIM FAIL: build"; exit 1; }
  echo "model built in $((SECONDS - started)) s"
fi

# Bench run for the verdict and the window, then a run that dumps the window
simulate() {
  local test=$1
  local log=$build/$test.log
  local started=$SECONDS
  (cd "$source_root" && "$bench" +test="$test" +period_ns=0.909) > "$log" 2>&1 || true
  if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    grep -E 'ERROR|BENCH|%Error|Assertion' "$log" | head -10
    echo "NETLIST SIM FAIL: $test, the bench does not pass on the netlist"
    return 1
  fi

  local from
  local to
  from=$(sed -n -E 's/^FIGURE (load|idle)_start_ns ([0-9]+)$/\2/p' "$log" | head -1)
  to=$(sed -n -E 's/^FIGURE (load|idle)_end_ns ([0-9]+)$/\2/p' "$log" | head -1)
  if [[ -z $from || -z $to ]] || ((to <= from)); then
    echo "NETLIST SIM FAIL: $test prints no window"
    return 1
  fi

  local vcd=$build/$test.vcd
  rm -f "$vcd"
  (cd "$source_root" && "$bench" +test="$test" +period_ns=0.909 +dump_from_ns="$from" +dump_to_ns="$to" \
    +dump_file="$vcd") > "$build/$test.dump.log" 2>&1 || true
  if ! grep -q "^DUMP WINDOW $from $to" "$build/$test.dump.log" || [[ ! -s $vcd ]]; then
    tail -5 "$build/$test.dump.log"
    echo "NETLIST SIM FAIL: $test, no dump of $from to $to ns"
    return 1
  fi
  echo "$from $to" > "$build/$test.window"
  echo "NETLIST SIM PASS: $test, window $from to $to ns, $vcd ($((SECONDS - started)) s)"
}

# One thread each, three runs at a time
status=0
pids=()
for test in "${tests[@]}"; do
  if ((${#pids[@]} == 3)); then
    wait "${pids[0]}" || status=1
    pids=("${pids[@]:1}")
  fi
  simulate "$test" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
exit $status
