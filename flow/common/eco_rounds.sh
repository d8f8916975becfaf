#!/bin/sh
# post-route repair in rounds on the routed top. each round repairs on the
# extraction of the round before and routes what it changed; the next
# extraction decides whether another round follows. the first round always
# runs, since it also mends slew that only extraction shows.
script=$1
extract=$2
build=$3
rounds=${ECO_ROUNDS:-4}
source=route
round=1
summary=$build/eco_rounds.txt
: > "$summary"
# pins without access point whose nets each round routes again: those that
# an earlier run of the same ECO on the same routed database stopped on,
# committed beside the script, then those that this run's attempts stop on
# (eco_attempts.sh); the list is started once and kept over the rounds
pins=$build/eco_access_pins.txt
seed=$(dirname "$script")/eco_access_pins.txt
rm -f "$pins"
if [ -f "$seed" ]; then
  cp "$seed" "$pins"
else
  : > "$pins"
fi
while :; do
  log=$build/${source}_extract.log
  echo "$extract ($source) -> $log"
  if ! ECO_SOURCE=$source openroad -no_init -no_splash -exit "$extract" > "$log" 2>&1; then
    tail -40 "$log"
    exit 1
  fi
  verdict=$(grep "FLW-0096" "$log")
  if [ -z "$verdict" ]; then
    echo "eco: no timing line in $log"
    exit 1
  fi
  echo "$verdict" | tee -a "$summary"
  wns=$(echo "$verdict" | sed -n 's/.*WNS \(-\{0,1\}[0-9.]*\) ps.*/\1/p')
  hold=$(echo "$verdict" | sed -n 's/.*hold \(-\{0,1\}[0-9.]*\) ps.*/\1/p')
  met=$(awk -v wns="$wns" -v hold="$hold" 'BEGIN { print (wns >= 0 && hold >= 0) ? 1 : 0 }')
  if [ $round -gt 1 ] && [ "$met" = 1 ]; then
    break
  fi
  if [ $round -gt "$rounds" ]; then
    echo "eco: still short after $rounds rounds, the repair stage goes on from $source" | tee -a "$summary"
    break
  fi
  echo "$script (round $round on $source) -> $build/eco_$round.log"
  if ! ECO_SOURCE=$source ECO_RESULT=eco_$round flow/common/eco_attempts.sh "$script" "$build"; then
    exit 1
  fi
  grep -h "FLW-009[0-5]" "$build/eco_$round.log" | tee -a "$summary"
  source=eco_$round
  round=$((round + 1))
done

# the stages after this one read eco.odb and its router report
cp "$build/$source.odb" "$build/eco.odb"
cp "$build/reports/${source}_drc.rpt" "$build/reports/eco_drc.rpt"
cp "$build/$source.log" "$build/eco.log"
