#!/usr/bin/env bash
# ==============================================================================
# slack_table.sh
# Worst slack of the block by mode and corner
# ==============================================================================

# Usage: scripts/slack_table.sh CHECK_DIR MODE...
# Reads CHECK_DIR/slack_MODE_CORNER.txt, which fill_slack.tcl writes for
# slow, typ and fast, and prints them as one table.
set -euo pipefail

dir=$1
shift
if [[ $# -eq 0 ]]; then
    echo "slack: no mode given" >&2
    exit 1
fi

echo "# Worst slack of mayapple_cac on the hand-off parasitics, which hold the"
echo "# metal fill, under the block's own constraints of each mode."
echo "# Written by scripts/slack_table.sh from scripts/fill_slack.tcl."
printf "%-6s %-16s %10s %10s\n" "# mode" corner "setup_ns" "hold_ns"
for mode in "$@"; do
    for corner in slow typ fast; do
        file=$dir/slack_${mode}_$corner.txt
        if [[ ! -s $file ]]; then
            echo "slack: $file is missing" >&2
            exit 1
        fi
        read -r found_mode name setup hold extra <"$file" || true
        if [[ $found_mode != "$mode" || -z $hold || -n ${extra:-} ]]; then
            echo "slack: unreadable $file" >&2
            exit 1
        fi
        printf "%-6s %-16s %+10.3f %+10.3f\n" "$mode" "$name" "$setup" "$hold"
    done
done
