#!/usr/bin/env bash
# ============================================================================
# stage.sh : run a flow stage when its inputs' content changed
# ============================================================================
# usage: stage.sh NAME STAMP OUTPUT [INPUT...] -- COMMAND...
# The stamp holds a hash of every input's content (a directory counts with all
# its files) and of the STAGE_KEY variable. The stage is skipped when the hash
# matches and OUTPUT exists, whatever the files' dates.
set -euo pipefail

name="$1"
stamp="$2"
output="$3"
shift 3

inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ "$#" -eq 0 ]; then
    echo "stage.sh: no command for $name" >&2
    exit 2
fi
shift

# ----------------------------------------------------------------------------
# Input hash
# ----------------------------------------------------------------------------
# Paths count from the checkout's root, so that a checkout laid anew in
# another folder keeps its stamps
root="$PWD/"
digest() {
    local key="${STAGE_KEY:-}"
    printf 'key %s\n' "${key//"$root"/}"
    for input in "${inputs[@]}"; do
        if [ -d "$input" ]; then
            (cd "$input" && find . -type f -print0 | sort -z | xargs -0 sha256sum)
        elif [ -f "$input" ]; then
            printf '%s  %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "${input#"$root"}"
        else
            echo "stage.sh: input $input of $name is missing" >&2
            return 1
        fi
    done
}
hash=$(digest | sha256sum | cut -d' ' -f1)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
if [ -e "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$name: up to date"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
end=$(date +%s)
if [ ! -e "$output" ]; then
    echo "stage.sh: $name wrote no $output" >&2
    exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $((end - start)) s"
