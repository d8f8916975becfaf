#!/bin/bash
# usage: scripts/xcheck.sh [--selftest-bad] [rtl|synth|place|final]...
# --selftest-bad never asserts the resets, so the check must fail.

cd "$(dirname "$0")/.." || exit 1
work=build/checks/xcheck
mkdir -p $work
extra=""
views=()
for argument in "$@"; do
  case $argument in
    --selftest-bad) extra="+no_reset" ;;
    rtl|synth|place|final) views+=("$argument") ;;
    *) echo "usage: scripts/xcheck.sh [--selftest-bad] [rtl|synth|place|final]..."; exit 2 ;;
  esac
done
[ ${#views[@]} -eq 0 ] && views=(rtl synth)

fail() {
  echo "XCHECK FAIL $1: $2"
  status=1
}

status=0
python3 scripts/cell_models.py build/checks/cells > $work/cells.log 2>&1 || fail all "cell models not written (see $work/cells.log)"

for view in "${views[@]}"; do
  case $view in
    rtl)
      files=$(python3 flow/common/design_files.py pcc_top)
      ;;
    synth|place|final)
      files=""
      for level in pcc_top pcc_cluster; do
        netlist=build/flow/$level/$view.v
        if [ $view = place ] && [ -s build/flow/$level/place.odb ]; then
          netlist=$work/${level}_place.odb.v
          echo "read_db build/flow/$level/place.odb; write_verilog $netlist" > $work/write_$level.tcl
          openroad -no_init -no_splash -threads 1 -exit $work/write_$level.tcl > $work/write_$level.log 2>&1
        fi
        if [ ! -s $netlist ]; then
          fail $view "$netlist missing"
          continue 2
        fi
        python3 scripts/netlist_ports.py $netlist $work/${level}_$view.v || { fail $view "ports of $netlist not parsed"; continue 2; }
        files="$files $work/${level}_$view.v"
      done
      ;;
  esac

  iverilog -g2012 -o $work/$view.vvp -s xcheck_tb scripts/xcheck_tb.v $files \
    build/checks/cells/asap7_cells.v build/checks/cells/fakeram.v > $work/$view.compile.log 2>&1 \
    || { fail $view "compile failed (see $work/$view.compile.log)"; continue; }
  timeout 1800 vvp -n $work/$view.vvp $extra > $work/$view.log 2>&1
  result=$(grep "^XPROP RESULT" $work/$view.log)
  grep "^unknown after reset" $work/$view.log | head -20
  case $result in
    "XPROP RESULT PASS "*) echo "XCHECK PASS $view: ${result#XPROP RESULT PASS }" ;;
    "XPROP RESULT FAIL "*) fail $view "${result#XPROP RESULT FAIL }" ;;
    *) fail $view "no result line, simulation crashed or timed out (see $work/$view.log)" ;;
  esac
done
exit $status
