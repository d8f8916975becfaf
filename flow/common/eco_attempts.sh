#!/bin/sh
# runs an ECO script up to three times; after a stop on pins without
# access point (DRT-1231) every such pin in the log goes on the list whose
# nets the next attempt routes again, and the third attempt routes every
# signal net again on its guides. the list is kept for the later rounds
# (eco_rounds.sh starts it once from the committed seed), since a pin that
# stopped one round's router stops the next round's too.
script=$1
build=$2
result=${ECO_RESULT:-eco}
log=$build/$result.log
pins=$build/eco_access_pins.txt
if [ ! -f "$pins" ]; then
  echo "eco: no pin list $pins (eco_rounds.sh starts it)"
  exit 1
fi
for attempt in 1 2 3; do
  if [ $attempt -eq 3 ]; then
    export ECO_REROUTE_ALL=1
  fi
  if openroad -no_init -no_splash -exit "$script" > "$log" 2>&1; then
    exit 0
  fi
  cp "$log" "$build/${result}_attempt$attempt.log"
  found=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
  if [ -z "$found" ]; then
    tail -40 "$log"
    exit 1
  fi
  echo "$found" | while IFS= read -r pin; do
    echo "eco attempt $attempt stopped on $pin"
    grep -qxF "$pin" "$pins" || printf '%s\n' "$pin" >> "$pins"
  done
done
tail -40 "$log"
exit 1
