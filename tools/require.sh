#!/usr/bin/env bash
# the tools of the machine image, which no package manager serves
status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad yosys yosys-abc klayout; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
