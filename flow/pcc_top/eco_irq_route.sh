#!/bin/sh
# the ECO in at most two attempts. after a stop on pins without access
# point (DRT-1231) the second attempt routes those pins' nets again too; a
# second stop ends the ECO, since routing every net again would move the
# clock nets.
build=$ECO_BUILD
log=$build/eco.log
pins=$build/eco_access_pins.txt
: > "$pins"
for attempt in 1 2; do
  echo "flow/pcc_top/eco_irq.tcl (attempt $attempt) -> $log"
  if ECO_ACCESS_PINS=$pins openroad -no_init -no_splash -exit flow/pcc_top/eco_irq.tcl > "$log" 2>&1; then
    exit 0
  fi
  cp "$log" "$build/eco_attempt$attempt.log"
  found=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
  if [ -z "$found" ]; then
    tail -40 "$log"
    exit 1
  fi
  echo "$found" | while IFS= read -r pin; do
    echo "eco attempt $attempt stopped on $pin"
    printf '%s\n' "$pin" >> "$pins"
  done
done
echo "eco: stopped twice on pins without access point; see $build/eco_attempt2.log"
exit 1
