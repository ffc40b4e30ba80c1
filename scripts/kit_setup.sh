#!/usr/bin/env bash
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
kit_dir=${1:?usage: kit_setup.sh KIT_DIR}
withdrawn='*256x64*'

if [ ! -d "$source_dir" ]; then
  echo "kit_setup: no platform at $source_dir" >&2
  exit 2
fi

# COPY
# The views are copied, not linked, because the equivalence checker refuses paths through links.
rm -rf "$kit_dir.partial"
mkdir -p "$kit_dir.partial"
tar -C "$source_dir" --exclude="$withdrawn" -cf - . | tar -C "$kit_dir.partial" -xf -

# WITHDRAWN SHAPE
left=$(find "$kit_dir.partial" -iname "$withdrawn" | wc -l)
if [ "$left" -ne 0 ]; then
  echo "kit_setup: $left files of the withdrawn 256x64 shape remain" >&2
  exit 1
fi
if grep -rlq --include='*.lef' --include='*.lib' --include='*.v' --include='*.sv' 'fakeram7\?_256x64' "$kit_dir.partial"; then
  echo "kit_setup: a kit view still defines the withdrawn 256x64 shape" >&2
  exit 1
fi

# VIEWS THE FLOW READS
for view in lef/asap7_tech_1x_201209.lef lef/fakeram7_256x32.lef lib/NLDM/fakeram7_256x32.lib \
            verilog/fakeram7_256x32.sv setRC.tcl rcx_patterns.rules openRoad/make_tracks.tcl; do
  if [ ! -f "$kit_dir.partial/$view" ]; then
    echo "kit_setup: $view is missing from the platform" >&2
    exit 2
  fi
done

rm -rf "$kit_dir"
mv "$kit_dir.partial" "$kit_dir"
echo "kit_setup: $(find "$kit_dir" -type f | wc -l) files in $kit_dir, no 256x64 view"
