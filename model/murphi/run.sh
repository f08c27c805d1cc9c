#!/usr/bin/env bash
# ============================================================================
# run.sh : build and check the Murphi models of the scheduler
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_SECONDS:-300}
mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur)"
    exit 1
  fi
done

passed=0
failed=0

# One run: copy the model with its constants set, generate the verifier,
# compile and run it. With an expected message the run must fail with it,
# otherwise it must pass.
check() {
  local name=$1 model=$2 settings=$3 expect=$4
  local base=$build/$name
  local edits=()
  local pair
  for pair in $settings; do
    edits+=(-e "s/^  ${pair%%=*}: .*/  ${pair%%=*}: ${pair#*=};/")
  done
  if [ ${#edits[@]} -gt 0 ]; then
    sed "${edits[@]}" "$here/$model" > "$base.m"
  else
    cp "$here/$model" "$base.m"
  fi

  if ! rumur --threads "$threads" --deadlock-detection off --colour off \
         --pack-state off --output "$base.c" "$base.m" > "$base.gen.log" 2>&1 ||
     ! cc -std=c11 -O2 -mcx16 -o "$base" "$base.c" -lpthread > "$base.cc.log" 2>&1; then
    echo "FAIL: $name does not build (see $base.gen.log, $base.cc.log)"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$base" > "$base.log" 2>&1
  local status=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -E '^\s+[0-9]+ states,' "$base.log" | awk '{print $1}')

  if [ $status -eq 124 ]; then
    echo "FAIL: $name ran past ${limit}s"
    failed=$((failed + 1))
  elif [ -z "$expect" ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$base.log"; then
      echo "PASS: $name, ${states:-?} states in ${took}s"
      passed=$((passed + 1))
    else
      echo "FAIL: $name (see $base.log)"
      grep -m 3 -iE 'error|violated|failed' "$base.log" | sed 's/^/      /'
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && grep -q -- "$expect" "$base.log"; then
    echo "PASS: $name fails as expected ($expect)"
    passed=$((passed + 1))
  else
    echo "FAIL: $name should fail with \"$expect\" (see $base.log)"
    failed=$((failed + 1))
  fi
}

# Message model, one finite class per run
check messages_p        txarb_messages.m "FINITE=P FREEZE=false" ""
check messages_p_held   txarb_messages.m "FINITE=P"              ""
check messages_np_held  txarb_messages.m "FINITE=NP"             ""
check messages_cpl_held txarb_messages.m "FINITE=CPL"            ""

# Message model with known faults
check messages_fault1 txarb_messages.m "FINITE=P FAULT=1"              "passed an earlier posted TLP"
check messages_fault2 txarb_messages.m "FINITE=P FAULT=2"              "undefined"
check messages_fault3 txarb_messages.m "FINITE=P FREEZE=false FAULT=3" "every TLP leaves"
check messages_fault4 txarb_messages.m "FINITE=NP FUNCS=1 FAULT=4"     "finds room"
check messages_fault5 txarb_messages.m "FINITE=P FAULT=5"              "credits overrun"

# Pipeline model: safety at five TLPs, liveness at four
check pipeline            txarb_pipeline.m "FREEZE=false"                                          ""
check pipeline_three      txarb_pipeline.m "FREEZE=false FUNCS=3 ENQUEUES=4"                       ""
check pipeline_any_order  txarb_pipeline.m "FREEZE=false ARRIVAL_MOD=4 ANY_ORDER=true"             ""
check pipeline_aged       txarb_pipeline.m "FREEZE=false ARRIVAL_MOD=4"                            ""
check pipeline_queue_wait txarb_pipeline.m "FREEZE=false ARRIVAL_MOD=4 SLOTS=4 OTHERS_POSTED=true" ""
check pipeline_live       txarb_pipeline.m "FREEZE=false ENQUEUES=4 LIVE_CHECKS=true"              ""
check pipeline_held_p     txarb_pipeline.m "ENQUEUES=4 LIVE_CHECKS=true"                           ""
check pipeline_held_np    txarb_pipeline.m "FINITE=NP ENQUEUES=4 LIVE_CHECKS=true"                 ""

# Egress that may stall, so that loads fail for room after their turn has
# ended and the engine is rewound
check pipeline_stall      txarb_pipeline.m "FREEZE=false STALL=true ENQUEUES=4"                    ""

# Pipeline model with known faults. A list of one function with its head
# word at hand meets an append only with a third function, so fault 5 runs
# with three. Fault 6 is the p_last rule before aging, which the P-first
# load order hides, so it runs with the loads in any order.
check pipeline_fault1 txarb_pipeline.m "FREEZE=false RX_CREDITS=2 FAULT=1"  "credits overrun"
check pipeline_fault2 txarb_pipeline.m "FREEZE=false FAULT=2"               "exactly one place"
check pipeline_fault4 txarb_pipeline.m "FREEZE=false FAULT=4"               "not the head of its queue"
check pipeline_fault5 txarb_pipeline.m "FREEZE=false FUNCS=3 ENQUEUES=4 FAULT=5" "exactly one place"
check pipeline_stale_p_last txarb_pipeline.m "FREEZE=false ARRIVAL_MOD=4 ENQUEUES=4 ANY_ORDER=true FAULT=6" \
      "NP passed an earlier posted TLP"

# Faults 7 and 8 take away the aged marks. At 2-bit arrival numbers a P
# that waits for three arrivals wraps out of the compare. Fault 8 also needs
# a fourth slot, so that a P can wait in its queue for a whole range.
check pipeline_no_aged_marks txarb_pipeline.m "FREEZE=false ARRIVAL_MOD=4 FAULT=7" \
      "NP passed an earlier posted TLP"
check pipeline_no_slot_marks txarb_pipeline.m "FREEZE=false ARRIVAL_MOD=4 SLOTS=4 OTHERS_POSTED=true FAULT=8" \
      "NP passed an earlier posted TLP"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
