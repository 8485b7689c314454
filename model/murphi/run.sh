#!/bin/bash
# Murphi model runs
#
# Usage: model/murphi/run.sh [--counterexamples]
# With --counterexamples each recorded counterexample is rebuilt from its
# variant constant and must still be found.

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model/murphi}
threads=4
limit=300
status=0

# check tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc)"
    exit 1
  fi
done
mkdir -p "$out" || { echo "FAIL: cannot create $out"; exit 1; }

# build and run one model; expect is "pass" or the text of the expected error
check() {
  local name=$1 source=$2 expect=$3
  local log=$out/$name.log
  echo "== $name: generating verifier"
  if ! rumur --quiet --threads "$threads" --output "$out/$name.c" "$source" >"$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not read the model"
    cat "$out/$name.rumur.log"
    status=1
    return
  fi
  echo "== $name: compiling"
  if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: compile error"
    tail -20 "$out/$name.cc.log"
    status=1
    return
  fi
  echo "== $name: checking (limit ${limit} s, $threads threads)"
  local start=$SECONDS
  timeout "$limit" "$out/$name" >"$log" 2>&1
  local code=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -A2 "State Space Explored" "$log" | grep -o "[0-9]* states" | head -1)
  if [ "$code" -eq 124 ]; then
    echo "FAIL $name: time-out after $limit s"
    status=1
    return
  fi
  if ! grep -q "State Space Explored" "$log"; then
    echo "FAIL $name: no summary in $log (exit $code)"
    status=1
    return
  fi
  if [ "$expect" = pass ]; then
    if [ "$code" -eq 0 ] && grep -q "No error found" "$log"; then
      echo "PASS $name: $states in $took s"
    else
      echo "FAIL $name: $(grep -m1 -A1 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//') ($states, $took s)"
      echo "     trace in $log"
      status=1
    fi
  else
    if grep -q "$expect" "$log"; then
      echo "PASS $name: found \"$expect\" after $states in $took s"
    else
      echo "FAIL $name: expected \"$expect\" was not found (exit $code, $states)"
      status=1
    fi
  fi
}

# derive a variant of a model with one constant changed
variant() {
  local name=$1 source=$2 from=$3 to=$4
  grep -q "$from" "$source" || { echo "FAIL $name: constant \"$from\" not in $source"; status=1; return 1; }
  sed "s/$from/$to/" "$source" >"$out/$name.m"
}

check link "$here/link.m" pass
check pipeline "$here/pipeline.m" pass

if [ "${1:-}" = "--counterexamples" ]; then
  link=$here/link.m
  pipeline=$here/pipeline.m
  variant link_partner_reorders "$link" "PARTNER_IN_ORDER: true" "PARTNER_IN_ORDER: false" &&
    check link_partner_reorders "$out/link_partner_reorders.m" "flit freed that the partner never accepted"
  variant link_no_dup_ack "$link" "PARTNER_ACKS_DUPLICATE: true" "PARTNER_ACKS_DUPLICATE: false" &&
    check link_no_dup_ack "$out/link_no_dup_ack.m" "link not failed within the loss budget"
  variant link_early_timeout "$link" "TIMEOUT_AFTER_REPLAY: true" "TIMEOUT_AFTER_REPLAY: false" &&
    check link_early_timeout "$out/link_early_timeout.m" "link not failed within the loss budget"
  variant link_no_link_en_rule "$link" "LINK_EN_RULE: true" "LINK_EN_RULE: false" &&
    check link_no_link_en_rule "$out/link_no_link_en_rule.m" "link credits conserved"
  variant link_no_drain "$link" "DRAIN_BEFORE_ENABLE: true" "DRAIN_BEFORE_ENABLE: false" &&
    check link_no_drain "$out/link_no_drain.m" "flit of another link epoch accepted"
  variant link_partner_alone "$link" "PARTNER_RESET_ALONE: false" "PARTNER_RESET_ALONE: true" &&
    check link_partner_alone "$out/link_partner_alone.m" "flit of another link epoch accepted"
  variant pipeline_no_drop "$pipeline" "DROP_UNSENT: true" "DROP_UNSENT: false" &&
    check pipeline_no_drop "$out/pipeline_no_drop.m" "flit sent while a replay drains"
  variant pipeline_no_drain "$pipeline" "DRAIN_BEFORE_REPLAY: true" "DRAIN_BEFORE_REPLAY: false" &&
    check pipeline_no_drain "$out/pipeline_no_drain.m" "replay reads an entry not yet written"
  variant pipeline_one_skid "$pipeline" "SKID: 2;" "SKID: 1;" &&
    check pipeline_one_skid "$out/pipeline_one_skid.m" "skid overflow drops a flit"
  variant pipeline_early_timeout "$pipeline" "TIMEOUT_AFTER_LEFT: true" "TIMEOUT_AFTER_LEFT: false" &&
    check pipeline_early_timeout "$out/pipeline_early_timeout.m" "time-out for a flit that never left"
fi

if [ "$status" -eq 0 ]; then
  echo "model: all checks passed"
else
  echo "model: FAILED"
fi
exit "$status"
