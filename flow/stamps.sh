#!/bin/sh
# Stage stamps by content
# ORFS redoes a stage only when an input is newer, so a cached build folder
# would keep stale results after a checkout. This removes the results of every
# stage whose inputs' content changed since they were made.
set -eu
results=$1
logs=$2
mkdir -p "$results"

stamp() {
  cat "$@" | sha256sum | cut -d' ' -f1
}

synthesis=$(stamp rtl/*.sv flow/synth.tcl flow/config.mk Makefile)
layout=$(stamp flow/*.tcl flow/flow.sdc constraints/*.sdc)

# Synthesis inputs: redo everything
if [ "$(cat "$results/.synthesis" 2>/dev/null)" != "$synthesis" ]; then
  echo "stamps: synthesis inputs changed, clearing every stage"
  rm -f "$results"/[0-9]_* "$logs"/[0-9]_*
  rm -f "$results/.layout"
fi

# Floorplan, grid, scan and placement inputs: redo from the floorplan on
if [ "$(cat "$results/.layout" 2>/dev/null)" != "$layout" ]; then
  echo "stamps: layout inputs changed, clearing the stages from the floorplan on"
  rm -f "$results"/[2-9]_* "$logs"/[2-9]_*
fi

echo "$synthesis" > "$results/.synthesis"
echo "$layout" > "$results/.layout"
