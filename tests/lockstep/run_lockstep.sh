#!/bin/sh
# Lockstep runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${LOCKSTEP_BUILD:-$root/build/lockstep}
case $build in
  /*) ;;
  *) build=$root/$build ;;
esac
reference=$build/reference
current=${LOCKSTEP_RTL:-$root/rtl}
case $current in
  /*) ;;
  *) current=$root/$current ;;
esac
# The simulator is reached through the project's hook: FILELIST TOP SEED, then NAME=VALUE or +PLUSARGS.
sim_run=${SIM_RUN:-$root/tools/sim_run}
seeds=${LOCKSTEP_SEEDS:-1 2 3}
multipliers="4 5 6 7 8"
top_lines=100000
partition_lines=80000
shadow_lines=4000
failures=0
passes=0
started=$(date +%s)

pass() {
  passes=$((passes + 1))
  echo "PASS  $1"
}

fail() {
  failures=$((failures + 1))
  echo "FAIL  $1"
}

# Check the inputs that every run needs
check_inputs() {
  if [ -z "${PDK_ROOT:-}" ]; then
    fail "PDK_ROOT is not set"
    return 1
  fi
  if [ ! -x "$sim_run" ]; then
    fail "simulator hook $sim_run is missing"
    return 1
  fi
  if [ ! -f "$reference/channelizer.sv" ] || [ ! -f "$reference/beam_port.sv" ]; then
    fail "release RTL is missing in $reference (make lockstep-reference writes it)"
    return 1
  fi
  return 0
}

# Write a file list: NAME RTL_DIR REFERENCE_DIR BENCH
write_list() {
  cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  printf '%s\n' "+define+FUNCTIONAL" "+define+SHADOW_CHECKS" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$2"/*.sv "$3"/*.sv "$here/lockstep_pkg.sv" "$here/$4" > "$build/lists/$1.f"
}

# Run one configuration: NAME LIST TOP SEED [NAME=VALUE | +PLUSARG ...]; the exit code is the simulator's
simulate() {
  name=$1
  list=$2
  top=$3
  seed=$4
  shift 4
  "$sim_run" "$build/lists/$list.f" "$top" "$seed" "+seed=$seed" "$@" > "$build/logs/$name.log" 2>&1
}

# Expect a passing run: NAME LIST TOP SEED [ARGS]
expect_pass() {
  name=$1
  begin=$(date +%s)
  simulate "$@"
  code=$?
  log=$build/logs/$name.log
  seconds=$(($(date +%s) - begin))
  if [ $code -eq 0 ] && grep -q "^LOCKSTEP PASS" "$log"; then
    lines=$(sed -n 's/^plan: \([0-9]*\) lines.*/\1/p' "$log")
    shifted=$(sed -n 's/^differences in scan shift \([0-9]*\).*/, \1 differences in scan shift/p' "$log")
    pass "$name (${seconds} s, $lines lines, $(grep '^compared' "$log" | sed 's/,.*//')$shifted)"
  else
    fail "$name (exit $code, ${seconds} s, see $log)"
    grep -m 12 "^MISMATCH\|LOCKSTEP FAIL\|rror" "$log" | sed 's/^/      /'
  fi
}

# Expect a failing run with mismatches: NAME LIST TOP SEED [ARGS]
expect_mismatch() {
  name=$1
  simulate "$@"
  code=$?
  log=$build/logs/$name.log
  if [ $code -ne 0 ] && grep -q "^MISMATCH" "$log" && grep -q "LOCKSTEP FAIL" "$log"; then
    lines=$(sed -n 's/^plan: \([0-9]*\) lines.*/\1/p' "$log")
    pass "$name fails as intended (exit $code, $lines lines, $(grep -m 1 '^mismatches' "$log"))"
    grep -m 3 "^MISMATCH" "$log" | sed 's/^/      /'
  else
    fail "$name was meant to fail with mismatches (exit $code, see $log)"
  fi
}

run_all() {
  release=$(cat "$reference/release.txt" 2>/dev/null || echo "the release")
  echo "== lockstep of $current against $release, seeds $seeds"
  if [ ! -f "$current/channelizer.sv" ]; then
    fail "no channelizer.sv in $current"
    return
  fi
  write_list channelizer "$current" "$reference" channelizer_lockstep_tb.sv
  write_list beam_port "$current" "$reference" beam_port_lockstep_tb.sv
  for seed in $seeds; do
    expect_pass "channelizer_seed$seed" channelizer channelizer_lockstep_tb "$seed" "+lines=$top_lines" \
      "+min_positions=64"
  done
  for m in $multipliers; do
    for seed in $seeds; do
      expect_pass "beam_port_m${m}_seed$seed" beam_port beam_port_lockstep_tb "$seed" "MULTIPLIERS=$m" \
        "+lines=$((partition_lines * 8 / m))" "+min_positions=64"
    done
  done
}

# Copy a folder of RTL and change one file with sed: FOLDER SOURCE FILE EXPRESSION
mutate() {
  rm -rf "$1"
  mkdir -p "$1"
  cp "$2"/*.sv "$1"/
  if ! sed "$4" "$2/$3" > "$1/$3"; then
    fail "mutation of $3 could not be written"
    return 1
  fi
  if cmp -s "$2/$3" "$1/$3"; then
    fail "mutation of $3 changed nothing"
    return 1
  fi
  changed=$(diff "$2/$3" "$1/$3" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    fail "mutation of $3 changed $changed lines instead of one"
    return 1
  fi
  return 0
}

# Expect a failing run in which one assertion of the current design fires: NAME LIST MULTIPLIERS ASSERTION
expect_assertion() {
  name=$1
  assertion=$4
  begin=$(date +%s)
  simulate "$name" "$2" beam_port_lockstep_tb 1 "MULTIPLIERS=$3" "+lines=$shadow_lines"
  code=$?
  log=$build/logs/$name.log
  seconds=$(($(date +%s) - begin))
  fired=$(grep -c "u_current\.[^ ]*\.$assertion\b" "$log")
  if [ $code -ne 0 ] && [ "$fired" -gt 0 ]; then
    others=$(grep -o "u_current\.[^ ]*" "$log" | sed 's/.*\.//' | grep -v "^$assertion\$" | sort -u | paste -sd ' ' -)
    pass "$name fails as intended at $3 multipliers (${seconds} s, $assertion $fired times${others:+, also $others})"
  else
    fail "$name was meant to fail with $assertion (exit $code, ${seconds} s, see $log)"
  fi
}

# Run the partition on a copy of the current RTL with one enable changed: NAME MULTIPLIERS ASSERTION FILE EXPRESSION
shadow_mutant() {
  folder=$build/negative/shadow/$1
  if mutate "$folder" "$current" "$4" "$5"; then
    write_list "shadow_$1" "$folder" "$reference" beam_port_lockstep_tb.sv
    expect_assertion "shadow_$1" "shadow_$1" "$2" "$3"
  fi
}

# Break the enable of each register that release 1.3 gated, one at a time
# Each run must end on the shadow assertion of that register, because a port mismatch alone would not show that
# the assertion can fail. The multiplier counts are those at which each mutant was seen to fire.
run_shadow() {
  echo "== shadow assertions of $current, one broken enable per run"
  if [ ! -f "$current/dct4_core.sv" ] || [ ! -f "$current/core_sequencer.sv" ]; then
    fail "no dct4_core.sv or core_sequencer.sv in $current"
    return
  fi

  # Lane products
  shadow_mutant product_first_early_stop 5 product_first_current dct4_core.sv \
    's/assign first_load = |job_stage\[JOB_CYCLES - 1:0\];/assign first_load = |job_stage[JOB_CYCLES - 2:0];/'
  shadow_mutant product_second_early_stop 7 product_second_current dct4_core.sv \
    's/assign second_load = |job_stage\[JOB_CYCLES:1\];/assign second_load = |job_stage[JOB_CYCLES - 1:1];/'

  # Result pipeline of the wide buses
  shadow_mutant result_first_late 8 result_first_current dct4_core.sv \
    's/if (job_stage\[2\]) begin/if (job_stage[3]) begin/'
  shadow_mutant result_second_late 8 result_second_current dct4_core.sv \
    's/if (job_stage\[3\]) begin/if (job_stage[4]) begin/'
  shadow_mutant result_third_late 8 result_third_current dct4_core.sv \
    's/if (job_stage\[4\]) begin/if (job_stage[5]) begin/'

  # Tag pipelines
  shadow_mutant even_tag_post_only 7 even_tag_current dct4_core.sv \
    's/if (even_tag.valid) begin/if (even_tag.valid \&\& even_tag.post) begin/'
  shadow_mutant odd_tag_post_only 8 odd_tag_current dct4_core.sv \
    's/if (odd_tag.valid) begin/if (odd_tag.valid \&\& odd_tag.post) begin/'
  shadow_mutant even_tag_late 7 even_tag_moved dct4_core.sv \
    's/if (even_pipe\[stage - 1\].valid) begin/if (even_pipe[stage].valid) begin/'
  shadow_mutant odd_tag_late 5 odd_tag_moved dct4_core.sv \
    's/if (odd_pipe\[stage - 1\].valid) begin/if (odd_pipe[stage].valid) begin/'

  # First and second levels
  shadow_mutant even_first_inverted 7 even_first_current dct4_core.sv \
    's/assign even_first_load = even_read.valid \&\& !(/assign even_first_load = even_read.valid \&\& (/'
  shadow_mutant even_second_span4 5 even_second_current dct4_core.sv \
    's/assign even_second_load = even_read.valid \&\& even_read.kind == KIND_POST;/assign even_second_load = even_read.valid \&\& even_read.kind == KIND_SPAN4;/'
  shadow_mutant odd_first_pre_only 8 odd_first_current dct4_core.sv \
    's/assign odd_first_load = odd_read.valid;/assign odd_first_load = odd_read.valid \&\& odd_read.kind == KIND_PRE;/'
  shadow_mutant odd_second_span4 7 odd_second_current dct4_core.sv \
    's/assign odd_second_load = odd_read.valid \&\& odd_read.kind == KIND_POST;/assign odd_second_load = odd_read.valid \&\& odd_read.kind == KIND_SPAN4;/'

  # Post-twiddle results
  shadow_mutant analysis_result_early 8 analysis_result_current dct4_core.sv \
    's/if (odd_pipe\[5\].valid \&\& odd_pipe\[5\].post) begin/if (odd_pipe[4].valid \&\& odd_pipe[4].post) begin/'
  shadow_mutant synthesis_result_early 5 synthesis_result_current dct4_core.sv \
    's/if (even_pipe\[5\].valid \&\& even_pipe\[5\].post) begin/if (even_pipe[4].valid \&\& even_pipe[4].post) begin/'

  # Write plans
  shadow_mutant analysis_plan_sticky 5 analysis_plan_current dct4_core.sv \
    's/assign analysis_plan_load = (|analysis_enable) || /assign analysis_plan_load = /'
  shadow_mutant synthesis_plan_sticky 7 synthesis_plan_current dct4_core.sv \
    's/assign synthesis_plan_load = (|synthesis_enable) || /assign synthesis_plan_load = /'

  # Input words
  shadow_mutant input_word_early 7 input_word_current core_sequencer.sv \
    's/if (input_capture) begin/if (input_read) begin/'
  shadow_mutant lower_arrival_early 8 input_taken_on_arrival dct4_core.sv \
    's/lower_arrival <= {lower_arrival\[0\], request_lower};/lower_arrival <= {request_lower, request_lower};/'
}

run_negative() {
  echo "== bad inputs, with the release's own RTL as the current design"
  original=$reference/original
  if [ ! -f "$original/channelizer.sv" ]; then
    fail "release RTL with its own names is missing in $original"
    return
  fi

  # The release against itself must pass, so that each failure below is the mutation's
  write_list release_channelizer "$original" "$reference" channelizer_lockstep_tb.sv
  write_list release_beam_port "$original" "$reference" beam_port_lockstep_tb.sv
  expect_pass release_itself_channelizer release_channelizer channelizer_lockstep_tb 1 "+lines=12000"
  expect_pass release_itself_beam_port_m6 release_beam_port beam_port_lockstep_tb 1 "MULTIPLIERS=6" "+lines=12000"

  # The state register of the core sequencer loads on the read instead of one cycle later, so it keeps the
  # word from before the read, as a clock gate whose enable is off by a cycle would.
  if mutate "$build/negative/current" "$original" core_sequencer.sv \
      's/\.enable   (state_capture || !rst_n)/.enable   (state_read || !rst_n)/'; then
    write_list early_gate_channelizer "$build/negative/current" "$reference" channelizer_lockstep_tb.sv
    write_list early_gate_beam_port "$build/negative/current" "$reference" beam_port_lockstep_tb.sv
    expect_mismatch early_state_gate_channelizer early_gate_channelizer channelizer_lockstep_tb 1 "+lines=12000"
    expect_mismatch early_state_gate_beam_port_m6 early_gate_beam_port beam_port_lockstep_tb 1 "MULTIPLIERS=6" \
      "+lines=12000"
  fi

  # The release's partitions clear their flags with every status word, not only the marked one.
  if mutate "$build/negative/release" "$reference" egress.sv \
      's/assign flags_clear = status_send \&\& status_held\[12\]/assign flags_clear = status_send/'; then
    write_list clear_every_word_channelizer "$original" "$build/negative/release" channelizer_lockstep_tb.sv
    write_list clear_every_word_beam_port "$original" "$build/negative/release" beam_port_lockstep_tb.sv
    expect_mismatch clear_every_word_channelizer clear_every_word_channelizer channelizer_lockstep_tb 1 \
      "+lines=12000"
    expect_mismatch clear_every_word_beam_port_m8 clear_every_word_beam_port beam_port_lockstep_tb 1 \
      "MULTIPLIERS=8" "+lines=12000"
  fi

  # A release folder without its files must fail the run, not pass it.
  mkdir -p "$build/negative/empty"
  rm -f "$build/negative/empty"/*.sv
  touch "$build/negative/empty/missing.sv"
  write_list missing_release "$original" "$build/negative/empty" beam_port_lockstep_tb.sv
  simulate missing_release missing_release beam_port_lockstep_tb 1 "+lines=2000"
  code=$?
  if [ $code -ne 0 ] && ! grep -q "^LOCKSTEP PASS" "$build/logs/missing_release.log"; then
    reason=$(grep -m 1 -i 'error' "$build/logs/missing_release.log" | cut -c 1-100)
    pass "missing_release fails as intended (exit $code, $reason)"
  else
    fail "missing_release was meant to fail (exit $code, see $build/logs/missing_release.log)"
  fi
}

mkdir -p "$build/lists" "$build/logs"
if check_inputs; then
  case ${1:-all} in
    all) run_all ;;
    negative) run_negative; run_shadow ;;
    shadow) run_shadow ;;
    *) fail "unknown step ${1}, use all, negative or shadow" ;;
  esac
fi

echo "lockstep: $passes passed, $failures failed, $(($(date +%s) - started)) s"
[ $failures -eq 0 ]
