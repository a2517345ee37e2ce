#!/bin/bash
# ==============================================================================
# log_excerpt.sh
# Lines of a layout log worth reading
# ==============================================================================

set -euo pipefail

grep -E "^(outline|macro|scan|supply|constraints):|^(wns|tns)|^Design area|ERROR" "$1" || true

# An ERROR message fails the stage even where the script went on past it.
if grep -q "\[ERROR" "$1"; then
    exit 1
fi
