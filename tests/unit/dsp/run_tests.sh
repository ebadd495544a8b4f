#!/bin/sh
# DSP unit tests

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
build=${BUILD_DIR:-$root/build/dsp/tests}
# The simulator is reached through the project's hook, which takes FILELIST TOP SEED and then NAME=VALUE
# parameters or +PLUSARGS.
sim_run=${SIM_RUN:-$root/tools/sim_run}
seed=${SEED:-1}
jobs=4
multipliers="4 5 6 7 8"
vector_count=1000
loop_blocks=60
failures=0
passes=0

if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL: PDK_ROOT is not set"
  exit 1
fi
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
waivers=$here/kit_models.vlt
vectors=$build/core_vectors.hex
stimulus=$build/loopback_stimulus.txt

mkdir -p "$build/lists" "$build/logs" "$build/mutants" "$build/verilator" "$build/elaborate"

pass() {
  passes=$((passes + 1))
  echo "PASS  $1"
}

fail() {
  failures=$((failures + 1))
  echo "FAIL  $1"
}

core_sources="$rtl/clock_gate.sv $rtl/slot_generator.sv $rtl/dct4_core.sv"
partition_sources="$rtl/clock_gate.sv $rtl/slot_generator.sv $rtl/sram_2p_256x32.sv $rtl/ingress.sv $rtl/egress.sv
  $rtl/subband_tx.sv $rtl/subband_rx.sv $rtl/feedthrough.sv $rtl/dct4_core.sv $rtl/analysis_window.sv
  $rtl/synthesis_window.sv $rtl/core_sequencer.sv $rtl/beam_port.sv"

# Write the file lists of the testbenches
write_lists() {
  printf '%s\n' "+define+SHADOW_CHECKS" "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v" $core_sources \
    "$here/tb_dct4_core.sv" > "$build/lists/core.f"
  printf '%s\n' "+define+FUNCTIONAL" "+define+SHADOW_CHECKS" "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v" \
    "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    $partition_sources "$here/tb_beam_port.sv" > "$build/lists/partition.f"
  for bench in test_mode forwarding; do
    sed "s#^$here/tb_beam_port.sv\$#$here/tb_$bench.sv#" "$build/lists/partition.f" > "$build/lists/$bench.f"
  done
}

# Write the core vectors from the reference model and the loopback stimulus
write_inputs() {
  if python3 "$root/model/elt.py" core-vectors "$vector_count" "$vectors" > "$build/logs/vectors.log" 2>&1; then
    echo "wrote $vector_count core vectors"
  else
    fail "core vectors (see $build/logs/vectors.log)"
  fi
  if python3 "$here/loopback.py" stimulus "$stimulus" $((32 * loop_blocks)) > "$build/logs/stimulus.log" 2>&1; then
    echo "wrote the loopback stimulus"
  else
    fail "loopback stimulus (see $build/logs/stimulus.log)"
  fi
}

# Run one simulation: LOG LIST [NAME=VALUE | +PLUSARG ...]; the exit code is the simulator's
simulate() {
  log=$1
  list=$2
  shift 2
  "$sim_run" "$list" tb "$seed" "$@" > "$log" 2>&1
}

# Core run: RUN LIST MULTIPLIERS VECTORS; passes when the run exits 0 and prints its PASS line
core_run() {
  core_log=$build/logs/$1.log
  simulate "$core_log" "$2" "MULTIPLIERS=$3" "COUNT=$vector_count" "+vectors=$4"
  [ $? -eq 0 ] && grep -q "tb: PASS" "$core_log"
}

# Partition control run: RUN LIST MULTIPLIERS; passes when the run exits 0 and prints its PASS line
unit_run() {
  unit_log=$build/logs/$1.log
  simulate "$unit_log" "$2" "MULTIPLIERS=$3"
  [ $? -eq 0 ] && grep -q "tb: PASS" "$unit_log"
}

# Loopback run: RUN LIST MULTIPLIERS [NAME=VALUE ...]; the model then compares the slots of the log
loop_run() {
  loop_name=$1
  loop_list=$2
  loop_m=$3
  shift 3
  loop_log=$build/logs/$loop_name.log
  simulate "$loop_log" "$loop_list" "MULTIPLIERS=$loop_m" "BLOCKS=$loop_blocks" "+stimulus=$stimulus" \
    "+log=$build/logs/$loop_name.slots" "$@"
  if [ $? -ne 0 ] || ! grep -q "tb: LOGGED" "$loop_log"; then
    return 1
  fi
  python3 "$here/loopback.py" check "$build/logs/$loop_name.slots" >> "$loop_log" 2>&1
}

# Expect a run to pass: NAME SUMMARY_PATTERN COMMAND...
expect() {
  expect_name=$1
  expect_pattern=$2
  shift 2
  if "$@"; then
    pass "$expect_name ($(grep "$expect_pattern" "$build/logs/$expect_name.log" | tail -1))"
  else
    fail "$expect_name (see $build/logs/$expect_name.log)"
  fi
}

run_sim() {
  echo "== simulation, seed $seed"
  if [ ! -x "$sim_run" ]; then
    fail "simulator hook $sim_run is missing"
    return
  fi
  write_inputs
  for m in $multipliers; do
    expect "core_m$m" "mismatches" core_run "core_m$m" "$build/lists/core.f" "$m" "$vectors"
  done
  for m in $multipliers; do
    expect "loopback_m$m" "expected$" loop_run "loopback_m$m" "$build/lists/partition.f" "$m"
  done
  # Reset in mid-traffic: SRAM contents survive, the output must equal that of a design started from zero
  for m in 8 7 6 5 4; do
    expect "loopback_reset_m$m" "expected$" loop_run "loopback_reset_m$m" "$build/lists/partition.f" "$m" \
      "FIRST_BLOCKS=23"
  done
  # Reset, test mode and scan enable at the partition's pins; control and status words through the partition
  for m in 8 7 5; do
    expect "test_mode_m$m" "clock gates" unit_run "test_mode_m$m" "$build/lists/test_mode.f" "$m"
  done
  for m in 8 7 5 4; do
    expect "forwarding_m$m" "words checked" unit_run "forwarding_m$m" "$build/lists/forwarding.f" "$m"
  done
}

# Expect a mutated copy of one RTL file to fail a run: NAME FILE SED_EXPRESSION RUNNER LIST MULTIPLIERS [ARGS]
expect_mutant_caught() {
  name=$1
  file=$2
  expression=$3
  runner=$4
  list=$5
  shift 5
  folder=$build/mutants/$name
  mkdir -p "$folder"
  sed "$expression" "$rtl/$file" > "$folder/$file"
  if cmp -s "$rtl/$file" "$folder/$file"; then
    fail "mutant $name did not change $file"
    return
  fi
  sed "s#^$rtl/$file\$#$folder/$file#" "$list" > "$folder/files.f"
  if "$runner" "mutant_$name" "$folder/files.f" "$@" > /dev/null 2>&1; then
    fail "mutant $name not caught (see $build/logs/mutant_$name.log)"
  else
    pass "mutant $name caught"
  fi
}

run_mutants() {
  echo "== bad inputs and mutants, seed $seed"
  if [ ! -x "$sim_run" ]; then
    fail "simulator hook $sim_run is missing"
    return
  fi
  [ -f "$vectors" ] && [ -f "$stimulus" ] || write_inputs
  core=$build/lists/core.f
  partition=$build/lists/partition.f

  # Checks on bad inputs
  sed '5s/^...../3ffff/' "$vectors" > "$build/mutants/bad_vectors.hex"
  if cmp -s "$vectors" "$build/mutants/bad_vectors.hex"; then
    fail "bad vector file is unchanged"
  elif core_run bad_vectors "$core" 8 "$build/mutants/bad_vectors.hex"; then
    fail "core bench accepted a wrong input value"
  else
    pass "core bench fails on a wrong input value"
  fi
  good=$build/logs/loopback_m8.slots
  if [ -f "$good" ]; then
    for column in 3 4 5; do
      awk -v c=$column 'NR == 1000 { $c = $c + 1 } { print }' "$good" > "$build/mutants/bad_$column.slots"
      if python3 "$here/loopback.py" check "$build/mutants/bad_$column.slots" > "$build/logs/bad_$column.log" 2>&1; then
        fail "loopback check accepted a wrong value in column $column"
      else
        pass "loopback check fails on a wrong value in column $column"
      fi
    done
  else
    fail "loopback check has no log to corrupt (run sim first)"
  fi

  # Arithmetic
  expect_mutant_caught core_twiddle dct4_core.sv \
    "s/6'd9: begin cosine = 18'sd40320/6'd9: begin cosine = 18'sd40321/" core_run "$core" 8 "$vectors"
  expect_mutant_caught core_rounding dct4_core.sv \
    "s/rounding = span_sum ? 36'sd65536 : 36'sd32768/rounding = span_sum ? 36'sd65536 : 36'sd32767/" core_run \
    "$core" 4 "$vectors"
  expect_mutant_caught core_quarter dct4_core.sv \
    "0,/quarter = !pair \&\& odd_read.index\[2\]/s//quarter = 1'b0/" core_run "$core" 8 "$vectors"
  expect_mutant_caught analysis_weight analysis_window.sv \
    "s/6'd40: window = 16'sd18225/6'd40: window = 16'sd18226/" loop_run "$partition" 6
  expect_mutant_caught synthesis_sign synthesis_window.sv \
    "s/second_negative = role == 2'd1 || role == 2'd2/second_negative = role == 2'd1/" loop_run "$partition" 8
  expect_mutant_caught sub_band_saturation core_sequencer.sv \
    "s/saturate = 16'h8001/saturate = 16'h8000/" loop_run "$partition" 8

  # State older than reset
  expect_mutant_caught history_mask analysis_window.sv \
    "s/read_valid = blocks_before >= read_age_now/read_valid = 1'b1/" loop_run "$partition" 8 "FIRST_BLOCKS=23"
  expect_mutant_caught sub_band_mask core_sequencer.sv \
    "s/if (blocks_seen != 2'd2 \&\& position != 5'd31) begin/if (1'b0) begin/" loop_run "$partition" 6 \
    "FIRST_BLOCKS=23"
  expect_mutant_caught egress_mask synthesis_window.sv \
    "s/sent_blocks < 4'd11 : sent_blocks != 4'd12/1'b0 : 1'b0/" loop_run "$partition" 8

  # Frame flags: the upstream flag one block early, and a receive check that expects the flag elsewhere
  expect_mutant_caught frame_slot_block_0 core_sequencer.sv \
    "s/localparam logic \[2:0\] FRAME_SEND_BLOCK = 3'd3;/localparam logic [2:0] FRAME_SEND_BLOCK = 3'd0;/" \
    loop_run "$partition" 8
  expect_mutant_caught frame_receive_block core_sequencer.sv \
    "s/localparam logic \[2:0\] FRAME_RECEIVE_BLOCK = 3'd5;/localparam logic [2:0] FRAME_RECEIVE_BLOCK = 3'd3;/" \
    loop_run "$partition" 8
  if grep -q "downstream_frame_alignment" "$build/logs/mutant_frame_receive_block.log"; then
    pass "assertion downstream_frame_alignment fires on that mutant"
  else
    fail "assertion downstream_frame_alignment silent on that mutant (see $build/logs/mutant_frame_receive_block.log)"
  fi

  # Reset selection, clock gates during reset, and the forwarding of control and status words
  expect_mutant_caught reset_no_test_bypass beam_port.sv \
    "s/assign local_rst_n = scan_en || (test_mode ? rst_n : rst_pin_q);/assign local_rst_n = scan_en || rst_pin_q;/" \
    unit_run "$build/lists/test_mode.f" 8
  expect_mutant_caught reset_no_scan_hold beam_port.sv \
    "s/assign local_rst_n = scan_en || (test_mode ? rst_n : rst_pin_q);/assign local_rst_n = test_mode ? rst_n : rst_pin_q;/" \
    unit_run "$build/lists/test_mode.f" 8
  expect_mutant_caught reset_pin_bypassed beam_port.sv \
    "s/assign local_rst_n = scan_en || (test_mode ? rst_n : rst_pin_q);/assign local_rst_n = scan_en || rst_n;/" \
    unit_run "$build/lists/test_mode.f" 8
  expect_mutant_caught gate_shut_in_reset synthesis_window.sv \
    "s/.enable   (bank_enable\[bank\]\[pair\] || !rst_n),/.enable   (bank_enable[bank][pair]),/" \
    unit_run "$build/lists/test_mode.f" 8
  expect_mutant_caught status_flag_dropped egress.sv \
    "s/beam_out_data\[10\] <= status_held\[10\] || overrun_flag;/beam_out_data[10] <= status_held[10];/" \
    unit_run "$build/lists/forwarding.f" 8
  expect_mutant_caught control_word_late ingress.sv \
    "s/assign control_ready = queue_count != 3'd0;/assign control_ready = queue_count > 3'd1;/" \
    unit_run "$build/lists/forwarding.f" 4

  # Port plans: with no control-slot writes the reorder staging overflows and the assertion fires
  expect_mutant_caught reorder_no_write core_sequencer.sv \
    "s/assign reorder_write = control_slot \&\& (analysis_staged || analysis_ready_any)/assign reorder_write = 1'b0/" \
    loop_run "$partition" 8
  if grep -q "reorder_staged_drained" "$build/logs/mutant_reorder_no_write.log"; then
    pass "assertion reorder_staged_drained fires on that mutant"
  else
    fail "assertion reorder_staged_drained silent on that mutant (see $build/logs/mutant_reorder_no_write.log)"
  fi

  # Lint and elaboration on a broken source
  folder=$build/mutants/lint
  mkdir -p "$folder"
  sed "s/assign block_start = sample_slot \&\& position == 5'd0;/assign block_start = position;/" \
    "$rtl/core_sequencer.sv" > "$folder/core_sequencer.sv"
  if verilator --lint-only -Wall --timescale 1ns/1ps "$waivers" --top-module core_sequencer \
      "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v" "$rtl/clock_gate.sv" "$rtl/slot_generator.sv" \
      "$folder/core_sequencer.sv" > "$build/logs/lint_mutant.log" 2>&1; then
    fail "lint accepted a width mismatch"
  else
    pass "lint fails on a width mismatch"
  fi
}

# Lint one module: NAME TOP [EXTRA ARGUMENTS]
lint_module() {
  name=$1
  top=$2
  shift 2
  log=$build/logs/lint_$name.log
  if verilator --lint-only -Wall --timescale 1ns/1ps -DSHADOW_CHECKS "$waivers" --top-module "$top" "$@" > "$log" 2>&1; then
    pass "lint $name"
  else
    fail "lint $name (see $log)"
  fi
}

run_lint() {
  echo "== Verilator lint, -Wall"
  cells="$cell_models/sg13g2_udp.v $cell_models/sg13g2_stdcell.v"
  for m in $multipliers; do
    lint_module "dct4_core_m$m" dct4_core "-GMULTIPLIERS=$m" $cells $core_sources
    lint_module "analysis_window_m$m" analysis_window "-GMULTIPLIERS=$m" "$rtl/slot_generator.sv" \
      "$rtl/analysis_window.sv"
    lint_module "synthesis_window_m$m" synthesis_window "-GMULTIPLIERS=$m" $cells "$rtl/clock_gate.sv" \
      "$rtl/slot_generator.sv" "$rtl/synthesis_window.sv"
    lint_module "core_sequencer_m$m" core_sequencer "-GMULTIPLIERS=$m" $cells "$rtl/clock_gate.sv" \
      "$rtl/slot_generator.sv" "$rtl/core_sequencer.sv"
    lint_module "beam_port_m$m" beam_port "-GMULTIPLIERS=$m" -DFUNCTIONAL $cells \
      "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
      $partition_sources
  done
}

# Elaborate the partition with the open synthesis tool's SystemVerilog reader
# The kit's cell and SRAM models are read as black boxes.
run_elaborate() {
  echo "== elaboration with read_slang"
  boxes=$build/elaborate/boxes.v
  {
    echo "(* blackbox *) module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE); endmodule"
    echo "(* blackbox *) module RM_IHPSG13_2P_256x32_c2_bm_bist ("
    for p in A B; do
      echo "  input ${p}_CLK, ${p}_MEN, ${p}_WEN, ${p}_REN, ${p}_DLY, input [7:0] ${p}_ADDR, input [31:0] ${p}_DIN,"
      echo "  input [31:0] ${p}_BM, output [31:0] ${p}_DOUT, input ${p}_BIST_CLK, ${p}_BIST_EN, ${p}_BIST_MEN,"
      echo "  input ${p}_BIST_WEN, ${p}_BIST_REN, input [7:0] ${p}_BIST_ADDR, input [31:0] ${p}_BIST_DIN,"
      if [ $p = A ]; then
        echo "  input [31:0] ${p}_BIST_BM,"
      else
        echo "  input [31:0] ${p}_BIST_BM);"
      fi
    done
    echo "endmodule"
  } > "$boxes"
  for m in 4 8; do
    log=$build/logs/elaborate_m$m.log
    TMPDIR=/tmp yosys -p "read_verilog $boxes; read_slang -G MULTIPLIERS=$m --top beam_port $(echo $partition_sources);
      hierarchy -check -top beam_port" > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -q "Build succeeded: 0 errors, 0 warnings" "$log" && ! grep -qi "warning:" "$log"; then
      pass "read_slang beam_port_m$m"
    else
      fail "read_slang beam_port_m$m (exit $code, see $log)"
    fi
  done
}

# Build and run one testbench in Verilator: NAME LIST CHECK [-GNAME=VALUE] [+PLUSARG]
verilate_bench() {
  name=$1
  list=$2
  kind=$3
  shift 3
  folder=$build/verilator/$name
  log=$build/logs/verilator_$name.log
  options=""
  plusargs=""
  for a in "$@"; do
    case $a in
      +*) plusargs="$plusargs $a" ;;
      *) options="$options $a" ;;
    esac
  done
  rm -rf "$folder"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -j $jobs "$waivers" -f "$list" --top-module tb \
      -Mdir "$folder" -o Vtb $options > "$log" 2>&1; then
    fail "Verilator build $name (see $log)"
    return
  fi
  "$folder/Vtb" "+verilator+seed+$seed" $plusargs >> "$log" 2>&1
  code=$?
  if [ $code -ne 0 ]; then
    fail "Verilator $name (exit $code, see $log)"
  elif [ "$kind" = pass ] && grep -q "tb: PASS" "$log"; then
    pass "Verilator $name"
  elif [ "$kind" = loop ] && grep -q "tb: LOGGED" "$log" \
      && python3 "$here/loopback.py" check "$build/logs/verilator_$name.slots" >> "$log" 2>&1; then
    pass "Verilator $name"
  else
    fail "Verilator $name (see $log)"
  fi
}

run_verilator() {
  echo "== testbenches in Verilator, seed $seed"
  [ -f "$vectors" ] && [ -f "$stimulus" ] || write_inputs
  for m in 8 4; do
    verilate_bench "core_m$m" "$build/lists/core.f" pass "-GMULTIPLIERS=$m" "-GCOUNT=$vector_count" \
      "+vectors=$vectors"
    verilate_bench "loopback_m$m" "$build/lists/partition.f" loop "-GMULTIPLIERS=$m" "-GBLOCKS=$loop_blocks" \
      "+stimulus=$stimulus" "+log=$build/logs/verilator_loopback_m$m.slots"
  done
  verilate_bench "loopback_reset_m8" "$build/lists/partition.f" loop "-GMULTIPLIERS=8" "-GBLOCKS=$loop_blocks" \
    "-GFIRST_BLOCKS=23" "+stimulus=$stimulus" "+log=$build/logs/verilator_loopback_reset_m8.slots"
  verilate_bench "test_mode_m8" "$build/lists/test_mode.f" pass "-GMULTIPLIERS=8"
  verilate_bench "forwarding_m8" "$build/lists/forwarding.f" pass "-GMULTIPLIERS=8"
}

write_lists
target=${1:-all}
case $target in
  sim) run_sim ;;
  mutants) run_mutants ;;
  lint) run_lint ;;
  elaborate) run_elaborate ;;
  verilator) run_verilator ;;
  all)
    run_lint
    run_elaborate
    run_sim
    run_verilator
    run_mutants
    ;;
  *)
    echo "FAIL: unknown target $target"
    exit 1
    ;;
esac

echo "== $passes passed, $failures failed"
if [ $failures -ne 0 ] || [ $passes -eq 0 ]; then
  echo "DSP UNIT TESTS FAIL"
  exit 1
fi
echo "DSP UNIT TESTS PASS"
