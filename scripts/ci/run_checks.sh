#!/bin/bash
# Runs each continuous-integration check, goes on past a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/../.."

LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=()

# STEP RUNNER
step() {
    local name=$1
    shift
    local log=$LOG_DIR/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS %-24s %5d s\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL %-24s %5d s\n' "$name" $((SECONDS - start))
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# A sign-off run passes when its verdict is PASS, OPEN or PARTIAL with every miss listed as pending.
signoff_step() {
    local out=$1
    shift
    signoff run "$@" --out "build/signoff/$out" || return 1
}

# PROJECT AND CELLS
step lock                 signoff lock
step cell-list-test       make test-cells
step audit-test           make test-audit
step floorplan-check-test make test-floorplan-check
step placement-case-test  make test-placement-case
step timing-checks-test   make test-timing-checks
step reference-model      make model-check

# FUNCTION
step bench-tile           signoff_step ci_rde_tile_function signoff/rde_tile.toml --only lock,design,bench,mutants -j 8
step bench-top            signoff_step ci_birzai_rde_function signoff/birzai_rde.toml --only lock,design,bench,mutants,coverage -j 8
step four-state           make xcheck xcheck-case

# SYNTHESIS
step synthesis            make synth audit

# LAYOUT
# Both levels go through detailed routing and the ECO stage to their GDS,
# the top against the routed tile's views.
step tile-layout          make tile-final tile-views
step top-layout           make top-final
step floorplan-check      make floorplan-check
step placement-check      make placement-check
step power-sources        make power-sources-check
step early-tile           signoff_step ci_rde_tile_early signoff/rde_tile.toml --early build/rde_tile/layout/placed.def
step early-top            signoff_step ci_birzai_rde_early signoff/birzai_rde.toml --early build/birzai_rde/layout/placed.def

# ROUTED TILE
# Router violations and negative slack fail here unless signoff/pending lists
# them. The routed top's timing takes about an hour in sign-off, and runs
# outside CI with the rest of its whole run.
step routed-tile          signoff_step ci_rde_tile_routed signoff/rde_tile.toml --only slack,routing -j 8

# LAST NETLIST OF EACH LEVEL
FINAL_DBS="SCAN_TILE_DB=build/rde_tile/layout/final.odb SCAN_TOP_DB=build/birzai_rde/layout/final.odb"
step scan-shift           make scan-shift $FINAL_DBS
step scan-shift-test      make test-scan-shift $FINAL_DBS
step equivalence          make equiv TILE_EQUIV_DB=build/rde_tile/layout/final.odb TOP_EQUIV_DB=build/birzai_rde/layout/final.odb
step equivalence-test     make test-equiv

# SUMMARY
if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
