#!/usr/bin/env bash
# Tools for the tests and the flow; the EDA tools come with the machine image
set -euo pipefail

missing=0
for tool in signoff yosys openroad sta verilator iverilog klayout sby yosys-smtbmc yices-smt2 python3 make; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "install_tools: $tool is not installed" >&2
        missing=1
    fi
done
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
    echo "install_tools: the ASAP7 platform of OpenROAD-flow-scripts is not installed" >&2
    missing=1
fi
if [ "$missing" -ne 0 ]; then
    exit 1
fi

# patch plants the sign-off configuration's faults in a copy of the project
if ! command -v patch >/dev/null 2>&1; then
    apt-get update -qq
    apt-get install -y -qq patch
fi
command -v patch >/dev/null

# Python packages for the model tests
# A system Python that refuses pip (PEP 668) gets Debian's package instead.
if ! python3 -c "import pytest" >/dev/null 2>&1; then
    if ! python3 -m pip install --quiet --disable-pip-version-check pytest; then
        apt-get update -qq
        apt-get install -y -qq python3-pytest
    fi
fi
python3 -c "import pytest"
