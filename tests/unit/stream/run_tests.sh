#!/bin/sh
# Stream unit tests

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=$root/rtl
build=${BUILD_DIR:-$root/build/stream}
# The simulator is reached through a hook that takes FILELIST TOP SEED and then NAME=VALUE parameters or
# +PLUSARGS, so that this script stays the same when the simulator changes.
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
netlists=${NETLIST_DIR:-$root/build}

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
  printf '%s\n' "$rtl/slot_generator.sv" "$here/tb_slot_generator.sv" > "$build/lists/slot_generator.f"
  printf '%s\n' "$rtl/slot_generator.sv" "$rtl/ingress.sv" "$rtl/subband_tx.sv" "$here/tb_ingress.sv" \
    > "$build/lists/ingress.f"
  printf '%s\n' "$rtl/slot_generator.sv" "$rtl/subband_rx.sv" "$rtl/egress.sv" "$here/tb_egress.sv" \
    > "$build/lists/egress.f"
  printf '%s\n' "+define+FUNCTIONAL" "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$rtl/sram_2p_256x32.sv" "$here/tb_sram.sv" \
    > "$build/lists/sram.f"
  printf '%s\n' "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$rtl/sram_2p_256x32.sv" "$here/tb_sram.sv" \
    > "$build/lists/sram_timing.f"
  printf '%s\n' "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v" "$rtl/reset_sync.sv" \
    "$rtl/clock_gate.sv" "$here/tb_reset_clock.sv" > "$build/lists/reset_clock.f"
  printf '%s\n' "$rtl/feedthrough.sv" "$here/tb_feedthrough.sv" > "$build/lists/feedthrough.f"
  printf '%s\n' "$here/reset_cells.sv" "$build/reset_network/reset_network.sv" "$here/tb_reset_select.sv" \
    > "$build/lists/reset_select.f"
}

# Take the reset logic of both levels from the synthesized netlists
write_reset_network() {
  log=$build/logs/reset_network.log
  if python3 "$here/reset_network.py" --top "$netlists/channelizer/synth/synth.v" \
      --partition "$netlists/beam_port/synth/synth.v" --out "$build/reset_network" > "$log" 2>&1; then
    pass "reset network from the synthesized netlists ($(grep -cE '^  (reset|clear|pin|data)' "$log") watched nets)"
  else
    fail "reset network from the synthesized netlists ($(tail -1 "$log"))"
    return 1
  fi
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

# Run a testbench on a mutated copy of one RTL file: NAME FILE SED_EXPRESSION LIST [ARGS]
expect_mutant_caught() {
  name=$1
  file=$2
  expression=$3
  list=$4
  shift 4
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
  if [ $code -ne 0 ] || ! grep -q ": PASS" "$log"; then
    pass "mutant $name caught (exit $code)"
  else
    fail "mutant $name not caught (see $log)"
  fi
}

# Drive the inverted select of the multiplexer cell and of the gate-built copy with both arms high
# The cell must hold its output at every load of the inverted select, and the same bound must fail on the copy
# at the heaviest load, which shows that the bound sees a glitch.
run_spice() {
  folder=$build/spice
  log=$build/logs/select_hazard.log
  mkdir -p "$folder"
  printf '%s\n' "set sourcepath = ( $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/models $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice )" \
    "osdi $PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/osdi/psp103.osdi" > "$folder/.spiceinit"
  (cd "$folder" && OMP_NUM_THREADS=$jobs ngspice -b "$here/select_hazard.sp") > "$log" 2>&1
  code=$?
  results=$(grep '^RESULT' "$log")
  verdict=$(printf '%s\n' "$results" | awk '
    /^RESULT/ { count++; if ($5 < 0.972 || $7 < 0.972) dropped = 1; copy = $9 }
    END {
      if (count != 3) print count + 0 " of 3 loads ran"
      else if (dropped) print "the multiplexer cell fell below 0.972 V"
      else if (copy >= 0.54) print "the gate-built copy held at the heaviest load, so the bound sees no glitch"
    }')
  if [ $code -ne 0 ] || [ -n "$verdict" ]; then
    fail "select hazard in SPICE (exit $code${verdict:+, $verdict}, see $log)"
  else
    pass "select hazard in SPICE ($(printf '%s\n' "$results" | sed 's/^RESULT //' | paste -sd ';' -))"
  fi
}

run_sim() {
  echo "== simulation, seed $seed"
  if [ ! -x "$sim_run" ]; then
    fail "simulator hook $sim_run is missing"
    return
  fi
  lists=$build/lists
  expect_pass slot_generator "$lists/slot_generator.f"
  for m in $multipliers; do
    expect_pass "ingress_m$m" "$lists/ingress.f" "MULTIPLIERS=$m"
  done
  for m in $multipliers; do
    expect_pass "egress_m$m" "$lists/egress.f" "MULTIPLIERS=$m"
  done
  expect_pass sram "$lists/sram.f"
  expect_pass sram_timing_model "$lists/sram_timing.f"
  expect_pass reset_clock "$lists/reset_clock.f"
  expect_pass feedthrough "$lists/feedthrough.f"

  run_spice

  # Every order of rst_n, test_mode and scan_en changes that the rules allow, with the selects as synthesized
  # and built of gates
  if write_reset_network; then
    expect_pass reset_select "$lists/reset_select.f"
    expect_pass reset_select_gate_built "$lists/reset_select.f" "+gate_built_select"
  fi

  # Same-word collision in functional mode
  expect_failure sram_collision "$lists/sram.f" "same_word_access" "+collision"
  expect_failure sram_timing_model_collision "$lists/sram_timing.f" "same_word_access" "+collision"
}

run_mutants() {
  echo "== bad inputs and mutants, seed $seed"
  if [ ! -x "$sim_run" ]; then
    fail "simulator hook $sim_run is missing"
    return
  fi
  lists=$build/lists

  # Source above the slot rate
  expect_failure ingress_fast_source "$lists/ingress.f" "[1-9][0-9]* exact-rate runs raised a flag" "MULTIPLIERS=6" \
    "+bad_source"

  expect_mutant_caught slot_threshold slot_generator.sv \
    "s/THRESHOLD = 4'(16 - MULTIPLIERS)/THRESHOLD = 4'(15 - MULTIPLIERS)/" "$lists/slot_generator.f"
  expect_mutant_caught ingress_no_skip ingress.sv \
    "s/localparam bit UNEVEN = .*/localparam bit UNEVEN = 1'b0;/" "$lists/ingress.f" "MULTIPLIERS=6"
  expect_mutant_caught ingress_early_underrun ingress.sv \
    "s/buffer_empty \&\& stream_started/buffer_empty/" "$lists/ingress.f" "MULTIPLIERS=8"
  expect_mutant_caught ingress_short_queue ingress.sv \
    "s/queue_count == 3'(QUEUE_DEPTH)/queue_count == 3'(QUEUE_DEPTH - 1)/" "$lists/ingress.f" "MULTIPLIERS=8"
  expect_mutant_caught ingress_no_overflow_flag ingress.sv \
    "s/control_overflow_flag <= (control_overflow_flag \&\& !flags_clear) || command_drop/control_overflow_flag <= control_overflow_flag \&\& !flags_clear/" \
    "$lists/ingress.f" "MULTIPLIERS=4"
  expect_mutant_caught ingress_clear_drops_event ingress.sv \
    "s/overrun_flag <= (overrun_flag \&\& !flags_clear) || sample_drop/overrun_flag <= (overrun_flag || sample_drop) \&\& !flags_clear/" \
    "$lists/ingress.f" "MULTIPLIERS=8"
  expect_mutant_caught ingress_clear_ignored ingress.sv \
    "s/underrun_flag <= (underrun_flag \&\& !flags_clear) || slot_underrun/underrun_flag <= underrun_flag || slot_underrun/" \
    "$lists/ingress.f" "MULTIPLIERS=5"
  expect_mutant_caught subband_tx_no_frame subband_tx.sv \
    "s/subband_out_frame <= tx_frame/subband_out_frame <= 1'b0/" "$lists/ingress.f" "MULTIPLIERS=7"
  expect_mutant_caught subband_rx_status_strobe subband_rx.sv \
    "s/assign status_strobe = pin_valid \&\& pin_control/assign status_strobe = pin_valid/" "$lists/egress.f" \
    "MULTIPLIERS=5"
  expect_mutant_caught egress_early_status egress.sv \
    "s/assign status_send = control_slot \&\& status_pending/assign status_send = control_slot \&\& (status_pending || status_strobe)/" \
    "$lists/egress.f" "MULTIPLIERS=6"
  expect_mutant_caught egress_clear_unmarked egress.sv \
    "s/assign flags_clear = status_send \&\& status_held\[12\]/assign flags_clear = status_send/" "$lists/egress.f" \
    "MULTIPLIERS=7"
  expect_mutant_caught egress_clear_on_sample_bit egress.sv \
    "s/assign flags_clear = status_send \&\& status_held\[12\]/assign flags_clear = status_send \&\& status_held[12] || status_word[12] \&\& !status_strobe/" \
    "$lists/egress.f" "MULTIPLIERS=8"
  expect_mutant_caught egress_no_underrun egress.sv \
    "s/status_held\[9\] || underrun_flag/status_held[9]/" "$lists/egress.f" "MULTIPLIERS=8"
  expect_mutant_caught sram_assert_in_scan sram_2p_256x32.sv \
    "s/!(a_macro_enable \&\& b_macro_enable/!(a_enable \&\& b_enable/" "$lists/sram.f"
  expect_mutant_caught sram_write_in_scan sram_2p_256x32.sv \
    "s/assign a_macro_enable = a_enable \&\& !scan_en/assign a_macro_enable = a_enable/" "$lists/sram.f"
  expect_mutant_caught reset_sync_one_stage reset_sync.sv \
    "s/sync_rst_n <= first_stage/sync_rst_n <= 1'b1/" "$lists/reset_clock.f"
  expect_mutant_caught clock_gate_no_scan clock_gate.sv "s/.SCE (scan_en)/.SCE (1'b0)/" "$lists/reset_clock.f"
  # Orders the rules forbid, and a capture pulse shorter than the registers take
  if write_reset_network; then
    expect_failure reset_select_forbidden_gate_built "$lists/reset_select.f" "hazard on reset" "+forbidden" \
      "+gate_built_select"
    expect_failure reset_select_forbidden "$lists/reset_select.f" "left in an unknown state" "+forbidden"
    expect_failure reset_select_short_capture_pulse "$lists/reset_select.f" \
      "capture pulse of 0.50 ns: registers behind" "+capture_pulse_ns=0.5"
  fi
  # A clear that takes its reset from outside the reset logic, and a missing netlist
  sed '0,/\.RESET_B(_[0-9]*_)/s//.RESET_B(clk)/' "$netlists/channelizer/synth/synth.v" > "$build/clear_on_clock.v"
  log=$build/logs/reset_network_clear_on_clock.log
  if python3 "$here/reset_network.py" --top "$build/clear_on_clock.v" \
      --partition "$netlists/beam_port/synth/synth.v" --out "$build/reset_network_bad" > "$log" 2>&1; then
    fail "reset network was meant to fail on a clear driven from the clock"
  elif grep -q "take their reset from other logic" "$log"; then
    pass "reset network fails as intended on a clear driven from the clock"
  else
    fail "reset network failed without naming the foreign clear (see $log)"
  fi
  log=$build/logs/reset_network_missing.log
  if python3 "$here/reset_network.py" --top "$build/missing.v" --partition "$build/missing.v" \
      --out "$build/reset_network_bad" > "$log" 2>&1; then
    fail "reset network was meant to fail on a missing netlist"
  elif grep -q "FAIL: netlist" "$log"; then
    pass "reset network fails as intended on a missing netlist"
  else
    fail "reset network failed without naming the missing netlist (see $log)"
  fi

  expect_mutant_caught feedthrough_swap feedthrough.sv \
    "s/assign thru_beam_out_east = thru_beam_out_west/assign thru_beam_out_east = thru_beam_in_east/" \
    "$lists/feedthrough.f"

  # The assertion must not be weakened to write-write collisions
  folder=$build/mutants/sram_write_write
  mkdir -p "$folder"
  sed "s/(a_write || b_write))/(a_write \&\& b_write))/" "$rtl/sram_2p_256x32.sv" > "$folder/sram_2p_256x32.sv"
  sed "s#^$rtl/sram_2p_256x32.sv\$#$folder/sram_2p_256x32.sv#" "$lists/sram.f" > "$folder/files.f"
  log=$build/logs/mutant_sram_write_write.log
  simulate "$log" "$folder/files.f" "+collision"
  code=$?
  if cmp -s "$rtl/sram_2p_256x32.sv" "$folder/sram_2p_256x32.sv"; then
    fail "mutant sram_write_write did not change sram_2p_256x32.sv"
  elif [ $code -eq 0 ] && ! grep -q "same_word_access" "$log"; then
    pass "mutant sram_write_write caught (the collision run no longer fails)"
  else
    fail "mutant sram_write_write not caught (exit $code, see $log)"
  fi
}

# Lint one module: NAME TOP [EXTRA ARGUMENTS]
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
  for m in $multipliers; do
    lint_module "slot_generator_m$m" slot_generator "-GMULTIPLIERS=$m" "$rtl/slot_generator.sv"
    lint_module "ingress_m$m" ingress "-GMULTIPLIERS=$m" "$rtl/slot_generator.sv" "$rtl/ingress.sv"
    lint_module "subband_tx_m$m" subband_tx "-GMULTIPLIERS=$m" "$rtl/slot_generator.sv" "$rtl/subband_tx.sv"
    lint_module "egress_m$m" egress "-GMULTIPLIERS=$m" "$rtl/slot_generator.sv" "$rtl/egress.sv"
  done
  lint_module subband_rx subband_rx "$rtl/subband_rx.sv"
  lint_module feedthrough feedthrough "$rtl/feedthrough.sv"
  lint_module reset_sync reset_sync "$rtl/reset_sync.sv"
  lint_module clock_gate clock_gate "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v" "$rtl/clock_gate.sv"
  lint_module sram_2p_256x32 sram_2p_256x32 -DFUNCTIONAL "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$rtl/sram_2p_256x32.sv"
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
  verilate_bench slot_generator "$lists/slot_generator.f"
  for m in $multipliers; do
    verilate_bench "ingress_m$m" "$lists/ingress.f" "-GMULTIPLIERS=$m"
    verilate_bench "egress_m$m" "$lists/egress.f" "-GMULTIPLIERS=$m"
  done
  verilate_bench sram "$lists/sram.f"
  verilate_bench reset_clock "$lists/reset_clock.f"
  verilate_bench feedthrough "$lists/feedthrough.f"
}

# Elaborate one module with read_slang: NAME TOP PARAMETER FILES
elaborate_module() {
  name=$1
  top=$2
  parameter=$3
  shift 3
  log=$build/logs/elaborate_$name.log
  override=""
  if [ -n "$parameter" ]; then
    override="-G $parameter"
  fi
  script="read_liberty -lib $cell_liberty; read_liberty -lib $sram_liberty;"
  script="$script read_slang --top $top $override $*; hierarchy -check -top $top; stat"
  if TMPDIR=/tmp yosys -q -l "$log" -p "$script" > /dev/null 2>&1 && grep -q "=== $top ===" "$log"; then
    pass "elaborate $name"
  else
    fail "elaborate $name (see $log)"
  fi
}

run_elaborate() {
  echo "== elaboration with read_slang"
  for m in $multipliers; do
    elaborate_module "slot_generator_m$m" slot_generator "MULTIPLIERS=$m" "$rtl/slot_generator.sv"
    elaborate_module "ingress_m$m" ingress "MULTIPLIERS=$m" "$rtl/slot_generator.sv" "$rtl/ingress.sv"
    elaborate_module "subband_tx_m$m" subband_tx "MULTIPLIERS=$m" "$rtl/slot_generator.sv" "$rtl/subband_tx.sv"
    elaborate_module "egress_m$m" egress "MULTIPLIERS=$m" "$rtl/slot_generator.sv" "$rtl/egress.sv"
  done
  elaborate_module subband_rx subband_rx "" "$rtl/subband_rx.sv"
  elaborate_module feedthrough feedthrough "" "$rtl/feedthrough.sv"
  elaborate_module reset_sync reset_sync "" "$rtl/reset_sync.sv"
  elaborate_module clock_gate clock_gate "" "$rtl/clock_gate.sv"
  elaborate_module sram_2p_256x32 sram_2p_256x32 "" "$rtl/sram_2p_256x32.sv"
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
