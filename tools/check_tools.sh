#!/usr/bin/env bash
# Tools the build needs

set -euo pipefail

# Check that each is on the PATH
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad sta verilator; do
  if ! command -v "$tool" >/dev/null; then
    echo "tools: $tool is not installed" >&2
    missing=1
  fi
done
exit $missing
