#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh: four-state reset simulation with Icarus
# ----------------------------------------------------------------------------
# Usage: run.sh BUILD_FOLDER SOURCE...

set -u
folder=$1
shift
iverilog=${IVERILOG:-/usr/local/bin/iverilog}
vvp=${VVP:-$(dirname "$iverilog")/vvp}
here=$(dirname "$0")

mkdir -p "$folder"
if ! "$iverilog" -g2012 -s wsl_fourstate_tb -o "$folder/fourstate.vvp" "$@" "$here/wsl_fourstate_tb.sv" \
     > "$folder/build.log" 2>&1; then
  cat "$folder/build.log"
  echo "FOURSTATE FAIL: the design does not build under Icarus"
  exit 1
fi

"$vvp" -n "$folder/fourstate.vvp" > "$folder/run.log" 2>&1
status=$?
cat "$folder/run.log"
if [ $status -ne 0 ] || ! grep -q "^FOURSTATE PASS$" "$folder/run.log"; then
  echo "FOURSTATE FAIL: see $folder/run.log"
  exit 1
fi
exit 0
