#!/bin/bash
# congestion map of a stage, from the open router's own global route with the flow's reserve
# usage: scripts/congestion_map.sh BUILD LEVEL STAGE TOP_LAYER [make variables]
set -e
build=$1
level=$2
stage=$3
layer=$4
shift 4
def=$build/$level/$stage.def
picture=$build/$level/congestion_$stage.png
make --no-print-directory BUILD="$build" "$@" --eval "
stage-def:
	@ODB=\$(BUILD)/$level/$stage.odb DEF=$def \$(call layout,scripts/write_def.tcl,\$(BUILD)/$level/logs/write_def_$stage.log)" stage-def
eval "$(make -s --no-print-directory --eval 'print-lefs: ; @echo LEF_FILES=\"$(LEF_FILES)\"' print-lefs)"
LEF_FILES="$LEF_FILES" DEF="$def" TOP_LAYER="$layer" PICTURE="$picture" QT_QPA_PLATFORM=offscreen \
  openroad -gui -no_init -no_splash -threads 4 scripts/congestion_map.tcl > "$picture.log" 2>&1
python3 scripts/congestion_picture.py "$picture.csv" "$picture"
