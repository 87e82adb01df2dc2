#!/usr/bin/env bash
# ---------------------------------------------------------------
# kit_setup.sh  ASAP7 run-time copy without the withdrawn SRAM
# ---------------------------------------------------------------
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME must name the OpenROAD-flow-scripts flow folder}/platforms/asap7
target_dir=${1:-build/kit/asap7}
withdrawn=fakeram_256x128

if [ ! -f "$source_dir/config.mk" ]; then
    echo "kit_setup: no ASAP7 platform at $source_dir" >&2
    exit 1
fi

# fresh copy
staging="$target_dir.partial"
rm -rf "$staging" "$target_dir"
mkdir -p "$staging"
cp -a "$source_dir/." "$staging/"

# withdrawn views, listed in the copy
find "$staging" -name "*$withdrawn*" -print -exec rm -rf {} + | sed "s|^$staging/||" > "$staging/withdrawn_views.txt"

# The copy must not name the shape anywhere, compressed Liberty included,
# so that an instance of it stays an unknown module in synthesis.
if grep -rlw --exclude=withdrawn_views.txt "$withdrawn" "$staging" || zgrep -lw "$withdrawn" $(find "$staging" -name '*.gz') ; then
    echo "kit_setup: $withdrawn is still named in the copy" >&2
    exit 1
fi

mv "$staging" "$target_dir"
echo "kit_setup: $target_dir from $source_dir, $withdrawn views removed"
