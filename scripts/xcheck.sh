#!/bin/bash
# usage: scripts/xcheck.sh [--selftest-bad] [--design FILE.json] [--top-build DIR] [--cluster-build DIR]
#   [--checks-dir DIR] [rtl|synth|place|final]...
# --selftest-bad never asserts the resets, so the check must fail. --design
# names a design file whose file list is simulated for the rtl view.

cd "$(dirname "$0")/.." || exit 1
usage="usage: scripts/xcheck.sh [--selftest-bad] [--design FILE.json] [--top-build DIR] [--cluster-build DIR] [--checks-dir DIR] [rtl|synth|place|final]..."
extra=""
design=""
checks=build/checks
declare -A builds=([pcc_top]=build/flow/pcc_top [pcc_cluster]=build/flow/pcc_cluster)
views=()
while [ $# -gt 0 ]; do
  case $1 in
    --selftest-bad) extra="+no_reset" ;;
    --design) design=$2; shift ;;
    --top-build) builds[pcc_top]=$2; shift ;;
    --cluster-build) builds[pcc_cluster]=$2; shift ;;
    --checks-dir) checks=$2; shift ;;
    rtl|synth|place|final) views+=("$1") ;;
    *) echo "$usage"; exit 2 ;;
  esac
  [ $# -gt 0 ] || { echo "$usage"; exit 2; }
  shift
done
[ ${#views[@]} -eq 0 ] && views=(rtl synth)
work=$checks/xcheck
cells=$checks/cells
mkdir -p $work

fail() {
  echo "XCHECK FAIL $1: $2"
  status=1
}

status=0
python3 scripts/cell_models.py $cells > $work/cells.log 2>&1 || fail all "cell models not written (see $work/cells.log)"

for view in "${views[@]}"; do
  case $view in
    rtl)
      if [ -z "$design" ]; then
        files=$(python3 flow/common/design_files.py pcc_top)
      elif ! files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design" 2>&1); then
        fail rtl "no file list in $design"
        continue
      fi
      ;;
    synth|place|final)
      files=""
      for level in pcc_top pcc_cluster; do
        build=${builds[$level]}
        netlist=$build/$view.v
        if [ $view = place ] && [ -s $build/place.odb ]; then
          netlist=$work/${level}_place.odb.v
          echo "read_db $build/place.odb; write_verilog $netlist" > $work/write_$level.tcl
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
    $cells/asap7_cells.v $cells/fakeram.v > $work/$view.compile.log 2>&1 \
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
