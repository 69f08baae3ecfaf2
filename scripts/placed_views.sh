#!/bin/bash
# abstract and timing views of a partition from its global route, for a top judged before the
# partition is routed
# usage: scripts/placed_views.sh BUILD LEVEL [make variables]
set -e
build=$1
level=$2
shift 2
make --no-print-directory BUILD="$build" "$@" --eval "
placed-views:
	@\$(foreach corner,\$(VIEW_CORNERS),VIEW_CORNER=\$(corner) LIB_CORNER=\"\$(LIB_\$(corner))\" \$(call stage_env,$level) \\
	  \$(call layout,scripts/placed_views.tcl,\$(BUILD)/$level/logs/placed_views_\$(corner).log) || exit 1;)
	@echo \"$level views from the global routes in \$(BUILD)/$level/views\"" placed-views
