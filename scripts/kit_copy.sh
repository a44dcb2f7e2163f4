#!/bin/sh
# Copies a platform ($1) to $2 as links, leaving out every view of the
# withdrawn 256x64 memory shape, so that an instance of it finds no LEF,
# Liberty or model and the build stops.
set -eu

source_dir=$(cd "$1" && pwd)
destination=$2
withdrawn='*256x64*'

rm -rf "$destination"
mkdir -p "$destination"

# memory views live beside the cells in these folders
for folder in lef lib/NLDM verilog gds; do
  mkdir -p "$destination/$folder"
  for path in "$source_dir/$folder"/*; do
    name=$(basename "$path")
    case "$name" in
      $withdrawn) continue ;;
    esac
    ln -s "$path" "$destination/$folder/$name"
  done
done

# everything else as it stands
for path in "$source_dir"/*; do
  name=$(basename "$path")
  case "$name" in
    lef|lib|verilog|gds) ;;
    *) ln -s "$path" "$destination/$name" ;;
  esac
done

# the memory list of the copy
find -L "$destination" -name 'fake*' \( -name '*.lef' -o -name '*.lib' \) |
  sed 's|.*/||; s|\.lef$||; s|\.lib$||' | sort -u > "$destination/memories.txt"

if grep -q '256x64' "$destination/memories.txt"; then
  echo "kit_copy: a 256x64 view is still in $destination" >&2
  exit 1
fi
