#!/usr/bin/env bash
# Tools that the machine must bring, which CI cannot install

missing=0
for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator; do
    if ! command -v "$tool" > /dev/null; then
        echo "$tool is not on PATH; this machine lacks the project's tools (see tools/README.rst)" >&2
        missing=1
    fi
done
exit "$missing"
