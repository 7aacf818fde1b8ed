#!/usr/bin/env bash
# Writes eco/tb.patch again against the base as it is now committed (HEAD),
# for when the base tb/ or tests/ moved under it: the patch is applied in a
# scratch worktree with a three-way merge (git apply --3way finds the files
# the patch was made on in this repository's history), and the result, new
# files included, becomes the patch. A conflict stops it and stays in the
# scratch worktree to be resolved by hand. Then: make eco-src eco-unit eco-bench.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
scratch=$root/build/eco/refresh
git worktree remove --force "$scratch" 2>/dev/null || rm -rf "$scratch"
git worktree prune
git worktree add --detach -q "$scratch" HEAD
cd "$scratch"
if ! git apply --3way "$root/eco/tb.patch"; then
  echo "eco/tb.patch does not merge into HEAD; the conflicts are in $scratch"
  exit 1
fi
git diff --cached HEAD -- tb tests > "$root/eco/tb.patch.new"
cd "$root"
git worktree remove --force "$scratch"
mv eco/tb.patch.new eco/tb.patch
git diff --stat -- eco/tb.patch
