#!/usr/bin/env bash
# ==============================================================================
# gather_handoff.sh
# Hand-off folder of the views with their manifest
# ==============================================================================

# Usage: scripts/gather_handoff.sh OUT_DIR FILE...
# Copies each file into OUT_DIR, emptied first, and lists it in
# OUT_DIR/MANIFEST with its size, its sha256, the commit of the build and
# the revision in HANDOFF_REVISION. A tree with uncommitted changes is named
# in the manifest as no release.
set -euo pipefail

out=$1
shift
revision=${HANDOFF_REVISION:?handoff: HANDOFF_REVISION names no revision}
if [[ $# -eq 0 ]]; then
    echo "handoff: no files given" >&2
    exit 1
fi

# Every kind of view must be there, the parasitics for each corner, the
# models and their constraints for each mode and corner, the shift netlist
# constraints for each corner, the instance-context constraints for each
# mode, the capture points, the measured figures, and the rule script with
# the rules that it wrote
for kind in .gds:1 .lef:1 .v:1 _pg.v:1 .spef:3 .lib:6 .sdc:11 _netlist_*.sdc:3 _instance_*.sdc:2 \
            capture_points.txt:1 figures.txt:1 .pins:1 derive_rules.tcl:1 /rules.tcl:1 rules.rst:1 \
            integration.rst:1; do
    ending=${kind%:*}
    wanted=${kind##*:}
    found=0
    for file in "$@"; do
        [[ $file == *$ending && $file != *_pg.v ]] && found=$((found + 1))
        [[ $ending == _pg.v && $file == *_pg.v ]] && found=$((found + 1))
    done
    if [[ $found -ne $wanted ]]; then
        echo "handoff: $found *$ending files among the views, not $wanted" >&2
        exit 1
    fi
done
for file in "$@"; do
    if [[ ! -s $file ]]; then
        echo "handoff: $file is missing or empty" >&2
        exit 1
    fi
done

rm -rf "$out"
mkdir -p "$out"
for file in "$@"; do
    name=$(basename "$file")
    if [[ -e $out/$name ]]; then
        echo "handoff: two files named $name" >&2
        exit 1
    fi
    cp "$file" "$out/$name"
done

# Untracked files count as changes too, since the build may have read them
commit=$(git describe --always --dirty)
changes=$(git status --porcelain | wc -l)
{
    echo "# Mayapple-CAC hand-off views, revision $revision"
    echo "# built from commit $commit on $(date -u +%Y-%m-%dT%H:%M:%SZ)"
    if [[ $changes -gt 0 ]]; then
        echo "#"
        echo "# NOT A RELEASE HAND-OFF. It was gathered from a tree with uncommitted"
        echo "# changes ($changes paths), so its views need not be those of commit ${commit%-dirty}."
    fi
    echo "#"
    printf "# %-46s %12s  %s\n" file bytes sha256
    for file in "$@"; do
        name=$(basename "$file")
        printf "%-48s %12d  %s\n" "$name" "$(stat -c %s "$out/$name")" "$(sha256sum "$out/$name" | cut -d' ' -f1)"
    done
} >"$out/MANIFEST"
if [[ $changes -gt 0 ]]; then
    echo "handoff: $# files in $out, built from $commit with $changes uncommitted changes, NOT A RELEASE HAND-OFF"
else
    echo "handoff: $# files in $out, revision $revision, built from $commit"
fi
