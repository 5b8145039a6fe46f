#!/usr/bin/env bash
# Installed tools
set -u

# Check the synthesis, layout, simulation and equivalence tools, which no package registry serves
status=0
for tool in gatesyn laypnr poppy eqcheck; do
    if command -v "$tool" > /dev/null; then
        echo "tools: $tool found"
    else
        echo "tools: $tool is not installed"
        status=1
    fi
done
exit $status
