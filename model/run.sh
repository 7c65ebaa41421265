#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out"

failures=0

# run NAME MODEL EXPECT [CONSTANT=VALUE...]
# EXPECT is "pass", or the message with which the run must fail
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  cp "$here/$model" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $constant: .*;\$" "$source"; then
      echo "$name: no constant $constant in $model"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $constant: .*;\$/  $constant: $value;/" "$source"
  done

  # a run that must fail uses one thread, so the search is breadth first
  # and the shortest trace comes back every time
  local thread_count=$threads
  [[ $expect == pass ]] || thread_count=1
  if ! rumur --threads "$thread_count" --deadlock-detection off --colour off \
         -o "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1 \
     || ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
         > "$out/$name.gcc.log" 2>&1; then
    echo "$name: build failed, see $out/$name.*.log"
    failures=$((failures + 1))
    return
  fi

  local start end status=0
  start=$(date +%s.%N)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  end=$(date +%s.%N)
  local seconds states
  seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
  states=$(grep -Eo '[0-9]+ states,' "$out/$name.log" | tail -n 1 | awk '{ print $1 " states" }' || true)
  states=${states:-no state count}

  if [[ $status -eq 124 ]]; then
    echo "$name: timed out after $limit s"
    failures=$((failures + 1))
  elif [[ $expect == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q 'No error found' "$out/$name.log"; then
      echo "$name: no error, $states, $seconds s"
    else
      echo "$name: FAILED (exit $status), $states, $seconds s, see $out/$name.log"
      failures=$((failures + 1))
    fi
  else
    if [[ $status -ne 0 ]] && grep -qF "$expect" "$out/$name.log"; then
      echo "$name: fails as it must ($expect), $states, $seconds s"
    else
      echo "$name: did not fail with '$expect' (exit $status), $states, $seconds s"
      failures=$((failures + 1))
    fi
  fi
}

# message model
run link link.m pass RESULT_FIFO_DEPTH=1
run link_no_window_gate link.m \
  'invariant "every result the host still needs is in the replay buffer" failed' \
  HOST_WINDOW_GATE=false
run link_stale_credit_word link.m \
  'credit word next expected number outside the requests sent' \
  TX_COPY_WAITS=false
run link_no_queue_gate link.m \
  'request FIFO full, good burst dropped' \
  QUEUE_GATE=false
run link_early_resend link.m \
  'request FIFO full, good burst dropped' \
  RESEND_WAITS=false QUEUE_CREDITS=2 REQUEST_FIFO_DEPTH=2
# replay requests outside the window during a transmit reset, with one credit
# and a result FIFO of one entry; with the queue credits the liveness check no
# longer finishes within the limit, so these runs check safety alone
strays=(STRAY_REPLAYS=2 CREDIT_COUNT=1 RESULT_FIFO_DEPTH=1 CHECK_LIVENESS=false)
run link_replay_merge link.m pass "${strays[@]}"
run link_replay_waits link.m \
  'request FIFO full, good burst dropped' \
  "${strays[@]}" REPLAY_MERGES=false

# release path, in three parts
merge=(ENGINES_USED=2 STRAY_LIMIT=1 REPLAY_CHOICES=0 RESET_CHOICES=0)
reset=(ENGINES_USED=1 STRAY_LIMIT=0 REPLAY_CHOICES=0 RESET_CHOICES=1)
replay=(ENGINES_USED=1 STRAY_LIMIT=0 REPLAY_CHOICES=4 RESET_CHOICES=0 CREDIT_COUNT=2)

run release_merge release.m pass "${merge[@]}"
run release_reset release.m pass "${reset[@]}"
run release_replay release.m pass "${replay[@]}"

run release_short_reset_hold release.m \
  'invariant "free count covers the FIFO" failed' \
  "${reset[@]}" RESET_HOLD=3
run release_freed_not_cleared release.m \
  'invariant "free count covers the FIFO" failed' \
  "${reset[@]}" FREED_DELAY=4 FREED_CLEARED_AT_RESET=false
run release_replay_no_wait release.m \
  'read of undefined value in replay_buffer' \
  "${replay[@]}" REPLAY_WAITS=false

if [[ $failures -ne 0 ]]; then
  echo "model: $failures run(s) failed"
  exit 1
fi
echo "model: all runs as expected"
