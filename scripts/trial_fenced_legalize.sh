#!/bin/bash
# Trial of flow/fenced_legalize.tcl on the top (runs/place-t8.rst): the top's
# stages from placement on, with every legalization fenced, in a scratch clone
# of this checkout's commit that starts from this checkout's build (the
# partition's views and chains, the top's global placement). The signed-off
# flow is not changed: only the scratch clone's flow/common.tcl calls
# fenced_legalize in place of detailed_placement.
#   scripts/trial_fenced_legalize.sh SCRATCH [TARGET [MAKE SETTINGS...]]
# TARGET is a make target of the scratch clone, build/csi_tracker/groute.odb
# by default. The scratch clone's stage stamps keep finished stages on a
# second call with the same commit.
set -euo pipefail
scratch=$(realpath -m "$1")
target=${2:-build/csi_tracker/groute.odb}
shift $(( $# < 2 ? $# : 2 ))
repo=$(git rev-parse --show-toplevel)
commit=$(git -C "$repo" rev-parse HEAD)
main_build=$(realpath "$repo/build")

mkdir -p "$scratch/build/csi_partition" "$scratch/build/csi_tracker"
[ -d "$scratch/repo" ] || git clone -q "$repo" "$scratch/repo"
cd "$scratch/repo"
git fetch -q "$repo" "$commit"
git checkout -qf "$commit"
ln -sfn ../build build

# The legalizer goes into flow/common.tcl itself, not by a source line, so
# that the stage stamps (content hashes of their inputs) follow its content.
python3 - <<'PY'
path = "flow/common.tcl"
text = open(path).read()
stock = "proc legalize {} {\n    detailed_placement\n}\n"
fenced = (open("flow/fenced_legalize.tcl").read() +
          "\nproc legalize {} {\n    fenced_legalize\n}\n")
if text.count(stock) != 1:
    raise SystemExit("trial: flow/common.tcl has no single stock legalize to replace")
open(path, "w").write(text.replace(stock, fenced))
PY

# The partition's files that the top's stages read, and the top's stages up to
# global placement, from this checkout's build; make keeps them as they are.
keep=()
for file in csi_partition/csi_partition.lef csi_partition/csi_partition_{SS,TT,FF}.lib \
        csi_partition/csi_partition_{SS,FF}_clock.txt csi_partition/scan_chains.txt \
        csi_partition/scan.v \
        csi_tracker/synth.v csi_tracker/floorplan.odb csi_tracker/pdn.odb csi_tracker/gplace.odb; do
    if [ ! -f "$main_build/$file" ]; then
        echo "trial: missing $main_build/$file" >&2
        exit 1
    fi
    cmp -s "$main_build/$file" "build/$file" || cp -p "$main_build/$file" "build/$file"
    keep+=(-o "build/$file")
done
# The partition's GDS only for a target that reaches the top's GDS
if [ -f "$main_build/csi_partition/final.gds" ]; then
    ln -f "$main_build/csi_partition/final.gds" build/csi_partition/final.gds 2>/dev/null ||
        cp -p "$main_build/csi_partition/final.gds" build/csi_partition/final.gds
    keep+=(-o build/csi_partition/final.gds)
fi

echo "trial: commit $commit, target $target, scratch $scratch"
make "${keep[@]}" "$target" "$@"
