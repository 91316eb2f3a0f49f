#!/usr/bin/env bash
# ============================================================================
# hash_inputs.sh: rewrites a stage stamp when its inputs change
# ============================================================================
#
# The stamp keeps its date while the content of the inputs and the settings
# text are unchanged, so make reruns a stage only on a real change.

set -euo pipefail

stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
digest=$( { printf '%s\n' "$settings"; sha256sum -- "$@"; } | sha256sum | cut -c1-64)

if [[ ! -f $stamp || $(<"$stamp") != "$digest" ]]; then
    printf '%s\n' "$digest" > "$stamp"
fi
