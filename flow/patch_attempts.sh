#!/usr/bin/env bash
# Runs the top's patch stage (flow/patch.tcl) up to three times. An attempt
# whose router stopped on pins without an access point (DRT-1231) adds them to
# BUILD_DIR/patch_unroute.txt; the next attempt clears their nets and routes
# them again, in a session of its own. Any other failure ends the stage.
set -u
list=$BUILD_DIR/patch_unroute.txt
for attempt in 1 2 3; do
    before=$(cat "$list" 2>/dev/null | wc -l)
    if openroad -exit -no_init flow/patch.tcl; then
        exit 0
    fi
    after=$(cat "$list" 2>/dev/null | wc -l)
    if [ "$after" -le "$before" ]; then
        exit 1
    fi
    echo "patch: attempt $attempt stopped on DRT-1231 at $(( after - before )) pins, which the next attempt routes again"
done
exit 1
