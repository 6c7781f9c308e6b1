#!/bin/bash
# ------------------------------------------------------------------
# release_sums.sh   SHA-256 table of a release, as RST
# ------------------------------------------------------------------
# scripts/release_sums.sh RELEASE [TILE_BUILD TOP_GDS HANDOFF_DIR]
set -euo pipefail

release=${1:?usage: release_sums.sh RELEASE [TILE_BUILD TOP_GDS HANDOFF_DIR]}
top_build=build/fafnir_cpr
case $release in
    1.1) tile_build=build/fafnir_tile;      top_gds=$top_build/final.gds ;;
    1.2) tile_build=build/fafnir_tile_eco1; top_gds=build/fafnir_cpr_eco1/final.gds ;;
    *)   echo "release_sums.sh: no release $release" >&2; exit 1 ;;
esac
tile_build=${2:-$tile_build}
top_gds=${3:-$top_gds}
handoff=${4:-build/handoff/release-$release}

# ------------------------------------------------------------------
# Files and sums
# ------------------------------------------------------------------

declare -a expected
files=("$tile_build/final.odb" "$top_build/final.odb" "$tile_build/final.gds" "$top_gds")
if [ ! -f "$handoff/manifest.txt" ]; then
    echo "release_sums.sh: $handoff/manifest.txt is missing" >&2
    exit 1
fi
while read -r view size sum; do
    expected[${#files[@]}]=$sum
    files+=("$handoff/$view")
done < "$handoff/manifest.txt"

# The views must still be those that the manifest lists
rows=()
for index in "${!files[@]}"; do
    file=${files[$index]}
    if [ ! -f "$file" ]; then
        echo "release_sums.sh: $file is missing" >&2
        exit 1
    fi
    sum=$(sha256sum "$file" | cut -d ' ' -f 1)
    listed=${expected[$index]:-}
    if [ -n "$listed" ] && [ "$listed" != "$sum" ]; then
        echo "release_sums.sh: $file differs from its manifest entry" >&2
        exit 1
    fi
    rows+=("$file $(stat -c %s "$file") $sum")
done

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

width=4
for row in "${rows[@]}"; do
    name=${row%% *}
    if [ ${#name} -gt $width ]; then width=${#name}; fi
done
rule="$(printf '%*s' "$width" '' | tr ' ' '=')  $(printf '%12s' '' | tr ' ' '=')  $(printf '%64s' '' | tr ' ' '=')"

echo "$rule"
printf "%-${width}s  %12s  %s\n" File Bytes SHA-256
echo "$rule"
for row in "${rows[@]}"; do
    read -r name size sum <<< "$row"
    printf "%-${width}s  %12s  %s\n" "$name" "$size" "$sum"
done
echo "$rule"
