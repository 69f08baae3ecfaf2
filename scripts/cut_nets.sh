#!/bin/bash
# nets at every horizontal cut of a placed level
# usage: scripts/cut_nets.sh BUILD LEVEL STAGE [make variables]
set -e
build=$1
level=$2
stage=$3
shift 3
make --no-print-directory BUILD="$build" "$@" --eval "
cut-nets:
	@ODB=\$(BUILD)/$level/$stage.odb \$(call layout,scripts/cut_nets.tcl,\$(BUILD)/$level/logs/cut_nets_$stage.log) || exit 1
	@sed -n '/^nets crossing/,\$\$p' \$(BUILD)/$level/logs/cut_nets_$stage.log" cut-nets
