#!/usr/bin/env bash
# Copy of the project with release patches applied
# Usage: eco_copy.sh PATCH... COPY, the patches applied in the order given
set -euo pipefail
[ $# -ge 2 ] || { echo "usage: $0 PATCH... COPY"; exit 2; }
copy=${!#}
patches=()
for patch_file in "${@:1:$#-1}"; do
    patches+=("$(realpath "$patch_file")")
done

# Hash the tracked files and the patches
sum=$( (git ls-files -z | xargs -0 sha256sum; sha256sum "${patches[@]}") | sha256sum | cut -d' ' -f1)
if [ -f "$copy/.eco_source" ] && [ "$(cat "$copy/.eco_source")" = "$sum" ]; then
    echo "eco-src: $copy is up to date"
    exit 0
fi

# Copy the tracked files and keep the copy's own build folder
mkdir -p "$copy"
rm -f "$copy/.eco_source"
find "$copy" -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
git ls-files -z | rsync -a --from0 --files-from=- ./ "$copy/"
mkdir -p "$copy/build"

# Apply each patch as a plain patch, whether or not the copy lies inside this work tree
copy_path=$(realpath "$copy")
for patch_file in "${patches[@]}"; do
    (cd "$copy_path" && GIT_CEILING_DIRECTORIES=$(dirname "$copy_path") git apply -p1 --verbose "$patch_file")
done

# Write the patched vectors again at once
# The copy now holds the vectors of the unpatched model, and a make that copies the
# project without asking for the vectors left them so under a running bench (run 40).
make --no-print-directory -C "$copy_path" cases >/dev/null
echo "$sum" > "$copy/.eco_source"
names=$(for patch_file in "${patches[@]}"; do basename "$patch_file"; done | paste -sd' ')
echo "eco-src: $copy made from the tracked files and $names, vectors written"
