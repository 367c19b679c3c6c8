#!/usr/bin/env bash
# ============================================================================
# stage.sh    Runs a stage when the content of its inputs changes
# ============================================================================

set -euo pipefail

# Output, log, inputs, then -- and the command
output=$1
log=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -lt 2 ]]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

# The digest of the command, the tool versions and every input's content is
# kept next to the output. File dates are not used, because the build
# folder outlives each fresh checkout.
stamp=$output.sha256
digest=$({
    printf '%s\n' "$*"
    yosys -V
    openroad -version
    sha256sum "${inputs[@]}"
} | sha256sum | cut -d' ' -f1)

if [[ -e $output && -e $stamp && $(<"$stamp") == "$digest" ]]; then
    echo "up to date  $output"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$output")" "$(dirname "$log")"
start=$SECONDS
if ! "$@" > "$log" 2>&1; then
    tail -n 40 "$log"
    echo "FAILED      $output, see $log" >&2
    exit 1
fi
if [[ ! -e $output ]]; then
    echo "FAILED      $output was not written, see $log" >&2
    exit 1
fi
echo "$digest" > "$stamp"
echo "built       $output in $((SECONDS - start)) s"
