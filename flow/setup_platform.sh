#!/usr/bin/env bash
# ASAP7 platform copy without fakeram_256x128
set -euo pipefail

source_dir=$(realpath "$1")
copy_dir=$2
withdrawn=fakeram_256x128
work_dir=$copy_dir.partial

echo "setup: copying $source_dir to $copy_dir without $withdrawn"
rm -rf "$work_dir"
mkdir -p "$work_dir"

# Rebuild the folders, then link every file but the withdrawn views
(cd "$source_dir" && find . -type d) | while read -r folder; do
    mkdir -p "$work_dir/$folder"
done
linked=0
dropped=0
while read -r file; do
    if [[ $(basename "$file") == *"$withdrawn"* ]]; then
        echo "setup: dropped $file"
        dropped=$((dropped + 1))
        continue
    fi
    ln -s "$(realpath "$source_dir/$file")" "$work_dir/$file"
    linked=$((linked + 1))
done < <(cd "$source_dir" && find . \( -type f -o -type l \) | sort)
echo "setup: linked $linked files, dropped $dropped"

# Refuse a copy in which any file still names the withdrawn macro
if [ "$dropped" -eq 0 ]; then
    echo "setup: ERROR no $withdrawn view found in $source_dir, so the kit is not the expected release"
    exit 1
fi
named=$(cd "$work_dir" && find -L . -type f -print0 | xargs -0 zgrep -l -- "$withdrawn" || true)
if [ -n "$named" ]; then
    echo "setup: ERROR these files of the copy still name $withdrawn:"
    echo "$named"
    exit 1
fi

rm -rf "$copy_dir"
mv "$work_dir" "$copy_dir"
echo "setup: platform copy ready at $copy_dir"
