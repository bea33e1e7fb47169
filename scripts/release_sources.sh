#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# release_sources.sh : patch and manifest of a release's sources
# ---------------------------------------------------------------------------
# Usage: scripts/release_sources.sh COMMIT NAME [PATCH...]
#
# Writes release/NAME.patch, which turns rtl/, tests/ and designs/ of this
# checkout into those of COMMIT, and release/NAME.sha256, the checksum of
# every file of COMMIT's trees with the given patches applied in order.
# tests/cases stays out of the patch: the benches read the checkout's own,
# which make checks against the manifest.
# With patches, only the manifest is written (a release made by an ECO).
set -euo pipefail
cd "$(dirname "$0")/.."

commit=$1
name=$2
shift 2
trees="rtl tests designs"

if [ -n "$(git ls-files --others --exclude-standard $trees)" ]; then
    echo "release_sources: untracked files under $trees; add them first" >&2
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git archive "$commit" $trees | tar -x -C "$work"

if [ $# -eq 0 ]; then
    git diff --no-color --full-index -R "$commit" -- $trees ':!tests/cases' > "release/$name.patch.new"
    mv "release/$name.patch.new" "release/$name.patch"
else
    trees="rtl tests"
    rm -rf "$work/designs"
    for patch in "$@"; do
        patch -d "$work" -p1 --no-backup-if-mismatch --forward -s < "$patch"
    done
fi

( cd "$work" && find $trees -type f | LC_ALL=C sort | xargs sha256sum ) > "release/$name.sha256"
echo "release/$name.sha256: $(wc -l < "release/$name.sha256") files of $commit${*:+ with $*}"
