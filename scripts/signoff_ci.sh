#!/bin/bash
# Landing sign-off runs for both levels: sources, bench, mutants, coverage and early constraints
#
# The early run takes each level's placed database when it exists, else the
# synthesized netlist. The flow's stamps skip a placement whose inputs did not
# change, so the database can be older than a rewritten netlist.
# SLICE_EARLY and TOP_EARLY override the choice.
#
# Arguments name the runs to make (fbc_slice.sources, fbc_top.sources,
# fbc_slice.early, fbc_top.early), all four in turn by default.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
out=build/signoff/ci
failed=()

early_input() {
    local level=$1
    local placed=build/$level/4_place.odb
    if [ -f "$placed" ]; then
        echo "$placed"
    else
        echo "build/$level/1_synth.v"
    fi
}

run() {
    local label=$1
    shift
    echo "== $label: signoff run $*"
    signoff run "$@" -j "$jobs"
    local status=$?
    if [ $status -ne 0 ]; then
        failed+=("$label (exit $status)")
    fi
}

mkdir -p "$out"

# Both configurations name the SRAMs' scaled views.
make --no-print-directory sram-views > /dev/null || { echo "signoff_ci: make sram-views failed"; exit 1; }

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=(fbc_slice.sources fbc_top.sources fbc_slice.early fbc_top.early)
fi

for name in "${runs[@]}"; do
    case $name in
    fbc_slice.sources | fbc_top.sources)
        level=${name%.sources}
        run "$level sources" signoff/$level.toml --only lock,design,bench,mutants,coverage --out "$out/$name"
        ;;
    fbc_slice.early)
        run "fbc_slice early" signoff/fbc_slice.toml --early "${SLICE_EARLY:-$(early_input fbc_slice)}" --out "$out/$name"
        ;;
    fbc_top.early)
        # CI places the top with the placed slice's slow-corner model, which then
        # stands for every corner, with the estimate's wider slice derate.
        run "fbc_top early" signoff/fbc_top.toml --early "${TOP_EARLY:-$(early_input fbc_top)}" --out "$out/$name" \
            -D slice_views=build/fbc_slice/views_place -D typical_view=SS -D fast_view=SS \
            -D slice_derate=constraints/fbc_top/slice_estimate.sdc
        ;;
    *)
        echo "signoff_ci: no run named $name"
        exit 1
        ;;
    esac
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "signoff_ci: failed: ${failed[*]}"
    exit 1
fi
echo "signoff_ci: every run passed or is open or partial"
