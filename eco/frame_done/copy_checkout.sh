#!/usr/bin/env bash
# Patched copy of the checkout
#
#   eco/frame_done/copy_checkout.sh COPY PATCH...
set -euo pipefail

cd "$(dirname "$0")/../.."

copy=${1:?copy folder}
shift
patches=("$@")
stamp=$copy.sha256
python=${PYTHON:-python3}

# List the checkout's files, leaving out build/, .git, bytecode caches and the copy itself
list_files() {
  find . \( -path ./build -o -path ./.git -o -path "./${copy#./}" -o -name __pycache__ \) -prune \
    -o -type f -print0 | LC_ALL=C sort -z
}

# Compare the hash of the files and the patch order with the stamp
# Dates are not used, since a later session gets the build folder back beside a newly laid checkout.
hash=$({ printf '%s\n' "${patches[@]}"; list_files | xargs -0 sha256sum; } | sha256sum | cut -d' ' -f1)
if [ -d "$copy" ] && [ "$hash" = "$(cat "$stamp" 2> /dev/null)" ]; then
  echo "frame-done-src: inputs unchanged, $copy kept"
  exit 0
fi

# Copy the checkout
echo "frame-done-src: copying the checkout to $copy"
rm -rf "$copy" "$stamp"
mkdir -p "$copy"
list_files | tar --null -T - -cf - | tar -xf - -C "$copy"

# Apply the patches in their order
# A missing patch, a rejected hunk or a hunk that would need fuzz stops the copy, which is made again
# from the start on the next run because it has no stamp.
for name in "${patches[@]}"; do
  file=eco/frame_done/$name
  if [ ! -f "$file" ]; then
    echo "frame-done-src: $file is missing"
    exit 1
  fi
  echo "frame-done-src: applying $name"
  patch -d "$copy" -p1 -i "$PWD/$file" --forward --fuzz=0 --no-backup-if-mismatch -r - < /dev/null
done

# Regenerate the bench cases from the copy's model
echo "frame-done-src: generating the bench cases"
"$python" "$copy/model/gen_cases.py" > "$copy.cases.log"
tail -n 1 "$copy.cases.log"

echo "$hash" > "$stamp"
echo "frame-done-src: $copy ready"
