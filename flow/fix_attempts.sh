#!/usr/bin/env bash
# Runs the top's hold fix stage (flow/fix.tcl) up to three times, as
# flow/patch_attempts.sh runs the patch stage: an attempt whose router stopped
# on pins without an access point (DRT-1231) adds them to
# BUILD_DIR/fix_unroute.txt, and the next attempt, in a session of its own,
# clears their nets and routes them again. Any other failure ends the stage.
set -u
list=$BUILD_DIR/fix_unroute.txt
for attempt in 1 2 3; do
    before=$(cat "$list" 2>/dev/null | wc -l)
    if openroad -exit -no_init flow/fix.tcl; then
        exit 0
    fi
    after=$(cat "$list" 2>/dev/null | wc -l)
    if [ "$after" -le "$before" ]; then
        exit 1
    fi
    echo "fix: attempt $attempt stopped on DRT-1231 at $(( after - before )) pins, which the next attempt routes again"
done
exit 1
