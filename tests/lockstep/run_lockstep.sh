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
  printf '%s\n' "+define+FUNCTIONAL" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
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
  return 0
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
    negative) run_negative ;;
    *) fail "unknown step ${1}, use all or negative" ;;
  esac
fi

echo "lockstep: $passes passed, $failures failed, $(($(date +%s) - started)) s"
[ $failures -eq 0 ]
