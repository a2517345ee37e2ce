#!/bin/bash
# ==============================================================================
# simulate.sh
# Four-state simulation with Poppy
# ==============================================================================

set -uo pipefail

# Options first, then sources and plusargs as Poppy takes them.
log=/dev/stdout
options=()
while [ $# -gt 0 ]; do
    case $1 in
        --log)          log=$2; shift 2 ;;
        --top)          options+=(--top "$2"); shift 2 ;;
        --threads)      options+=(--threads "$2"); shift 2 ;;
        --random-start) options+=(-initreg "random:$2"); shift 2 ;;
        --gates)        options+=(-nospecify); shift ;;
        --)             shift; break ;;
        *)              break ;;
    esac
done

if [ "$log" != /dev/stdout ]; then
    mkdir -p "$(dirname "$log")"
fi
poppy sim "${options[@]}" "$@" > "$log" 2>&1
