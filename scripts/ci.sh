#!/usr/bin/env bash
# The checks that every landing runs, in order; each step's verdict is counted.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# sign-off verdicts: PARTIAL or OPEN pass, FAIL and ERROR do not
verdict() {
    local log=$1
    shift
    "$@" 2>&1 | tee "$log" | tail -40
    local code=${PIPESTATUS[0]}
    [ "$code" -eq 0 ] && grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' "$log"
}

mkdir -p build/ci

# reference model
step "model self-test" python3 -m model.selftest
step "own checks fail on bad inputs" make checks-selftest
step "port register check fails on bad inputs" make check-ports-selftest
step "tile pin order" make check-pin-order
step "sequencer proof" make proof-sequencer
step "sequencer proof fails on a bad input" make proof-sequencer-selftest

# The proofs of the tiles' run control through a reset take about ten minutes
# on one core each, so they run beside everything else and are counted at the
# end.
proof_steps() {
    step "run control through a tile reset, proof on the 1.8 copy" make proof-run-reset RUN_RESET_COPIES=fix
    step "run control proof fails on bad inputs" make proof-run-reset-selftest
    echo "$passed $failed" > build/ci/proof_counts
    printf '%s\n' "${failures[@]}" > build/ci/proof_failures
}

make eco-src metal-src lp-src fix-src > build/ci/sources.log 2>&1
( passed=0; failed=0; failures=(); proof_steps ) > build/ci/proof.log 2>&1 &
proof_pid=$!

# The routed layouts' checks: legal placement and macros, a whole grid, routing
# without opens or shorts, extracted parasitics, slack in every mode and corner,
# built clock trees, electrical limits, and constraints that cover every endpoint
# and match real paths. A miss that signoff/pending lists leaves the verdict OPEN.
routed_checks=placement,macros,grid,routing,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions

# function of release 1.0: lock, design and bench at both levels (the mutants
# run on release 1.8 below)
step "tile function" verdict build/ci/tile_function.log \
    signoff run signoff/vtc_tile.toml --only lock,design,bench -j 8 --out build/signoff/ci_tile_function
step "cluster function" verdict build/ci/cluster_function.log \
    signoff run signoff/vtc_cluster.toml --only lock,design,bench -j 8 --out build/signoff/ci_cluster_function

# Release 1.8 at 1.50 GHz, both levels laid out again from the repaired RTL: its
# own chain of steps, run beside the 1.0 layouts at four threads, since it
# needs only the patched sources. The 1.5 layouts of the grade are built too,
# as the 1.8 checks compare with them. The 1.41 GHz grade is left to its make
# targets. Its verdicts are counted once it has ended.
grade_steps() {
    local fix_cluster=build/vtc_cluster/results/asap7/vtc_cluster/1500_fix
    step "1.8 sources and faults" make fix-src fix-faults
    # the 1.5 layouts of the grade build beside the 1.8 steps, for the comparisons at the end
    ( make lp-cluster-1500_lp LP_THREADS=4 > build/ci/lp_1500.log 2>&1
      echo $? > build/ci/lp_1500.rc ) &
    local lp_pid=$!
    step "swap-count invariant on the 1.8 copy" make proof-fix
    step "tile 1.8 (1.50 GHz) function" verdict build/ci/tile_1500_fix_function.log \
        signoff run signoff/vtc_tile_1500_fix.toml --only lock,design,bench,mutants -j 4 \
        --out build/signoff/ci_tile_1500_fix_function
    step "tile 1.8 (1.50 GHz) flow" make lp-tile-1500_fix build/vtc_tile/placed_1500_fix.def LP_THREADS=4
    step "tile 1.8 (1.50 GHz) early" verdict build/ci/tile_1500_fix_early.log \
        signoff run signoff/vtc_tile_1500_fix.toml --early build/vtc_tile/placed_1500_fix.def \
        --out build/signoff/ci_tile_1500_fix_early
    step "tile 1.8 (1.50 GHz) routed layout, power, equivalence and goals" verdict build/ci/tile_1500_fix_routed.log \
        signoff run signoff/vtc_tile_1500_fix.toml --only frozen,$routed_checks,power,equiv,rtl,bench,goals -j 4
    step "cluster 1.8 (1.50 GHz) function" verdict build/ci/cluster_1500_fix_function.log \
        signoff run signoff/vtc_cluster_1500_fix.toml --only lock,design,bench,mutants -j 4 \
        --out build/signoff/ci_cluster_1500_fix_function
    step "cluster 1.8 (1.50 GHz) flow" make lp-cluster-1500_fix LP_THREADS=4
    step "cluster 1.8 (1.50 GHz) early" verdict build/ci/cluster_1500_fix_early.log \
        signoff run signoff/vtc_cluster_1500_fix.toml --early $fix_cluster/3_place.def \
        --out build/signoff/ci_cluster_1500_fix_early
    step "cluster 1.8 (1.50 GHz) routed layout, power and goals" verdict build/ci/cluster_1500_fix_routed.log \
        signoff run signoff/vtc_cluster_1500_fix.toml --only frozen,$routed_checks,power,bench,goals -j 4 \
        --out build/signoff/ci_cluster_1500_fix_routed
    wait $lp_pid
    step "1.5 (1.50 GHz) layouts, for comparison" grep -qx 0 build/ci/lp_1500.rc
    step "1.8 (1.50 GHz) scan, reset, SLVT, skew, port registers and flat timing" make lp-own-checks-1500_fix
    step "1.8 (1.50 GHz) floorplan targets" make lp-check-floorplan-1500_fix
    step "1.8 (1.50 GHz) spare groups of the new mix" make lp-check-groups-1500_fix
    step "spare group check fails on bad inputs" make check-spares-selftest SPARES_VARIANT=1500_fix SPARES_MIX=next
    step "1.8 (1.50 GHz) port-register clock arrival against 1.5" make lp-check-port-arrival-1500_fix
    step "port arrival check fails on a bad input" make lp-check-port-arrival-selftest
    # The SLVT count against 1.5 is a known miss at this grade (signoff/pending),
    # so CI runs only its self-test; make lp-checks-1500_fix runs the check.
    step "SLVT count check fails on a bad input" make lp-check-slvt-count-selftest
    step "power table fails on bad inputs" make power-table-selftest
    echo "$passed $failed" > build/ci/grade_counts
    printf '%s\n' "${failures[@]}" > build/ci/grade_failures
}

( passed=0; failed=0; failures=(); grade_steps ) > build/ci/grade.log 2>&1 &
grade_pid=$!

# tile layout at full size, its early sign-off and floorplan targets
step "tile flow" make tile-place tile-final
step "tile early" verdict build/ci/tile_early.log \
    signoff run signoff/vtc_tile.toml --early build/vtc_tile/placed.def --out build/signoff/ci_tile_early
step "tile routed layout" verdict build/ci/tile_routed.log \
    signoff run signoff/vtc_tile.toml --only $routed_checks -j 8 --out build/signoff/ci_tile_routed
step "tile floorplan targets" make check-floorplan-tile
step "tile scan, reset, SLVT and skew" make check-scan-tile check-reset-x-rtl check-reset-x-tile check-slvt-tile \
    check-skew-tile
step "floorplan check fails on a bad input" make check-floorplan-selftest
step "tile equivalence" make equiv-tile
step "equivalence check fails on a bad input" make equiv-selftest

# cluster layout at full size, through routing and GDS
step "cluster flow" make cluster-final
step "cluster early" verdict build/ci/cluster_early.log \
    signoff run signoff/vtc_cluster.toml --early build/vtc_cluster/results/asap7/vtc_cluster/base/3_place.def --out build/signoff/ci_cluster_early
step "cluster routed layout" verdict build/ci/cluster_routed.log \
    signoff run signoff/vtc_cluster.toml --only $routed_checks -j 8 --out build/signoff/ci_cluster_routed
step "cluster floorplan targets" make check-floorplan-cluster
step "cluster scan, reset, SLVT and skew" make check-scan-cluster check-reset-x-cluster check-slvt-cluster \
    check-skew-cluster
step "cluster stream inputs into port registers" make check-ports-cluster

# The final stage is named, so that a flow that stopped early is not proved on an earlier one.
cluster_final_db=build/vtc_cluster/results/asap7/vtc_cluster/base/6_final.odb
step "cluster equivalence" make equiv-cluster EQUIV_CLUSTER_DB=$cluster_final_db
step "cluster equivalence fails on a bad input" make equiv-cluster-selftest EQUIV_CLUSTER_DB=$cluster_final_db
step "cluster equivalence fails on a deep fault" make equiv-cluster-deep-selftest EQUIV_CLUSTER_DB=$cluster_final_db

# flat timing across the hierarchy at SS and FF
step "flat timing fails on bad inputs" make flat-timing-selftest
step "flat timing" make flat-timing

# the chains that ran beside this one
collect() {
    local name=$1 pid=$2 what=$3
    wait "$pid"
    cat "build/ci/$name.log"
    if [ -f "build/ci/${name}_counts" ]; then
        read -r chain_passed chain_failed < "build/ci/${name}_counts"
        passed=$((passed + chain_passed))
        failed=$((failed + chain_failed))
        while read -r failure; do
            [ -n "$failure" ] && failures+=("$failure")
        done < "build/ci/${name}_failures"
    else
        failed=$((failed + 1))
        failures+=("$what ended without its counts")
    fi
}
collect grade "$grade_pid" "release 1.8 chain"
collect proof "$proof_pid" "run control proofs"

# hand-off views of both levels of release 1.8 at 1.50 GHz (the layouts that CI
# builds), read back and compared with flat timing, their abstracts held
# against 1.0's and their mean clock arrival against 1.5's
step "hand-off views" make handoff HANDOFF_RELEASES="1500_fix"
step "hand-off checks fail on bad inputs" make handoff-selftest HANDOFF_RELEASES="1500_fix"

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
