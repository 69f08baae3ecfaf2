#!/bin/bash
# timing of each bank's crossbar group through the top's global route
# usage: scripts/channel_timing.sh BUILD [make variables]
set -e
build=$1
shift
make --no-print-directory BUILD="$build" "$@" --eval "
channel-timing:
	@\$(call stage_env,rfc_top) \$(call layout,scripts/channel_timing.tcl,\$(BUILD)/rfc_top/logs/channel_timing.log) || exit 1
	@sed -n '/^bank /,\$\$p' \$(BUILD)/rfc_top/logs/channel_timing.log" channel-timing
