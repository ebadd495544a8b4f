#!/bin/sh
# Switch unit tests

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
build=${BUILD_DIR:-$root/build/top}
# The simulator is reached through the hook in tools/: FILELIST TOP SEED, then NAME=VALUE or +PLUSARGS.
sim_run=${SIM_RUN:-$root/tools/sim_run}
seed=${SEED:-1}
jobs=4
multipliers="4 5 6 7 8"
failures=0
passes=0

if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL: PDK_ROOT is not set"
  exit 1
fi
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cell_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
waivers=$here/kit_models.vlt

# The top needs the partition: its RTL once it exists, else a stand-in given by PARTITION_RTL
partition=${PARTITION_RTL:-}
if [ -z "$partition" ]; then
  if [ -f "$rtl/beam_port.sv" ]; then
    partition=$rtl/beam_port.sv
  else
    partition=$build/stubs/beam_port.sv
  fi
fi

mkdir -p "$build/lists" "$build/logs" "$build/mutants" "$build/verilator"

pass() {
  passes=$((passes + 1))
  echo "PASS  $1"
}

fail() {
  failures=$((failures + 1))
  echo "FAIL  $1"
}

# Write the file lists of the testbenches
write_lists() {
  printf '%s\n' "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v" "$rtl/clock_gate.sv" \
    "$rtl/slot_generator.sv" "$rtl/config_parser.sv" "$rtl/config_tables.sv" "$here/tb_parser.sv" \
    > "$build/lists/parser.f"
  printf '%s\n' "$rtl/slot_generator.sv" "$rtl/read_sequencer.sv" "$here/tb_guard.sv" > "$build/lists/guard.f"
  {
    printf '%s\n' "+define+FUNCTIONAL" "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v" \
      "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    for file in "$rtl"/*.sv; do
      if [ "$file" != "$rtl/beam_port.sv" ]; then
        echo "$file"
      fi
    done
    echo "$partition"
    echo "$here/tb_latency.sv"
  } > "$build/lists/latency.f"
}

# Run one simulation: LOG LIST [NAME=VALUE | +PLUSARG ...]; the exit code is the simulator's
simulate() {
  log=$1
  list=$2
  shift 2
  "$sim_run" "$list" tb "$seed" "$@" > "$log" 2>&1
}

# Expect a passing run that prints its PASS line: NAME LIST [ARGS]
expect_pass() {
  name=$1
  list=$2
  shift 2
  log=$build/logs/$name.log
  simulate "$log" "$list" "$@"
  code=$?
  if [ $code -eq 0 ] && grep -q ": PASS" "$log"; then
    pass "$name ($(grep ': PASS' "$log" | tail -1))"
  else
    fail "$name (exit $code, see $log)"
  fi
}

# Expect a failing run whose log holds MARKER: NAME LIST MARKER [ARGS]
expect_failure() {
  name=$1
  list=$2
  marker=$3
  shift 3
  log=$build/logs/$name.log
  simulate "$log" "$list" "$@"
  code=$?
  if [ $code -ne 0 ] && grep -q "$marker" "$log"; then
    pass "$name fails as intended (exit $code, '$marker' in the log)"
  else
    fail "$name was meant to fail with '$marker' (exit $code, see $log)"
  fi
}

# Run a testbench on a mutated copy of one RTL file: NAME FILE SED_EXPRESSION LIST MARKER [ARGS]
# The mutant is caught when the run fails and its log holds MARKER.
expect_mutant_caught() {
  name=$1
  file=$2
  expression=$3
  list=$4
  marker=$5
  shift 5
  folder=$build/mutants/$name
  mkdir -p "$folder"
  sed "$expression" "$rtl/$file" > "$folder/$file"
  if cmp -s "$rtl/$file" "$folder/$file"; then
    fail "mutant $name did not change $file"
    return
  fi
  sed "s#^$rtl/$file\$#$folder/$file#" "$list" > "$folder/files.f"
  log=$build/logs/mutant_$name.log
  simulate "$log" "$folder/files.f" "$@"
  code=$?
  if [ $code -ne 0 ] && grep -q "$marker" "$log"; then
    pass "mutant $name caught (exit $code, '$marker' in the log)"
  else
    fail "mutant $name not caught (exit $code, see $log)"
  fi
}

check_partition() {
  if [ ! -f "$partition" ]; then
    fail "no partition RTL: neither $rtl/beam_port.sv nor PARTITION_RTL ($partition) exists"
    return 1
  fi
  echo "   partition: $partition"
  return 0
}

run_sim() {
  echo "== simulation, seed $seed"
  if [ ! -x "$sim_run" ]; then
    fail "simulator hook $sim_run is missing"
    return
  fi
  lists=$build/lists
  for m in $multipliers; do
    expect_pass "parser_m$m" "$lists/parser.f" "MULTIPLIERS=$m"
  done
  expect_pass guard "$lists/guard.f"
  if check_partition; then
    expect_pass latency_m8 "$lists/latency.f"
    expect_pass latency_m5 "$lists/latency.f" "MULTIPLIERS=5"
    expect_pass latency_functional_power_up "$lists/latency.f" "+functional_power_up"
  fi
}

run_mutants() {
  echo "== bad inputs and mutants, seed $seed"
  if [ ! -x "$sim_run" ]; then
    fail "simulator hook $sim_run is missing"
    return
  fi
  lists=$build/lists

  # Bad inputs and expectations
  expect_failure parser_bad_words "$lists/parser.f" "tb_parser: FAIL" "+bad_input"
  expect_failure guard_bad_model "$lists/guard.f" "tb_guard: FAIL" "+bad_expectation"

  # Parser and tables
  expect_mutant_caught check_not_inverted config_parser.sv \
    "s/assign check_good = word\[10:0\] == ~check_sum;/assign check_good = word[10:0] == check_sum;/" \
    "$lists/parser.f" "tb_parser: FAIL"
  expect_mutant_caught no_permutation_check config_parser.sv \
    "s/(packet_kind != SCHEDULE || permutation)/(packet_kind != SCHEDULE || 1'b1)/" "$lists/parser.f" \
    "tb_parser: FAIL"
  expect_mutant_caught unused_bits_ignored config_parser.sv \
    "s/unused_set <= unused_set || payload_unused;/unused_set <= unused_set;/" "$lists/parser.f" "tb_parser: FAIL"
  expect_mutant_caught no_truncation_flag config_parser.sv "s/truncated <= packet_open;/truncated <= 1'b0;/" \
    "$lists/parser.f" "tb_parser: FAIL"
  expect_mutant_caught writes_while_pending config_tables.sv \
    "s/schedule_enable\[k\] = !commit_pending;/schedule_enable[k] = 1'b1;/" "$lists/parser.f" "tb_parser: FAIL"
  expect_mutant_caught lowest_beam_stands config_tables.sv \
    "s/for (int beam = 0; beam < 4; beam++) begin/for (int beam = 3; beam >= 0; beam--) begin/" "$lists/parser.f" \
    "tb_parser: FAIL"
  expect_mutant_caught commit_drops_writes config_tables.sv \
    "s/routing_enable\[k\] = !commit_pending;/routing_enable[k] = !commit_pending \&\& (commit == 4'd0);/" \
    "$lists/parser.f" "tb_parser: FAIL"
  expect_mutant_caught copy_at_frame_start config_tables.sv \
    "s/assign table_copy = commit_pending \&\& frame_next \&\& !sample_slot;/assign table_copy = commit_pending \&\& frame_start;/" \
    "$lists/parser.f" "tb_parser: FAIL"
  expect_mutant_caught copy_in_frame_start config_tables.sv \
    "s/assign table_copy = commit_pending \&\& frame_next \&\& !sample_slot;/assign table_copy = commit_pending \&\& frame_next;/" \
    "$lists/parser.f" "tb_parser: FAIL"
  expect_mutant_caught no_spare_cycle config_tables.sv \
    "s/end else if (commit_copied \&\& frame_start) begin/end else if (commit_pending \&\& frame_start) begin/" \
    "$lists/parser.f" "tb_parser: FAIL" "MULTIPLIERS=8"
  expect_mutant_caught no_spare_cycle_m5 config_tables.sv \
    "s/end else if (commit_copied \&\& frame_start) begin/end else if (commit_pending \&\& frame_start) begin/" \
    "$lists/parser.f" "tb_parser: FAIL" "MULTIPLIERS=5"
  expect_mutant_caught bad_rejected_as_pending config_tables.sv \
    "s/assign rejected = commit_pending \&\& (commit_request || table_request);/assign rejected = commit_pending \&\& (commit_request || table_request || (bad_packet != 4'd0));/" \
    "$lists/parser.f" "tb_parser: FAIL"
  expect_mutant_caught launch_cycle_flag_included config_tables.sv \
    "s/status_launch_word <= {clear_mark, 3'd0, pending_flag, truncated_flag, bad_flag, configuration};/status_launch_word <= {clear_mark, 3'd0, pending_flag || rejected, truncated_flag, bad_flag, configuration};/" \
    "$lists/parser.f" "tb_parser: FAIL"
  expect_mutant_caught mark_one_cycle config_tables.sv \
    "s/clear_mark <= flag_clear || (clear_mark \&\& !status_launch);/clear_mark <= flag_clear;/" "$lists/parser.f" \
    "tb_parser: FAIL"
  expect_mutant_caught mark_kept config_tables.sv \
    "s/clear_mark <= flag_clear || (clear_mark \&\& !status_launch);/clear_mark <= flag_clear || clear_mark;/" \
    "$lists/parser.f" "tb_parser: FAIL"
  expect_mutant_caught mark_in_launch_cycle config_tables.sv \
    "s/status_launch_word <= {clear_mark, /status_launch_word <= {clear_mark || flag_clear, /" "$lists/parser.f" \
    "tb_parser: FAIL" "MULTIPLIERS=5"
  expect_mutant_caught unknown_opcode_opens_packet config_parser.sv \
    "s/packet_open <= opcode_known;/packet_open <= 1'b1;/" "$lists/parser.f" "tb_parser: FAIL"
  expect_mutant_caught frame_start_in_block_1 config_tables.sv \
    "s/assign frame_next = (position == 5'd0) \&\& (block == FRAME_READ_BLOCK);/assign frame_next = (position == 5'd0) \&\& (block == 3'd1);/" \
    "$lists/parser.f" "tb_parser: FAIL"

  # Guard map
  expect_mutant_caught bank_change_ignored read_sequencer.sv \
    "s/|| (resolve_left_bank != resolve_bank);/;/" "$lists/guard.f" "tb_guard: FAIL"
  expect_mutant_caught band_edge_exempt read_sequencer.sv "s/left_differs = !resolve_same;/left_differs = 1'b0;/" \
    "$lists/guard.f" "tb_guard: FAIL"
  expect_mutant_caught highest_group_wins read_sequencer.sv \
    "s/for (int g = 7; g >= 0; g--) begin/for (int g = 0; g < 8; g++) begin/" "$lists/guard.f" "tb_guard: FAIL"
  expect_mutant_caught even_blocks_negated read_sequencer.sv \
    "s/resolve_odd_block <= !block\[0\];/resolve_odd_block <= block[0];/" "$lists/guard.f" "tb_guard: FAIL"
  expect_mutant_caught read_before_write read_sequencer.sv "s/!resolve_started || //" "$lists/guard.f" \
    "tb_guard: FAIL"
  expect_mutant_caught past_source_passes_on read_sequencer.sv \
    "s/if (hit_centre\[g\]) begin/if (hit_centre[g] \&\& range_centre[g]) begin/" "$lists/guard.f" "tb_guard: FAIL"
  expect_mutant_caught right_address_shifted read_sequencer.sv \
    "s/assign right_source = {1'b0, position} + right_shift + 6'd1;/assign right_source = {1'b0, position} + right_shift;/" \
    "$lists/guard.f" "tb_guard: FAIL"

  # Latency and the checks in the top
  if check_partition; then
    expect_failure latency_bad_expectation "$lists/latency.f" "tb_latency: FAIL" "+bad_expectation"
    expect_mutant_caught write_block_early bank_writer.sv "s/SEND_LAG = 4'd3;/SEND_LAG = 4'd2;/" \
      "$lists/latency.f" "upstream_latency"
    expect_mutant_caught control_words_written bank_writer.sv "s/write_enable <= receive_sample;/write_enable <= receive_valid;/" \
      "$lists/latency.f" "upstream_write_source"
    expect_mutant_caught crossbar_one_edge_early read_sequencer.sv \
      "s/sample_valid <= resolve_valid;/sample_valid <= sample_slot;/" "$lists/latency.f" "downstream_latency"
    expect_mutant_caught halves_swapped crossbar.sv \
      "s/sample_half\[o\] ? selected_word\[o\]\[31:16\] : selected_word\[o\]\[15:0\]/sample_half[o] ? selected_word[o][15:0] : selected_word[o][31:16]/" \
      "$lists/latency.f" "downstream_data"
    expect_mutant_caught guard_as_minimum crossbar.sv "s/launch_data\[o\] = 16'd0;/launch_data[o] = 16'h8000;/" \
      "$lists/latency.f" "downstream_symmetric"
    expect_mutant_caught spine_reset_unmatched channelizer.sv \
      "s/(test_mode ? rst_n : reset_match)/(test_mode ? rst_n : synchronized_reset_n)/" "$lists/latency.f" \
      "upstream_slot_alignment"
    expect_mutant_caught packet_kept_over_reset config_parser.sv "0,/packet_open <= 1'b0;/s//packet_open <= 1'b1;/" \
      "$lists/latency.f" "tb_latency: FAIL"
    expect_mutant_caught status_one_cycle_early config_tables.sv \
      "s/status_valid <= status_launch_valid;/status_valid <= status_launch;/" "$lists/latency.f" "tb_latency: FAIL"
    expect_mutant_caught no_spare_cycle_top config_tables.sv \
      "s/end else if (commit_copied \&\& frame_start) begin/end else if (commit_pending \&\& frame_start) begin/" \
      "$lists/latency.f" "tb_latency: FAIL" "MULTIPLIERS=5"
    expect_mutant_caught sram_unknown_at_power_up sram_2p_256x32.sv \
      "/^    (^{a_macro_enable, b_macro_enable, a_address, b_address} === 1'bx)\$/d; s/^    || !(a_macro_enable/    !(a_macro_enable/" \
      "$lists/latency.f" "same_word_access" "+functional_power_up"
  fi
}

# Lint one module: NAME TOP FILES
lint_module() {
  name=$1
  top=$2
  shift 2
  log=$build/logs/lint_$name.log
  if verilator --lint-only -Wall --timescale 1ns/1ps "$waivers" --top-module "$top" "$@" > "$log" 2>&1; then
    pass "lint $name"
  else
    fail "lint $name (see $log)"
  fi
}

run_lint() {
  echo "== Verilator lint, -Wall"
  lint_module ingress_station ingress_station "$rtl/ingress_station.sv"
  lint_module egress_station egress_station "$rtl/egress_station.sv"
  lint_module bank_writer bank_writer "$rtl/bank_writer.sv"
  lint_module config_parser config_parser "$rtl/config_parser.sv"
  lint_module config_tables config_tables "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v" \
    "$rtl/clock_gate.sv" "$rtl/config_tables.sv"
  lint_module read_sequencer read_sequencer "$rtl/read_sequencer.sv"
  lint_module crossbar crossbar "$rtl/crossbar.sv"
  if check_partition; then
    lint_module channelizer channelizer -DFUNCTIONAL "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v" \
      "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
      $(grep -v -e '^+' -e '/libs.ref/' -e 'tb_latency.sv$' "$build/lists/latency.f")
  fi
}

# Build and run one testbench in Verilator: NAME LIST [-GNAME=VALUE]
verilate_bench() {
  name=$1
  list=$2
  shift 2
  folder=$build/verilator/$name
  log=$build/logs/verilator_$name.log
  rm -rf "$folder"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -j $jobs "$waivers" -f "$list" --top-module tb \
      -Mdir "$folder" -o Vtb "$@" > "$log" 2>&1; then
    fail "Verilator build $name (see $log)"
    return
  fi
  "$folder/Vtb" "+verilator+seed+$seed" >> "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q ": PASS" "$log"; then
    pass "Verilator $name"
  else
    fail "Verilator $name (exit $code, see $log)"
  fi
}

run_verilator() {
  echo "== testbenches in Verilator, seed $seed"
  lists=$build/lists
  verilate_bench parser_m8 "$lists/parser.f"
  verilate_bench parser_m5 "$lists/parser.f" -GMULTIPLIERS=5
  verilate_bench guard "$lists/guard.f"
  if check_partition; then
    verilate_bench latency "$lists/latency.f"
  fi
}

# Elaborate one module with read_slang: NAME TOP FILES
elaborate_module() {
  name=$1
  top=$2
  shift 2
  log=$build/logs/elaborate_$name.log
  script="read_liberty -lib $cell_liberty; read_liberty -lib $sram_liberty;"
  script="$script read_slang --top $top $*; hierarchy -check -top $top; stat"
  if TMPDIR=/tmp yosys -q -l "$log" -p "$script" > /dev/null 2>&1 && grep -q "=== $top ===" "$log"; then
    pass "elaborate $name"
  else
    fail "elaborate $name (see $log)"
  fi
}

run_elaborate() {
  echo "== elaboration with read_slang"
  elaborate_module ingress_station ingress_station "$rtl/ingress_station.sv"
  elaborate_module egress_station egress_station "$rtl/egress_station.sv"
  elaborate_module bank_writer bank_writer "$rtl/bank_writer.sv"
  elaborate_module config_parser config_parser "$rtl/config_parser.sv"
  elaborate_module config_tables config_tables "$rtl/clock_gate.sv" "$rtl/config_tables.sv"
  elaborate_module read_sequencer read_sequencer "$rtl/read_sequencer.sv"
  elaborate_module crossbar crossbar "$rtl/crossbar.sv"
  if check_partition; then
    elaborate_module channelizer channelizer \
      $(grep -v -e '^+' -e '/libs.ref/' -e 'tb_latency.sv$' "$build/lists/latency.f")
  fi
}

write_lists
case ${1:-all} in
  sim) run_sim ;;
  mutants) run_mutants ;;
  lint) run_lint ;;
  verilator) run_verilator ;;
  elaborate) run_elaborate ;;
  all)
    run_lint
    run_elaborate
    run_sim
    run_mutants
    run_verilator
    ;;
  *)
    echo "FAIL: unknown step $1 (sim, mutants, lint, verilator, elaborate or all)"
    exit 1
    ;;
esac

echo "== $passes passed, $failures failed"
if [ $failures -ne 0 ] || [ $passes -eq 0 ]; then
  exit 1
fi
