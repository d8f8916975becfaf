#!/bin/sh
# runs an ECO script up to three times; after a stop on a pin without
# access point (DRT-1231) the pin goes on the list whose nets the next
# attempt routes again, and the third attempt routes every signal net again
# on its guides
script=$1
build=$2
result=${ECO_RESULT:-eco}
log=$build/$result.log
pins=$build/eco_access_pins.txt
rm -f "$pins"
# pins that an earlier run of the same ECO on the same routed database
# stopped on, committed beside the script: their nets are routed again from
# the first attempt, which saves an attempt (50 minutes at the top)
seed=$(dirname "$script")/eco_access_pins.txt
if [ -f "$seed" ]; then
  cp "$seed" "$pins"
fi
for attempt in 1 2 3; do
  if [ $attempt -eq 3 ]; then
    export ECO_REROUTE_ALL=1
  fi
  if openroad -no_init -no_splash -exit "$script" > "$log" 2>&1; then
    exit 0
  fi
  cp "$log" "$build/${result}_attempt$attempt.log"
  pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
  if [ -z "$pin" ]; then
    tail -40 "$log"
    exit 1
  fi
  echo "eco attempt $attempt stopped on $pin"
  echo "$pin" >> "$pins"
done
tail -40 "$log"
exit 1
