#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$(date +%s)
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED in $(( $(date +%s) - start )) s, last lines of build/ci/$name.log:"
    fi
    tail -n 25 "build/ci/$name.log"
}

# Check the lock, the design, the bench, coverage and mutants
step function signoff run signoff/wdb.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-function

# Reset the register port in every phase of an access
step reg-port-reset make reg-port-reset REG_PORT_RESET_WORK=build/ci/reg_port_reset

# Run the register port's handshake with the request held after its acknowledge
step cfg-handshake make cfg-handshake CFG_HANDSHAKE_WORK=build/ci/cfg_handshake

# Run the flow through global placement with its floorplan check
step flow make ci-flow

# Judge constraints and taps on the placed database
step early signoff run signoff/wdb.toml --early build/ci/wdb/4_1_global_place.odb --out build/ci/signoff-early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
