#!/usr/bin/env bash
# Tools the project needs, and the packages it installs itself.
set -euo pipefail

missing=0
for tool in signoff openroad sta yosys iverilog verilator klayout python3 make; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "missing: OpenROAD-flow-scripts with the asap7 platform (FLOW_HOME)"
  missing=1
fi

python3 -c "import numpy" 2>/dev/null || python3 -m pip install --quiet numpy


exit $missing
