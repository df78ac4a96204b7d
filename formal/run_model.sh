#!/bin/sh
# usage: run_model.sh MODEL NAME pass|EXPECTED_ERROR [CONSTANT=VALUE ...]
set -eu

model=$1
name=$2
expect=$3
shift 3

build=${FORMAL_BUILD:-build/formal}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-600}

fail() {
    echo "model $name: FAIL, $*" >&2
    exit 1
}

command -v rumur >/dev/null 2>&1 || fail "rumur is not installed (make model-tools)"
mkdir -p "$build"
cp "$model" "$build/$name.m"

# constant overrides
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    count=$(grep -c "^  $constant : .*;" "$build/$name.m" || true)
    [ "$count" = 1 ] || fail "constant $constant is declared $count times in $model"
    sed -i "s/^  $constant : .*;/  $constant : $value;/" "$build/$name.m"
done

rumur --threads "$threads" --deadlock-detection stuck \
    --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 \
    || fail "rumur could not translate the model, see $build/$name.rumur.log"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    || fail "the verifier did not compile"

status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
[ "$status" != 124 ] || fail "no answer within $limit s"

summary=$(grep -E "states, .* rules fired" "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
[ -n "$summary" ] || fail "the verifier printed no summary, see $build/$name.log"
error=$(awk '/error trace for the error:/ { found = 1; next }
    found && NF { print; exit }
    /liveness property ".*" violated/ { print; exit }' "$build/$name.log" | sed 's/^[[:space:]]*//')

# the verifier counts a cover that was never reached as an error but still exits 0
missed=$(grep -E 'cover ".*" not hit' "$build/$name.log" | head -n 1 | sed 's/^[[:space:]]*//')

if [ "$expect" = pass ]; then
    [ -z "$missed" ] || fail "$missed ($summary)"
    [ "$status" = 0 ] && [ -z "$error" ] && grep -q "No error found" "$build/$name.log" \
        || fail "expected no error, got '${error:-exit status $status}' ($summary)"
    echo "model $name: pass ($summary)"
else
    [ "$status" = 1 ] || fail "expected '$expect', got exit status $status ($summary)"
    case $error in
        *"$expect"*) echo "model $name: fails as expected with '$error' ($summary)" ;;
        *) fail "expected '$expect', got '$error' ($summary)" ;;
    esac
fi
