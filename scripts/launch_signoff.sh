#!/bin/sh
# ----------------------------------------------------------------------------
# launch_signoff.sh   make signoff with its log and its exit status
# ----------------------------------------------------------------------------
# Runs `make signoff` with the arguments given (for a release,
# SIGNOFF_FLAGS=--release) in the current checkout, writes make's output to
# build/signoff_make.log and a line with the commit, the start and end times
# and make's exit status to build/signoff_exit_status.txt, and exits with
# that status. It writes under build/ only.

set -u
mkdir -p build || exit 1
commit=$(git rev-parse --short=7 HEAD 2>/dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
    commit="$commit-dirty"
fi
start=$(date -u +%Y-%m-%dT%H:%M:%SZ)
echo "make signoff $* at $commit, started $start, running" > build/signoff_exit_status.txt
make signoff "$@" > build/signoff_make.log 2>&1
status=$?
echo "make signoff $* at $commit, started $start, ended $(date -u +%Y-%m-%dT%H:%M:%SZ), exit status $status" \
    > build/signoff_exit_status.txt
cat build/signoff_exit_status.txt
exit $status
