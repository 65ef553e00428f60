#!/usr/bin/env bash
# Checksums of each level's synthesized netlist, placed DEF, final netlist,
# final DEF and GDS, and of the partition's views that the top reads, for a
# run record that the next rebuild is compared with. The placed DEF is
# written from the placement stage's database. Run from the project root:
# scripts/checksums.sh OUT. Fails on any missing file.
set -euo pipefail

out=$1
work=build/checksums
mkdir -p "$work"
files=()
for level in bpa_part bpa_top; do
  place=build/$level/place.odb
  test -f "$place" || { echo "checksums.sh: no $place"; exit 1; }
  echo "read_db $place; write_def $work/${level}_place.def" \
    | openroad -exit -no_init -threads 1 > "$work/${level}_place.log" 2>&1 \
    || { tail -5 "$work/${level}_place.log"; exit 1; }
  files+=(build/$level/synth.v "$work/${level}_place.def" build/$level/final.v build/$level/final.def \
          build/$level/final.gds)
done
files+=(build/bpa_part/views/bpa_part.lef build/bpa_part/views/bpa_part_slow.lib \
        build/bpa_part/views/bpa_part_fast.lib build/bpa_part/views/bpa_part_typical.lib)
for file in "${files[@]}"; do
  test -f "$file" || { echo "checksums.sh: no $file"; exit 1; }
done
{
  echo "# SHA-256 of the build's files, written by scripts/checksums.sh"
  sha256sum "${files[@]}"
} > "$out"
cat "$out"
