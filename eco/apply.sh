#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# apply.sh : patched RTL and bench copy of a revision made by ECO
# ----------------------------------------------------------------------------
# Run as: eco/apply.sh [folder] [revision], with the folder relative to the
# repository. Revisions and their patches, applied in this order:
#   base  the released bench with change order M1's ID and START rule,
#         eco/tb_m1.patch (default folder build/bench)
#   clip  the clip change order, eco/clip_m1.patch, with the bench patches
#         eco/tb_m1.patch and eco/tb_clip_m1.patch (default folder
#         build/eco/rtl)
# rtl/, tb/ and tests/ stay as released.
set -euo pipefail
cd "$(dirname "$0")/.."

revision=${2:-clip}
case "$revision" in
    base) patches=(eco/tb_m1.patch)
          default=build/bench ;;
    clip) patches=(eco/clip_m1.patch eco/tb_m1.patch eco/tb_clip_m1.patch)
          default=build/eco/rtl ;;
    *)    echo "apply.sh: unknown revision $revision (base or clip)" >&2; exit 2 ;;
esac
target=${1:-$default}
rm -rf "$target/rtl" "$target/tb" "$target/tests" "$target/design.json"
mkdir -p "$target"

# A copy that fails to patch is removed, so that nothing runs on base files
# by mistake
trap 'rm -rf "$target/rtl" "$target/tb" "$target/tests" "$target/design.json"' ERR
cp -r rtl tb tests design.json "$target/"

# Each patch is tried on a scratch copy with the patches before it, so that
# a failed patch can't leave a half-patched copy, and no fuzz is allowed, so
# that a hunk never lands beside the place it was made for
scratch=$(mktemp -d)
trap 'rm -rf "$scratch" "$target/rtl" "$target/tb" "$target/tests" "$target/design.json"' ERR
cp -r rtl tb tests "$scratch/"
for patch_file in "${patches[@]}"; do
    patch -d "$scratch" -p1 --batch --forward --fuzz=0 --quiet < "$patch_file"
done
rm -rf "$scratch"
trap 'rm -rf "$target/rtl" "$target/tb" "$target/tests" "$target/design.json"' ERR
for patch_file in "${patches[@]}"; do
    patch -d "$target" -p1 --batch --forward --fuzz=0 --quiet < "$patch_file"
done
echo "$revision revision RTL in $target/rtl, bench in $target/tb"
