#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# apply.sh : patched RTL and bench copy of a revision made by ECO
# ----------------------------------------------------------------------------
# Run as: eco/apply.sh [folder] [revision], with the folder relative to the
# repository. Revisions and their patches, applied in this order:
#   clip     release 1.1's clip revision: eco/clip.patch, eco/tb_clip.patch
#            (default folder build/eco/rtl)
#   m1       release 1.2's base, change order M1: eco/m1.patch, eco/tb_m1.patch
#            (default folder build/eco_m1/rtl)
#   clip_m1  release 1.2's clip revision: M1, then the clip patches rebased
#            on it, eco/clip_m1.patch and eco/tb_clip_m1.patch
#            (default folder build/eco_clip_m1/rtl)
# rtl/, tb/ and tests/ stay as released.
set -euo pipefail
cd "$(dirname "$0")/.."

revision=${2:-clip}
case "$revision" in
    clip)    patches=(eco/clip.patch eco/tb_clip.patch)
             default=build/eco/rtl ;;
    m1)      patches=(eco/m1.patch eco/tb_m1.patch)
             default=build/eco_m1/rtl ;;
    clip_m1) patches=(eco/m1.patch eco/clip_m1.patch eco/tb_m1.patch eco/tb_clip_m1.patch)
             default=build/eco_clip_m1/rtl ;;
    *)       echo "apply.sh: unknown revision $revision (clip, m1 or clip_m1)" >&2; exit 2 ;;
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
